Top level, first placement
==========================

The first placement of ``libby_hn`` used the partitions as hardened blocks, with their LEF and their slow
and fast timing models written from the placed databases of ``hn_tag_slice`` (70.20 x 224.91 um) and
``hn_xfer`` (115.56 x 224.91 um). The top's own logic came out of synthesis at 28,649 cells, 9,757 of
them flops and 165 clock gates, with 4,751 um2 of cell area. The die is 444.096 x 268.38 um, with the
partitions in one row as the floorplan document describes.

What the tools reported
-----------------------

The scan swap and both chains of the top::

   [INFO FLW-0901] Swapped 9753 flops for scan flops.
   [INFO FLW-0931] Chain scan_in[0] to scan_out[0]: 9613 flops on clk.
   [INFO FLW-0931] Chain scan_in[1] to scan_out[1]: 140 flops on aclk.

The four flops left out of the swap are the stages of the two reset synchronisers. Global placement
ended with 3.9% of the routing tiles overflowed by the placer's estimate. The repair after placement
stopped short::

   [INFO RSZ-0094] Found 4075 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 446 hold buffers.
   worst slack max -197.5
   tns max -4002.9
   worst slack min 0.0

Every endpoint that failed was a scan enable pin: the SE pins of the top's scan flops and clock gates,
and the ``scan_en`` pins of the partitions. The flow leaves ``scan_en`` free in the functional mode so
that the shift paths get hold repair, and it then times ``scan_en`` against 1,176 ps. The port's budget
of 470 ps leaves 670 ps to reach about 10,000 pins over the whole die, and the partitions' views ask
for up to 549 ps of setup at their own ``scan_en`` pins. Sign-off holds ``scan_en`` low in the functional
mode and times it at 10 ns in scan shift, so these are not paths of either mode.

Timed as sign-off's functional mode reads the constraints, with ``scan_en`` held low, the same placement
gives::

   worst slack max -24.1
   tns max -24.1
   worst slack min 0.0

   Startpoint: u_reset_sync.stage_second$_DFF_P_
   Endpoint: mesh_link_up (output port clocked by clk)
      695.1   data arrival time
      671.0   data required time
      -24.1   slack (VIOLATED)

``mesh_link_up`` is the only failing endpoint. It leaves the top through gates after the reset
synchroniser and the link state register, so its 470 ps budget falls on a path that starts at the west
end and ends at the north pins.

The early sign-off of this placement (``signoff run --early``) passed lock, placement, sdc and
exceptions, and failed ``constrained`` on 68 endpoints in each mode::

   fail endpoints/func: 68 endpoints are unconstrained: u_slice0/trk_check, u_slice0/trk_id[0], ...

These are the ``trk_check``, ``trk_id`` and ``trk_key`` inputs of the four slices. The slice's view was
written from a placement of an older slice RTL that still had these ports. The current RTL of the slice
and of the top no longer has them, so the pins are left open at the top.

The floorplan check passed on pin sides, edge capacity and chains, and failed on the five partitions::

   north edge: 1444 pins in 8095 slots
   south edge: 1163 pins in 8095 slots
   west edge: 131 pins in 4891 slots
   FAIL macro u_slice0 (R0) turns its pins away from the middle

Its rule for macros is written for the SRAMs, whose pins are on the LEF's west edge. The partitions have
their pins on the north edge, on the west or east edges (``hn_xfer``) and on the south edge (clocks).

Diagnosis and fix
-----------------

``mesh_link_up`` was the last pin of the mesh order, at the east end of the span, about 600 um from the
reset synchroniser at the west end. The second run puts it first, at the west end of the span, and the
floorplan document gives that order. It then met its budget, but the path moved to the other outputs
that are gated with the synchronised reset::

   mesh_dat_out_vld (output)             671.00  701.73  -30.73 (VIOLATED)
   mesh_req_out_vld (output)             671.00  676.77   -5.77 (VIOLATED)
   mesh_link_up (output)                 671.00  642.82   28.18 (MET)

Each such output is an AND of a register and the inverted synchroniser output, which also fans out to
every register of the ``clk`` domain. A copy of the synchroniser's last stage in the north band, or a
register on each gated output, would take the reset's tree off these paths. Both are changes to the RTL.

Open items:

- The slice views must be written again from a placement of the current slice RTL. The 68 open inputs
  then disappear, and with them the early sign-off's only failure.
- The floorplan check needs a rule for hardened partitions at the top (orientation as planned, slices
  east of ``u_xfer`` mirrored), in place of the SRAMs' rule.
- The scan enable paths of the flow's functional mode cannot meet 1,176 ps across the die and into the
  partitions' ``scan_en`` pins. They cost the flow's repair five minutes and leave its own slack figure
  meaningless for the top.
- The channel between ``u_slice1`` and ``u_xfer`` filled with the logic of the write path from the north
  band to the south band. The side pins of ``hn_xfer`` leave into that channel on M4, so a global route
  must show whether it can take both.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - die (um)
     - 444.096 x 268.38
     - 444.096 x 268.38
   * - aspect ratio
     - 1.65
     - 1.65
   * - setup WNS / TNS at SS, flow (ps)
     - -197.5 / -4,002.9
     - -219.1 / -208,902.8
   * - setup WNS / TNS at SS, scan enable held low (ps)
     - -24.1 / -24.1
     - -30.7 / -36.5
   * - hold WNS, ideal clocks (ps)
     - 0.0
     - 0.0
   * - standard cells after placement (um2)
     - 6,231
     - 6,229
   * - placer's routing overflow estimate
     - 3.9% of tiles
     - 4.1% of tiles
   * - pins north, south, west
     - 1,444, 1,163, 131
     - 1,444, 1,163, 131
   * - early sign-off
     - fails ``constrained`` only
     - fails ``constrained`` only

The flow's figures differ between the runs only in the scan enable paths, whose repair ends wherever its
effort runs out. Not checked in either run: the clock tree, a global route, the fast corner and the power
grid's drop. The partition timing comes from views of placed, unrouted partitions, so every figure across
a partition edge is an estimate.
