source $::env(FLOW_LIB)/scan_swap.tcl

# L3 output stages
# The write and command queues' output stages, read selects and valid copies drive the L3 pins within the
# output budget. Global placement put the write queue's address stage beside its slots in the north band,
# 250 um from its pins, and l3_wr_addr missed setup by 113 ps after the tree (top11). A region in the south
# band under u_slice1 and u_xfer holds them, so that the die is crossed on the way from slot to stage,
# which has a whole cycle. It is made after the scan swap, which replaces every flop.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {hn_tag_slice hn_xfer}} {
    lappend partitions [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] [[$inst getBBox] yMin]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set stage_west [lindex $partitions 1 0]
set stage_east [lindex $partitions 2 1]
set stage_north [lindex $partitions 0 2]

set stage_region [odb::dbRegion_create $block l3_output_stage]
$stage_region setRegionType INCLUSIVE
odb::dbBox_create $stage_region $stage_west [[$block getCoreArea] yMin] $stage_east $stage_north

set stage_patterns {
  u_write_queue.gen_stage* u_write_queue.read_copy* u_write_queue.valid_copy* u_write_queue.out_valid*
  u_command_queue.gen_stage* u_command_queue.read_copy* u_command_queue.valid_copy* u_command_queue.out_valid*
}
set staged 0
foreach inst [$block getInsts] {
  foreach pattern $stage_patterns {
    if {[string match $pattern [$inst getName]]} {
      $stage_region addInst $inst
      incr staged
      break
    }
  }
}
if {$staged < 1000} {
  utl::error FLW 970 "Only $staged registers of the L3 output stages were found."
}
utl::info FLW 971 "$staged registers of the L3 output stages held in the south band,\
  [ord::dbu_to_microns $stage_west] to [ord::dbu_to_microns $stage_east] um."
