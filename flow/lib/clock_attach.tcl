set block [ord::get_db_block]

# memory clock pins onto the register tree
# Each SRAM takes the net of the nearest clock gate or ungated register that its own clock port reaches
# through tree buffers alone. A leaf net below a clock gate would stop the SRAM with that gate's enable.
set candidates {}
set ports {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  if {![dict exists $ports $net]} { dict set ports $net [clock_port $net] }
  if {[dict get $ports $net] ne ""} {
    lappend candidates [list {*}[$inst getLocation] $net [dict get $ports $net]]
  }
}

foreach name $::memory_clock_pins {
  set pin [[$block findInst $name] findITerm clk]
  set box [$pin getBBox]
  set best inf
  foreach candidate $candidates {
    lassign $candidate x y net port
    if {$port ne [dict get $::memory_clock_ports $name]} continue
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  if {$best == inf} {
    utl::error FLW 922 "No ungated net of [dict get $::memory_clock_ports $name] is left for $name."
  }
  $pin disconnect
  $pin connect $nearest
  utl::info FLW 921 "$name clocked from [$nearest getName], [ord::dbu_to_microns $best] um away."
}
odb::dbNet_destroy [$block findNet memory_clock_waiting]
