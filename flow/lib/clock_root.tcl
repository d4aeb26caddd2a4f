source $::env(FLOW_LIB)/memory_clocks.tcl
set block [ord::get_db_block]

# clock gates
# The gates come from the RTL as ICGx1 in RVT. Every gate drives a tree of its own, so the LVT gate of
# twice the drive takes about 7 ps less (26 against 19 ps at SS on the tree of slice_cts_5), on every register.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $gate_master }
}

# root buffer at the clock pin
# The tree builder puts its first buffer at the middle of the sinks, about 130 um from the pin, and the
# pin's own driver pulled that wire. A strong buffer just inside the pin drives it instead. It is fixed,
# since the tree builder moved it to the middle of the sinks with its first buffer (slice_cts_6).
set port [$block findBTerm clk]
set box [$port getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
# on the site grid: the detailed placer's check stops the stage on a fixed cell off it (DPL-0006 on
# clk_root in xfer_final_25, whose clock pin stands at the middle of a core 106.704 um wide)
set site [[lindex [$block getRows] 0] getSite]
set x [expr {[$core xMin] + (($x - [$core xMin]) / [$site getWidth]) * [$site getWidth]}]
set y [expr {[$core yMin] + (($y - [$core yMin]) / [$site getHeight]) * [$site getHeight]}]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_root]
$root setLocation $x $y
$root setPlacementStatus FIRM
set pin_net [$port getNet]
set root_net [odb::dbNet_create $block clk_root_clk]
$root_net setSigType CLOCK
foreach load [$pin_net getITerms] {
  $load disconnect
  $load connect $root_net
}
[$root findITerm A] connect $pin_net
[$root findITerm Y] connect $root_net

# The tree builder builds the root buffer's net and every gated net.
set tree_nets [list [$root_net getName]]
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend tree_nets [[$output getNet] getName] }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $tree_nets " "]]
