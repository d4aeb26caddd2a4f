# placement and routing ECO on the routed database
# The threshold swaps (eco_timing.tcl) change no cell's size and no wire, so they can't mend a hold miss
# that needs delay or a pin over its slew limit whose driver is too weak for its wire. On top18 sign-off read
# hold -52.3 ps at FF on 42 of the write queue's shift links, where the two clock groups of the link part
# by 131.6 ps at FF after the detailed route against 53 ps on the tree stage's estimate, and 63 pins over the
# slew limit at SS, the worst place18072 (a BUFx2 whose 470 um route to u_xfer runs 340 um on M7 where
# the straight line is 147 um). In hn_xfer (xfer_final_18) a shift link's SI pin, fed straight from the
# register before it, kept hold -1.5 ps at FF with no cell between to swap, and one pin stayed over its slew
# limit. Such misses are known only once the wires are drawn.
# Here the routed database is timed on its extracted wires (eco_extract.tcl), the drivers of pins over
# their slew limit are sized or buffered, and hold buffers go into the paths under the hold margin. Only
# the new and changed cells move: every other cell is locked while they are legalised. The nets whose
# pins changed lose their wires and are routed again, incrementally on the global route and then by the
# detailed router, which keeps every other wire. Fill cells are taken out first and put back after.
# The Makefile runs this for the levels of ECO_ROUTE_LEVELS, each attempt in a session of its own from the
# database after the swaps. The detailed router can stop on a pin without an access point (DRT-1231) on a
# net that was not touched; the Makefile then lists that pin in ECO_REROUTE_PINS and starts again, and the
# nets of the pin's cell lose their wires too. A route that stops cannot go on in the same session: on
# xfer_final_18 a second route after such a stop began and ended with 3,620 violations (1,748 shorts between
# nets it had not touched). With ECO_REROUTE_ALL = 1 every signal net loses its wires and the detailed
# router lays them all again on the global route's guides.

# the database after the threshold swaps, timed as sign-off times it (eco_load.tcl)
set ::eco_database 5_route.odb
source [file join [file dirname [info script]] eco_load.tcl]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
# The slew repair mends only pins over their limit on the extracted wires. With a margin of 20%, as in the
# placement, it split 37 nets of xfer_final_21 that were within their limits; the new nets' far halves,
# estimated on straight lines, were routed around the staging memories (wire15315, a BUFx10 98 um from its
# register, took a 274 um route of 10.5 kOhm) and sign-off read 18 pins over the limit, 574 ps the worst,
# where the ECO's estimate read none.
set slew_margin 0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# What each cell and net was before: a cell's master and place, a net's pins.
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}
# Two masters of one cell in different threshold flavours share a footprint.
proc same_footprint {before now} {
  lassign $before master_before x_before y_before orient_before
  lassign $now master_now x_now y_now orient_now
  set flavour {_ASAP7_75t_(R|L|SL)$}
  expr {[regsub $flavour $master_before {}] eq [regsub $flavour $master_now {}] && $x_before == $x_now
    && $y_before == $y_now && $orient_before eq $orient_now}
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}

report_worst_slack -max
report_worst_slack -min
utl::info FLW 990 "Before the ECO: [sta::max_slew_violation_count] pins over their slew limit."

remove_fillers
set cells_before [cell_state]
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

global_route -start_incremental
# A level's own clock ECO (flow/LEVEL/eco_clock.tcl) comes before the repairs, so that they time its clock.
set clock_hook [file join $::env(LEVEL_DIR) eco_clock.tcl]
if {[file exists $clock_hook]} { source $clock_hook }
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 5 -verbose

# hold misses that the repair leaves
# The repair can leave endpoints under the margin without a buffer: on hn_xfer (xfer_final_21) it left 63,
# the worst -3.6 ps at FF on the paths from the ports nrq_addr, nrq_id and nrq_mask, a port buffer straight
# to the register. Each endpoint still under the margin takes a BUFx2 in front of its pin, at its register,
# while its setup slack at SS is over 40 ps; a hold buffer (HB4xp67) takes about 100 ps at SS there and
# broke setup by 40 ps. The path ends go stale at the next timing query, so their names are taken first.
set hold_cell [get_name [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hold_serial 0
foreach round {1 2} {
  set misses {}
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN) -group_path_count 1000 \
    -endpoint_path_count 1] {
    set pin [$path pin]
    if {![$pin is_top_level_port]} { lappend misses [get_full_name $pin] }
  }
  set ends {}
  foreach name $misses {
    set setup [get_property [get_pins $name] slack_max]
    if {$setup eq "INF" || $setup > 40.0} { lappend ends $name }
  }
  if {![llength $ends]} break
  foreach name $ends {
    incr hold_serial
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold_$hold_serial -net_name eco_hold_net_$hold_serial
  }
  utl::info FLW 998 "Round $round: [llength $ends] buffers in front of endpoints under the hold margin."
}

