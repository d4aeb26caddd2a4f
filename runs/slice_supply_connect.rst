Tag slice, supplies of placement buffers
========================================

The second placement of ``hn_tag_slice`` (76.68 x 210.6 um, chain stitched, port budgets of 823 ps) met
timing at the slow corner with 102.7 ps of setup slack and 48.8% utilization. The flow checks, run on its
database, failed on the supplies::

   FAIL supply pin place2769/VDD is not on a POWER net
   FAIL supply pin place2769/VSS is not on a GROUND net
   FAIL supply pin place2309/VDD is not on a POWER net
   ...

Diagnosis and fix
-----------------

The power grid step connects the supply pins of the cells that exist at the floorplan. The buffers that
placement, port buffering and repair add later have their VDD and VSS pins on no net, so the grid check
would have failed at sign-off. ``flow/lib/placed.tcl`` now runs ``global_connect`` after detailed placement
and after timing repair, and prints the area and slack figures of the run.

With the fix applied to a copy of that database, the flow checks and the floorplan check passed in both
modes, and ``signoff run --early`` gave SIGNOFF PARTIAL with lock, placement (taps), sdc, constrained and
exceptions passing. The third run, on a newer RTL of 17,162 cells, confirmed it from the flow itself:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
     - Third run
   * - cells after synthesis
     - 16,863
     - 17,162
   * - setup WNS / TNS at SS (ps)
     - +102.7 / 0
     - +89.2 / 0
   * - hold WNS, ideal clocks (ps)
     - -0.1
     - -0.2
   * - utilization at placement
     - 48.8%
     - 48.9%
   * - placer's routing overflow estimate
     - 5.5% of tiles
     - 5.6% of tiles
   * - flow checks (func, shift) and floorplan check
     - failed (supplies)
     - passed

The hold figures are before the clock tree and are not judged yet. The placer's overflow estimate is not a
global route; the slice has not been routed.
