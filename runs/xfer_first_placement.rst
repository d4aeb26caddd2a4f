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

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - outline (um)
     - 115.56 x 224.91
   * - setup WNS / TNS at SS (ps)
     - +46.7 / 0
   * - hold WNS, ideal clocks (ps)
     - -0.1
   * - utilization at placement
     - 48.3%
   * - standard cell area (um2)
     - 9,087
   * - placer's routing overflow estimate
     - 15.4% of tiles

The placer's overflow estimate is three times the slice's. The two 528-bit lines that cross the partition
from south to north and the dense tracker logic are the likely cause. A global route will tell.
