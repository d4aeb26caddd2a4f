Top on the routed partition views
=================================

The first tops built by ``make`` on the partitions' final views: those of slice_final_6 and
xfer_final_6 (files of db8003d and e080fca), copied into a build folder of each run so that the partition
builds beside them could not change them. Every run started from synthesis on eight threads, or four
where noted, beside partition builds.

top11: register stages on the partition chains
----------------------------------------------

top11 (files of 763c71a) was the first top with a register at each end of every partition chain, so that
no chain crosses the die within one ``clk`` cycle. Placement repair ended at -97.6 ps, and the repair after
the tree at -113.0 ps, all on ``l3_wr_addr``::

   [INFO FLW-0947] 380 clock groups within 12 ps of 512.0 ps, 660 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 500.2 to 532.3 ps.
   [INFO RSZ-0032] Inserted 6136 hold buffers.
       final |       1 |      68 |        6 |      0 |     0 |    +0.0% | -112.994 |   -10216.4 |     -887.7 |     10 | l3_wr_addr[40]

The worst path ran from a read-select copy of the L3 write queue through two long wires to a multiplexer
and a third (186 ps at a slew of 561 ps) to the pin. The write queue's output entries held their address
at y = 252 to 260 um, in the north band beside the slots and the hazard compare that also reads them,
while their pins are on the south edge; their payload stood at y = 2 to 20 um. The scan crossings, which
had missed by 249 ps in top_trial10, no longer appeared among the failing paths.

The global route then kept 528 cells over capacity after 5 extra iterations, 197 after 10 and 139 after
20. One cell carried the gated slot roots of the response arbiter at 208 tracks against 19, as hn_xfer's
router had counted its tracker roots: both get the tree builder's double-spacing rule. The run was
stopped at the 24th extra iteration.

top12: a region for the output stages
-------------------------------------

top12 (files of 05a93ed, and of 74c363b from the global route on) held the L3 queues' output stages in an
inclusive region of the south band. Global placement did not honour it: the placement and the tree were
those of top11 to the last figure. With the double-spacing rule taken off the clock nets before global
route, the cells over capacity after 5, 10, 15, 20 and 25 extra iterations fell to 111, 59, 36, 17 and
6, all one or two tracks over on horizontal layers above the L3 queues' slots in the north band. The run
was stopped at the 28th to free its threads for top13, and the region was taken out again (bd1533d).

top13: an address copy for the port
-----------------------------------

The output entries' address feeds both the port and the hazard compare beside the slots, and placement
kept it beside the slots. In top13 (files of 278a134) the port takes the address from a copy of its own
behind a clock gate of its own, so that synthesis keeps the two apart; the bench and coverage pass on it,
and the netlist holds both (84 registers each). Placement repair then ended at +5.0 ps against -97.6 ps,
and the tree at +3.4 ps::

   [INFO FLW-0947] 391 clock groups within 12 ps of 517.2 ps, 775 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 505.4 to 532.4 ps.
   [INFO FLW-0949] u_slice3: clock pin at 272.8 ps, registers at 532.4 ps.
   [INFO RSZ-0032] Inserted 6341 hold buffers.
       final |       2 |      63 |        8 |      0 |     0 |    +0.0% |    3.420 |   -10159.4 |        0.0 |      0 | u_scan_in_stage.data_out\[2\]$_DFF_P_/D

Its first global route had the north band's M2 to M5 derated by 15% in a region, on top of the layers'
25%, which took room away rather than giving it: 435 cells over after 5 extra iterations and 212 after 10.
It was stopped, and the layers were derated by 20% (M2 to M5) and 5% (M6, M7) with no region (aabfd57).
The global route then ended without overflow after 6 extra iterations, and the repairs after
it ended at +0.8 ps of setup and +8.0 ps of hold (379 more hold buffers)::

   Total          9143574       1495183           16.35%             0 /  0 /  0

The detailed route converged in 12 passes and 1 h 56 min on eight threads::

   [INFO DRT-0199]   Number of violations = 25059.
   [INFO DRT-0199]   Number of violations = 7041.
   [INFO DRT-0199]   Number of violations = 5989.
   [INFO DRT-0199]   Number of violations = 677.
   [INFO DRT-0199]   Number of violations = 137.
   ...
   [INFO DRT-0199]   Number of violations = 0.

On the routed wires the ECO stage read -109.7 ps of setup and -38.7 ps of hold. Its 316 faster swaps
brought setup to +5.0 ps, and its slower swaps left hold at -35.7 ps on 204 endpoints, where the cells
on the paths had no slower flavour or too little setup slack. The final stage then wrote the GDS with the
partitions' layouts merged (runs/libby_hn_final.png). Eight nets kept no parasitics in that stage's
extraction, because the names that the scan stitch gives the port buffers and nets (``scan_out[0]_buffer``)
hold brackets.

Sign-off and flat timing
------------------------

The whole sign-off run (``signoff run signoff/libby_hn.toml -D build=... --record``) was started on the
final database, with the partitions' views of the build. By the time of this record these groups had
reported: lock, size, design, bench and coverage pass, and antenna, placement, grid, equivalence, the RTL
check, corners and macros pass but for open rows written before any routed top existed. The failures::

   fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": ctl_bresp[0], ctl_rresp[0]
   fail unlisted/func: 4 crossings with no [[crossing]] entry: u_xfer.trk_op[1] (asynchronous) to u_slice3.trk_op[1] (clk).
   fail SS: 8 of 46534 loaded nets have no or partial parasitics (unrouted or open?): _04057_, _06504_, scan_in[0], scan_in[1]_chain, scan_out[1]_port and 3 more
   fail slew/func/SS: 109 pins over; worst wire24560/A 0.4714 ns (at most 0.32), u_write_queue.gen_stage[0].payload[450]$_DFF_P_/D 0.4675 ns (at most 0.32)
   fail output_setup/func/SS: -0.005625 ns (at least 0), u_reset_sync.stage_second$_DFF_P_/QN to l3_cmd_valid; 1 of 1374 endpoints miss
   fail hold/func/FF: -0.024531 ns (at least 0), u_command_queue.read_copy[0]$_SDFF_PN0_/QN to u_write_queue.gen_stage[1].snapshot[0]$_DFF_P_/SI; 174 of 22590 endpoints miss
   error run: the parasitics do not fit the layout (instance scan_out\[0\]_buffer:A not found)

