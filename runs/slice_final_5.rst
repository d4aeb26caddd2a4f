Tag slice, rebuilt with the ECO stage
=====================================

The slice was built again from synthesis with the partition's ``scan_out`` budget split with the top
(files of 81d41e8), routed in detail in 2 h 2 min on six threads, and passed through the new ECO stage
(runs/eco_stage.rst) before the finish. The detailed router's passes left 8,169, 1,275, 834, 43, 2, 2 and
0 violations.

After the route the flow's own extraction read +3.48 ps of setup and -3.70 ps of hold. The ECO stage made
79 threshold swaps (2 faster on the setup path, 77 slower on short paths) and read +6.10 and -1.03 ps::

   [INFO FLW-0970] 1 endpoints under the max margin of 5 ps, 2 swaps.
   [INFO FLW-0970] 105 endpoints under the min margin of 5 ps, 77 swaps.
   [INFO FLW-0970] 54 endpoints under the min margin of 5 ps, 0 swaps.

The whole sign-off run (``signoff run signoff/hn_tag_slice.toml --record``) gave SIGNOFF FAIL with 24
groups passing, among them DRC, LVS, routing, IR drop, gate-level simulation, equivalence, coverage and
mutants. Sign-off read hold better than the flow did (+1.45 ps at FF)::

   SIGNOFF FAIL hn_tag_slice (not signed off): 24 passed; failed: slack, electrical; open: clocks
   fail slew/func/SS: 1 pins over; worst u_message_queue.u_output_gate.u_icg/ENA 0.3296 ns (at most 0.32)
   fail pending/setup/func/SS: nothing fails under the pending row hn_tag_slice:slack:setup/func/SS: remove the row
   fail port_skew/func/SS/clk: 0.072809 ns (at most 0.0588), u_message_queue.credit_returned$_SDFF_PP0_/CLK
        at 0.3634, mean 0.2906; 5 of 413 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_3
     - slice_final_5
   * - setup WNS at SS
     - -32.5 ps
     - +3.9 ps
   * - hold WNS at FF
     - +0.4 ps
     - +1.5 ps
   * - port-register skew at SS
     - 64.3 ps
     - 72.8 ps (limit 58.8)
   * - slew misses
     - 0
     - 1 (329.6 ps against 320)
   * - static IR drop
     - 0.27% VDD, 0.31% VSS
     - 0.33%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - utilisation (final)
     - 54%
     - 53.5%
   * - coverage (lines, branches)
     - 100%, 99.1%
     - 100%, 99.1%
   * - mutants (all, control)
     - 30 of 30, 18 of 20
     - 100%, 90%

The slew miss is on a clock gate's enable whose slew the flow's own extraction reads below the Liberty
limit of 320 ps, so neither the flow's repair nor the ECO stage's check sees it. Sign-off's extraction
sets a resistance for each via layer and the flow's does not, which is the likely cause; this was not
checked further. A slew margin in the flow's repairs is the next fix. The port-register skew is the open item of earlier runs, now on a different register. The pending
row for setup is removed.