# setup misses that the swaps leave
# The swaps can't mend a path whose cells are already the fastest flavour: on xfer_final_21 sign-off read
# -0.95 ps from the ports lo_credit and trk_credit[1] through two SLVT OR gates to the enables of credit
# clock gates. Sizing is no mend on the routed database: a resized cell moves, its nets are routed again,
# and a long one can come back slower than the extraction that the ECO times. On xfer_final_23 the port
# buffer input1304, sized from BUFx4 to BUFx4f, drove a route to _58770_ of 53.6 ps and 162 ps of slew,
# and the final report read -20.91 ps at u_sender.u_gate_credit, where the ECO had read +5.30 ps. A pin
# swap leaves the extraction naming the old pin (xfer_final_22: -6.09 ps after the route at
# u_request.u_gate_credit, with 42 ps on the moved wire that the ECO did not see).
# The swaps leave clock-tree cells alone, clock gates among them. A gate whose enable stays 5 ps under
# setup takes the next faster flavour, which has a shorter setup time and a shorter clock-to-output, and so clocks its registers
# a few ps earlier. The swap is undone if it takes the worst hold slack below zero or below where it stood.
# A flavour has the same footprint and pins, so the gate keeps its place and its wires. On xfer_final_21's
# swapped database the SLVT flavour took u_sender.u_gate_credit from -0.09 to +6.7 ps.
# The paths go stale at the first swap, so the gates are taken from them first.
set setup_margin 5
set gates {}
foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100 -endpoint_path_count 1] {
  set pin [$path pin]
  if {[$pin is_top_level_port]} continue
  if {[string match ICG* [get_property [$pin instance] ref_name]]} { dict set gates [get_full_name [$pin instance]] [$pin instance] }
}
set gate_swaps 0
dict for {name gate} $gates {
  set ref [get_property $gate ref_name]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {![string match *$from $ref]} continue
    set faster [get_lib_cells -quiet */[string range $ref 0 end-[string length $from]]$to]
    if {![llength $faster]} break
    set floor [expr {min([worst_slack -min], 0.0)}]
    set master [get_lib_cells -of_objects $gate]
    replace_cell $gate [lindex $faster 0]
    if {[worst_slack -min] < $floor} {
      replace_cell $gate $master
    } else {
      incr gate_swaps
    }
    break
  }
}
utl::info FLW 987 "$gate_swaps clock gates under the setup margin took a faster flavour."

report_worst_slack -max
report_worst_slack -min
utl::info FLW 991 "After the repairs, on the extracted wires and estimates for the new ones:\
  [sta::max_slew_violation_count] pins over their slew limit."

# Only new and changed cells are legalised, each kept a site from its neighbours: on top18's database the
# detailed router stopped at a register's SE pin beside a new cell (DRT-1231), where the router's pin
# access weighs the vias of abutting cells' pins together.
set moved {}
set fresh {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [same_footprint [dict get $cells_before $name] $now]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend moved $inst }
  } else {
    dict set fresh $name 1
  }
}
# The timer's cells are found by their database names, which may hold escaped brackets.
set padded {}
foreach cell [get_cells *] {
  if {[dict exists $fresh [[sta::sta_to_db_inst $cell] getName]]} { lappend padded $cell }
}
if {[llength $padded]} { set_placement_padding -instances $padded -left 1 -right 1 }
utl::info FLW 989 "[llength $padded] new and changed cells legalised a site apart from their neighbours."
detailed_placement
foreach inst $moved { $inst setPlacementStatus PLACED }
check_placement

# Nets whose pins changed, or whose cells changed master or place, are routed again.
set changed_cells 0
set touched {}
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [same_footprint [dict get $cells_before $name] $now]} continue
  incr changed_cells
  lappend changed_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
# The nets of the cells beside a new or changed cell are routed again too: on top18's database the detailed
# router stopped after 38 min at a register's SE pin next to a new cell, whose wires had been kept, with no
# access point left for it (DRT-1231). Cells whose box comes within 1 um across or one row of a changed
# cell count as beside it; cells are sorted into 10 um bins to find them.
set bin 10000
set bins {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
}
set neighbours 0
foreach box $changed_boxes {
  set x0 [expr {[$box xMin] - 1000}]
  set x1 [expr {[$box xMax] + 1000}]
  set y0 [expr {[$box yMin] - 270}]
  set y1 [expr {[$box yMax] + 270}]
  for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $bins $bx,$by]} continue
      foreach inst [dict get $bins $bx,$by] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1 || [$other yMax] < $y0 || [$other yMin] > $y1} continue
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
          dict set touched [$net getName] 1
          incr neighbours
        }
      }
    }
  }
}
utl::info FLW 993 "$neighbours nets of neighbouring cells routed again as well."
# the cells of pins on which an earlier attempt's route stopped (DRT-1231)
set stopped_pins {}
if {[info exists ::env(ECO_REROUTE_PINS)] && [file exists $::env(ECO_REROUTE_PINS)]} {
  set file [open $::env(ECO_REROUTE_PINS)]
  set stopped_pins [split [string trim [read $file]] "\n"]
  close $file
}
foreach pin $stopped_pins {
  set slash [string last / $pin]
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
  if {$inst eq "NULL"} { utl::error FLW 994 "Pin $pin of an earlier stop names no cell of the database." }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
utl::info FLW 995 "[llength $stopped_pins] pins of earlier stops: their cells' nets are routed again."
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
  utl::info FLW 996 "Every signal net is routed again on its guides."
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
utl::info FLW 992 "$changed_cells cells new or changed; $rerouted nets routed again."
global_route -end_incremental

set arguments [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 -droute_end_iter 30]
if {[info exists ::env(OR_SEED)]} { lappend arguments -or_seed $::env(OR_SEED) }
detailed_route {*}$arguments

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 997 "Routed ECO written."