Gate-level simulation, routing, the SDC and exception checks and mutants passed later, and two more
groups failed::

   fail slew/func/TT: 95.035 ps (at most 60), u_write_queue.gen_slot[5].payload[212]$_DFF_P_/CLK; 72 of 9979 pins over
   fail endpoints/func: 4 endpoints are unconstrained: u_slice0/trk_op[1], u_slice1/trk_op[1], u_slice2/trk_op[1], u_slice3/trk_op[1]

LVS then found three shorts, all on nets of ``hn_xfer``'s pins, whose merged layout is that of xfer_final_6
with its two-pass route::

   fail shorts: 3 shorts: VDD to VSS to msg_entry[10] to msg_entry[12], rd_flit[466] to rd_flit[472], rd_flit[220] to rd_flit[236]

DRC had not reported when this record was written.

The constant response bits, the unread AXI4-Lite protection inputs and hn_xfer's constant ``trk_op[1]``
are by design; they are listed with their reasons in signoff/libby_hn.toml, and a run of the structure
and crossing checks on the same database passes with them. The power and IR-drop runs stopped on the
bracketed names; the stitch now renames them (261b8bd), which takes effect when the top is built again.

``make flat-timing`` timed the assembly from the sign-off netlists and parasitics of top13, slice_final_9
and xfer_final_6::

   FIGURE setup func slow WNS -56.4 ps TNS -99.2 ps
   FIGURE hold func slow WNS -7.5 ps TNS -12.8 ps
   FIGURE hold func fast WNS -27.1 ps TNS -1337.6 ps
   FIGURE clk insertion delay 646.1 ps at u_slice3/u_write_buffer.gen_entry[1].set[5]$_DFF_P_/CLK against 595 ps
   FIGURE clk skew 212.0 ps, 434.1 ps at u_xfer/u_staging.u_buffer_high.u_macro/clk to 646.1 ps, against 100 ps
   FIGURE hold shift fast WNS -27.1 ps TNS -1337.6 ps
   FIGURE setup shift slow WNS 5344.2 ps TNS 0.0 ps

The setup misses and the worst hold miss are inside ``u_xfer``, whose views and netlist are those of
xfer_final_6 with its two-pass route. The top's own worst hold misses at FF are the paths that sign-off
reports. Insertion is 51 ps over the specification's 595 ps and skew is twice its 100 ps: the top
balances its groups and the partitions' clock pins to about 517 ps of register arrival with placement
parasitics, but in flat timing each partition's sinks, SRAM clock pins included, spread over 163 to 184 ps
(``u_slice0`` 471.2 to 634.2 ps, ``u_xfer`` 434.1 to 617.7 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - top11
     - top12
     - top13
   * - setup WNS after placement repair
     - -97.6 ps (``l3_wr_addr``)
     - -97.6 ps
     - +5.0 ps
   * - setup WNS after the tree (placement parasitics)
     - -113.0 ps
     - -113.0 ps
     - +3.4 ps
   * - hold buffers of the tree stage
     - 6,136
     - 6,136
     - 6,341
   * - cells over capacity, extra iterations 5 / 10 / 20
     - 528 / 197 / 139
     - 111 / 59 / 17
     - 10 / none after the 6th / -
   * - setup and hold after global route and repair
     - not reached
     - not reached
     - +0.8 ps, +8.0 ps
   * - detailed route
     - not reached
     - not reached
     - 0 violations after 12 passes
   * - setup and hold at sign-off (SS, FF)
     - not reached
     - not reached
     - -5.6 ps (``l3_cmd_valid``), -24.5 ps on 174 endpoints

``make scan-shift-libby_hn`` on the final netlist of top13 traced all seven chains, with each partition
modelled by its own traced chain, and shifted a 256-bit pattern through each intact in 12,401 cycles::

   chain scan_in[6] to scan_out[6]: 12145 flops, 12147 inversions
   FIGURE chain 6: 12145 flops, 256 of 256 pattern bits arrived intact
   PASS


First whole sign-off run of top13 (stopped by the kernel)
---------------------------------------------------------

The whole sign-off run of top13 (``signoff run signoff/libby_hn.toml -D build=... --record -j 6``, from a
checkout of 195e979) was killed by the kernel's out-of-memory killer at about 03:07, 58 minutes in, while
its DRC windows ran (26 had reported): its own process held 19.8 GB, beside the detailed route of
slice_final_11, the whole sign-off run of ``hn_xfer`` and top14's placement. Nothing was recorded. Before
it stopped it had passed structure and crossings (with the [[allow]] and [[crossing]] entries of
261b8bd), design, RTL, placement, grid, equivalence, gate-level simulation, routing, bench, coverage,
macros, corners and the SDC and exception checks, and confirmed the open items above. A second whole run was then started on its own (below).

top14: clock wires on M4 to M7 (stopped at the global route)
------------------------------------------------------------

top14 rebuilt the top from synthesis on the files of 4cfd4f7 (the commit it ran at did not land, since
its machine was replaced; its top files differ from 4cfd4f7's only in a comment of config.mk), on the views of slice_final_9 and
xfer_final_7, with four changes drawn from top13's sign-off:

- clock nets are globally routed on M4 to M7 (flow/libby_hn/route_layers.tcl). top13's detailed route
  had laid 33 of its 39 mm of clock wire on M2 to M4 (M2 10.1 mm, M3 13.6, M4 9.3), while the tree was
  built and balanced on wires estimated on M5 and M6; M2 and M3 have about twice M5's resistance. On
  top13's database the south trunk's net from ``max_length18189`` to ``wire18188`` took 48.9 ps at FF on
  placement parasitics, 53.9 ps on the global route's and 75.7 ps on the extracted wires, and the link
  ``u_command_queue.read_copy[0]`` to ``u_write_queue.gen_stage[1].snapshot[0]`` went from +10.4 ps of
  hold (placement) to -27.4 ps (extracted) with 84 ps of skew between its two clock paths;
- repairs aim 20% under the slew limits (sign-off read 109 pins over 320 ps where the flow's repair after
  the global route had left none);
- a hold margin of 12 ps in place of 8;
- the slices' ``trk_op[1]`` inputs held at hn_xfer's constant by case analysis (sign-off's four
  unconstrained endpoints), and the chain port buffers renamed without brackets (261b8bd), which the scan
  ordering at the tree stage then failed to find (FLW-0941; fixed in 4cfd4f7, the tree stage run again).

Placement repair ended at +6.3 ps of setup, with 1,219 buffers on 609 nets for slew at the new margin.
The tree balanced 390 clock groups to 571.8 to 594.9 ps at SS, about 65 ps later than top13's 505.4 to
532.4 ps: the slices' views (slice_final_9) place their registers 277.1 ps after the clock pin (259.5 ps
in slice_final_6's), and the trunk reached the slices' clock pins at 294.7 to 311.2 ps (251.7 to 272.8
ps in top13); why the trunk is that much later was not found. The tree took 8,104 hold buffers (6,341 in
top13). The global route had 26 cells over capacity at the fifth extra iteration,
10 at the tenth and none after it. Its repair for slew put 163 buffers on 106 nets; its timing repair
took setup from -87.6 ps (at ``u_slice3/reset``) to +8.6 ps, and hold, in its own table, from -78.6 ps
to -10.4 ps, left at one endpoint (``u_write_queue.gen_slot[0].payload[29]`` SI), with 646 hold buffers.
The incremental global route that follows that repair was still in its maze routing 1 h 40 min later.

The detailed route was not started: a top's detailed route took 22.6 GB at eight threads (top13) and a
whole top sign-off about 10 to 20 GB, which do not fit beside each other in this machine's 47 GB, and
the whole sign-off of the top was given the memory. top14's database after the tree (cts.odb) is kept
in its build folder for the next run.

Whole sign-off run of top13
---------------------------

The whole run was made again with nothing else running beside it (``signoff run signoff/libby_hn.toml
-D build=... --record -j 14``, from a checkout of 195e979, 1 h 22 min; a second attempt at four jobs had
been stopped after 87 minutes, when its DRC had reached 63 of 256 windows, to start this one). It ended::

   SIGNOFF FAIL libby_hn (not signed off): 19 passed; failed: record; open: power, ir, drc, lvs, parasitics, slack, clocks, electrical, constrained, levels

``record`` failed only on the open row that waited for this record, which was removed. Structure,
crossings, design, RTL, placement, grid, equivalence, gate-level simulation, routing, bench, coverage,
mutants, macros, corners, goals and the SDC and exception checks pass. The open groups hold the figures
listed above, and two more:

- DRC, on 256 of the die's 1,276 windows: 184 markers in 6 judged rules (M4.AUX.3 70, M4.S.1 62, M4.S.2
  40, V4.S.1-2-3 9, M5.S.2 2, V3.W.1 1). Every one lies inside ``u_xfer``'s footprint (x 168.5 to 273.2 um,
  y 25.4 to 250.3 um) on M4 and M5, where the top has no wires, so they come from xfer_final_6's
  unfinished route, merged into top13's GDS; xfer_final_7's layout passes DRC at its own level.
