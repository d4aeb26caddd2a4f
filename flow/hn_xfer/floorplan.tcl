set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# staging memories
# The two halves of the staging buffer stand in one column in the southwest corner, turned (R180) so that
# their pins face east with the read data at the top of each macro and the write data below it. Centred on
# the west edge, the column's top corner met the west pins, and the read data turning north there and the
# pin wires overflowed the global route together. A row's height between the macros keeps the upper one's
# lowest pin clear of the lower one's blockage.
set staging {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} { lappend staging [$inst getName] }
}
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set y $core_bottom
foreach name [lsort -dictionary $staging] {
  set master [[$block findInst $name] getMaster]
  place_macro -macro_name $name -location [list $core_left $y] -orientation R180
  set column_right [expr {$core_left + [ord::dbu_to_microns [$master getWidth]]}]
  set y [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $row}]
}
set column_top [expr {$y - $row}]

# pin face channel
# The 1,046 data pins of the column leave east on M4, one on every track, and turn north or south beside
# it. A soft blockage 6 um wide beyond the 3 um halo keeps the global placer's cells out of that turn,
# while repair buffers may still stand there.
set channel [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$column_right + 3}]] [ord::microns_to_dbu $core_bottom] \
  [ord::microns_to_dbu [expr {$column_right + 9}]] [ord::microns_to_dbu $column_top]]
$channel setSoft

# pins
# The line output takes the north edge and the line input the south edge east of the column, with the
# clock in the middle of the edge. Tracker ports sit on the side edges above the column on M4: slices 0
# and 1 west, slices 2 and 3 east, the shared tracker operation and the requests from ingress west, the
# rest of the mesh port east.
source $::env(FLOW_LIB)/pins.tcl
place_edge_pins north M5 $core_left $core_right {lo_valid lo_id lo_flit}

set middle [expr {($core_left + $core_right) / 2}]
set line_start [expr {$column_right + 3}]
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
  trk_tags nrq_* tok_* epoch reset scan_en scan_in]
set east [list {*}[slice_bits {2 3}] snp_* frs_* mrq_* cmp_* writes_pending ev_* lo_credit scan_out]
place_edge_pins west M4 [expr {$column_top + 3}] $core_top $west
place_edge_pins east M4 [expr {$column_top + 3}] $core_top $east

require_placed_pins
