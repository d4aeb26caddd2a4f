Tag slice at the late-enable rule (slice_final_16)
==================================================

The slice was built again from its placement with the files of 39d6441 (``make views
LEVEL=hn_tag_slice NUM_CORES=6`` in a build folder of its own, beside the top's and hn_xfer's runs),
so that its sign-off stands on the flow that hn_xfer now uses: the rule that delays a clock gate whose
enable misses on the global route (flow/lib/route_clock_groups.tcl). The slice does not source
flow/lib/clock_leaves.tcl. Tree and global route::

   [INFO FLW-0935] 7 gate clock pins lifted a level, 312.7 ps and later; 0 put back, being no earlier there.
   [INFO FLW-0932] Clock groups within 12 ps of 312.5 ps, 182 delay buffers.
   [INFO FLW-0961] Round 0 on the global route: groups at SS 310.8 to 358.4 ps, at FF 192.2 to 227.6 ps; medians 320.4 and 200.3 ps.
   [INFO FLW-0961] Round 1 on the global route: groups at SS 310.8 to 333.2 ps, at FF 192.2 to 209.8 ps; medians 320.4 and 200.3 ps.
   [INFO FLW-0964] 1 delay buffers in front of 1 clock gates with late enables; 0 gates left, their registers' launched paths lacking the slack.
   [INFO FLW-0963] After the rounds: groups at SS 310.8 to 340.4 ps, at FF 192.2 to 209.8 ps.
   stage end: setup +7.8 ps, hold +5.1 ps

The detailed route ended with 0 violations after 7 passes (8,228, 1,130, 871, 28, 4, 4, 0) in 45 min,
peak 11.2 GB; the ECO stage's 24 threshold swaps left setup +6.3 ps and hold +5.0 ps; 849 hold buffers
(HB4xp67) and 179 delay buffers in the final database. Whole sign-off::

   SIGNOFF PASS hn_tag_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup +6.3 ps at SS, hold +5.0 ps at FF, power 34.28 mW

Scan shift (scripts/scan_shift.tcl on the final netlist): 4,993 flops, 256 of 256 pattern bits intact, no
scan enable change too close to a clock edge, PASS. The commit after 39d6441 (f717288) rewrote a step of
clock_leaves.tcl without changing its result, which changes the slice's tree stage key, since every
flow/lib/clock_*.tcl file counts in it: ``make`` at that commit runs the slice's tree stage and later
stages again.

Its final database is pictured in runs/hn_tag_slice_final.png.
