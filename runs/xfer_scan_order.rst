Transfer partition, scan order and west channel
===============================================

After its clock tree, ``hn_xfer`` took 11,645 hold buffers (run xfer_cts_2), most of them on scan shift
paths, and its global route overflowed in 7,131 cells, most of them in the west 40 um. Both were taken
up together: the scan chains are now put in clock order after the tree, and the staging SRAMs moved to
the southwest corner (run xfer_final_2). The slice was judged on its current placement, with the chain
as stitched and with the new clock step (run slice_cts_3).

Scan shift hold
---------------

The chains are stitched after global placement by location, in bands of 20 rows. With the hold buffers
taken out of the xfer_cts_2 database, 9,394 of its 12,142 shift links joined flops on different clock gate
branches, and 5,164 of those were under the hold margin of 5 ps at FF. None of the 1,692 links within one
leaf net missed, and only 19 of the 1,056 between two leaves of one gate. The worst link ran into the
result registers, whose gate carries five delay buffers for its late enable::

   u_message.second_entry[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)      203.5  launch clock, FF
   u_message.second_entry[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       233.2  clock to QN 29.7
   u_tracker.res_entry_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)      315.9  capture clock
     clock uncertainty 10.0, clock reconvergence pessimism -6.6, library hold time 5.8
   slack (VIOLATED)                                                -91.8

A typical link between two gates lost only a few picoseconds. Clock to QN at FF is about 30 ps, and SI
needs 6 ps of hold and the 10 ps of uncertainty, which leaves some 14 ps when launch and capture share a
leaf buffer. Between gate branches the early and late derates apply to all of both clock paths below the
point where they part, some 150 ps each, and that takes most of those 14 ps even without skew.

