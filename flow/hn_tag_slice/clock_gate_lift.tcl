# clock gates of port registers lifted up the tree
# Sign-off bounds the clock arrival of the registers on port paths to 58.8 ps around their mean. The tree
# builder hangs some clock gates at the depth of the registers and then builds two levels of buffers under
# each, so the registers of a small gated group arrive about 100 ps after the mean in placement parasitics
# (u_message_queue.credit_returned, 72.8 ps after the mean at sign-off in slice_final_5). A gate with a port
# register among its registers, whose latest port register arrives more than lift_late ps after the port
# registers' mean, takes its clock from the input net of the buffer that drives it, one level higher, as
# long as its earliest register then stays within lift_early ps before that mean. Only such gates move,
# since every gate moved onto a higher net loads it. Each round times the tree again.
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(HN_SDC_FILE)
set_propagated_clock [all_clocks]
set lift_late 30
set lift_early 40

proc rise_arrival {pin} {
  set latest ""
  if {$pin eq "" || $pin eq "NULL"} { return "" }
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\(clock prop} [$path tag]]} continue
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} { set latest $time }
    }
    $paths finish
  }
  return $latest
}

proc sta_pin {term} {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

# the clock gate whose tree drives a register's clock net, or "" if tree buffers alone lead to the port
proc gate_of {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# registers on port paths: ends of paths from the inputs, starts of paths to the outputs
set port_registers {}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni {clk rst_n scan_en}} { lappend inputs $port }
}
report_worst_slack -max -digits 1
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint] {
  set pin [$end pin]
  if {![$pin is_top_level_port]} { dict set port_registers [get_full_name [$pin instance]] 1 }
}
# A path's pins run from its end back through the launching register into the clock tree.
set registers {}
foreach register [all_registers -edge_triggered] { dict set registers [get_full_name $register] 1 }
foreach end [find_timing_paths -to [get_ports -filter "direction == output"] -path_delay max \
    -group_path_count 100000 -endpoint_path_count 100000] {
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {[dict exists $registers $name]} {
      dict set port_registers $name 1
      break
    }
  }
}
if {![dict size $port_registers]} {
  utl::error FLW 964 "No register on a port path was found."
}
utl::info FLW 965 "[dict size $port_registers] registers and clock gates on port paths."

for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1
  set sum 0.0
  set count 0
  set groups {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    set time [rise_arrival $pin]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} continue
    set gate [gate_of $net]
    if {$gate ne ""} { dict lappend groups [$gate getName] $time }
  }
  if {!$count} {
    utl::error FLW 960 "No port register's clock pin has a propagated arrival."
  }
  set mean [expr {$sum / $count}]
  set lifted 0
  dict for {name times} $groups {
    set late [expr {[tcl::mathfunc::max {*}$times] - $mean}]
    set early [expr {[tcl::mathfunc::min {*}$times] - $mean}]
    if {$late <= $lift_late} continue
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term getIoType] eq "OUTPUT"} { set driver [$term getInst] }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} continue
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    set gate_time [rise_arrival [sta_pin $clock_pin]]
    set input_time [rise_arrival [sta_pin $input]]
    if {$gate_time eq "" || $input_time eq ""} {
      utl::warn FLW 963 "$name: no arrival at its clock pin or at [$driver getName]/A; not lifted."
      continue
    }
    set step [expr {$gate_time - $input_time}]
    if {$early - $step < -$lift_early} continue
    $clock_pin disconnect
    $clock_pin connect [$input getNet]
    incr lifted
    utl::info FLW 961 [format "%s lifted above %s: registers %.1f to %.1f ps after the mean of %.1f, %.1f ps earlier." \
      $name [$driver getName] $early $late $mean $step]
  }
  utl::info FLW 962 "Round $round: $lifted clock gates lifted."
  if {!$lifted} break
}
