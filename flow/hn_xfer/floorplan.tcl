set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# staging memories
# The two halves of the staging buffer take opposite sides, each facing the middle with its read data at the
# top: the low half in the southwest corner (R180), under the low half of the north pins, and the high half
# on the east edge above the south pins (MX). Stacked in one column, both halves' read data turned north at
# the column's top corner, and the global route overflowed there. The east macro stands where the upper
# one of the column stood, a row above the west one, so the tracker ports keep their span on both edges.
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram7_64x256"} continue
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[string match *u_buffer_low* [$inst getName]]} {
    place_macro -macro_name [$inst getName] -location [list $core_left $core_bottom] -orientation R180
    set west_face [expr {$core_left + $width}]
    set west_top [expr {$core_bottom + $height}]
  } else {
    set east_bottom [expr {$core_bottom + $height + $row}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_right - $width}] $east_bottom] -orientation MX
    set east_face [expr {$core_right - $width}]
    set east_top [expr {$east_bottom + $height}]
  }
}

# pin face channels
# Each macro has 512 data pins on its face, one on every M4 track, and its 256 read data turn north beside
# it. At the global route's derating M3 and M5 give 18.0 and 18.75 tracks per um, so they need 7 um of
# channel: the 3 um halo and a soft blockage 6 um wide beyond it. The blockage keeps the global placer's
# cells out of that turn, while repair buffers may still stand there.
foreach {x0 x1 y0 y1} [list \
  [expr {$west_face + 3}] [expr {$west_face + 9}] $core_bottom $west_top \
  [expr {$east_face - 9}] [expr {$east_face - 3}] $east_bottom $east_top] {
  set channel [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
  $channel setSoft
}

# pins
# The line output takes the north edge and the line input the south edge east of the west macro, with the
# clock in the middle of the edge. Tracker ports sit on the side edges above the macros on M4: slices 0
# and 1 west, slices 2 and 3 east, the shared tracker operation and the requests from ingress west, the
# rest of the mesh port east.
source $::env(FLOW_LIB)/pins.tcl
place_edge_pins north M5 $core_left $core_right {lo_valid lo_id lo_flit}

set middle [expr {($core_left + $core_right) / 2}]
set line_start [expr {$west_face + 3}]
set line_in [matching_ports {rd_valid rd_entry rd_snoops rd_flit}]
set west_share [expr {round([llength $line_in] * ($middle - 1 - $line_start) / ($core_right - $line_start - 2))}]
place_edge_pins south M5 $line_start [expr {$middle - 1}] [lrange $line_in 0 [expr {$west_share - 1}]]
place_edge_pins south M5 [expr {$middle - 1}] [expr {$middle + 1}] clk
place_edge_pins south M5 [expr {$middle + 1}] $core_right [lrange $line_in $west_share end]

proc slice_bits {slices} {
  set widths {
    res_valid 1 res_check 1 res_entry 5 res_pass 1 res_tags 16
    msg_valid 1 msg_kind 2 msg_entry 5 msg_victim 1 msg_set 8 msg_tag 30 msg_tags 64 msg_mask 16 msg_credit 1
    trk_valid 1 trk_credit 1
  }
  set names {}
  dict for {port width} $widths {
    foreach slice $slices {
      for {set bit [expr {$width * $slice}]} {$bit < $width * ($slice + 1)} {incr bit} {
        lappend names "$port\[$bit\]"
      }
    }
  }
  return $names
}
set west [list {*}[slice_bits {0 1}] trk_op trk_entry trk_set trk_tag trk_line trk_mask \
  trk_tags nrq_* tok_* epoch reset areset scan_en scan_in]
set east [list {*}[slice_bits {2 3}] snp_* frs_* mrq_* cmp_* writes_pending ev_* lo_credit scan_out]
set side_start [expr {max($west_top, $east_top) + 3}]
place_edge_pins west M4 $side_start $core_top $west
place_edge_pins east M4 $side_start $core_top $east

require_placed_pins
