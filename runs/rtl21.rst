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

hn_xfer's draw on the RTL with the reset mends
----------------------------------------------

The first whole sign-off of ``hn_xfer`` on this RTL (xfer_final_22, runs/xfer_route.rst) failed its
mutants: hn_xfer's own draw of 30, run through the top-level bench with the twelve runs of
designs/hn_xfer.json, left 5 survivors of 30 (83.3%, at least 85%) and 7 of 20 in control (65%, at least
70%). Most of them change one tracker entry's record of the responses owed to it over an ``rst_n`` reset,
which the runs exercised only for the few entries that ``+test=late_response`` reaches.

``+test=owed_at_reset`` (871850d) puts a snooped READ miss in each of the 32 tracker entries and resets
``rst_n`` twice, in epochs 2 and 3: once with every FETCH response owed, once after the L3 has taken
commands for 18 cycles, so that lines and snoop responses are owed too. After the link is up it sends one
FETCH response per entry under an epoch that no entry was issued with, then returns the old answers one
entry every 24 cycles in a random order while 64 new READs wait. It checks at the ports that no FETCH or
``l3_cmd`` carries an entry number while a response to it is owed, that the router's request credits never
exceed the entries that owe nothing, that STALE_DROPS and STRAY_SNOOPS count every stale answer, and that
all 32 entries are given out again. It joins the ``reset_clk`` run of hn_xfer's bench and the
``late_response`` run of the top's (9f5960c)::

   signoff run signoff/hn_xfer.toml --only mutants -j 4   (9f5960c, 391 s)
   all 90% (at least 85), 27 of 30 caught (3 others proved equivalent)
   control 90% (at least 70), 18 of 20 caught

   owed_at_reset alone                               BENCH PASS, 4,928 cycles
   reset_clk,owed_at_reset                           BENCH PASS, 6,738 cycles
   late_response,fetch_at_reset,owed_at_reset        BENCH PASS, 26,036 cycles

Each of the seven mutants that the run now catches was also applied by hand to its one entry in a copy of
the RTL, and the run fails on each: 32 and 93 and 109 leave 31 entries in use (an entry that never leaves
its record), 20 and 95 let the router hold a request credit while all 32 entries owe, and 105 and 107 send
an ``l3_cmd`` with an entry number that is still owed.

The five that survive, with the reason each is thought to change nothing that the specification bounds
(argued from the RTL, not shown by a run): 4 takes slice 2's write-backs off their priority on
``mesh_req_out``, 7 changes where the serve turn starts after a reset, and 19 sends entry 9's complete lines
through the staging buffer instead of straight out, which change only order or latency that the
specification leaves free; 97 resets entry 4's ``fetch_out`` to 1, which the next allocation clears before
it is read; 99 miscounts old snoop responses that arrive before their old line, which can't happen, since
the link stays down for at least 256 cycles after a reset and the 64-cycle line window closes first. The
runs of 97 and 99 by hand pass the new test.
