Partitions, placement on the current RTL
========================================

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

The slice on the same RTL
-------------------------

``hn_tag_slice`` was placed on the same RTL with 3 threads (run slice_place_5). Its synthesis grew from
17,162 to 17,717 cells with the pending-miss table, and the placement gave::

   Design area 7828 um^2 52% utilization.
   worst slack max 73.0

   utilization 51.7% against 52%
   chain scan_in to scan_out: 4993 flops
   floorplan check of hn_tag_slice: 0 failed

The worst path is now the ``init_busy`` output port, and the worst path between registers is the tracker
queue's shift at +147 ps. The outline leaves 0.3% of utilization for the clock tree and hold repair, which
will not be enough, so the slice's outline is to be sized again with hn_xfer's.