- LVS: 3 shorts, on ``hn_xfer``'s pin nets, from the same layout.
- levels: no whole run of the slice judged the slice_final_6 GDS that top13 merged, and that of
  xfer_final_6 failed.

Its figures went into runs/signoff.csv: setup -5.6 ps, hold -24.5 ps, 47,928 timed endpoints, 27,856
cells after synthesis, cell area 7,247 um2, die 125,179 um2.

top15: the top on rebuilt partitions, whole global routes (stopped at the global route)
----------------------------------------------------------------------------------------

top15 built the top from synthesis (``make final LEVEL=libby_hn NUM_CORES=8`` at 551f0fc) on the views,
netlists and GDS of slice_final_12 and xfer_final_8, with the incremental global routes after the repairs
replaced by whole global routes (flow/lib/route_reroute.tcl, 10f3a56). Placement repair ended at +3.5 ps
of setup and -0.1 ps of hold; the tree balanced 397 clock groups within 12 ps of 509.3 ps (top14:
571.8 to 594.9 ps) and reached the partitions' clock pins at 199.3 to 214.1 ps (top14: 294.7 to 311.2);
its report gives 394.7 to 648.6 ps from the corner pin to the partitions' registers through their views
(253.9 ps of skew), from the xfer_final_8 view's internal latency of up to 434.5 ps. The tree's hold
repair took 7,595 buffers.

The first whole global route ended without overflow (5 min 28 s); the design repair put 194 buffers on
109 nets; the whole route after it ended without overflow again (3 min 36 s), so top14's hang in the
incremental maze routing is gone. The timing repair then brought setup from -35.7 ps to +12.9 ps (5
cells resized, 2 buffers) and hold to +11.0 ps against its 12 ps margin. The whole route after it,
however, ended after 30 extra iterations with 4,826 cells over capacity and 1,655,563 track cells of
demand against 1,533,345 in the route before, and the stage stopped (GRT-0116)::

   Total          9143631       1533345           16.77%             0 /  0 /  0
   ...
   Total          9143631       1655563           18.11%             9 / 11 / 4826
   [ERROR GRT-0116] Global routing finished with congestion.

Why the demand rose by 8% after a timing repair that changed seven cells (its hold pass reported one
buffer kept at the end) was not found; the hold pass's intermediate buffer counts, which reached 160
before they fell back, suggest that buffers the repair took out again still weigh on the route. No
global route database was saved. The next attempt is to read that route's congestion report
(reports/congestion_post_repair_timing.rpt) against the one before it.

The picture of top15's tree database is runs/libby_hn_top15_cts.png (scripts/layout_picture.tcl on
its cts.odb): the top's own cells in the north and south bands and in the channels, the four slices and
hn_xfer as blocks.

The same failure came back in hn_xfer's xfer_final_10 on a database that could be read
(runs/xfer_route.rst): the timing repair after the whole route printed two hold buffers while its
table, which starts its buffer count again with each pass, added up to about 1,560, and those buffers
on short input paths crowded the tracks beside the input pins. top15's hold pass printed one buffer after
its table had risen to 160 in a pass, so its hold buffers, rather than the seven cells that its last line
named, are the likely cause of its 8% more demand. That has not been checked on the top's own database:
its next build is to keep the database after the timing repair and count the buffers there.

