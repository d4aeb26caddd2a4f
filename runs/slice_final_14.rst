Tag slice on the balanced clock tree (slice_final_14)
=====================================================

The slice was built again from its placement with the balanced tree of slice_cts_8 (``make views
LEVEL=hn_tag_slice NUM_CORES=8``, slice files of ad6331e, 41 minutes with the tree, route, ECO and views, beside other runs).
The tree stage gave the same figures as slice_cts_8 on four threads: groups within 12 ps of 312.5 ps,
registers 300.9 to 319.5 ps, 196 delay buffers and 898 hold buffers. The global route ended without
overflow, its repairs put 9 buffers on 4 nets and 45 hold buffers, and the detailed route converged in 8
passes::

   [INFO DRT-0199]   Number of violations = 8224.
   [INFO DRT-0199]   Number of violations = 1259.
   [INFO DRT-0199]   Number of violations = 930.
   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0971] 130 threshold swaps in all.
   worst slack max 5.00
   worst slack min 5.00

The whole sign-off run (``signoff run signoff/hn_tag_slice.toml --record -j 4`` at ec6c687, 16 minutes)
passed, the die area goal included::

   PASS  clocks       10 of 10 items passed, 534 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS hn_tag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The repair's printed hold buffer count can cover only its last pass (runs/xfer_route.rst), so the final
database was counted by instance name: 1,303 hold buffers, 360 of them from the placement's repair.

The port-register skew fell to 8.3 ps at SS, and the worst register clock pin's slew at TT is 40.0 ps.
The slow timing model of the view gives the clock tree paths from the pin as 220.4 to 277.0 ps rising
(213.4 to 292.0 ps falling), SRAM clock pins included, against the budget of 330 ps in the plan. The scan
shift simulation of the final netlist (``make scan-shift-hn_tag_slice``) passed with the scan enable
assertion: 4,993 flops, 256 of 256 pattern bits intact, and no scan enable change too close to a clock
edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_12
     - slice_final_14
   * - setup, hold at sign-off
     - +11.4 ps, +5.0 ps
     - +5.0 ps, +5.0 ps
   * - port-register skew at SS (limit 58.8 ps)
     - not read
     - 8.3 ps
   * - register clock pins, latest slew at TT (limit 60 ps)
     - not read
     - 40.0 ps
   * - clock tree paths in the slow view, rising
     - not read
     - 220.4 to 277.0 ps
   * - hold buffers (tree; global route), as the repair printed them
     - 1,016; 25
     - 898; 45
   * - hold buffers in the final database, by instance name
     - not counted
     - 1,303 (360 of them from placement)
   * - cell area, power
     - 3,487 um2, 34.13 mW
     - 3,517 um2, 34.32 mW
