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

The partition's target density is therefore 0.55, close to its utilisation after the tree, so that global
placement spreads the cells over the whole outline. Run xfer_place_4 placed the current netlist so (design
area 11,368 um2, 50%): the solid areas are gone and the south half is filled (runs/hn_xfer_place.png).
Its global and detailed route have not run yet, so whether the router now converges is open.

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_final_2
     - xfer_place_4
   * - target density
     - 0.65
     - 0.55
   * - utilisation after placement repair
     - 50%
     - 50%
   * - detailed route, violations after the first pass
     - 46,566
     - not run
