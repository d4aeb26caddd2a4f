set out $::env(OUT)
set platform [file join $::env(FLOW_HOME) platforms/asap7/lef]
set repository [file normalize [file join [file dirname [info script]] ../../..]]

# the bus table of the check
set file [open [file join $repository scripts/bus_figures.tcl]]
set text [read $file]
close $file
set start [string first "set buses \{\}" $text]
set end [string first "\n" $text [string first "foreach" $text $start]]
while {![info complete [string range $text $start $end]]} {
  set end [string first "\n" $text [expr {$end + 1}]]
}
eval [string range $text $start $end]

# faults
# Every bus of the table gets one bit for each end that it names, through one repeater and routed on M4
# and M5, except for these: a station on a message bit, an undriven tracker bit, a write merge bit through
# a cell of no known kind, the line out routed on M8, and no pins at all for the completions. The lines in
# cross u_xfer on M7 and the read line has no wires.
set station {msg u_slice1}
set undriven {trk u_slice2}
set unknown {wrm u_slice3}
set high {lo u_xfer}
set missing cmp
set crossing mesh_dat_in
set unrouted rd

# netlist
set pins {hn_tag_slice {} hn_xfer {}}
set components {}
set ports {}
set nets {}
set routes {}
set serial 0
set column 0

proc place {name master {x ""} {y ""}} {
  global components column
  if {$x eq ""} {
    set x [expr {5000 + 2500 * ($column % 110)}]
    set y [expr {100000 + 5000 * ($column / 110)}]
    incr column
  }
  lappend components [list $name $master $x $y]
  return $name
}

proc new_name {pattern} {
  global serial
  incr serial
  string map [list * bit$serial] $pattern
}

# one end of a bit from an end of the table, as a DEF connection
proc make_end {kind pattern role inst args} {
  global pins ports
  switch $kind {
    register {
      set name [place [new_name $pattern] DFFHQNx1_ASAP7_75t_R {*}$args]
      return [list $name [expr {$role eq "sink" ? "D" : "QN"}]]
    }
    pin {
      lassign [split $pattern /] owner pin_pattern
      set name [string map [list * $inst] $pin_pattern]
      dict lappend pins hn_xfer [list $name [expr {$role eq "sink" ? "INPUT" : "OUTPUT"}]]
      return [list $owner $name]
    }
    port {
      set name [new_name $pattern]
      lappend ports [list $name [expr {$role eq "sink" ? "OUTPUT" : "INPUT"}]]
      return [list PIN $name]
    }
  }
}

# two connections joined through a repeater or the given cell
proc chain {from to label {through BUFx2_ASAP7_75t_R} {layers {M4 M5}}} {
  global nets routes
  set cell [place [new_name repeater_*] $through]
  lappend nets [list ${label}_a [list $from [list $cell A]]]
  lappend nets [list ${label}_b [list [list $cell Y] $to]]
  if {[llength $layers]} { lappend routes [list ${label}_b {*}$layers] }
}

dict for {bus plan} $buses {
  if {$bus eq $missing} continue
  foreach on [dict get $plan on] {
    set master [expr {$on eq "u_xfer" ? "hn_xfer" : "hn_tag_slice"}]
    foreach pattern [dict get $plan pins] {
      set prefix [string map {* ""} $pattern]
      set layers {M4 M5}
      if {$bus eq $unrouted} { set layers {} }
      if {$bus eq $crossing} { set layers {M6 M7} }
      if {[list $bus $on] eq $high} { set layers {M7 M8} }
      if {$on eq "ports"} {
        set port ${prefix}0
        if {[llength [dict get $plan to]]} {
          lappend ports [list $port INPUT]
          set capture [make_end {*}[lrange [dict get $plan from] 0 1] source $on]
          lappend nets [list ${port}_in [list [list PIN $port] [list [lindex $capture 0] D]]]
          set sink [make_end {*}[lrange [dict get $plan to] 0 1] sink $on {*}[expr {$bus eq $crossing ? {140000 10000} : {}}]]
          chain $capture $sink $port BUFx2_ASAP7_75t_R $layers
        } else {
          lappend ports [list $port OUTPUT]
          chain [make_end {*}[lrange [dict get $plan from] 0 1] source $on] [list PIN $port] $port BUFx2_ASAP7_75t_R $layers
        }
        continue
      }
      if {[llength [dict get $plan to]]} {
        if {$on eq "u_slice0" || $on eq "u_xfer"} { dict lappend pins $master [list ${prefix}out OUTPUT] }
        set sink [make_end {*}[lrange [dict get $plan to] 0 1] sink $on]
        if {[list $bus $on] eq $station} {
          set register [place bus_station DFFHQNx1_ASAP7_75t_R]
          chain [list $on ${prefix}out] [list $register D] ${bus}_${on}_out
          chain [list $register QN] $sink ${bus}_${on}_station
        } else {
          chain [list $on ${prefix}out] $sink ${bus}_${on}_out BUFx2_ASAP7_75t_R $layers
        }
      }
      if {[llength [dict get $plan from]]} {
        if {$on eq "u_slice0" || $on eq "u_xfer"} { dict lappend pins $master [list ${prefix}in INPUT] }
        if {[list $bus $on] eq $undriven} {
          lappend nets [list ${bus}_${on}_in [list [list $on ${prefix}in]]]
          continue
        }
        set source [make_end {*}[lrange [dict get $plan from] 0 1] source $on]
        set cell [expr {[list $bus $on] eq $unknown ? "SPARE_CELL" : "BUFx2_ASAP7_75t_R"}]
        chain $source [list $on ${prefix}in] ${bus}_${on}_in $cell $layers
      }
    }
  }
}

