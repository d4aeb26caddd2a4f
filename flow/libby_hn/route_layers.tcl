# layer capacities for the global route
# Over the partitions the top has only M6 and M7, with no cell pins to reach, and the buses from u_slice0
# to u_xfer cross u_slice1 there on M6. At the platform's derating of 25% a 0.57 um cell holds three M6
# tracks, and the global route of top_cts_4 kept 187 such cells one track over capacity after 20 extra
# iterations, so M6 and M7 were derated by 10%. The L3 queues' slots in the north band then kept cells one
# track over capacity on the horizontal layers: 6 of them after 25 extra iterations in top12, and 212
# after 10 in top13, whose region adjustment of 15% on the band is a further reduction of the band's
# edges, not a replacement of the layer's. Every layer therefore keeps 5% more of its tracks.
set_global_routing_layer_adjustment M2-M5 0.20
set_global_routing_layer_adjustment M6-M7 0.05

# clock nets without the double-spacing rule
# The tree builder gives the root nets of every tree a non-default rule. The global router then counted the
# response arbiter's gated slot roots at 208 tracks in a 19-track cell (top11), as it did the tracker
# entries' roots in hn_xfer.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
