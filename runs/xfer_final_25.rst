xfer_final_25: hn_xfer in an outline for 50%, and its clock spread read and mended
====================================================================================

xfer_final_24 kept the placement of xfer_final_21, made in the outline of 104.76 x 224.91 um that had been
sized before the mends of the design review added 4,237 cells after synthesis: its placement's estimate
read 52% and its final database 56.3%. Its sign-off read 127.1 ps of clock skew (100.7 ps in
xfer_final_20, before the mends), and top25's flat timing 152.6 ps across both levels, `u_xfer`'s sinks
from its staging memory at 460.4 ps to a tracker register at 613.0 ps.

xfer_final_25 is built from synthesis on eight threads in clean clones of main: synthesis and placement at
2e0a2e2, the tree and global route stages at a8dd129, the routed ECO and the stages after it at 4312acd
(``make place``, ``make route`` and ``make handoff-level LEVEL=hn_xfer NUM_CORES=8``). The RTL is that of
xfer_final_24.

Outline and placement
---------------------

The core is 106.704 um wide (494 x 0.216 um) at the slice's height, 23,768 um2, which holds the placed area
of xfer_final_21 at 50%; the die is 108.864 x 224.91 um (floorplan document, Transfer partition)::

   Design area 11859 um^2 50% utilization.
   worst slack max 5.7
   worst slack min 0.6
   utilization 49.9% against 50%           (floorplan check of the placed database)
   north edge: 541 pins in 1134 slots
   south edge: 540 pins in 1134 slots
   chain scan_in to scan_out: 12550 flops
   floorplan check of hn_xfer: 0 failed

The die, 24,485 um2, is over the 23,600 um2 of the limits, which were set from the earlier outline: the
item stands in signoff/pending with that reason.

Tree
----

The first tree run (files of 2e0a2e2) stopped at its placement check::

   [WARNING DPL-0006] Site aligned check failed (1).
    clk_root
   [ERROR DPL-0033] detailed placement checks failed.

The pin buffer ``clk_root`` stood at the clock pin's centre, at the middle of the south edge, which in this
outline lies off the site grid. It now stands on the grid (flow/lib/clock_root.tcl, a8dd129)::

   [INFO FLW-0931] 378 clock groups before balancing: registers 229.6 to 376.3 ps, SRAMs with their lead 274.2 to 316.5 ps.
   [INFO FLW-0935] 13 gate clock pins lifted a level, 335.6 ps and later; 0 put back, being no earlier there.
   [INFO FLW-0932] Clock groups within 12 ps of 342.7 ps, 861 delay buffers.
   [INFO FLW-0933] Registers 330.8 to 354.7 ps, SRAMs with their lead 358.2 to 362.6 ps.
   [INFO FLW-0950] Round 0: 1 delay buffers in front of clock gates.

On the placement's estimate the registers' clock pins lay within 327.1 to 364.8 ps at SS after the tree
stage (a probe script on 4_cts.odb).

Global route
------------

The late-enable delays of the global route stage are held to a window of 30 ps over the register groups'
median (a8dd129)::

   [INFO FLW-0961] Round 0 on the global route: groups at SS 340.3 to 443.9 ps, at FF 207.2 to 304.2 ps; medians 355.3 and 219.5 ps.
   [INFO FLW-0962] Round 0: 31 groups changed, 1 delay buffers added and 31 taken out.
   [INFO FLW-0961] Round 2 on the global route: groups at SS 332.0 to 417.6 ps, at FF 207.2 to 290.6 ps; medians 353.5 and 219.5 ps.
   [INFO FLW-0964] 1 delay buffers in front of 1 clock gates with late enables; 4 gates left, their registers' paths lacking the slack; 3 held to the window of 30 ps over the median of 353.2 ps.
   [INFO FLW-0963] After the rounds: groups at SS 332.0 to 417.6 ps, at FF 207.2 to 290.6 ps.
   setup repair: 116 endpoints, 99 threshold swaps; stage end -12.9 ps
   hold repair: 594 endpoints, 102 hold buffers, -2.7 ps left
   global route: no overflow on M2 to M5

The rounds could not bring the latest group in: a probe of the stage's database on the global route's
estimate found the staging credit gate ``u_staging.u_gate_credit`` 33.5 ps over the median at SS, behind
a delay buffer that the tree stage had put in front of it for its enable (``..._delay_0_0``) and three of
the balance's, which the rounds do not reach through that buffer, with 99.6 ps of slack at its enable.

The detailed route ended with 0 violations in 44 min 59 s (peak 25.0 GB). runs/hn_xfer_route25.png is the
routed database (scripts/layout_picture.tcl on route.odb).

Clock spread on the routed wires
--------------------------------