The clock step now reorders each chain after the tree and the gate delays, before the timing repair. A
chain keeps its flops and its ends. The flops of one leaf net are linked nearest first, and the leaves
are visited in the order of the stitched chain, from the next twelve the nearest, with a penalty of 1 um
for each picosecond by which a leaf on another gate branch is clocked later than 8 ps ahead of the last
flop. Windows of the stitched chain sorted by clock arrival were tried first and kept fewer leaves
together for more wire. On the xfer_cts_2 database, with its hold buffers taken out and the hold repair
alone after the reorder (run xfer_cts_3, whose setup of -88 ps was left to the flow's full repair):

.. list-table::
   :header-rows: 1

   * - Shift links of hn_xfer, xfer_cts_2 placement
     - as stitched
     - windows of 64
     - windows of 256, leaves unordered
     - leaves in chain order
   * - links within one leaf
     - 1,692
     - 5,792
     - 7,558
     - 10,664
   * - links across gate branches
     - 9,394
     - 5,739
     - 4,014
     - 1,213
   * - shift links under the 5 ps margin
     - 5,183
     - 2,787
     - 1,110
     - 538
   * - endpoints under the margin, all paths
     - 6,513
     - not run
     - 2,440
     - 1,870
   * - hold buffers
     - 11,645 (flow)
     - not run
     - 4,652
     - 4,152
   * - scan wire, flop to flop (mm)
     - 25.3
     - 52.7
     - 99.7
     - 67.5

The scan wire grows because the tree builder's leaf clusters hold up to 50 flops over a wide area, while
the stitched chain linked neighbours. The reordered chain of xfer_final_2 is 63.1 mm long, 7% of its
global route's 852 mm, and the 6,500 buffers that it saves would bring nets and pins of their own.

In the flow the step reported::

   [INFO FLW-0940] Chain scan_in to scan_out: 12143 flops in clock order, 11484 of 12142 links changed.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1987 endpoints with hold violations.
       final |       0 |    5153 |            0 |    +3.1% |   5.003 |   0.000 | u_response.fetch_tags[40]$_DFF_P_/D

and on the slice::

   [INFO FLW-0940] Chain scan_in to scan_out: 4993 flops in clock order, 4683 of 4992 links changed.
   [INFO RSZ-0046] Found 539 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1132 hold buffers.

The scan shift simulation passed on the netlists written after the clock step of slice_cts_3 and of
xfer_final_2, with the chains reordered and the hold buffers in::

   chain scan_in to scan_out: 4993 flops, 4993 inversions
   FIGURE chain 0: 4993 flops, 256 of 256 pattern bits arrived intact
   PASS
   chain scan_in to scan_out: 12143 flops, 12143 inversions
   FIGURE chain 0: 12143 flops, 256 of 256 pattern bits arrived intact
   PASS

In xfer_cts_3, 538 of the 1,870 endpoints under the margin were shift links. The others are functional
paths, among them the SRAM inputs, which need about 50 ps of hold. Which of them took the 5,153 buffers
of xfer_final_2 was not counted.

West channel
------------

The congestion report of xfer_cts_2 at its tenth iteration counted 7,131 cells over capacity. Binned by
place, 3,703 of them lay over the SRAM column with no capacity left, and most of the others in the 25 um
east of the pin face between the column's bottom and its top corner, in both directions, and in the west
20 um above the column, where the 503 west pins enter on M4. Each SRAM carries its 521 signal pins on
every M4 track of the lower two thirds of its east edge, the read data lowest. Mirrored (MY) in a column
centred on the edge, the read data of the lower SRAM turned north across the write data of the upper one,
and the upper SRAM's read data turned north at the column's top corner into the pin field.

The floorplan now places the column in the southwest corner, turned by 180 degrees, so that each SRAM's
read data sit at its top and leave north, and its write data below meet the line input from the south.
The west and east pins spread over the 126 um above the column instead of 61 um. The line input starts
3 um east of the column, split at ``clk`` in proportion to the two spans. A soft blockage 6 um wide beyond
the 3 um halo keeps the global placer's cells out of the pin fan-out beside the column.

The new placement measured::

   utilization 49.9% against 50%
   east edge: 580 pins in 2342 slots
   west edge: 503 pins in 2342 slots
   floorplan check of hn_xfer: 0 failed

After the clock step, global route reported 509 cells over capacity at its fifth iteration and 339 at its
25th (overflow 975). The route of xfer_cts_2 had 11,550 at its fifth iteration and 7,131 at its tenth,
where it was stopped. Most of what was left sat at the clock
gates, on gated clock nets with the tree's double-spacing rule, and over the corner of the upper SRAM
where its read data leave. After 30 iterations the router took those rules off (GRT-0273) and started
again, and ended without overflow after 26 more::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              483428        272037           56.27%             0 /  0 /  0
   M3              706238        470421           66.61%             0 /  0 /  0
   M4              537142        259824           48.37%             0 /  0 /  0
   M5              521263        234138           44.92%             0 /  0 /  0
   Total          2248071       1236420           55.00%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 852029 um
   [INFO GRT-0303] Global routing runtime = 00:28:11

The repair on global route parasitics added 200 hold buffers and left setup at +1.7 ps at SS and hold at
the margin. Pin access before the route took 19 minutes, most of it at the SRAM pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_cts_2
     - xfer_final_2
     - slice, chain as stitched
     - slice_cts_3
   * - setup WNS after the clock step
     - +0.2 ps
     - -1.5 ps
     - -13.1 ps
     - -18.1 ps
   * - hold WNS after the clock step
     - +5.0 ps
     - +2.1 ps
     - +5.0 ps
     - +5.0 ps
   * - hold buffers of the clock step
     - 11,645
     - 5,153
     - 3,757
     - 1,132
   * - area added by the hold repair
     - 7.1%
     - 3.1%
     - 3.4%
     - 1.0%
   * - design area after the clock step
     - 12,771 um2
     - 12,317 um2
     - 8,320 um2
     - 8,128 um2
   * - utilization after the clock step
     - 55.9%
     - 53.9%
     - 54.9%
     - 53.6%
   * - global route overflow
     - 13,550 in 7,131 cells, stopped
     - 0
     - not run
     - not run
   * - setup / hold WNS after global route
     - not reached
     - +1.7 ps / +5.0 ps
     - not run
     - not run
   * - design area after global route
     - not reached
     - 12,365 um2 (54.1%)
     - not run
     - not run

The figures after the clock step are measured on the saved database with placement parasitics, so the
WNS differs by a few picoseconds from the repair's own last line.

Open
----

- Detailed routing of xfer_final_2 started at the global route above and was still running when this
  record was written, so its markers, the final timing and the views of ``hn_xfer`` are not known yet.
  The congestion map of its global route is not drawn yet.
- The specification's 50% holds at placement (49.9%) but not after the tree, where the partition fills
  53.9% and the slice 53.6%.
- The reordered chain is 2.7 times as long as the stitched one in xfer_cts_3. Links across gate
  branches still miss hold, 538 in xfer_cts_3.
- The pins of ``hn_xfer`` moved along the west, east and south edges, so the top must be rebuilt from the
  new abstract. The west pins of the slices' buses now span 98 to 224 um up the edge.
- The SRAM ``u_staging.u_buffer_high`` takes its clock from a leaf net 53.6 um away, the nearest ungated
  net that the attach step found beside the corner. Its clock arrival has not been checked.
- The slice was not taken past its clock step with the new order. Its setup after the step measured
  -18.1 ps on the saved database, against -13.1 ps with the stitched chain, where the repair itself had
  ended at +0.5 ps in both. It is left to the repair at global route.
- The step's messages FLW-0940 to 0944 share their numbers with the layout picture script's FLW-0940,
  and the comment at the pin face in the floorplan script counts 1,046 pins where the column has 1,042
  signal pins. Both are left until these scripts next change, since any edit starts ``hn_xfer`` again
  from its floorplan or its clock tree.

runs/hn_xfer_grt.png shows the globally routed database of xfer_final_2, with the SRAM column in the
south-west corner.
