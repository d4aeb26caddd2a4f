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

The detailed route's first pass left 25,059 violations after 33 minutes on eight threads.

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