A probe on the routed database with its extraction (the ECO stage's ``5_route_pre_eco``), grouping as the
tree stage does, read the groups at SS from 313.8 to 410.0 ps, median 352.0 ps, and at FF from 200.0 to
279.8 ps::

   u_tracker.g_entry[10].u_entry.u_gate_fields   63 registers   SS +57.9 ps   FF +62.4 ps   no delay buffer
   u_tracker.g_entry[22].u_entry.u_gate_fields   63 registers   SS +45.0 ps   FF +53.4 ps   no delay buffer
   u_tracker.g_entry[9].u_entry.u_gate_fields    63 registers   SS +31.8 ps   FF +39.4 ps   no delay buffer
   u_tracker.g_entry[20].u_entry.u_gate_fields   63 registers   SS +22.4 ps   FF +29.7 ps   no delay buffer
   u_staging.u_buffer_low.u_macro                SRAM           SS -38.2 ps   FF +14.9 ps   (with its lead)

The latest register of g_entry[10]'s fields, ``addr[19]``, is clocked at 434.4 ps at SS. Its path::

   clk_root/Y                                  26.3
   clkbuf_0_clk_root_clk/Y                     93.1
   clkbuf_1_1_0_clk_root_clk/Y                134.6
   clkbuf_3_5_0_clk_root_clk/Y                180.5
   clkbuf_leaf_14_clk_root_clk/Y              231.1
   u_tracker.g_entry[10].u_entry.u_gate_fields.u_icg/GCLK     263.8
   clkbuf_0_u_tracker.g_entry[10].u_entry.gated_clk_fields/Y  291.1
     -> clkbuf_3_0_0_..._gated_clk_fields/A   383.0, edge 275.7 ps
   clkbuf_3_0_0_..._gated_clk_fields/Y        431.3
   addr[19] CLK                               434.4

The gate's root buffer, a BUFx12f, drives ten tree buffers spread over 33 x 62 um (two of them copies
that the tree stage's leaf split had added), and the routed net reaches them 92 ps after its output with a
276 ps edge. The same root of g_entry[5], with four loads, takes 9 ps. With the wires on M2 and M3 (the
platform's estimate counts 51 ohm per um on a clock wire where M5 has 19) such a net is as slow as the
delay shows. These groups were the latest of the tree stage, so they have no delay buffer that a balance
could take out, and the others can only be delayed to them.

The routed ECO's clock step (flow/hn_xfer/eco_clock.tcl) therefore splits first: a net of the tree whose
loads see an edge slower than 100 ps at SS keeps the nearer half of its loads on its driver, moved to their
centre, and a copy of the driver at the other half's centre takes the rest. It then balances every group
on the extraction (and the placement's estimate for the changed nets) to within 15 ps of the medians where
a gain of 6 ps or more is possible, reaching the balance's delay buffers behind a gate's late-enable
buffers while the gate's enable keeps 15 ps of slack, and mends the setup that moved groups lose with
threshold swaps of the same footprint. A trial on the routed database (no route after it)::

   35 nets split (worst 330.7 ps at clknet_0_u_message.gated_clk_third, 320.4 ps at g_entry[22]'s root)
   [INFO FLW-0956] 378 clock groups on the routed wires: SS 299.6 to 393.0 ps, FF 200.0 to 233.0 ps; register medians 352.2 and 216.6 ps.
   [INFO FLW-0957] 26 clock groups changed: 18 delay buffers added, 10 taken out; the worst group is expected 19.5 ps from a median.
   groups after: SS 337.5 to 378.9 ps, FF 201.1 to 242.2 ps
   setup -30.6 ps on scan enables that the flow's constraints leave free and -18.2 ps at
   u_message.g_slice[3].valid_q; after 16 threshold swaps (repair_timing -sequence vt_swap) +5.3 ps

The first ECO of this run, with the balance but without the split, had read the groups at 313.8 to 410.0
ps and expected the worst 62.4 ps from a median; it was stopped after two attempts that ended on DRT-1231
(at the scan enables of four tracker and request registers, now in flow/hn_xfer/eco_reroute_pins).

Routed ECO
----------

The routed ECO (``make handoff-level`` at 4312acd) ran its threshold swaps (242 in all; 27 pins over the
slew limit after them) and then its first attempt: 35 nets split, 26 groups changed, 83 buffers in front
of endpoints under the hold margin, setup +5.31 ps and hold +5.01 ps on the extraction and the estimate for
new nets, 1 pin over the slew limit, 214 cells new or changed and 5,141 nets routed again. Its detailed route
began at 41,477 violations, was at 5,985 after the second pass, and stopped an hour in on a pin without an
access point::

   [ERROR DRT-1231] Pin u_message.g_slice\[1\].mask_q\[12\]$_DFF_P_/SI does not have access point

The second attempt, with that pin's cell's nets routed again too, repeated the first's repairs (5,144
nets routed again) and was still in its detailed route when this record was written, 1 h 17 min after it
began, at 958 violations after its eighth pass (41,519, 5,961, 4,120, 2,004, 1,418, 1,206, 1,047, 958),
and 1 h 48 min after it began at 230 after its fifteenth (940, 831, 577, 332, 297, 266, 230 in the passes
after the eighth).
Its final stage, views and sign-off, the figures of its clock spread on the routed wires, and the top on
it had not run. The routed ECO of xfer_final_24 had rerouted 1,922 nets and routed to 0 violations in its
first attempt; the split and the balance here change 214 cells, whose legalisation moves their neighbours,
and so reroute 5,141 nets, most of them neighbours.

What to read next: the places of the detailed route's remaining markers against the split copies and the
other new cells. The split moves each slow net's driver and puts its copy among placed cells, and the
legalisation of 214 new and changed cells a site apart from their neighbours sends 4,717 nets of
neighbouring cells back to the router; a step that leaves the original driver in place and finds free
sites for the copies would change fewer nets.
