set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# memory columns
# Each column stands on the south edge against a side edge, with its pins facing the logic strip between
# the columns. The free band above the columns takes the port registers under the north pins.
proc memories {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
  }
  lsort -dictionary $names
}
set ways [memories fakeram_256x64]
set west_column [list {*}[lrange $ways 0 1] {*}[memories fakeram_256x128]]
set east_column [list {*}[lrange $ways 2 3] {*}[memories fakeram7_256x32]]

# A row's height between two SRAMs of a column keeps the lowest pin of the upper one clear of the
# blockage of the lower one, which broke the M4 spacing rule where they abutted.
set row [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set y $core_bottom
foreach name $west_column {
  set master [[$block findInst $name] getMaster]
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $row}]
}

set y $core_bottom
foreach name $east_column {
  set master [[$block findInst $name] getMaster]
  set x [expr {$core_right - [ord::dbu_to_microns [$master getWidth]]}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  set y [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $row}]
}

# pins
# West to east the north edge carries control, then the top's lookups and write merges, the results,
# and at the east end the buses to and from hn_xfer. A copy placed east of hn_xfer is mirrored.
# The clock comes up from the top's trunk in the south band, into the middle of the logic strip.
source $::env(FLOW_LIB)/pins.tcl
place_edge_pins north M5 $core_left $core_right {
  reset scan_en scan_in flush_start flush_busy init_busy
  lkp_* wrm_* res_* trk_* msg_* scan_out
}

set strip_middle [expr {($core_left + $core_right) / 2}]
place_edge_pins south M5 [expr {$strip_middle - 1}] [expr {$strip_middle + 1}] clk

require_placed_pins
