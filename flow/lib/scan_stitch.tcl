set block [ord::get_db_block]
set db [ord::get_db]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]

# The clock port that reaches a clock pin through clock gates and buffers.
proc clock_root {net} {
  while {![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# chains by clock domain
# SCAN_CHAINS holds a clock port, a scan input and a scan output for each chain. Flops are taken in bands
# of 20 rows from north to south, alternately west to east and east to west.
set ymax [[$block getDieArea] yMax]
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  set row [expr {($ymax - $y) / $band}]
  dict lappend flops $root [list $row [expr {$row % 2 ? -$x : $x}] $inst]
}

foreach {clock input output} $::env(SCAN_CHAINS) {
  if {![dict exists $flops $clock]} {
    utl::error FLW 930 "No scan flop is clocked from $clock."
  }
  set chain [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]] { lindex $entry 2 }]

  set input_port [$block findBTerm $input]
  set output_port [$block findBTerm $output]
  $output_port disconnect

  set input_buffer [odb::dbInst_create $block $buffer ${input}_buffer]
  set pin [[lindex [$input_port getBPins] 0] getBBox]
  $input_buffer setLocation [$pin xMin] [$pin yMin]
  $input_buffer setPlacementStatus PLACED
  [$input_buffer findITerm A] connect [$input_port getNet]
  set previous [odb::dbNet_create $block ${input}_chain]
  [$input_buffer findITerm Y] connect $previous

  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      [$inst findITerm QN] connect $previous
    }
  }

  set output_buffer [odb::dbInst_create $block $buffer ${output}_buffer]
  set pin [[lindex [$output_port getBPins] 0] getBBox]
  $output_buffer setLocation [$pin xMin] [$pin yMin]
  $output_buffer setPlacementStatus PLACED
  [$output_buffer findITerm A] connect $previous
  set output_net [odb::dbNet_create $block ${output}_port]
  [$output_buffer findITerm Y] connect $output_net
  $output_port connect $output_net
  utl::info FLW 931 "Chain $input to $output: [llength $chain] flops on $clock."
}