top16: the top on slice_final_15 and xfer_final_12
--------------------------------------------------

top16 is the top built by ``make`` at b08a911 (eight threads) on the views, GDS and netlists of
slice_final_15 and xfer_final_12, the first top whose partitions are both routed without violations. Its
synthesis, floorplan and placement had run in the previous session on those views; the tree, route, ECO
and finish ran in this one. Tree stage::

   [INFO FLW-0945] clk trunk: 20 nodes, 14 taps, 5 partition branches.
   [INFO FLW-0946] 130 delay buffers in front of taps and at aclk's root.
   [INFO FLW-0947] 390 clock groups within 12 ps of 539.0 ps, 962 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 527.1 to 551.7 ps.
   [INFO FLW-0949] u_xfer: clock pin at 203.3 ps, registers at 536.8 ps.
   setup repair ended at +0.6 ps; 99 hold buffers (HB4xp67)

With the kit's hold buffer the tree's hold repair took 99 buffers (6,341 as printed in top13). The global
route stage ended every whole route without overflow (16.4% of the capacity used) and put 334 hold
buffers in; its setup repair stayed at -214.3 ps on the slices' message buses into ``u_xfer`` and the
stage ended at -117.3 ps on ``u_xfer/msg_tags[5]`` (hold +7.1 ps). That net runs from ``u_slice0``'s
north face (61.2, 250.2) to hn_xfer's west face (168.6, 166.3): 85 fF, a slew of 1.68 ns at the pin and
473 ps of wire. The partitions' timing views give their pins no slew limit, so no repair had buffered
the nets between partitions (flow/libby_hn/partition_nets.tcl now does, from the next build on). The
detailed route ended with 0 violations after 57 min (peak 22.3 GB); the ECO stage's extraction read
setup -156.5 ps and hold -16.0 ps, and its 378 threshold swaps left hold at -3.5 ps and setup where it
was. The layout is pictured in runs/libby_hn_final.png.

The tree builder's leaf buffers at the top stand far from their registers as in hn_xfer: on top16's tree
database 31 of 1,194 register leaf nets had their buffer more than 20 um from their registers' median, up
to 113 um (the command queue's port clocks); flow/lib/clock_leaves.tcl is sourced by the top's tree stage
from the next build on (it moved 82 and cloned 57 on that database in a trial).

Its whole sign-off run (``signoff run signoff/libby_hn.toml --record -j 6``, from a checkout of b08a911)::

   PASS  lock, size, structure, placement, design, rtl, grid, equiv, corners, coverage, routing, bench,
         exceptions, sdc, macros, gatesim, mutants, goals
   FAIL  crossings    static/u_xfer.trk_op[1]: matches no crossing that an earlier entry has not taken
   FAIL  parasitics, constrained, power, lvs, drc: nothing fails under the pending row: remove the row
   OPEN  slack        setup/func/SS -0.15654 ns, u_slice0/msg_tags[5] to u_xfer/msg_tags[5]; 5 of 22589
                      endpoints; hold/func/FF -0.003536 ns, u_write_ingress.out_data[227] to
                      u_write_queue.gen_slot[4].payload[227]; 6 endpoints
   OPEN  clocks       slew/func/TT 206.9 ps, u_command_queue.gen_stage[0].port_addr[34]/CLK; 53 of 9979
                      pins; port_skew/func/TT 63.4 ps and FF 70.6 ps (at most 58.8 ps)
   OPEN  electrical   slew/func/SS: 35 pins over, worst place18108/Y 0.5169 ns
   OPEN  ir           drop/VDD 22.269 %, drop/VSS 17.593 % (at most 2), at u_slice3
   OPEN  levels       hn_xfer: no run of its own has judged this GDS
   SIGNOFF FAIL libby_hn (not signed off): 18 passed

DRC (3,734 s of the run), LVS, power, the parasitics of every loaded net and the constrained endpoints
pass at the top for the first time, on the assembled GDS; their pending rows were removed. The
[[crossing]] for ``trk_op[1]`` was left from before the top's SDC stated that constant by case analysis;
it was taken out, and ``signoff run --only crossings`` on top16 then passed. The IR drop is new: top13's
run had stopped before it. Each slice's supply pins read 0.544 to 0.567 V and hn_xfer's 0.670 V, the
top's own cells 0.63 to 0.685 V; the join of the slices' grids to the top's straps is the first thing to
examine. Flat timing (``make flat-timing`` on top16 with the sign-off wires of slice_final_15 and
xfer_final_12)::

   FIGURE setup func slow WNS -807.0 ps TNS -8591.7 ps
   FIGURE hold func fast WNS -3.5 ps TNS -19.2 ps
   FIGURE clk insertion delay 601.9 ps at u_xfer/u_request.g_slice[0].g_msg[1].kind[1]$_DFF_P_/CLK against 595 ps
   FIGURE clk skew 100.2 ps, 501.7 ps at u_request_steer.station_data[32]$_DFF_P_/CLK to 601.9 ps, against 100 ps
   FIGURE clk arrival in u_slice0 523.1 to 575.3 ps over 5005 sinks
   FIGURE clk arrival in u_xfer 529.9 to 601.9 ps over 12147 sinks
   shift: PASS at SS; hold -3.5 ps at FF

The setup miss is the same bus: ``u_slice0``'s output buffer ``output394`` is an HB3xp67, sized in the
slice for the 5 fF load of its constraints, and takes 512.6 ps on the unbuffered top net; hn_xfer's first
cell on the net, the hold buffer ``hold13206`` (HB4xp67), takes 1,184 ps at that slew.

top17: the top's tree and global route with the leaf and bus fixes (stopped in its detailed route)
---------------------------------------------------------------------------------------------------

top17 is ``make route LEVEL=libby_hn NUM_CORES=8`` at c85b915 on the views, GDS and netlists of
slice_final_16 and xfer_final_14, from synthesis. It was run to judge flow/libby_hn/partition_nets.tcl and
flow/lib/clock_leaves.tcl at the top on their first pass through its flow, and stopped in its detailed
route at the end of the session::

   [INFO FLW-0975] 704 buffers on the 619 nets between partitions.
   placement repair: setup +7.5 ps
   [INFO FLW-0938] 97 leaf buffers moved to their loads.
   [INFO FLW-0936] 86 tree buffers cloned on leaf nets wider than 40 um.
   [INFO FLW-0947] 392 clock groups within 12 ps of 554.6 ps, 1233 delay buffers of their own.
   [INFO FLW-0949] u_xfer: clock pin at 203.3 ps, registers at 558.6 ps.
   tree stage: 2,703 hold buffers
   global route: 0 overflow in every whole route; setup repair -108.5 -> +2.2 ps
   (u_write_queue.gen_stage[0].payload[127]); hold repair to +8.9 ps against its 12 ps margin
   stage end: setup +11.3 ps, hold -6.6 ps

The buses between partitions no longer miss: top16 ended this stage at -117.3 ps on
``u_xfer/msg_tags[5]``. Two things got worse and are open: the groups' target rose from 539.0 to 554.6 ps
(``hn_xfer``'s registers now sit 355.3 ps behind its clock pin, 333.5 ps in top16, after its delayed
gates), which takes the insertion further over the 595 ps of the clock plan, and the tree stage's hold
repair took 2,703 buffers where top16's took 99; which paths they sit on is not yet read.

Its global route database is pictured in runs/libby_hn_top17_grt.png.

The tree stage's hold buffers were read on top17's global route database afterwards. The repair began at
-70.4 ps on 2,551 endpoints, nearly all of them the mesh and L3 data inputs into ``u_write_ingress`` and
``u_read_ingress``; ``mesh_dat_in_flit[494]`` reaches ``u_write_ingress.out_data[494]`` through three
HB4xp67. The port budgets count from the mean clock arrival at the port registers at each corner, and the
groups are balanced at SS only. At FF the budget's register (``u_request_steer.station_data[23]``, behind
twelve BUFx2 of its tap's shared delay) is clocked at 297.8 ps and the ingress registers, fed over the
west and north trunk, at 385.3 ps; on the same wires at SS the order is reversed (564.6 and 516.4 ps). A
delay buffer is about 2.0 times slower at SS than at FF, a trunk stage about 1.7 times and the trunk's
wires not at all (``clk_trunk_north_1`` to ``clk_trunk_north_2`` has 38.7 ps of wire at FF and a slew of
115.5 ps), so groups padded near the root come early at FF and groups at the trunk's far end late. The
partitions balance both corners on their global route (flow/lib/route_clock_groups.tcl); the top does not,
and its delay buffers cannot move the two corners apart. This is fault C5 of the clock plan's review, seen
at the top: groups that take their latency from different kinds of delay cannot be balanced at both
corners with delay buffers alone.

``u_xfer``'s branch carried three delay buffers at the end of the tree stage (its pin at 230.0 ps on the
global route's wires, the branch buffer's output at 164.4 ps), so its registers did not set the target.

