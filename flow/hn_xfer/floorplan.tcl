set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# staging memories
# The two halves of the staging buffer stand in one column on the west edge, mirrored so that their pins
# face east, halfway between the line input on the south edge and the line output on the north edge. A
# row's height between them keeps the upper one's lowest pin clear of the lower one's blockage.
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend staging [$inst getName] }
}
set column_height 0
foreach name $staging {
  set column_height [expr {$column_height + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]]}]
}
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set y [expr {$core_bottom + $row * round(($core_top - $core_bottom - $column_height) / 2 / $row)}]
foreach name [lsort -dictionary $staging] {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {$y + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getHeight]] + $row}]
}
set column_top $y

# pins
# The line output takes the north edge and the line input the south edge, with the clock in the middle.
# Tracker ports sit at the north ends of the side edges on M4: slices 0 and 1 west, slices 2 and 3 east,
# the shared tracker operation and the requests from ingress west, the rest of the mesh port east.
source $::env(FLOW_LIB)/pins.tcl
place_edge_pins north M5 $core_left $core_right {lo_valid lo_id lo_flit}

set middle [expr {($core_left + $core_right) / 2}]
set line_in [matching_ports {rd_valid rd_entry rd_snoops rd_flit}]
set half [expr {[llength $line_in] / 2}]
place_edge_pins south M5 $core_left [expr {$middle - 1}] [lrange $line_in 0 [expr {$half - 1}]]
place_edge_pins south M5 [expr {$middle - 1}] [expr {$middle + 1}] clk
place_edge_pins south M5 [expr {$middle + 1}] $core_right [lrange $line_in $half end]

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
  trk_tags nrq_* tok_* epoch reset scan_en scan_in]
set east [list {*}[slice_bits {2 3}] snp_* frs_* mrq_* cmp_* writes_pending ev_* lo_credit scan_out]
place_edge_pins west M4 [expr {$column_top + 3}] $core_top $west
place_edge_pins east M4 [expr {$column_top + 3}] $core_top $east

require_placed_pins
