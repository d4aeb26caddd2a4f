Transfer partition, outline at 50%, clock tree and global route
===============================================================

``hn_xfer`` was placed on the current RTL in an outline sized again for the specification's 50%
utilization, and taken on through the clock tree (run xfer_cts_1, stopped in global route once its
tree had been judged, and run xfer_final_1 on the same placement, stopped in global route).

Outline
-------

The outline of 115.56 x 224.91 um had left the partition at 45.2% (xfer_place_3). At the same height the
measured area of that placement needs a core 102.59 um wide, and the new die is 104.76 x 224.91 um (the
derivation is in the floorplan document). The placement reported::

   Design area 11370 um^2 50% utilization.
   worst slack max 3.0
   tns max 0.0
   worst slack min -0.5

   utilization 49.8% against 50%
   north edge: 541 pins in 1059 slots
   south edge: 540 pins in 1058 slots
   chain scan_in to scan_out: 12143 flops
   floorplan check of hn_xfer: 0 failed

Clock gates behind late enables
-------------------------------

After the tree and the flow's repair, xfer_cts_1 missed setup at six clock gate enables, the worst by
93 ps::

   u_tracker.u_gate_res.u_icg/ENA (ICGx1_ASAP7_75t_R) 1323.27 1412.95  -89.68 (VIOLATED)
   u_tracker.u_gate_res_valid.u_icg/ENA (ICGx1_ASAP7_75t_R) 1402.59 1459.26  -56.67 (VIOLATED)
   u_sender.u_gate_credit.u_icg/ENA (ICGx1_ASAP7_75t_R) 1392.30 1447.22  -54.92 (VIOLATED)

The worst path runs from the ``res_valid[0]`` input, whose budget counts from the registers' mean clock
arrival (427 ps at SS), through an input buffer and an ``OR4x2`` of 105 ps to the enable of the gate of
the result registers. The tree builder puts that gate near the root, where its clock arrives at 245 ps,
so the enable loses 180 ps against the registers that the port budget assumes. The gate's enable is the
OR of the four slices' result valid inputs, so it is not registered inside the partition.

The clock tree step of ``hn_xfer`` now puts delay buffers (``BUFx4``, about 25 ps each at SS) in front
of the clock pin of each gate whose enable misses setup, up to five a round, and checks the gates again
for three rounds. It added 39, 17 and 5 buffers. The repair that follows then met setup except at one
gate's scan enable, which both signed-off modes hold constant, but the gates it had delayed took the
input ports' hold with them (-204 ps before the repair), and the hold repair ended short::

   0* | ... | -134.564 | -25523.0 | -5755.4 | 124 | u_tracker.g_entry\[2\].u_entry.u_gate_fields.u_icg/SE
   final | ... | -3.502 | -25275.4 | -3.5 | 1 | u_message.u_gate_fourth.u_icg/SE
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   final |       0 |     137 |            0 |    +8.6% | -38.600 | -855.834 | u_tracker.res_entry_q[12]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Figure after the tree and repair
     - xfer_cts_1
     - xfer_final_1
     - xfer_cts_2
   * - setup WNS at SS
     - -93.2 ps at 6 gate enables
     - -3.5 ps at one gate's scan enable
     - +0.2 ps
   * - hold WNS, margin 5 ps
     - +5.0 ps
     - -38.6 ps at a scan input
     - +5.0 ps
   * - area added by the hold repair
     - 6.1%
     - 8.6%
     - 7.1%
   * - delay buffers in front of gates
     - 0
     - 61
     - 18

The step ran before the flow's own setup repair, so it also delayed gates whose enables the resizer
could have mended by sizing, and 61 buffers were more than the six failing enables needed. A trial of the
clock tree stage alone on the same placement (run xfer_cts_2) ran the setup repair first, then the gate
delays, then the full repair::

   [INFO FLW-0950] Round 0: 14 delay buffers in front of clock gates.
   [INFO FLW-0950] Round 1: 3 delay buffers in front of clock gates.
   [INFO FLW-0950] Round 2: 1 delay buffers in front of clock gates.
   [INFO RSZ-0032] Inserted 11645 hold buffers.
   worst slack max 0.2
   worst slack min 5.0
   Design area 12771 um^2 56% utilization.

The step now runs in that order. An enable that is registered inside the partition would avoid the
delay altogether.

Global route
------------

After the tree and its repair, xfer_final_1 held 64,957 standard cells in 9,745 um2, and the partition's
utilization had grown from 49.8% to 56.6%. Most of the growth is hold buffers on the scan shift paths and
on the inputs whose gates were delayed. The global route did not settle. After its first 30 congestion
iterations it took the non-default rules off 2,701 clock nets (GRT-0273) and started again, and its
congestion reports counted::

   congestion-10.rpt   6,274 cells over capacity, overflow 19,250
   congestion-15.rpt   7,107 cells, overflow 15,890
   congestion-20.rpt   7,420 cells, overflow 12,517
   congestion-25.rpt   7,175 cells, overflow 14,493

Of the 7,175 cells, 5,737 lie in the west 40 um, over and beside the SRAM column. By height, 2,491 lie
between y = 140 and 160 um, at the upper SRAM's pin edge and the column's top corner, where the staging
read data turns north, and 2,299 above y = 180 um, where the 503 pins of the west edge enter on M4.
A route with about 7,000 cells over capacity would not converge in detailed routing, so the run was
stopped after 55 iterations, and no routed database or GDS of ``hn_xfer`` exists.

Open
----

- The outline at 50% leaves too few tracks once the hold repair has added its buffers, and with the
  gate step in its new order the repair still takes the partition to 56% (xfer_cts_2). Most of those
  buffers sit on scan shift paths, where a register's QN drives the next SI directly and the repair pads
  each link to its margin of 5 ps, as the slice's record shows. A chain stitched in the order of the
  clock gates would remove the larger skews between branches, but not these links. The global route of
  xfer_cts_2 still counted 7,131 cells over capacity (overflow 13,550) at its tenth iteration and was
  stopped there.
- The gate of the result registers in the tracker takes its enable from the ``res_valid`` ports (see
  above), which no placement of the gate at the root can meet.
- The flow no longer lets global route go on with overflow, so a route that does not settle stops after
  its 30 iterations instead of fighting for an hour.
- The M5 supply straps reached the north and south edges under the pins, which in the slice held the
  detailed router for some 25 iterations. They now end at the core's edge for the next run of both
  partitions, and the two staging SRAMs stand a row apart, as the slice's do.
- Not run: detailed route, fill, GDS and views of ``hn_xfer``. Its sign-off run passed the bench,
  coverage (100% of lines, 99.5% of branches) and mutants (28 of 30 caught), and left every check that
  needs the final database open.