top17 to its end
~~~~~~~~~~~~~~~~

top17's detailed route was taken up again from its global route database on six threads and ended with 0
violations after 5 passes in 1 h 6 min (peak 21.8 GB). The ECO stage's extraction read setup -84.0 ps and
hold -42.0 ps, and its 709 threshold swaps left -25.9 ps and -30.9 ps. It was not signed off: top18, on the
same partitions with the grid fixes below, was started from its floorplan beside it.

top18: the supply grid fixes
----------------------------

top18 is ``make final LEVEL=libby_hn BUILD=build18 NUM_CORES=4`` at 51c50c8, from top17's synthesis (same
key), on the views, GDS and netlists of slice_final_16 and xfer_final_14. It has the partition grid without
its halo (the row above ``u_xfer`` reaches the band's M5 straps) and M8 and M9 straps every 10.8 um, and
the sign-off configuration takes each bump as a 16 um pad (five feed points). The static analysis of
top16 behind these changes is in signoff/pending (``libby_hn:ir``)::

   [INFO FLW-0975] 704 buffers on the 620 nets between partitions.
   [INFO FLW-0947] 392 clock groups within 12 ps of 516.4 ps, 922 delay buffers of their own.
   [INFO FLW-0949] u_xfer: clock pin at 166.0 ps, registers at 521.3 ps.
   tree stage: 9 hold buffers; global route stage: 1,036 hold buffers
   detailed route: 0 violations after 9 passes in 1 h 26 min (peak 21.4 GB)
   ECO stage: setup -99.2 -> +13.5 ps, hold -70.6 -> -52.3 ps (73 endpoints under the 5 ps margin),
   861 threshold swaps, 65 pins still over their slew limit

Its placement came out differently from top17's: the groups' target fell from 554.6 to 516.4 ps and the
tree stage's hold repair took 9 buffers instead of 2,703. The hold misses that the ECO's swaps cannot mend
are the write queue's shift links from a slot to the first stage: at FF in sign-off
``u_write_queue.gen_slot[4].payload[262]`` is clocked at 261.9 ps through ``clk_tap_5`` and
``u_write_queue.gen_stage[0].payload[262]`` at 393.5 ps through ``clk_tap_4``, whose leaf buffer
``clkbuf_leaf_1_clk_tap_4_clk`` takes 92.1 ps there and the stage gate's clone 45.1 ps. The groups are
balanced once, at SS on the placement's estimate, and the top has no balance on the global route's wires
(the partitions do).

The static IR drop was read both ways on top18's sign-off run::

   sign-off ir:       drop/VDD 9.76% (68.3 mV at u_slice3), drop/VSS 10.63% (74.4 mV at u_slice3)
   make ir-spread:    VDD 0.84% (5.9 mV at clkbuf_leaf_1_clk_tap_4_clk), VSS 1.03% (7.2 mV)

against 22.3% and 17.6% in top16's sign-off. The sign-off figure is the partitions' current taken in at one
node on each supply pin; with the pins cut at the top's via rows the top's own drop is under its 2.0%.

Whole sign-off (``signoff run signoff/libby_hn.toml -j 3 --record``, 5,976 s of it DRC)::

   SIGNOFF OPEN libby_hn (not signed off): 24 passed; open: ir, slack, clocks, electrical, levels
   setup +15.8 ps at SS, hold -52.3 ps at FF (42 endpoints), power 165.5 mW
   clocks: port register skew 79.2 ps at SS against 58.8 ps; 2 register clock pins over 60 ps at TT (90.1 ps)
   electrical: 63 pins over the slew limit at SS, worst place18072/Y 555.3 ps
   levels: hn_xfer's sign-off (xfer_final_14) says FAIL

DRC, LVS, power, grid, routing, the constrained endpoints, gate-level simulation, bench, coverage and mutants
pass, and every item that fails has its row in signoff/pending. The run read the pending list of 51c50c8,
whose rows still named top16; the rows now name top18.

top18's clock groups by stage, and the cause of the flat setup miss
--------------------------------------------------------------------

The top's 387 own clock groups (clock gates with their registers and ungated registers, as
flow/libby_hn/clock_balance.tcl forms them) were measured at SS and FF on three of top18's databases: the
tree stage's on the placement's estimate, the global route stage's on the route's estimate, and the final
database on the flow's extraction (6_final.spef). Mean register clock arrival of each group, ps::

   stage           SS range       SS median   FF range       FF median
   tree            505.2 - 541.0  516.2       287.2 - 344.7  318.5
   global route    517.9 - 585.3  550.3       296.8 - 399.7  347.0
   final           488.9 - 597.0  522.4       272.0 - 384.0  318.6

   moves of single groups: tree to global route +4.4 to +60.8 ps at SS, +1.2 to +55.0 at FF;
   global route to final -65.5 to +54.1 ps at SS, -57.8 to +40.8 at FF

