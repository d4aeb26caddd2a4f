rtl21: bench, coverage and mutants with the turn-taking choice
==============================================================

``signoff run signoff/libby_hn.toml --only lock,design,bench,coverage,mutants -j 6`` at a17f1e6, the RTL with
P1's turn-taking choice (``hn_xfer_pick_next``) and the reference model's per-line WRITE_BLOCK check, with
``+test=dat_starve`` in the sign-off bench as its twelfth run::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        16 of 16 items passed, 188 s
   PASS  coverage     3 of 3 items passed, 200 s
   PASS  mutants      2 of 2 items passed, 732 s
           note: survivor 4 (all): rtl/xfer/hn_xfer_tracker.sv:204: u_xfer.u_request.g_slice[0].u_credit.reset stuck at 0 in '~reset', in the logic of u_xfer.u_tracker.left
           note: survivor 7 (all): rtl/xfer/hn_xfer_message.sv:234: bit 0 of a constant inverted in 'merge_ready & merge_above', in the logic of u_xfer.u_message.u_pick_merge_upper.request (Yosys's $and, pin B, bit 0 of 32)
           note: survivor 97 (control): rtl/top/hn_event_counter.sv:21: u_ctl_status.gen_counter[5].u_counter.byte_full[2] stuck at 0
           note: survivor 102 (control): rtl/xfer/hn_xfer_staging.sv:187: the value after 'if (reset) begin' stuck at 0, in the logic of u_xfer.u_staging.passed
           note: survivor 103 (control): rtl/xfer/hn_xfer_message.sv:545: u_xfer.u_message.merge_blocked stuck at 0
           note: survivor 108 (control): rtl/xfer/hn_xfer_sender.sv:214: '(send_select & (serve_want | fill_ok)) != '0' inverted, in the logic of u_xfer.u_sender.progress
   figures: bench_hit_latency_cycles=9 bench_request_per_cycle=1 bench_mesh_to_l3_gbps=54.422 bench_l3_to_mesh_gbps=54.422 bench_cycles=3242 bench_snoop_merge_per_cycle=1
   SIGNOFF PARTIAL libby_hn (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Coverage reads 99.702% of lines (1,339 of 1,343) and 98.636% of branches (434 of 440). The mutant draw
caught 28 of 30 (one more proved equivalent) and 16 of 20 in control logic. The dat_starve run on that
RTL (Verilator, seed 1)::

   dat_starve: 16 credits, each returned 30 cycles after its line on mesh_dat_out, 670 READs, longest wait 93 cycles from line and tags in to mesh_dat_out
   test dat_starve: 5510 cycles, 708 requests, 27 writes, 349 fetches, 13 write-backs, 14 masked writes, 0 errors

``+test=random +seed=N`` for N from 1 to 150 passed on a bench built from the same RTL and model.

rtl22: the same with the runs that catch three of rtl21's survivors
-------------------------------------------------------------------

The same command at 02aee7d, whose bench adds ``+test=fetch_at_reset``, ``+test=merge_fill_wait`` and
``+test=miss_stream`` to three of its twelve runs::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 15 s
   PASS  bench        16 of 16 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 232 s
   PASS  mutants      2 of 2 items passed, 742 s
           note: survivor 7 (all): rtl/xfer/hn_xfer_message.sv:234: bit 0 of a constant inverted in 'merge_ready & merge_above', in the logic of u_xfer.u_message.u_pick_merge_upper.request (Yosys's $and, pin B, bit 0 of 32)
           note: survivor 97 (control): rtl/top/hn_event_counter.sv:21: u_ctl_status.gen_counter[5].u_counter.byte_full[2] stuck at 0
           note: survivor 102 (control): rtl/xfer/hn_xfer_staging.sv:187: the value after 'if (reset) begin' stuck at 0, in the logic of u_xfer.u_staging.passed
   SIGNOFF PARTIAL libby_hn (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electric

Coverage is unchanged (99.702% of lines, 98.636% of branches). The draw is the same set of mutants, of
which 29 of 30 are now caught, and 18 of 20 in control logic.
