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

# clock nets on M4 to M7
# The tree is built and balanced on clock wires estimated on M5 and M6, but top13's detailed route laid 33 mm
# of its 39 mm of clock wire on M2 to M4, and M2 and M3 have twice M5's resistance. The south trunk's net
# from max_length18189 to wire18188 then took 75.7 ps at FF against 48.9 ps estimated, which put 84 ps of
# skew across a shift link (u_command_queue.read_copy[0] to u_write_queue.gen_stage[1].snapshot[0]) that
# hold repair had fitted to 48, and sign-off read hold -24.5 ps at FF on 174 endpoints. M4 has about M5's
# resistance. Over the partitions the top has M6 and M7 only, which this range includes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# whole global routes after the repairs (route_reroute.tcl): top14's incremental route after its timing
# repair was still maze routing after 1 h 40 min
source $::env(FLOW_LIB)/route_reroute.tcl

# clock nets without the double-spacing rule
# The tree builder gives the root nets of every tree a non-default rule. The global router then counted the
# response arbiter's gated slot roots at 208 tracks in a 19-track cell (top11), as it did the tracker
# entries' roots in hn_xfer.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