The balance at SS on the placement's estimate left the groups 57 ps apart at FF already, since a group fed
over long clock wires keeps their delay at FF while the cells' delay falls by about 40%. Then the route
moved single groups by up to 74 ps. The write queue's stage gate clone
``u_write_queue.gen_stage[0].u_stage_gate.u_icg_clone_13`` went from 513.1 / 339.9 ps (SS / FF) at the
tree to 572.0 / 384.0 ps on the final wires: its clock runs from ``clk_tap_4`` (y = 131 um) north to the leaf
buffer ``clkbuf_leaf_1_clk_tap_4_clk`` (y = 194 um, 4 loads spread over 62 um, 92.1 ps at FF in sign-off),
to the tree builder's wire buffers ``max_length20660`` (y = 195 um) and ``wire20659`` (y = 99 um), and south
again to the clone. That group is the capture side of the hold misses at FF (sign-off -52.3 ps).

Two further findings bear on both levels:

- The global router keeps only a tree's inner nets to the clock layers (``set_routing_layers -clock``); a
  net that clocks registers directly is routed as a signal net. In top18's final database 23.1 mm of the
  clock nets' 41.2 mm lie on M2 and M3, and in xfer_final_17's 32.1 mm of 71.9 mm, although both levels set
  the clock range to M4 and above. hn_xfer's clock range was taken out in bffd550 for that reason.
- Flat timing's setup miss of -120.1 ps at SS on top18 is not a scan input, as earlier records said, but
  the message bus ``u_slice0.u_message_queue.msg_tag[22]`` to ``u_xfer``: the top's buffer place18074
  (BUFx2) drives a 470 um route, whose global route guides already ran 291 um on M7 where the straight
  line is 147 um, and ``u_xfer``'s input hold buffer takes 806 ps at the resulting slew. The partition's
  timing view gives its input a fixed check, so the top's own sign-off read setup +15.8 ps there. The same
  nets are the sign-off's worst slews (place18072/Y 555.3 ps, place18074/Y 525.1 ps). The global route
  stage repairs slew on one whole route and routes every net again after each repair
  (flow/lib/route_reroute.tcl), so a long net can come out of the last whole route longer than the repair
  saw it.

The static IR drop was read again with the sign-off command's version 1.6d (``signoff run
signoff/libby_hn.toml --only ir`` on top18): 10.63% on VSS at u_slice3's centre node, as before; the row
stays a tool item.

Routed ECO trial on top18's database (eco_t18)
----------------------------------------------

flow/lib/eco_route.tcl (then flow/libby_hn/eco_route.tcl, files of c3be212) was run on a copy of top18's
ECO output (5_route.odb with the ECO's extraction) on three threads::

   worst slack max 13.47   worst slack min -52.26
   [INFO FLW-0990] Before the ECO: 65 pins over their slew limit.
   [INFO RSZ-0039] Resized 90 instances.
   [INFO RSZ-0038] Inserted 199 buffers in 255 nets.
   [INFO RSZ-0032] Inserted 109 hold buffers.
   worst slack max 13.47   worst slack min 5.02
   [INFO FLW-0991] After the repairs, on the extracted wires and estimates for the new ones: 6 pins over their slew limit.
   [INFO FLW-0992] 398 cells new or changed; 767 nets routed again.
   [ERROR DRT-1231] Pin u_write_queue.gen_slot\[2\].payload\[281\]$_DFF_P_/SE does not have access point

The detailed route's first pass had reached 80% (7,187 violations, 22.7 GB) after 38 min when it stopped.
A first attempt had been killed when memory ran short beside the partitions' detailed routes. No routed
database came of the trial; the figures above are on the extracted wires and the new cells' estimates
only. The script then routed the nets of the changed cells' neighbours again as well (2066e0d: 6,215 more
nets on this database in a run stopped before its route), which did not help on hn_xfer
(runs/xfer_route.rst).

top19: the top on the new partitions
------------------------------------

top19 was started with ``make final LEVEL=libby_hn NUM_CORES=4`` in the clean clone at c3be212, on the
views of slice_final_18 and xfer_final_18 after their first ECO stage::

   [INFO FLW-0947] 397 clock groups within 12 ps of 509.6 ps, 725 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 497.8 to 521.5 ps.
   detailed route: 23,450 violations after the first pass

It was stopped in its detailed route's second pass, since both partitions' ECO stages ran again
(d405fa9) and its partition views were then stale. It has no sign-off.

top_trial20: the tree builder moves the taps and the clock gates
----------------------------------------------------------------

