slice_final_21: the slice on the files of the epoch mend
=======================================================

The machine's build folders were empty at the start of this run, so the slice was built again. Its
synthesis, floorplan and placement ran with ``make handoff-level LEVEL=hn_tag_slice NUM_CORES=6`` in a
clean clone at 6824cc6; the flow library then changed in the tree stage (the clock root on the site grid,
a8dd129) and in the global route stage (late-enable delays held to 30 ps over the groups' median), so the
tree stage and everything after it ran again with ``make handoff-level LEVEL=hn_tag_slice NUM_CORES=4`` in
a clean clone at a8dd129 on those placed databases, whose stage keys match. The slice's RTL, constraints and
settings equal those of slice_final_20 (cf2cfee).

Tree and global route::

   [INFO FLW-0931] 85 clock groups before balancing: registers 200.0 to 326.3 ps, SRAMs with their lead 225.7 to 263.3 ps.
   [INFO FLW-0932] Clock groups within 12 ps of 308.6 ps, 186 delay buffers.
   [INFO FLW-0961] Round 0 on the global route: groups at SS 305.4 to 342.8 ps, at FF 187.6 to 218.5 ps; medians 317.3 and 197.1 ps.
   [INFO FLW-0964] 0 delay buffers in front of 0 clock gates with late enables; 1 gates left, their registers' paths lacking the slack; 0 held to the window of 30 ps over the median of 317.3 ps.
   [INFO FLW-0963] After the rounds: groups at SS 305.4 to 330.5 ps, at FF 187.6 to 212.1 ps.

The detailed route ended with 0 violations. The ECO stage::

   [INFO FLW-0970] 1 endpoints under the max margin of 10 ps, 5 swaps.
   [INFO FLW-0970] 9 endpoints under the min margin of 5 ps, 18 swaps.
   worst slack max 29.73
   worst slack min 5.05

The late-enable window changed nothing here: no gate was delayed, as in slice_final_20, and every stage
printed the figures of slice_final_20.

Sign-off (``signoff run signoff/hn_tag_slice.toml --record -j 4`` in a clean clone at 7509574, whose slice
files equal a8dd129's; 1,070 s)::

   SIGNOFF PASS hn_tag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup +29.7 ps at SS, hold +5.1 ps at FF; clock skew 26.2 ps, clock latency 257.9 ps, clock slew 37.3 ps
   at TT, port register skew 12.9 ps; 20,449 placed cells, utilisation 54.0%, IR drop 0.25%, 34.3 mW

The record run changed two figures of runs/signoff.csv: bench_cycles (3,234 to 3,242, the workload run's
cycle count on the bench with the epoch mend) and power_mw (34.31 to 34.30 mW).

Sign-off with the release bars on the same build and clone (``signoff run signoff/hn_tag_slice.toml
--release -j 4``, 1,080 s)::

   SIGNOFF PASS hn_tag_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

runs/hn_tag_slice_final.png is its final database (``make final-picture LEVEL=hn_tag_slice``).
