Transfer partition, detailed route and placement density
========================================================

Detailed routing of xfer_final_2 was started again from its saved global route (0 overflow, setup +1.7 ps,
hold +5.0 ps) on eight threads. Its first pass took 1 h 48 min and left 46,566 violations, spread over M2
to M5 and led by end-of-line keep-outs, shorts and spacing on M2 and M3, where the tag slice's first pass
had left 6,070::

   [INFO DRT-0199]   Number of violations = 46566.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1789      0    953      0    627      0     92
   Metal Spacing      566      0   1230      0   3945      0   1634      0    674
   Recheck             37      0   4208      0   3161      0   1175      0    219
   Short                0      1   4144    294   2314     45   1549    119    555
   eolKeepOut           0      0   8610      0   3100      0   3189      0    432

The second pass had reached 40% after 56 minutes with 37,553 violations left, so the run was stopped: at
that rate it would not have ended within the session. No GDS, views or sign-off run of ``hn_xfer`` exist.

The placement explains it. With a target density of 0.65, global placement packed two large areas (the
north-west half and the middle of the east side) solid, and left the south-east and the strip east of the
SRAM column almost empty (runs/hn_xfer_grt.png). The average is 50%, but with only M2 to M5 for signals
the packed areas leave the detailed router too few tracks, while the global router, at the platform's
derating of 0.25, saw no overflow.

A target density of 0.55, close to the partition's utilisation after the tree, was tried next (run
xfer_place_4, design area 11,368 um2, 50%). Global placement then spread the cells over the whole outline
and the solid areas were gone (runs/hn_xfer_place.png), and setup after the tree was +0.1 ps. Its global
route, however, was worse than xfer_final_2's: at the fifth extra iteration 1,099 cells were over capacity
against 36, and 1,150 at the 25th. A further 402 cells carried the tree's root nets of the tracker entries'
fill gates at a usage of about 200 tracks against 12 to 18, which points at the router's handling of the
tree's non-default rule rather than at the placement alone::

   [INFO GPL-0023] Placement target density:       0.5500
   Design area 11923 um^2 52% utilization.
   [INFO RSZ-0032] Inserted 5213 hold buffers.
   violation type: Horizontal congestion
     srcs: net:clknet_0_u_tracker.g_entry\[6\].u_entry.gated_clk_fill ...
     comment: capacity:18 usage:208 overflow:190

The global route was stopped at its 25th extra iteration, so no congestion picture was drawn. The density was therefore left at 0.65, and
the next attempt is to find the detailed router's hot spots on xfer_final_2's placement and to build the
tree's gated roots without the non-default rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_final_2
     - xfer_place_4
   * - target density
     - 0.65
     - 0.55
   * - setup WNS after the tree (placement parasitics)
     - -13.9 ps
     - +0.1 ps
   * - global-route cells over capacity, fifth extra iteration
     - 36
     - 1,099 (and 320 on clock root nets)
   * - detailed route, violations after the first pass
     - 46,566
     - not run
