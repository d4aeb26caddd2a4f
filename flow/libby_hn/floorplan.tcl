set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# partition row
# West to east u_slice0, u_slice1, u_xfer, u_slice2, u_slice3 on one south edge, at the places that
# outline.tcl derives from the abstracts. The slices east of u_xfer are mirrored so that their tracker and
# message pins face it.
proc instances_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  lsort -dictionary $names
}
set slices [instances_of hn_tag_slice]
set xfer [instances_of hn_xfer]
set row [list {*}[lrange $slices 0 1] $xfer {*}[lrange $slices 2 3]]
set orientations [list R0 R0 R0 MY MY]
set places [lrange $::env(PARTITION_ROW) 0 4]
set y [lindex $::env(PARTITION_ROW) 5]
foreach name $row orientation $orientations x $places {
  set width [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  dict set spans $name [list $x [expr {$x + $width}]]
  set ::partition_height [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]
}

# channels
# The channels beside u_xfer carry its side buses and the write line between the bands. Global placement
# is kept out of them, because the write queue placed there left no tracks for either.
set spans_by_x [lsort -real -index 0 [dict values $spans]]
foreach left [lrange $spans_by_x 0 end-1] right [lrange $spans_by_x 1 end] {
  if {[lindex $right 0] - [lindex $left 1] < 8.0} continue
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu [lindex $left 1]] [ord::microns_to_dbu $y] \
    [ord::microns_to_dbu [lindex $right 0]] [ord::microns_to_dbu [expr {$y + $::partition_height}]]]
  $blockage setSoft
}

# pins
# The mesh port takes the north edge above u_slice1 to u_slice2 in the router's order, channel by channel
# as the interface specification lists them, inputs first. mesh_link_up leads, at the west end, because
# it follows the reset synchroniser beside the west pins. The line read from the L3 enters under u_xfer,
# beside its rd_ pins, and the L3 command and write leave under u_slice1. Control, scan, resets and both
# clocks are on the west edge, clk at its south end.
source $::env(FLOW_LIB)/pins.tcl
set mesh_order {
  mesh_link_up
  mesh_req_in_vld mesh_req_in_op mesh_req_in_id mesh_req_in_addr mesh_req_in_key mesh_req_in_mask mesh_req_in_crd
  mesh_snp_in_vld mesh_snp_in_entry mesh_snp_in_tags mesh_snp_in_mask mesh_snp_in_crd
  mesh_rsp_in_vld mesh_rsp_in_entry mesh_rsp_in_tags mesh_rsp_in_crd
  mesh_dat_in_vld mesh_dat_in_addr mesh_dat_in_flit mesh_dat_in_crd
  mesh_req_out_vld mesh_req_out_op mesh_req_out_entry mesh_req_out_addr mesh_req_out_tags mesh_req_out_mask
  mesh_req_out_crd
  mesh_rsp_out_vld mesh_rsp_out_id mesh_rsp_out_pass mesh_rsp_out_tags mesh_rsp_out_crd
  mesh_dat_out_vld mesh_dat_out_id mesh_dat_out_flit mesh_dat_out_crd
}
lassign [dict get $spans [lindex $row 1]] mesh_from
lassign [dict get $spans [lindex $row 3]] -> mesh_to
place_edge_pins north M5 $mesh_from $mesh_to $mesh_order

lassign [dict get $spans $xfer] xfer_from xfer_to
place_edge_pins south M5 $xfer_from $xfer_to {l3_rd_valid l3_rd_ready l3_rd_entry l3_rd_snoops l3_rd_flit}
lassign [dict get $spans [lindex $row 1]] slice_from
place_edge_pins south M5 $slice_from $xfer_from {l3_cmd_valid l3_cmd_ready l3_cmd_addr l3_cmd_entry l3_wr_*}

place_edge_pins west M4 $core_bottom [expr {$core_bottom + 2}] clk
place_edge_pins west M4 [expr {$core_bottom + 2}] [expr {$core_bottom + 40}] {
  aclk rst_n aresetn scan_en scan_in scan_out
  ctl_aw* ctl_w* ctl_b* ctl_ar* ctl_r*
}

require_placed_pins
