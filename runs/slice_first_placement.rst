Tag slice, first placement
==========================

The first placement of ``hn_tag_slice`` on its RTL (18,244 cells, 5,130 flops after synthesis) used an
outline of 71.28 x 210.6 um, the plan's size, with both SRAM columns on the south edge. The port budgets
were a provisional 760 ps on every port, and the scan flops were swapped in but not yet stitched.

What the tools reported
-----------------------

The repair after placement left one violating endpoint::

   [INFO RSZ-0094] Found 55 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 7841 um^2 54% utilization.

   Startpoint: scan_in (input port clocked by clk)
   Endpoint: scan_out (output port clocked by clk)
     760.0  760.0 ^ input external delay
                   ...
    -410.1   slack (VIOLATED)

The RTL ties ``scan_out`` to ``scan_in`` until the chain is stitched, so this path is a wire between two
ports with 760 ps of budget at each end. Every register-to-register path met, the worst being an SRAM
address at 143.8 ps of slack. A read of the constraints in a fresh session then found 5,130 unconstrained
endpoints, one for the open SI pin of each scan flop.

Diagnosis and fixes
-------------------

- Utilization was 54.4% at placement, above the specification's 52% before the clock tree and hold
  repair had added their cells. The outline was widened to 76.68 um (15,533 um2 of core).
- The scan ports had the budget of the data ports. They now take 40% of the period (470 ps), as the top's
  other ports do, and the data ports take the 823 ps derived in the port budget document.
- The open SI pins are unconstrained endpoints, which CI must reject. The chain is now stitched by
  location right after global placement (``flow/lib/scan_stitch.tcl``), which also replaces the
  ``scan_in`` to ``scan_out`` wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Next run
   * - outline (um)
     - 71.28 x 210.6
     - 76.68 x 210.6
   * - utilization at placement
     - 54.4%
     - 48.8%
   * - setup WNS / TNS at SS (ps)
     - -410.1 / -410.1
     - +102.7 / 0
   * - unconstrained endpoints
     - 5,130
     - 0

Not checked in this run: the supply connection of cells added by placement, the floorplan rules and the
fast corner.
