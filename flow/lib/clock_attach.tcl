set block [ord::get_db_block]

# memory clock pins onto the register tree
# Each SRAM takes the ungated leaf net of the nearest clock gate or register, so that it sits at the
# depth of the gates it shares the tree with.
foreach name $::memory_clock_pins {
  set memory [$block findInst $name]
  lassign [$memory getLocation] x y
  set nearest ""
  set best inf
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set driver [[$pin getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest [$pin getNet]
    }
  }
  set pin [$memory findITerm clk]
  $pin disconnect
  $pin connect $nearest
  utl::info FLW 921 "$name clocked from [$nearest getName], [ord::dbu_to_microns $best] um away."
}
odb::dbNet_destroy [$block findNet memory_clock_waiting]

# timing repair against the built tree
# Port budgets count from the registers' mean clock arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_sdc $::env(HN_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
