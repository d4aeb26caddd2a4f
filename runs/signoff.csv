name,figure,value
hn_tag_slice,bench_cycles,3242
hn_tag_slice,bench_hit_latency_cycles,9
hn_tag_slice,bench_l3_to_mesh_gbps,54.422
hn_tag_slice,bench_mesh_to_l3_gbps,54.422
hn_tag_slice,bench_request_per_cycle,1
hn_tag_slice,bench_snoop_merge_per_cycle,1
hn_tag_slice,cell_area_um2,3556.44
hn_tag_slice,core_area_um2,15155.9
hn_tag_slice,die_area_um2,15788.7
hn_tag_slice,excepted_endpoints,0
hn_tag_slice,exceptions,2
hn_tag_slice,hold_slack_ns,0.005053
hn_tag_slice,period_ns,1.176
hn_tag_slice,power_mw,34.2992
hn_tag_slice,setup_slack_ns,0.029732
hn_tag_slice,synth_cells,18201
hn_tag_slice,timed_endpoints,21392
hn_tag_slice,wire_length_um,179538
hn_xfer,bench_cycles,3242
hn_xfer,bench_hit_latency_cycles,9
hn_xfer,bench_l3_to_mesh_gbps,54.422
hn_xfer,bench_mesh_to_l3_gbps,54.422
hn_xfer,bench_request_per_cycle,1
hn_xfer,bench_snoop_merge_per_cycle,1
hn_xfer,cell_area_um2,9665.26
hn_xfer,core_area_um2,22854.2
hn_xfer,die_area_um2,23561.6
hn_xfer,excepted_endpoints,0
hn_xfer,exceptions,2
hn_xfer,hold_slack_ns,0.004614
hn_xfer,period_ns,1.176
hn_xfer,power_mw,17.8181
hn_xfer,setup_slack_ns,0.007731
hn_xfer,synth_cells,49492
hn_xfer,timed_endpoints,53682
hn_xfer,wire_length_um,704557
libby_hn,bench_cycles,3242
libby_hn,bench_hit_latency_cycles,9
libby_hn,bench_l3_to_mesh_gbps,54.422
libby_hn,bench_mesh_to_l3_gbps,54.422
libby_hn,bench_request_per_cycle,1
libby_hn,bench_snoop_merge_per_cycle,1
libby_hn,cell_area_um2,7119.97
libby_hn,core_area_um2,123624
libby_hn,die_area_um2,125179
libby_hn,excepted_endpoints,0
libby_hn,exceptions,4
libby_hn,hold_slack_ns,-0.008422
libby_hn,period_ns,1.176
libby_hn,power_mw,166.425
libby_hn,setup_slack_ns,0.016187
libby_hn,synth_cells,27914
libby_hn,timed_endpoints,48106
libby_hn,wire_length_um,875170
