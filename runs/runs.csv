run,level,stage,outline_um,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct,record
slice_place_1,hn_tag_slice,place,71.28x210.6,-0.410,-0.410,0.0000,7.2% tiles (placer),,7841,54.4,slice_first_placement.rst
slice_place_2,hn_tag_slice,place,76.68x210.6,0.103,0.000,-0.0001,5.5% tiles (placer),,7581,48.8,slice_supply_connect.rst
slice_place_3,hn_tag_slice,place,76.68x210.6,0.089,0.000,-0.0002,5.6% tiles (placer),,7603,48.9,slice_supply_connect.rst
slice_place_4,hn_tag_slice,place,70.20x224.91,0.096,0.000,0.0001,0 (trial global route),,7605,50.2,slice_outline.rst
xfer_place_1,hn_xfer,place,115.56x224.91,0.047,0.000,-0.0001,15.4% tiles (placer),,12200,48.3,xfer_first_placement.rst
xfer_place_2,hn_xfer,place,115.56x224.91,0.007,0.000,-0.0003,142 (trial global route),,12344,48.9,xfer_first_placement.rst
top_place_1,libby_hn,place,444.096x268.38,-0.198,-4.003,0.0000,3.9% tiles (placer),,95376,81.1,top_first_placement.rst
top_place_2,libby_hn,place,444.096x268.38,-0.219,-208.903,0.0000,4.1% tiles (placer),,95374,81.1,top_first_placement.rst
xfer_place_3,hn_xfer,place,115.56x224.91,0.0055,0.000,-0.0001,,,11426,45.2,partitions_current_rtl.rst
slice_place_5,hn_tag_slice,place,70.20x224.91,0.073,0.000,,,,7828,51.7,partitions_current_rtl.rst
slice_cts_1,hn_tag_slice,place,70.20x224.91,0.073,0.000,0.0000,,,7828,51.7,slice_clock_tree.rst
slice_cts_2,hn_tag_slice,place,70.20x224.91,0.073,0.000,0.0000,,,7828,51.7,slice_clock_tree.rst
xfer_cts_1,hn_xfer,cts,104.76x224.91,-0.093,-0.238,0.0050,,,,,xfer_clock_tree.rst
xfer_final_1,hn_xfer,cts,104.76x224.91,-0.0035,-0.0035,-0.0386,14493 in 7175 cells (global route stopped),,12944,56.6,xfer_clock_tree.rst
xfer_cts_2,hn_xfer,cts,104.76x224.91,0.0002,0.000,0.0050,13550 in 7131 cells (global route stopped),,12771,55.9,xfer_clock_tree.rst
slice_final_1,hn_tag_slice,views,70.20x224.91,-0.0246,-0.221,-0.0046,0 (global route),4,8290,54.7,slice_clock_tree.rst
top_place_3,libby_hn,place,444.096x268.38,-0.462,-13.584,-2.802,,,96161,82.0,top_clock_tree.rst
top_place_4,libby_hn,place,444.096x268.38,-0.0488,-0.090,0.0000,,,96119,82.0,top_clock_tree.rst
top_cts_1,libby_hn,place,433.296x268.38,-0.0017,-0.0019,-0.0002,,,92922,81.0,top_clock_tree.rst
top_cts_2,libby_hn,cts,433.296x268.38,-0.0672,-0.360,-0.0075,,,94654,82.5,top_clock_tree.rst
xfer_cts_3,hn_xfer,cts,104.76x224.91,-0.0882,,0.0050,,,12377,54.2,xfer_scan_order.rst
slice_cts_3,hn_tag_slice,cts,70.20x224.91,-0.0181,-0.0246,0.0050,,,8128,53.6,xfer_scan_order.rst
xfer_final_2,hn_xfer,route,104.76x224.91,0.0017,0.000,0.0050,0 (global route),,12365,54.1,xfer_scan_order.rst
slice_final_2,hn_tag_slice,views,70.20x224.91,0.0040,0.000,0.0008,0 (global route),0,8342,55.0,slice_final_2.rst
slice_final_3,hn_tag_slice,signoff,70.20x224.91,-0.0325,-0.0420,0.0004,0 (detailed route),0,8135,54,slice_final_3.rst
xfer_final_2_route,hn_xfer,detailed route (stopped),104.76x224.91,,,,46566 router violations after the first pass,,,,xfer_route.rst
xfer_place_4,hn_xfer,global route (stopped),104.76x224.91,0.0001,,0.0050,1099 cells at the fifth extra iteration,,11923,52,xfer_route.rst
top_cts_3,libby_hn,global route (stopped),433.296x268.38,-0.1778,-10.153,0.0150,1895 cells at the fifth extra iteration,,93352,81,top_trials.rst
top_cts_4,libby_hn,global route,433.296x288.90,-0.1682,-10.319,0.0080,471 cells at the fifth extra iteration,,93673,76,top_trials.rst
xfer_grt_a,hn_xfer,global route (stopped),104.76x224.91,,,,6804 cells at the fifth extra iteration,,,,xfer_route.rst
xfer_grt_b,hn_xfer,global route (stopped),104.76x224.91,,,,7489 cells at the tenth extra iteration,,,,xfer_route.rst
xfer_grt_c,hn_xfer,global route (stopped),104.76x224.91,,,,75 cells at the 20th extra iteration,,,,xfer_route.rst
xfer_final_3,hn_xfer,global route (failed GRT-0232),104.76x224.91,,,,71 cells after 30 extra iterations,,,,xfer_route.rst
xfer_final_4,hn_xfer,global route (failed EST-0005),104.76x224.91,,,,71 cells after 30 extra iterations,,,,xfer_route.rst
top_grt_8,libby_hn,global route (stopped in repair),433.296x288.90,,,,0 after the second round of extra iterations,,,,top_trials.rst
slice_final_4,hn_tag_slice,signoff (stopped),70.20x224.91,0.0061,0.000,-0.0010,0 (detailed route),corner-spacing and minimum-area markers after the ECO dropped the patches,,,eco_stage.rst
slice_final_5,hn_tag_slice,signoff,70.20x224.91,0.0039,0.000,0.0015,0 (detailed route),0,3479,53.5,slice_final_5.rst
xfer_final_5,hn_xfer,global route (failed EST-0005),104.76x224.91,,,,71 cells after 30 extra iterations,,,,xfer_route.rst
slice_final_6,hn_tag_slice,signoff,70.20x224.91,-0.0112,-0.0112,-0.0004,0 (detailed route),0,3470,53.4,slice_final_6.rst
xfer_final_6,hn_xfer,signoff,104.76x224.91,-0.0564,-0.2592,-0.0289,71 cells (global route); 6310 router violations after two passes,581 in 51 of 253 windows,9119,53.9,xfer_route.rst
top_trial10,libby_hn,global route (stopped in hold repair),433.296x288.90,-0.2490,-10.425,-0.0997,0 (global route),,,,top_trials.rst
slice_final_7,hn_tag_slice,detailed route (stopped in the fill step),70.20x224.91,,,,0 (detailed route),0 router violations,,,slice_final_6.rst
slice_final_8,hn_tag_slice,signoff,70.20x224.91,0.0076,0.000,-0.0006,0 (detailed route),0,3486,53.5,slice_final_8.rst
slice_final_9,hn_tag_slice,signoff (ECO stage again on slice_final_8's route),70.20x224.91,0.0076,0.000,0.0049,0 (detailed route),0,3486,53.5,slice_final_8.rst
top11,libby_hn,global route (stopped at extra iteration 24),433.296x288.90,-0.1130,-0.8877,,139 cells after 20 extra iterations,,,,top_final.rst
top12,libby_hn,global route (stopped at extra iteration 28),433.296x288.90,-0.1130,-0.8877,,6 cells after 25 extra iterations,,,,top_final.rst
slice_final_10,hn_tag_slice,ECO (stopped in its detailed route),70.20x224.91,,,,,508 router violations after two ECO passes,,,slice_final_8.rst
xfer_final_7,hn_xfer,ECO (failed on its script),104.76x224.91,-0.0341,-0.2785,-0.0029,93 cells (global route); 0 router violations after 19 passes,,,,xfer_route.rst
xfer_final_7b,hn_xfer,ECO (stopped in the larger-size step),104.76x224.91,,,,0 router violations,,,,xfer_route.rst
top13,libby_hn,signoff (started; partial when recorded),433.296x288.90,-0.0056,-0.0056,-0.0245,0 (detailed route after 12 passes),not reported yet,,,top_final.rst
xfer_final_7,hn_xfer,signoff (ECO stage rerun at 195e979),104.76x224.91,-0.0351,-0.2354,-0.0029,93 cells (global route); 0 router violations after 19 passes,routing DRC LVS pass,9124,,xfer_route.rst
slice_final_11,hn_tag_slice,signoff,70.20x224.91,0.0114,0.0000,0.0050,0 router violations after 7 passes,DRC LVS pass,3487,,slice_final_11.rst
top13,libby_hn,signoff (whole run at 195e979),433.296x288.90,-0.0056,-0.0056,-0.0245,0 (detailed route after 12 passes),184 markers in 6 rules inside u_xfer; LVS 3 shorts (xfer_final_6 layout),7247,,top_final.rst
slice_final_12,hn_tag_slice,signoff (clean rebuild at 188bf00),70.20x224.91,0.0114,0.0000,0.0050,0 router violations after 7 passes,DRC LVS pass,3487,,slice_final_12.rst
xfer_final_8,hn_xfer,signoff,104.76x224.91,-0.0171,-0.1075,-0.0054,93 cells (global route); 69 after the last whole route; 1 router violation after 31 passes,1 short (M4 staging macro pin); DRC LVS pass,9219,,xfer_route.rst
xfer_final_9,hn_xfer,global route (stopped; rounds of repair did not converge),104.76x224.91,,,,,,,,xfer_route.rst
top15,libby_hn,global route (stopped on GRT-0116 after the timing repair),433.296x288.90,0.0129,,0.0110,0 after two whole routes; 4826 cells after the third,,,,top_final.rst
xfer_pinface_1,hn_xfer,cts (global route in a session of its own),104.76x224.91,-0.0015,-0.0015,0.0021,93 cells after 30 extra iterations (staging macro corner),,11941,52.2,xfer_route.rst
xfer_pinface_2,hn_xfer,global route,104.76x224.91,-0.0590,-0.0590,-0.0013,0 (first route and both whole routes after the repairs),,12317,53.9,xfer_route.rst
slice_final_13,hn_tag_slice,views (rebuild of bb7b2ef; tree stage is slice_cts_4),70.20x224.91,0.0114,,0.0050,0,,,,partition_clocks.rst
slice_cts_4,hn_tag_slice,cts (tree builder's latency balancing; registers 326.1-455.0 ps),70.20x224.91,,,,,,,,partition_clocks.rst
slice_cts_5,hn_tag_slice,cts (groups balanced; registers 363.7-381.2 ps),70.20x224.91,,,,,,,,partition_clocks.rst
slice_cts_6,hn_tag_slice,cts (ICGx2 LVT and pin buffer; registers 359.8-382.1 ps),70.20x224.91,,,,,,,,partition_clocks.rst
slice_cts_7,hn_tag_slice,cts (pin buffer fixed; registers 332.8-355.4 ps),70.20x224.91,,,,,,,,partition_clocks.rst
slice_cts_8,hn_tag_slice,cts (BUFx12f only and lifted gates; registers 300.9-319.5 ps),70.20x224.91,0.0139,0.0000,0.0037,,,,,partition_clocks.rst
xfer_cts_4,hn_xfer,cts (groups balanced; registers 387.0-410.1 ps),104.76x224.91,,,,,,,,partition_clocks.rst
xfer_cts_5,hn_xfer,cts (lifted gates; registers 373.5-396.0 ps),104.76x224.91,,,,,,,,partition_clocks.rst
xfer_cts_6,hn_xfer,cts (BUFx12f only; registers 338.2-364.7 ps),104.76x224.91,0.0047,0.0000,0.0023,,,,,partition_clocks.rst
slice_final_14,hn_tag_slice,signoff (SIGNOFF PASS; slice files of ad6331e; balanced tree),70.20x224.91,0.0050,0.0000,0.0050,0 (global route); 0 router violations after 8 passes,DRC LVS pass,3517,54,slice_final_14.rst
xfer_final_10,hn_xfer,global route (stopped on GRT-0116 after the timing repair's hold buffers),104.76x224.91,,,-0.0496,0 after the first two routes; 2407 cells after the third,,,,xfer_route.rst
xfer_hold_1,hn_xfer,global route (stopped; tree hold margin 20 ps put 11948 hold buffers in),104.76x224.91,,,,175 cells after the first route,,11976,52,xfer_route.rst
xfer_hold_2,hn_xfer,global route (stopped; inputs' minimum budget -30 ps put 8876 hold buffers in),104.76x224.91,,,,1374 cells after the first route,,,,xfer_route.rst
xfer_hb_1,hn_xfer,global route (xfer_final_10's placement; hold buffers HB4xp67),104.76x224.91,,,-0.0160,0 in all three whole routes,,,,xfer_route.rst
xfer_hb_2,hn_xfer,tree (stopped: 185 gates lifted; balanced to 504.4 ps with 3462 delay buffers),104.76x224.91,,,,,,,,xfer_route.rst
xfer_hb_3,hn_xfer,global route (trial balance on the route's wires; not kept),104.76x224.91,,,-0.0066,0,,,,xfer_route.rst
xfer_final_11,hn_xfer,global route (detailed route stopped; no balance on the route's wires),104.76x224.91,-0.0981,-0.9515,-0.0351,0 in all whole routes,,,53.8,xfer_route.rst
xfer_grt_1,hn_xfer,global route (xfer_final_11's tree; groups balanced on the route's wires; incremental routes),104.76x224.91,-0.0065,-0.0070,-0.0100,0,,,53.6,xfer_route.rst
slice_final_15,hn_tag_slice,signoff (SIGNOFF PASS; files of e911a0b),70.20x224.91,0.0088,0.000,0.0050,0 (global route); 0 router violations after 5 passes,DRC LVS pass,3511,,slice_final_15.rst
xfer_final_12,hn_xfer,signoff (FAIL: setup -2.7 ps on 1 endpoint; 57 clock slews at TT),104.76x224.91,-0.0027,-0.0027,0.0006,0 (global route); 0 router violations after 8 passes,DRC LVS pass,9045,,xfer_route.rst
xfer_final_13,hn_xfer,global route (stopped in the detailed route; leaf clones and gate margin taken back),104.76x224.91,-0.0772,-0.6206,-0.0127,0,,,53.7,xfer_route.rst
xfer_leaf_1,hn_xfer,global route (leaf buffers of clock gates moved; tracker gates' groups 50 ps late),104.76x224.91,-0.0312,,-0.0121,0,,,,xfer_route.rst
xfer_leaf_2,hn_xfer,global route (register leaves only; 13 TT clock slews on the estimate),104.76x224.91,-0.0218,,0.0040,0,,,,xfer_route.rst
xfer_leaf_3,hn_xfer,global route (files of 6767652; late gate enables delayed),104.76x224.91,-0.0021,,0.0016,0,,,,xfer_route.rst
xfer_final_14,hn_xfer,signoff (FAIL: setup -8.5 ps on 3 endpoints; 12 slews on one net; 2 clock slews at TT),104.76x224.91,-0.0085,-0.0143,0.0038,0 (global route); 0 router violations after 8 passes,DRC LVS pass,,,xfer_route.rst
slice_final_16,hn_tag_slice,signoff (SIGNOFF PASS; files of 39d6441),70.20x224.91,0.0063,0.000,0.0050,0 (global route); 0 router violations,DRC LVS pass,3511,,slice_final_16.rst
top16,libby_hn,signoff (FAIL: setup -156.5 ps on the buses between partitions; hold -3.5 ps; TT clock slews; slews; IR drop 22.3%),433.296x288.90,-0.1565,-0.3941,-0.0035,0 (global route); 0 router violations,DRC LVS pass,6994,,top_final.rst
top17,libby_hn,global route (stopped in the detailed route; nets between partitions buffered; leaf buffers moved),433.296x288.90,0.0113,,-0.0066,0 in every whole route,,,,top_final.rst
xfer_final_15,hn_xfer,global route (stopped; 15 ps gate-enable margin without the hold condition: input hold -12.4 ps at FF),104.76x224.91,,,-0.0124,,,,,xfer_route.rst
xfer_final_16,hn_xfer,global route (not routed; hold condition on delayed gates; level constraints on the estimate),104.76x224.91,-0.0032,,0.0002,,,,,xfer_route.rst
xfer_final_17,hn_xfer,signoff (FAIL on a stale pending row; open: 4 TT clock slews; 62 slews on the scan enable's net; BUFx4 port buffers; files of 777ba25),104.76x224.91,0.0043,0.000,0.0006,0 (global route); 0 router violations after 9 passes,DRC LVS pass,9170,,xfer_route.rst
slice_final_17,hn_tag_slice,signoff (SIGNOFF PASS; files of 4c90dc2),70.20x224.91,0.0102,0.000,0.0050,0 (global route); 0 router violations after 5 passes,DRC LVS pass,,,slice_final_17.rst
top17,libby_hn,final (0 router violations after 5 passes; ECO setup -25.9 ps hold -30.9 ps on its own extraction; not signed off),433.296x288.90,-0.0259,,-0.0309,0 in every whole route,,,,top_final.rst
top18,libby_hn,signoff (SIGNOFF OPEN; 24 passed; open: hold -52.3 ps at FF; port skew; 2 TT clock slews; 63 slews; IR drop 9.76% at sign-off and 0.84% by make ir-spread; levels),433.296x288.90,0.0158,0.000,-0.0523,0 in every whole route; 0 router violations after 9 passes,DRC LVS pass,7215,,top_final.rst
slice_final_18,hn_tag_slice,signoff (SIGNOFF PASS; clean clone; route of c3be212; ECO and sign-off at 3dd8adf; BUFx4 port buffers),70.20x224.91,0.0108,0.000,0.0050,0 (global route); 0 router violations after 6 passes,DRC LVS pass,3507,53.7,slice_final_18.rst
xfer_final_18,hn_xfer,signoff (SIGNOFF OPEN; open: hold -1.5 ps on 1 shift link; 1 slew; clean clone; route of c3be212; ECO and sign-off at 3dd8adf/d43e05f),104.76x224.91,0.0101,0.000,-0.0015,0 (global route); 0 router violations after 9 passes,DRC LVS pass,9181,54.2,xfer_route.rst
top19,libby_hn,detailed route (stopped in its second pass: partition views stale after the ECO change of d405fa9; files of c3be212),,,,,,,,,top_final.rst
eco_t18,libby_hn,routed ECO trial on top18's database (repairs: hold -52.3 -> +5.0 ps and 65 -> 6 slews on extracted wires and estimates; detailed route stopped on DRT-1231; no database),,,,0.0050,,,,,top_final.rst
ecotest_slice,hn_tag_slice,routed ECO trial on slice_final_19's routed database (files of 50dcb0e; 4 slew buffers; attempt 1 stopped on DRT-1231; attempt 2 routed to 0 violations),,,,,,0 router violations,,,xfer_route.rst
slice_final_19,hn_tag_slice,signoff (SIGNOFF PASS at ce09810 and at b16c6ce; PASS with --release at ce09810; new machine; clean clone; route of 99e900c; figures equal slice_final_18),70.20x224.91,0.0108,0.000,0.0050,0 (global route); 0 router violations,DRC LVS pass,3507,53.7,slice_final_18.rst
xfer_final_19,hn_xfer,signoff (SIGNOFF FAIL; routed ECO of 50dcb0e routed to 0 violations in its second attempt; hold mended; 20 slews and setup -14.8 ps behind the ECO's own buffers; clean clone),104.76x224.91,-0.0148,,0.0024,0 (global route); 0 router violations,DRC LVS pass,,,xfer_route.rst
top_trial20,libby_hn,global route (trial on the partitions' tree-stage views; taps and gates locked through the tree builder; target 657.1 -> 530.3 ps; files of ce09810),433.296x288.90,-0.0288,,0.0098,0 in every whole route,,,,top_final.rst
top20,libby_hn,detailed route (stopped in its second pass for memory beside hn_xfer's routed ECO; views of slice_final_19 and xfer_final_19; files of ce09810),433.296x288.90,,,,0 in every whole route,23892 after the first pass,,,top_final.rst
xfer_final_20,hn_xfer,signoff (SIGNOFF PASS and PASS with --release; routed ECO at b16c6ce with the placement's estimate for new nets; route of 99e900c; clean clone),104.76x224.91,0.0092,0.000,0.0041,0 (global route); 0 router violations,DRC LVS pass,9187,54.2,xfer_route.rst
slice_final_20,hn_tag_slice,signoff (SIGNOFF PASS, 28 groups, at cf2cfee; slice RTL with the owed credit pulses; make handoff-level in a clean clone at 7a3b4ce),70.20x224.91,0.0297,0.000,0.0051,0 router violations,DRC LVS pass,3556,,slice_final_20.rst
xfer_final_21,hn_xfer,routed ECO and final stage (a17f1e6; RTL with P1 to P4; signoff --only slack and electrical FAIL: setup -0.95 ps on 2 endpoints; hold -3.78 ps on 31; 18 slews at SS; ECO extraction -0.52 and -3.62 ps),104.76x224.91,-0.0009,-0.0017,-0.0038,0 router violations,,12867,56.3,xfer_route.rst
xfer_final_24,hn_xfer,signoff (SIGNOFF PASS with 28 groups at a93555b and with the release bars at c953953; routed ECO of bab17d0 on xfer_final_21's route),104.76x224.91,0.0077,0.000,0.0046,0 router violations,DRC LVS pass,,56.3,xfer_route.rst
top25,libby_hn,signoff (SIGNOFF FAIL with 24 groups passed: hold -8.4 ps at FF on 4 endpoints; 33 slews at SS; IR tool item; slice report stale under levels; views of slice_final_20 and xfer_final_24; routed ECO of 8c43c46),433.296x288.90,0.0162,0.000,-0.0084,0 in every whole route; 0 router violations,DRC LVS pass,94199,76,top_final.rst
slice_final_21,hn_tag_slice,signoff (SIGNOFF PASS with 28 groups at 7509574 and with the release bars; rebuild on the files of a8dd129 with the figures of slice_final_20; scan flush 5001 flops),70.20x224.91,0.0297,0.000,0.0051,0 router violations,DRC LVS pass,3556,54.0,slice_final_21.rst
xfer_final_25,hn_xfer,routed ECO unfinished (outline for 50% on the mended RTL; route stage at a8dd129: 0 overflow and 0 router violations; extraction of the routed database before the ECO read setup -32.4 ps and hold -8.2 ps; routed ECO of 4312acd: first attempt stopped on DRT-1231; second at 230 violations after 15 passes when recorded),108.864x224.91,-0.0324,,-0.0082,0,0 router violations before the ECO,11859,49.9,xfer_final_25.rst
