# layer capacities for the global route
# Over the partitions the top has only M6 and M7, with no cell pins to reach, and the buses from u_slice0
# to u_xfer cross u_slice1 there on M6. At the platform's derating of 25% a 0.57 um cell holds three M6
# tracks, and the global route of top_cts_4 kept 187 such cells one track over capacity after 20 extra
# iterations. The south band keeps the platform's derating, since it holds the top's cells.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# The north band holds the slots of both L3 queues above u_slice0 and u_slice1, and top12's global route
# needed 25 extra iterations to clear one track of horizontal overflow in cells there. The band's lower
# layers are derated by 15% instead.
set block [ord::get_db_block]
set band_south 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {hn_tag_slice hn_xfer}} {
    set band_south [expr {max($band_south, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set band [lmap value [list [$core xMin] $band_south [$core xMax] [$core yMax]] { ord::dbu_to_microns $value }]
foreach layer {M2 M3 M4 M5} {
  set_global_routing_region_adjustment $band -layer $layer -adjustment 0.15
}

# clock nets without the double-spacing rule
# The tree builder gives the root nets of every tree a non-default rule. The global router then counted the
# response arbiter's gated slot roots at 208 tracks in a 19-track cell (top11), as it did the tracker
# entries' roots in hn_xfer.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
