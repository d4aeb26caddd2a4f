slice_final_20: the slice on the RTL with owed credit pulses
=============================================================

The slice queues now count the credit pulses owed when a slot is freed in a cycle of the slot
announcement (design review, P2). The slice was built again from synthesis with
``make handoff-level LEVEL=hn_tag_slice NUM_CORES=6`` in a clean clone at 7a3b4ce, whose slice RTL,
constraints and flow equal those of cf2cfee, and signed off there with
``signoff run signoff/hn_tag_slice.toml -j 5 --record`` at cf2cfee::

   [INFO FLW-0970] 1 endpoints under the max margin of 10 ps, 5 swaps.
   [INFO FLW-0970] 9 endpoints under the min margin of 5 ps, 18 swaps.
   [INFO FLW-0972] 0 threshold swaps on slew, 0 pins still over their limit.
   worst slack max 29.73
   worst slack min 5.05
   SIGNOFF PASS hn_tag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_19 (b16c6ce)
     - slice_final_20 (cf2cfee)
   * - cells after synthesis
     - 17,711
     - 18,201
   * - setup at SS
     - +10.8 ps
     - +29.7 ps
   * - hold at FF
     - +5.0 ps
     - +5.1 ps
   * - wire length
     - 175,470 um
     - 179,540 um
   * - power
     - 34.3 mW
     - 34.3 mW

The sign-off bench ran with the whole design's current RTL, in which ``hn_xfer`` and the top carry their
own changes; neither had been laid out on it then.

With the release bars (``signoff run signoff/hn_tag_slice.toml --release -j 3`` in the clean clone at
a17f1e6, whose slice files equal cf2cfee's, 2,545 s)::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hn_tag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make scan-shift-hn_tag_slice`` on slice_final_20's final netlist (same clone)::

   chain scan_in to scan_out: 5001 flops, 5001 inversions
   FIGURE chain 0: 5001 flops, 256 of 256 pattern bits arrived intact
   FIGURE scan_en: 0 changes too close to a rising clk edge
   PASS

The ECO stage's key no longer counts flow/lib/eco_route.tcl for a level that does not run it (0066945), so
the slice's ECO stage, final stage, views and hand-off were made again from slice_final_20's routed
database (``make handoff-level LEVEL=hn_tag_slice NUM_CORES=4`` in a copy of its build folder, clean clone
at 0066945). The final netlist, DEF, abstract, the three timing views and the hand-off constraints are
byte for byte those of slice_final_20, the SPEF differs only in its date line, and KLayout's LayoutDiff
finds the two GDS files equal (they differ in 1,158 bytes of structure dates). The sign-off above stands for
the slice at 0066945.
