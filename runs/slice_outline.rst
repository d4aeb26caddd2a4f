Tag slice, outline for the top's aspect ratio
=============================================

The third placement of ``hn_tag_slice`` met timing in a 76.68 x 210.6 um outline. Four slices of that width
and ``hn_xfer`` in one row, under a 25 um north band and over a 15 um south band, make a top about 1.7 times
as wide as tall, against the specification's 1.5. The core area was kept and its shape changed: the fourth
run uses 70.20 x 224.91 um (core 68.04 x 222.75 um, 15,156 um2), whose derivation is in the floorplan
document. The logic strip between the SRAM columns is 34.6 um wide, as planned.

The repair after placement reported::

   [INFO FLW-0931] Chain scan_in to scan_out: 4736 flops on clk.
   worst slack max 96.2
   tns max 0.0
   worst slack min 0.1

and the checks::

   flow checks of func.sdc on place.odb: 0 failed
   flow checks of shift.sdc on place.odb: 0 failed
   utilization 50.2% against 52%
   north edge: 431 pins in 713 slots
   chain scan_in to scan_out: 4736 flops
   floorplan check of hn_tag_slice: 0 failed
   SIGNOFF PARTIAL hn_tag_slice (not signed off): 5 passed

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run
     - Fourth run
   * - outline (um)
     - 76.68 x 210.6
     - 70.20 x 224.91
   * - setup WNS / TNS at SS (ps)
     - +89.2 / 0
     - +96.2 / 0
   * - hold WNS, ideal clocks (ps)
     - -0.2
     - +0.1
   * - utilization at placement
     - 48.9%
     - 50.2%
   * - standard cell area (um2)
     - 3,038
     - 3,040
   * - placer's routing overflow estimate
     - 5.6% of tiles
     - 5.7% of tiles
   * - north edge pins and slots
     - 431 in 777
     - 431 in 713

A trial global route of this placement, before the clock tree and with the platform's layer adjustments,
left no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              278481         54274           19.49%             0 /  0 /  0
   M3              384981        136827           35.54%             0 /  0 /  0
   M4              292620         18306            6.26%             0 /  0 /  0
   M5              283467         35026           12.36%             0 /  0 /  0
   Total          1239549        244433           19.72%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 177037 um

so the placer's 5.7% overflow estimate does not hold up, and the SRAM columns with their pins on the
logic strip leave M4 and M5 mostly free. The trial is not a flow stage and its congestion map is not
kept. The flow from RTL through legal global placement and the CI checks took about 12 minutes on 4
threads. Hold is judged only after the clock tree.
