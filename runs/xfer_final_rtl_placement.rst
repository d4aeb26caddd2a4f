Transfer partition, placement on the current RTL
================================================

``hn_xfer`` was placed again after the miss-rule change and the constant-index FIFO stores (RTL of commit
bc90967, pin and constraint lists of d450fad), on the outline of the first placement, 115.56 x 224.91 um,
with 4 threads. Synthesis gave 45,257 cells against 51,818 before the change.

What the tools reported
-----------------------

::

   Design area 11426 um^2 45% utilization.
   worst slack max 5.5
   tns max 0.0
   worst slack min -0.1

   utilization 45.2% against 50%
   chain scan_in to scan_out: 12143 flops
   floorplan check of hn_xfer: 0 failed

Diagnosis
---------

Setup still meets at the slow corner, with 5.5 ps to spare. The refetch and re-merge logic that the change
removed took 6,500 cells with it, so the outline, sized for the earlier synthesis, now leaves the partition
at 45.2%, under the specification's 50%. The outline is to be sized again from this synthesis, which also
shortens the row of partitions at the top. Hold was not judged, because the clocks are still ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the change (xfer_place_2)
     - This run (xfer_place_3)
   * - cells after synthesis
     - 51,818
     - 45,257
   * - setup WNS at SS
     - +7.3 ps
     - +5.5 ps
   * - utilization
     - 48.9%
     - 45.2%
