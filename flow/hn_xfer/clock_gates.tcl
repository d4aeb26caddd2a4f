source $::env(FLOW_LIB)/clock_attach.tcl
source $::env(FLOW_LIB)/clock_leaves.tcl
source $::env(FLOW_LIB)/clock_groups.tcl
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# input buffers at their ports
# The placer pulls an input's buffer towards its loads. The response and credit inputs of the slices on
# the east edge feed clock gates near the middle, and their buffers stood about 70 um from the ports, so the
# wire was driven by the port: in xfer_final_12, 34 ps on res_valid[2]'s wire ahead of its buffer, and
# sign-off missed setup by 2.7 ps at the gate u_tracker.u_gate_res, whose clock pin is early in the tree.
# A buffer more than 20 um from its port is moved to the port, so that a cell of the block drives the
# long wire and the setup repair below can size it.
set core [$block getCoreArea]
set moved_inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match {BUF*} [$master getName]] && ![string match {HB*} [$master getName]]} continue
  set port [$bterm getBBox]
  set box [$inst getBBox]
  set distance [expr {abs([$port xCenter] - ([$box xMin] + [$box xMax]) / 2) + abs([$port yCenter] - ([$box yMin] + [$box yMax]) / 2)}]
  if {$distance <= 20000} continue
  set x [expr {min(max([$port xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$port yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved_inputs
}
utl::info FLW 937 "$moved_inputs input buffers moved to their ports."

# setup against the built tree
set ::clock_tree_built 1
read_sdc $::env(HN_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup

# clock gates behind late enables
# The tree builder puts every clock gate near the root, about 180 ps ahead of the registers, while some
# enables come from ports or registers at the leaves. A gate whose enable still misses setup takes delay
# buffers in front of its clock pin, about 25 ps each at SS, and its registers move later with it. The
# gates whose enables those registers drive are then checked again. Hold is repaired only afterwards,
# since the delayed registers change it.
for {set round 0} {$round < 3} {incr round} {
  set added 0
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    set slack [get_property [get_pins -of_objects $gate -filter "name == ENA"] slack_max]
    if {$slack >= 0} continue
    set inst [sta::sta_to_db_inst $gate]
    set pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    for {set i 0} {$i < min(5, int(ceil(-$slack / 25.0)))} {incr i} {
      set name [$inst getName]_delay_${round}_$i
      set buffer [odb::dbInst_create $block $delay_master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect [$pin getNet]
      set net [odb::dbNet_create $block ${name}_clk]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $pin disconnect
      $pin connect $net
      incr added
    }
  }
  utl::info FLW 950 "Round $round: $added delay buffers in front of clock gates."
  if {!$added} break
  estimate_parasitics -placement
}

# slew and capacitance with a margin
# No repair follows the global route here (finish.mk), and sign-off of xfer_final_6 read 428 pins over the
# slew limit, up to 716 ps: tracker key bits broadcast to every entry, scan_en at the entries' clock gates
# and staging data. The nets are therefore repaired now to 25% under the limits of the placement estimate.
repair_design -slew_margin 25 -cap_margin 25
estimate_parasitics -placement

source $::env(FLOW_LIB)/clock_repair.tcl
