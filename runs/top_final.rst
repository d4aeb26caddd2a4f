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

