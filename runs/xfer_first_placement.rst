Transfer partition, first placement
===================================

The first placement of ``hn_xfer`` used its RTL with 32 tracker entries: 51,100 cells after synthesis,
12,664 of them flops and 825 clock gates, against the plan's estimate of 21,000 cells. Its standard cell
area of 7,816 um2 sized an outline of 115.56 x 224.91 um, as tall as the slice, with the two staging SRAMs
in one column on the west edge.

What the tools reported
-----------------------

Timing and the flow checks passed::

   [INFO FLW-0931] Chain scan_in to scan_out: 12682 flops on clk.
   place_repair_timing__timing__setup__ws 46.714
   flow checks of func.sdc on place.odb: 0 failed
   flow checks of shift.sdc on place.odb: 0 failed

The floorplan check failed on 541 pins::

   FAIL port rd_flit[294] is on the west edge, not south
   FAIL port msg_valid[2] is on the south edge, not east west
   FAIL port lo_credit is on the east edge, not north

and its chain count stopped at 9,938 of the 12,682 flops.

Diagnosis and fixes
-------------------

- The floorplan script escaped the brackets of bus bits for ``get_ports``, which takes ``rd_flit[3]`` as
  it stands and found nothing. Those ports stayed unplaced, and the flow's pin placer, which runs when the
  floorplan leaves a port open, spread them over the west and south edges. The names are no longer escaped,
  and the floorplan now stops with FLW-0911 when any port is left without a place.
- ``lo_credit`` is a mesh credit and belongs with the tracker ports on the east edge. The check's pattern
  for the north edge named ``lo_*`` and now names the line output alone.
- The chain trace took the first buffer on a QN net, which is not always the one towards the next SI. It
  now searches the buffer tree behind each QN for the SI.

The second run, on a newer RTL of 51,818 cells, placed every port where the floorplan puts it and passed
the flow checks and the floorplan check::

   north edge: 541 pins in 1200 slots
   south edge: 540 pins in 1196 slots
   east edge: 580 pins in 2342 slots
   west edge: 520 pins in 2342 slots
   chain scan_in to scan_out: 12800 flops
   floorplan check of hn_xfer: 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - cells after synthesis
     - 51,100
     - 51,818
   * - setup WNS / TNS at SS (ps)
     - +46.7 / 0
     - +7.3 / 0
   * - hold WNS, ideal clocks (ps)
     - -0.1
     - -0.3
   * - utilization at placement
     - 48.3%
     - 48.9%
   * - standard cell area (um2)
     - 9,087
     - 9,232
   * - placer's routing overflow estimate
     - 15.4% of tiles
     - 15.9% of tiles
   * - floorplan check
     - 541 pins on the wrong edge
     - passed

A trial global route of the second placement, before the clock tree, ended with a little overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              545924        280911           51.46%             1 /  0 /  6
   M3              790680        575842           72.83%             0 /  2 / 27
   M4              602436        291327           48.36%             3 /  1 / 40
   M5              583068        296497           50.85%             0 /  3 / 69
   Total          2522108       1444577           57.28%             4 /  6 / 142
   [INFO GRT-0018] Total wirelength: 1002450 um

The overflowed cells carry one or two wires too many each, spread over the tracker logic in the middle and
at the top corner of the SRAM column, where the staging read data turns north. Usage is three times the
slice's, and the setup slack of 7 ps leaves little for the tree. Both are open: the partition is 2.4 times
its planned size, and a smaller tracker or a wider outline would relieve it.