After the machine was replaced every build had to be made again. While the partitions were routed, the top
was built to its tree (``make cts LEVEL=libby_hn BUILD=...``, four threads) on views that
``write_timing_model`` wrote from the partitions' tree-stage databases (ABSTRACT_SOURCE = 4_cts; a trial,
not a hand-off: their clock latency differs from the routed partitions'). The tree stage's balance delays
every group to the latest one, so its target is the top's insertion delay::

   files of 99e900c (taps free):                     target 657.1 ps, groups 645.1 - 666.8 ps at SS
   taps locked through the tree builder:             target 685.6 ps
   gates also moved to their largest group:          target 683.4 ps
   gates locked too:                                 target 810.8 ps
   every register group of a gate cloned (ce09810):  target 530.3 ps, groups 518.3 - 542.0 ps at SS

What was read at each step (flow/libby_hn/clock_trunk.tcl's comments hold the details):

- A script that ran the trunk and ``clock_tree_synthesis`` alone printed each tap's place before and after:
  the tree builder moved ``clk_tap_1`` from its node on the north line (174.5, 269.1 um) to (149.6, 197.3),
  the centre of its loads' box, 97 um away, and the tap's tree then began there. Locked, the taps stayed
  on their nodes. The tree builder moves the clock gates in the same way.
- With the taps held, the latest groups were the write queue's slot gates at x = 84.7 um, the east edge of
  ``u_slice0``: the tree builder had moved each to the centre of the box of all its registers, which lies
  over the partition, and it was legalised at the partition's edge. Moving the gates to their largest
  group (36 gates) changed nothing while the tree builder could still move them; locked, the gates stayed,
  and the target rose to 810.8 ps.
- Each slot gate kept two registers at y = 89 and 150 um, groups under the clone threshold of 16, 120 to
  180 um from its other 36 registers in the north band. The tree builder balances a gated tree over the
  box of all its registers, so the whole gate sat behind a tree as deep as that box. With a clone for every
  group nearer another node (492 groups instead of 388), the target fell to 530.3 ps.

A first idea, cloning the tree builder's leaf buffers of clock gates whose loads spread over 40 um, moved
the long wire onto the net above and raised the target; it was dropped before it landed.

flow/libby_hn/eco_clock.tcl (the top's clock groups balanced again at SS and FF inside the routed ECO) was
run on this tree database with the placement's estimate in place of extracted wires: 492 groups at
520.1 - 570.9 ps at SS and 293.0 - 353.1 ps at FF; one round changed 21 groups (18 delay buffers added, 3
taken out) and left 516.7 - 553.8 ps at SS, the worst group expected 31.5 ps from a median. It has not yet
run on a routed top.

top_trial20 was taken on through the global route stage (``do-5_1_grt``, files of ce09810, 22 min on four
threads): no cell over capacity in any whole route, 355 hold buffers in the stage's repair (1,036 in
top18), setup -28.8 ps and hold +9.8 ps on the route's estimate with the trial views. The groups, measured
by eco_clock.tcl on the global route's estimate::

   SS 536.9 - 613.7 ps (median 557.7), FF 301.8 - 382.6 ps (median 343.9)
   top18 at the same stage: SS 517.9 - 585.3 ps, FF 296.8 - 399.7 ps
   one round of eco_clock.tcl on it: 69 groups changed (56 delay buffers added, 14 taken out),
   the worst group expected 35.0 ps from a median

runs/libby_hn_trial20_grt.png is that global route stage's database. So the global route still moves the
groups apart by about 70 ps after the tree stage's balance; the routed
ECO's balance is meant to take that out on the extracted wires.

top20: the top on slice_final_19 and xfer_final_19
--------------------------------------------------

``make handoff-level LEVEL=libby_hn NUM_CORES=8`` in the clean clone at ce09810, on the views of
slice_final_19 and xfer_final_19 (the latter failed its sign-off afterwards, so these views are not final)::

   [INFO FLW-0944] 30 clock gates moved to the centre of their largest group of registers.
   [INFO FLW-0947] 484 clock groups within 12 ps of 531.4 ps, 1555 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 519.5 to 543.7 ps.
   [INFO FLW-0949] u_xfer: clock pin at 166.0 ps, registers at 533.4 ps.
   tree stage: 2,722 hold buffers; global route stage: 473 hold buffers, no cell over capacity
   detailed route: 23,892 violations after the first pass

It was stopped in its detailed route's second pass when memory ran out beside hn_xfer's routed ECO (both
near 22 GB). The tree stage's hold repair put in 2,722 buffers, against 9 in top18 and 2,703 in top17;
which links took them was not read. It has no sign-off.

top22 to top25: the top on slice_final_20 and xfer_final_24
-----------------------------------------------------------

top22 (tree built at 0066945 on slice_final_20 and xfer_final_21's views: 476 clock groups within 12 ps
of 534.7 ps at SS, 2,630 hold buffers) was stopped after its global route when xfer_final_21 was
superseded, and a second start on xfer_final_23's views was stopped in its floorplan stage. The third
start, top24, built the stages to the tree on slice_final_20 and xfer_final_24's views (their stage keys
match the files of c953953)::

   [INFO FLW-0947] 475 clock groups within 12 ps of 533.8 ps, 1288 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 521.9 to 545.6 ps.
   [INFO FLW-0949] u_xfer: clock pin at 166.2 ps, registers at 532.8 ps.
   [INFO RSZ-0032] Inserted 2572 hold buffers.

and was stopped in its global route at the end of a session. top25 is its continuation from the
global route on (``make handoff-level LEVEL=libby_hn NUM_CORES=12``, clean clone at c953953; the tree
stage taken by its stamps):

- global route stage (41 min): no overflow in any whole route (usage 16.59%); the repair put 158 buffers
  on 168 nets for slew and 401 hold buffers; on the route's estimate setup +3.43 ps and hold -11.28 ps at
  FF, on the write queue's shift link into ``u_write_queue.gen_slot[3].payload[0]``, whose capture clock
  crosses a 56 ps wire between two tree buffers;
- detailed route (1 h 32 min on 12 threads, 24.5 GB): 24,273, 6,175, 4,928, 432, 129, 44, 1 and 0
  violations;
- ECO stage on the extracted wires: setup -98.93 ps, hold -20.48 ps and 49 pins over their slew limit
  before; 978 threshold swaps took setup to +11.92 ps and left hold at -10.17 ps on 28 endpoints.

