name,figure,value
hn_tag_slice,bench_cycles,3234
hn_tag_slice,bench_hit_latency_cycles,9
hn_tag_slice,bench_l3_to_mesh_gbps,54.422
hn_tag_slice,bench_mesh_to_l3_gbps,54.422
hn_tag_slice,bench_request_per_cycle,1
hn_tag_slice,bench_snoop_merge_per_cycle,1
hn_tag_slice,cell_area_um2,3479.28
hn_tag_slice,core_area_um2,15155.9
hn_tag_slice,die_area_um2,15788.7
hn_tag_slice,excepted_endpoints,0
hn_tag_slice,exceptions,2
hn_tag_slice,hold_slack_ns,0.00145
hn_tag_slice,period_ns,1.176
hn_tag_slice,power_mw,34.1327
hn_tag_slice,setup_slack_ns,0.003866
hn_tag_slice,synth_cells,17711
hn_tag_slice,timed_endpoints,21360
hn_tag_slice,wire_length_um,177318
hn_xfer,bench_cycles,3234
hn_xfer,bench_hit_latency_cycles,9
hn_xfer,bench_l3_to_mesh_gbps,54.422
hn_xfer,bench_mesh_to_l3_gbps,54.422
hn_xfer,bench_request_per_cycle,1
hn_xfer,bench_snoop_merge_per_cycle,1
hn_xfer,synth_cells,45255