# partitions and the spare cell
set lef [file join $out partitions.lef]
set file [open $lef w]
foreach {master width} {hn_tag_slice 40 hn_xfer 60} {
  puts $file "MACRO $master\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $width BY 60 ;"
  set x 0.5
  foreach pin [lsort -unique -index 0 [dict get $pins $master]] {
    lassign $pin name direction
    puts $file "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER M4 ;\n        RECT $x 59.9 [expr {$x + 0.1}] 60 ;\n    END\n  END $name"
    set x [expr {$x + 1.0}]
  }
  puts $file "END $master\n"
}
puts $file "MACRO SPARE_CELL\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.216 BY 0.27 ;"
foreach {name direction x} {A INPUT 0.05 Y OUTPUT 0.15} {
  puts $file "  PIN $name\n    DIRECTION $direction ;\n    USE SIGNAL ;\n    PORT\n      LAYER M1 ;\n        RECT $x 0.05 [expr {$x + 0.02}] 0.2 ;\n    END\n  END $name"
}
puts $file "END SPARE_CELL\n\nEND LIBRARY"
close $file

read_lef [file join $platform asap7_tech_1x_201209.lef]
read_lef [file join $platform asap7sc7p5t_28_R_1x_220121a.lef]
read_lef $lef

# top: the row of partitions with a north band for the cells and ports
set def [list "VERSION 5.8 ;" {DIVIDERCHAR "/" ;} {BUSBITCHARS "[]" ;} "DESIGN libby_hn ;" "UNITS DISTANCE MICRONS 1000 ;"]
lappend def "DIEAREA ( 0 0 ) ( 300000 130000 ) ;"
foreach {name master x} {u_slice0 hn_tag_slice 10000 u_slice1 hn_tag_slice 55000 u_xfer hn_xfer 110000
                         u_slice2 hn_tag_slice 185000 u_slice3 hn_tag_slice 230000} {
  place $name $master $x 30000
}
lappend def "COMPONENTS [llength $components] ;"
foreach component $components {
  lassign $component name master x y
  lappend def "- $name $master + [expr {[string match hn_* $master] ? "FIXED" : "PLACED"}] ( $x $y ) N ;"
}
lappend def "END COMPONENTS"
set port_nets {}
foreach net $nets {
  lassign $net name connections
  foreach connection $connections {
    if {[lindex $connection 0] eq "PIN"} { dict set port_nets [lindex $connection 1] $name }
  }
}
lappend def "PINS [llength $ports] ;"
set x 2000
foreach port $ports {
  lassign $port name direction
  lappend def "- $name + NET [dict get $port_nets $name] + DIRECTION $direction + USE SIGNAL + LAYER M5 ( -50 -200 ) ( 50 0 ) + PLACED ( $x 130000 ) N ;"
  incr x 2000
}
lappend def "END PINS"
lappend def "NETS [llength $nets] ;"
foreach net $nets {
  lassign $net name connections
  set text [lmap connection $connections { format "( %s %s )" {*}$connection }]
  lappend def "- $name [join $text { }] ;"
}
lappend def "END NETS" "END DESIGN"
set path [file join $out libby_hn.def]
set file [open $path w]
puts $file [join $def "\n"]
close $file
read_def $path

# wires: along the first layer from the driver, then along the second to the sink
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach route $routes {
  lassign $route name first second
  set net [$block findNet $name]
  set ends {}
  foreach iterm [$net getITerms] { lappend ends [list [[$iterm getMTerm] getIoType] [center $iterm]] }
  foreach bterm [$net getBTerms] {
    lappend ends [list [expr {[$bterm getIoType] eq "INPUT" ? "OUTPUT" : "INPUT"}] [center $bterm]]
  }
  lassign [lindex [lsearch -inline -index 0 $ends OUTPUT] 1] x0 y0
  lassign [lindex [lsearch -inline -index 0 $ends INPUT] 1] x1 y1
  set levels [lsort -integer [list [[$tech findLayer $first] getRoutingLevel] [[$tech findLayer $second] getRoutingLevel]]]
  foreach candidate [$tech getVias] {
    if {[[$candidate getBottomLayer] getRoutingLevel] == [lindex $levels 0] && [[$candidate getTopLayer] getRoutingLevel] == [lindex $levels 1]} {
      set via $candidate
    }
  }
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath [$tech findLayer $first] ROUTED
  $encoder addPoint $x0 $y0
  $encoder addPoint $x1 $y0
  $encoder addTechVia $via
  $encoder addPoint $x1 $y1
  $encoder end
}
write_db [file join $out libby_hn.odb]