The routed ECO's first attempt stopped in the top's clock balance (flow/libby_hn/eco_clock.tcl), which
had never run on a routed top: its database edits left the timer's parasitics invalid while the
extraction was loaded, and the slew repair after it refused to start (EST-0104). The balance now sets the
parasitics up again after its edits (8c43c46), and the attempts were run again by the Makefile's own
command on the same swapped database, its first ECO steps unchanged::

   [INFO FLW-0953] 475 clock groups on the routed wires: SS 486.9 to 593.6 ps, FF 279.2 to 374.7 ps;
                   medians 531.7 and 321.7 ps.
   [INFO FLW-0954] 173 clock groups changed: 111 delay buffers added, 105 taken out; the worst group is
                   expected 42.0 ps from a median.
   [INFO FLW-0955] 222 changed clock nets take the placement's estimate.
   [INFO RSZ-0034] Found 19 slew violations.  [INFO RSZ-0038] Inserted 4 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 21 hold buffers.
   worst slack max 16.03, min 5.28; 37 pins over their slew limit
   136 cells new or changed; 2462 nets routed again
   attempt 1: DRT-1231 at u_write_queue.gen_slot\[1\].payload\[380\]$_DFF_P_/SE
   attempt 2: 7,454, 417, 208, 10, 1, 1 and 0 violations

The flow's final report reads setup +16.15 ps at SS, hold -7.97 ps at FF (a command queue shift link,
``u_command_queue.gen_slot[19].addr[0]`` to ``gen_slot[23].addr[31]``; the report reads one extraction
for all corners) and 33 pins over the slew limit. The worst slews, read on the final database with its
extraction: long nets whose driver is slow at the far end, ``_34273_/A`` at 543.9 ps behind the placement
buffer place14873 (BUFx3, 231.5 ps at its output), the slice outputs ``res_valid`` and ``res_tags`` at
345 to 380 ps into the response arbiter, and a BUFx10 with 48 loads (371.8 ps). The slew repair of the ECO
found 19 of the 49 pins that the timer counted. A probe on the final database with its extraction
(the ECO's loading: the placement's estimate, then the extraction; nothing written) reads 43 pins over;
``repair_design -slew_margin 0 -verbose`` then found 17 nets, put in 1 buffer and left 39 pins over,
``_34273_/A`` unchanged at 543.9 ps behind a driver with 231.5 ps at its output. Why the repair passes
over nets whose far end alone is slow on the routed wire was not read.

runs/libby_hn_top25_final.png is top25's final database.

top25's whole sign-off (``signoff run signoff/libby_hn.toml -j 6 --record --out build/signoff/libby_hn``,
clean clone at 8c43c46, with the sign-off runs of slice_final_20 and xfer_final_24 beside it under
build/signoff), 7,578 s, 2 h 6 min::

   PASS  size, structure, design, grid, placement, equiv, crossings, parasitics, rtl, macros, corners,
         bench, coverage, power, routing, exceptions, constrained, sdc, gatesim, lvs
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 33 pins over; worst _34273_/A 0.5439 ns (at most 0.32), wire16855/A 0.4734 ns
         (25 at TT, 35 at FF; the same in shift)
   FAIL  slack        26 of 30 items passed
         fail hold/func/FF: -0.008422 ns, u_command_queue.gen_slot[19].addr[0]$_DFF_P_/QN to
         u_command_queue.gen_slot[23].addr[31]$_DFF_P_/SI; 4 of 22679 endpoints miss, by 0.0166 ns in all
         fail hold/func/TT: -0.000776 ns, the same link; the same two in shift
   FAIL  clocks       16 of 18 items passed
         fail pending/slew/func/TT: nothing fails under the pending row libby_hn:clocks:slew/func/TT
         fail pending/port_skew/func/*/clk: nothing fails under the pending row
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 9.765 % (at most 2), 68.4 mV at u_slice3; fail drop/VSS: 10.637 %, 74.5 mV
   PASS  mutants      2 of 2 items passed (survivors 7 of 30, and 97 and 102 of the 20 in control)
   PASS  drc          3 of 3 items passed (the deck ran on 256 of the die's 1276 windows)
   FAIL  levels       1 of 3 items passed
         fail pending/hn_xfer: nothing fails under the pending row libby_hn:levels:hn_xfer: remove the row
         fail hn_tag_slice: build/signoff/hn_tag_slice/report.json says PASS, but changed since:
         rtl/xfer/hn_xfer_sender.sv, rtl/xfer/hn_xfer_staging.sv
   SIGNOFF FAIL libby_hn (not signed off): 24 passed; failed: slack, clocks, levels; open: ir, electrical

runs/signoff.csv holds its figures (setup +16.19 ps, hold -8.42 ps, 166.4 mW, 27,914 cells after
synthesis). The clocks and levels rows of top18 that nothing failed under any more are gone from
signoff/pending; the slice's sign-off runs again on the current files before the levels group can pass.

Worst slack in its timing reports: setup +16.2 ps at SS, +171.0 ps at TT, +245.9 ps at FF; hold +5.8 ps
at SS. The hold misses were not in the routed ECO's view: it read +5.28 ps on the extraction of the
database before it and the placement's estimate for new nets, and its incremental route then laid 2,462
nets again. The shift-mode hold rows were not in signoff/pending when the run started, so slack fails
rather than stays open.

Own checks on the same runs (clone at 8c43c46)::

   make flat-timing    func SS: setup +17.3 ps, hold +5.8 ps; func FF and shift FF: hold -8.4 ps
                       (TNS -16.6 ps); shift SS passes
                       clk insertion 613.0 ps (against 595), skew 152.6 ps (against 100), 460.4 ps at
                       u_xfer/u_staging.u_buffer_low.u_macro/clk to 613.0 ps; u_slice0 518.6 - 567.2,
                       u_slice3 514.1 - 562.7, u_xfer 460.4 - 613.0 ps
   make ir-spread      VDD 0.71% (5.0 mV), VSS 0.95% (6.6 mV), against 2.0%: PASS
   make scan-shift-libby_hn
                       7 chains (9,827, 140, 4 x 5,003 and 12,552 flops), 256 of 256 bits each;
                       scan_en: 0 changes too close to a rising clk edge: PASS
