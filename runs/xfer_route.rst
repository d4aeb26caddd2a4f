Transfer partition, detailed route and placement density
========================================================

Detailed routing of xfer_final_2 was started again from its saved global route (0 overflow, setup +1.7 ps,
hold +5.0 ps) on eight threads. Its first pass took 1 h 48 min and left 46,566 violations, spread over M2
to M5 and led by end-of-line keep-outs, shorts and spacing on M2 and M3, where the tag slice's first pass
had left 6,070::

   [INFO DRT-0199]   Number of violations = 46566.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0      0   1789      0    953      0    627      0     92
   Metal Spacing      566      0   1230      0   3945      0   1634      0    674
   Recheck             37      0   4208      0   3161      0   1175      0    219
   Short                0      1   4144    294   2314     45   1549    119    555
   eolKeepOut           0      0   8610      0   3100      0   3189      0    432

The second pass had reached 40% after 56 minutes with 37,553 violations left, so the run was stopped: at
that rate it would not have ended within the session. No GDS, views or sign-off run of ``hn_xfer`` exist.

The placement explains it. With a target density of 0.65, global placement packed two large areas (the
north-west half and the middle of the east side) solid, and left the south-east and the strip east of the
SRAM column almost empty (runs/hn_xfer_grt.png). The average is 50%, but with only M2 to M5 for signals
the packed areas leave the detailed router too few tracks, while the global router, at the platform's
derating of 0.25, saw no overflow.

A target density of 0.55, close to the partition's utilisation after the tree, was tried next (run
xfer_place_4, design area 11,368 um2, 50%). Global placement then spread the cells over the whole outline
and the solid areas were gone (runs/hn_xfer_place.png), and setup after the tree was +0.1 ps. Its global
route, however, was worse than xfer_final_2's: at the fifth extra iteration 1,099 cells were over capacity
against 36, and 1,150 at the 25th. A further 402 cells carried the tree's root nets of the tracker entries'
fill gates at a usage of about 200 tracks against 12 to 18, which points at the router's handling of the
tree's non-default rule rather than at the placement alone::

   [INFO GPL-0023] Placement target density:       0.5500
   Design area 11923 um^2 52% utilization.
   [INFO RSZ-0032] Inserted 5213 hold buffers.
   violation type: Horizontal congestion
     srcs: net:clknet_0_u_tracker.g_entry\[6\].u_entry.gated_clk_fill ...
     comment: capacity:18 usage:208 overflow:190

The global route was stopped at its 25th extra iteration, so no congestion picture was drawn. The density was therefore left at 0.65, and
the next attempt is to find the detailed router's hot spots on xfer_final_2's placement and to build the
tree's gated roots without the non-default rule.

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_final_2
     - xfer_place_4
   * - target density
     - 0.65
     - 0.55
   * - setup WNS after the tree (placement parasitics)
     - -13.9 ps
     - +0.1 ps
   * - global-route cells over capacity, fifth extra iteration
     - 36
     - 1,099 (and 320 on clock root nets)
   * - detailed route, violations after the first pass
     - 46,566
     - not run

Global-route layer capacities
-----------------------------

At the platform's derating of 25% on every layer, xfer_final_2's global route used 56% of M2, 67% of M3,
48% of M4 and 45% of M5, and its detailed router failed on M2 and M3. Three global routes were then run on
the tree databases of xfer_final_2 and xfer_place_4, with the trees' root nets stripped of their
non-default rule, to find capacities that a global route can meet and that leave M2 and M3 room for pin
access. They were judged at global route and stopped there.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - M2, M3, M4, M5 derating
     - Cells over capacity (extra iterations 5, 10, 15, 20)
   * - xfer_grt_a
     - xfer_final_2 (density 0.65)
     - 0.55, 0.45, 0.25, 0.25
     - 6,804 at 5, stopped at 9
   * - xfer_grt_b
     - xfer_place_4 (density 0.55)
     - 0.55, 0.45, 0.25, 0.25
     - 9,598 and 7,489, stopped at 11
   * - xfer_grt_c
     - xfer_final_2 (density 0.65)
     - 0.40, 0.35, 0.10, 0.10
     - 185, 97, 118, 75, stopped at 21

Derating M2 and M3 alone left the demand without room: the placement needs about 1.24 million track
cells, and the two layers with the pins were cut below what they already carried. Moving the capacity to
M4 and M5 instead (xfer_grt_c) kept the total near the platform's and routed all but 75 cells, 62 of
them in the 10 um square at the staging buffer's upper macro's north-east corner, where its read data pins
stand in cells that the macro blocks (capacity 0)::

   violation type: Horizontal congestion
     srcs: net:u_staging.u_buffer_low.read_data\[16\] ...
     comment: capacity:0 usage:1 overflow:1

Those capacities went into flow/hn_xfer/route_layers.tcl, with the global route allowed to end on such
cells, since the detailed router reaches those pins. The placement at 0.55 was not taken further: its
congestion was worse at every setting.

Route at the moved capacities
-----------------------------

The partition was built again from synthesis with those capacities (files of 6ab205d and before). Its
global route ended with 71 cells over capacity (4 on M2, 1 on M3, 56 on M4, 10 on M5), and it moved demand
from M2 and M3 to M4 and M5 as intended::

   M2              375923        214198           56.98%             1 /  0 /  4
   M3              588591        408453           69.40%             0 /  1 /  1
   M4              604462        311394           51.52%             3 /  0 / 56
   M5              586771        291734           49.72%             0 /  1 / 10

Three times the stage then failed in the flow's own steps after the route. The incremental route after
the repairs stopped on the remaining cells (GRT-0232, xfer_final_3). With the allowance given to it as
well the repairs ran, but the parasitics that follow were refused, since an incremental route that ends
with congestion drops the routes (EST-0005, xfer_final_4). With the repairs and incremental routes left
out, the antenna repair, which found no violation, still left no routes behind it (EST-0005 again,
xfer_final_5). They cost 85, 47 and 29 minutes. The repairs and the antenna repair after the global route
are now left out for this partition, the ECO stage mends timing on the routed database, and the detailed
route is bounded to its first pass (flow/hn_xfer/finish.mk and route_layers.tcl), so that a routed
database and a GDS exist to judge (xfer_final_6).

First routed database (xfer_final_6)
------------------------------------

With the repairs and the antenna repair after the global route left out and the detailed route bounded
(files of e080fca; those of hn_xfer did not change up to db8003d), the partition reached a GDS, views and
a whole sign-off run. On eight threads synthesis took 4 minutes, placement 29, the tree 11 (5,153 hold
buffers), the global route 29 with the same 71 cells over capacity, and the two passes of the detailed
route 1 h 25 min::

   Total          2155747       1225779           56.86%             4 /  2 / 71
   [INFO DRT-0199]   Number of violations = 27621.
   [INFO DRT-0199]   Number of violations = 6310.

Setup read -152.5 ps after the global route, which no repair took any more. The worst path was an output,
``trk_tags[8]``, whose INVx1 drove 31.7 fF of global route to the output buffer at a slew of 517 ps. After
the detailed route the flow's extraction read -118.0 ps of setup and -32.7 ps of hold, and the ECO stage's
319 threshold swaps left -91.5 and -28.7 ps.

The whole sign-off run (``signoff run signoff/hn_xfer.toml --record``) gave SIGNOFF FAIL. Most of its
failed groups failed only because their open rows, written before any routed database existed, no longer
matched a failure: gate-level simulation, equivalence, crossings, placement, macros, the grid, power, IR
drop (0.15%), corners, parasitics and the constraint checks all pass, as do the bench, coverage (100% of
lines, 99.5% of branches) and mutants (93.3%, 95% in control). The port-register skew passes at 56.8 ps.
What fails::

   fail shorts: 281 shorts: rd_flit[466] to rd_flit[472], net14062 to rd_flit[359], VDD to VSS to _00682_ to _01128_, ...
   fail rules/Lef58EolKeepOut/M2: 1296 in .../routing/violations.txt
   fail rule/M4.AUX.3: 222 of 'M4 may not bend' at (71.72, 4.06) in hn_xfer, ...
   fail setup/func/SS: -0.056435 ns (at least 0), u_tracker.g_entry[0].u_entry.snoop_mask[1]$_SDFFE_PP0P_/QN to u_tracker.g_entry[20].u_entry.u_gate_state.u_icg/ENA; 19 of 25148 endpoints miss
   fail hold/func/FF: -0.028898 ns (at least 0), msg_entry[6] to u_message.g_slice[1].entry_q[1]$_DFF_P_/D; 46 of 25148 endpoints miss
   fail slew/func/SS: 428 pins over; worst u_staging.lo_flit[43]$_SDFF_PP0_/D 0.7162 ns (at most 0.32)
   fail slew/func/TT: 136.86 ps (at most 60), u_message.g_slice[1].entry_q[3]$_DFF_P_/CLK; 52 of 12143 pins over
   fail constant_output: 1 constant outputs not listed under [[allow]] what = "constant_output": trk_op[1]
   fail unread_input: 20 unread inputs not listed under [[allow]] what = "unread_input": rd_flit[512], ...

Sign-off read setup 35 ps better than the flow's extraction did. The slews and most of the setup miss come
from long nets that the placement's repairs did not see and that no repair after the global route took:
the partition needs those repairs back, with an incremental route that can end on the few cells over
capacity, and a detailed route run to its end. The constant and unread ports had not been seen before,
because no earlier sign-off run reached a final netlist of this partition. The picture of the routed
partition is runs/hn_xfer_final.png.

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_final_6
   * - router violations (flow, after two passes; sign-off)
     - 6,310; 5,580
   * - shorts, DRC markers (51 of 253 windows)
     - 281, 581
   * - setup WNS at SS (flow after ECO; sign-off)
     - -91.5 ps; -56.4 ps
   * - hold WNS at FF (flow after ECO; sign-off)
     - -28.7 ps; -28.9 ps
   * - slew misses at SS (sign-off)
     - 428 pins, worst 716.2 ps
   * - utilisation, cell area (sign-off)
     - 53.9%, 9,119 um2
   * - static IR drop
     - 0.15%

Detailed route to its end (xfer_final_7)
----------------------------------------

xfer_final_7 rebuilt the partition from its tree on the files of f08d677: the tree stage repairs slew and
capacitance 25% under the limits of the placement estimate, since no repair follows the global route here,
and the detailed route may run 31 passes. The margin found only 23 slews on placement parasitics and put
39 buffers on 21 nets, and the tree took 5,155 hold buffers, as before. The global route ended with 93
cells over capacity (71 in xfer_final_6). The detailed route then converged in 19 passes and 1 h 59 min on
eight threads, beside two other runs::

   [INFO DRT-0199]   Number of violations = 27538.
   [INFO DRT-0199]   Number of violations = 6267.
   [INFO DRT-0199]   Number of violations = 5598.
   [INFO DRT-0199]   Number of violations = 190.
   [INFO DRT-0199]   Number of violations = 16.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage read -94.9 ps of setup and -10.9 ps of hold on the routed wires. Its threshold swaps left
-34.1 ps and -2.9 ps, and 235 pins over the slew limit. The stage then failed on its own script, which had
been edited in the checkout while the run read it, so its database was not taken. The stage was run again
with the larger-size step for slew (ce8b86d) as xfer_final_7b.

xfer_final_7b ran the ECO stage again with that step. Its threshold swaps ended as before, with 235 pins
over the slew limit, and the run was stopped in the larger-size step, which times the design again after
each of its trial swaps, to give its threads to the slice and the top. No sign-off run of the full route
exists yet.
The step was taken out again after it failed to converge on the slice (cac487f, runs/slice_final_8.rst), so
the next run of this stage is the threshold-swap stage of xfer_final_7.

Sign-off of the full route (xfer_final_7)
-----------------------------------------

The threshold-swap stage ran again on xfer_final_7's route with the script of 0cba663 (``make views
LEVEL=hn_xfer`` at 195e979), and ended as the first time: -34.1 ps of setup, -2.9 ps of hold and 235 pins
over the slew limit on the flow's extraction, after 658 swaps. The final stage and the three views
followed. The whole sign-off run (``signoff run signoff/hn_xfer.toml --record -j 4``) then took 67
minutes and gave SIGNOFF FAIL::

   SIGNOFF FAIL hn_xfer (not signed off): 21 passed; failed: routing, drc, lvs; open: slack, clocks, electrical

Routing, DRC (51 of 253 windows) and LVS failed only because their open rows, written for xfer_final_6,
no longer matched a failure: the full route has no short and no router violation left. The rows were
removed. What stays open::

   fail setup/func/SS: -0.035147 ns (at least 0), rd_flit[273] to u_staging.arrival_data[273]$_DFF_P_/D; 19 of 25148 endpoints miss
   fail hold/func/FF: -0.002897 ns (at least 0), u_tracker.g_entry[11].u_entry.fill_tags[22]$_DFF_P_/QN to u_tracker.g_entry[0].u_entry.fill_tags[22]$_DFF_P_/SI; 3 of 25148 endpoints miss
   fail slew/func/SS: 235 pins over; worst place12074/A 0.7244 ns (at most 0.32)
   fail slew/func/TT: 124.59 ps (at most 60), u_message.query_block[17]$_DFF_P_/CLK; 56 of 12143 pins over

Sign-off's setup is 1 ps worse than the flow's extraction read. Of the 19 setup misses, 11 are input ports
into the staging register or into clock-gate enables, and 4 run from one tracker entry to the staging
SRAM's address. IR drop, power, gate-level simulation, equivalence, mutants, bench and coverage pass. The
slews are long nets that the tree stage's repair, on placement parasitics, did not see, and this level has
no repair after the global route (its incremental route stops on the cells over capacity). Both they and
the setup misses need cells resized or buffers added on the routed database, with a detailed route that
reaches only the nets it touched: an ECO route on the slice's routed database (slice_final_9, one
inverter resized, 4 threads) spent 6 minutes on pin access and was 30% into its first pass, over the
whole slice, after 15 more, so it was stopped.

The scan chain of the final netlist was shifted through (``make scan-shift-hn_xfer``, Icarus, 12,399
cycles): 12,143 flops, 12,143 inversions, and 256 of 256 pattern bits arrived intact (PASS).

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_final_6
     - xfer_final_7
   * - router violations (flow; sign-off)
     - 6,310; 5,580
     - 0; routing passes
   * - shorts, DRC (51 of 253 windows), LVS
     - 281, 581 markers, fail
     - none, pass, pass
   * - setup WNS at SS (flow after ECO; sign-off)
     - -91.5 ps; -56.4 ps
     - -34.1 ps; -35.1 ps (19 endpoints)
   * - hold WNS at FF (flow after ECO; sign-off)
     - -28.7 ps; -28.9 ps
     - -2.9 ps; -2.9 ps (3 endpoints)
   * - slew misses at SS (sign-off)
     - 428 pins, worst 716.2 ps
     - 235 pins, worst 724.4 ps
   * - register clock pins over 60 ps at TT
     - 52, worst 136.9 ps
     - 56, worst 124.6 ps
   * - cell area, power (sign-off)
     - 9,119 um2, 17.47 mW
     - 9,124 um2, 17.46 mW

Repairs after the global route, with whole routes (xfer_final_8, xfer_final_9)
-----------------------------------------------------------------------------

The build folders of earlier runs were lost with their machine, so hn_xfer was built again from synthesis
(``make views LEVEL=hn_xfer NUM_CORES=8``, files of 10f3a56, 1 h 42 min beside the slice's build). The
repairs after the global route are back (20% under the slew limits), and each incremental global route
after them is replaced by a whole global route with the partition's own arguments, which may end on the
cells over capacity at the staging memory's read data pins (flow/lib/route_reroute.tcl). The global
route ended with 93 cells over capacity, as before; the design repair put 199 buffers on 137 nets; the
whole route after it ended with 79; the timing repair put in 85 buffers, resized 117 cells and added 563
hold buffers; the last whole route ended with 69. The detailed route went down to 1 violation by its
sixth pass and kept it to the bound of 31 passes: a short on M4 between the staging buffer's macro and
its ``read_data[69]`` pin. The ECO stage's 670 threshold swaps left -16.5 ps of setup, -5.4 ps of hold
and 141 pins over the slew limit on the flow's extraction.

The whole sign-off run (``signoff run signoff/hn_xfer.toml --record -j 4``, from a checkout of 551f0fc,
29 minutes) gave SIGNOFF FAIL: 23 groups passed, among them DRC (51 of 253 windows), LVS, IR drop,
power, gate-level simulation, equivalence, bench, coverage and mutants; routing failed on the one short,
and slack, clocks and electrical stay open::

   fail rules/Short/M4: 1 ...: inst:u_staging.u_buffer_low.u_macro and u_staging.u_buffer_low.read_data[69] at 34.278 91.596 um
   fail setup/func/SS: -0.017126 ns (at least 0), rd_flit[298] to u_staging.arrival_data[298]$_DFF_P_/D; 13 of 25148 endpoints miss
   fail hold/func/FF: -0.005381 ns (at least 0), u_tracker.g_entry[0].u_entry.fill_tags[16]$_DFF_P_/QN to u_tracker.g_entry[16].u_entry.fill_tags[16]$_DFF_P_/SI; 3 of 25148 endpoints miss
   fail slew/func/SS: 134 pins over; worst u_staging.lo_flit[176]$_SDFF_PP0_/D 0.6304 ns (at most 0.32), _50567_/C 0.6143 ns
   fail port_skew/func/SS/clk: 0.060358 ns (at most 0.0588), u_response.cmp_id[5]$_SDFF_PP0_/CLK at 0.4615, mean 0.4011; 10 of 2139 port registers over
   fail slew/func/TT: 108.33 ps (at most 60), u_tracker.g_entry[27].u_entry.snoop_mask[1]$_SDFFE_PP0P_/CLK; 70 of 12143 pins over
   SIGNOFF FAIL hn_xfer (not signed off): 23 passed; failed: routing; open: slack, clocks, electrical

Against xfer_final_7, setup went from -35.1 to -17.1 ps and the slew misses from 235 to 134 pins, but
the short and the port skew are new, and the clock slews rose from 56 to 70 pins.

The slews were read on the global route's database (``estimate_parasitics -global_routing`` on
5_1_grt.odb): the worst pins were already over the limit there, at the same figures as after extraction
(``_50567_/C`` 622 ps, on a BUFx5 net of 11 loads over 30 x 85 um; ``wire19310/A`` 427 ps), with 88 pins
over in all. A design repair run on that database found 97 nets at the stage's margin and left none over.
The last whole route had laid those nets after the last design repair, so rounds of design repair and
whole route were added after each whole route (0933a62) and tried as xfer_final_9 from xfer_final_8's
tree. They did not converge: the pins over the slew limit on the global route's parasitics went 113,
119 and 157 over the rounds after the design repair, and 127 and 104 after the timing repair, since each
whole route lays other nets long around the cells over capacity. The run was stopped in its global route
and the rounds taken out again (0f65e76). The slews therefore come from the whole route's detours around
the staging memory's pins, whose cells the macro blocks; the next attempt is to give those pins room
(the macro's placement or a channel beside its pin edge), so that the global route ends without
overflow and the flow's incremental routes can be used again.

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_final_7
     - xfer_final_8
   * - global route, cells over capacity (first; last)
     - 93; no repair after it
     - 93; 69
   * - router violations (flow; sign-off)
     - 0; routing passes
     - 1 short on M4 at a staging macro pin
   * - setup WNS at SS (flow after ECO; sign-off)
     - -34.1 ps; -35.1 ps (19 endpoints)
     - -16.5 ps; -17.1 ps (13 endpoints)
   * - hold WNS at FF (flow after ECO; sign-off)
     - -2.9 ps; -2.9 ps (3 endpoints)
     - -5.4 ps; -5.4 ps (3 endpoints)
   * - slew misses at SS (sign-off)
     - 235 pins, worst 724.4 ps
     - 134 pins, worst 630.4 ps
   * - register clock pins over 60 ps at TT
     - 56, worst 124.6 ps
     - 70, worst 108.3 ps
   * - port register skew at SS
     - passes
     - 60.4 ps against 58.8 ps (10 of 2,139 registers)
   * - cell area, power (sign-off)
     - 9,124 um2, 17.46 mW
     - 9,219 um2, 17.56 mW

Staging memories on opposite edges (xfer_pinface_1, xfer_pinface_2)
---------------------------------------------------------------------

The partition was placed and its tree built again on the files of bb7b2ef (xfer_pinface_1), and global
routes were run on those databases in a session of their own with the layer derating and arguments of
the stage. On the placement the route ended without overflow after 17 extra iterations. On the tree
database it ended, after all 30, with 93 cells over capacity, as xfer_final_8's first route did, and 26
of the 27 congested cells lay in the 10 um square at the upper macro's north-east corner::

   M2              375923        213632           56.83%             3 /  0 / 13
   M3              588591        408370           69.38%             0 /  2 /  9
   M4              604462        310602           51.38%             3 /  0 / 61
   M5              586771        290834           49.57%             1 /  1 / 10
   Total          2155747       1223438           56.75%             7 /  3 / 93
   violation type: Horizontal congestion
     srcs: net:u_staging.u_buffer_low.read_data\[48\]
     comment: capacity:0 usage:1 overflow:1

The global route's cells are 0.57 um square, from the die's origin. The router counts every track over a
macro as used, on M5 as well, although the SRAM's obstruction ends at M4, so nothing crosses the column.
The cell column at the macros' pin face (34.20 to 34.77 um) holds the pins and loses its M3 to the
macro's edge at 34.33 um. Every read data net runs to the ``lo_flit`` registers at the north edge, and
with both macros in one column all 512 turn north at the upper macro's corner. At the stage's derating
M3 and M5 give 18.0 and 18.75 vertical tracks per um, so 512 nets need 14 um, against the 9 um of halo
and soft blockage beside the column. The cells from the pin face to 12 um east of it and up to 7 um above
the corner had one to four tracks left, below the derating's reserve. The cells over capacity inside the
macro are nets that the router sent around that corner. A macro edge on a cell boundary was not tried:
the column cannot move west, and the next boundary east, 34.77 um, would give up the pin column's M5 as
well. The router's ``-grid_origin`` is reported but leaves the cells where they were.

The floorplan now places the two halves apart (xfer_pinface_2): ``u_buffer_low`` in the southwest corner
(R180) and ``u_buffer_high`` on the east edge (MX, pins facing west) at the upper macro's former height,
each with its read data at its top and a soft blockage 6 um wide beyond its 3 um halo. Each channel then
carries 256 read data, which need 7 um. The low half is below the low half of the north pins, and the
high half's write data come from the east part of the south edge. The pins keep their edges and spans,
and the floorplan check passes (utilization 49.8%, 0 failed).

The stage's first global route on the new tree database ended without overflow after 9 extra iterations,
and so did the two whole routes after the design repair (117 buffers on 71 nets) and the timing repair,
without the allowance to end with congestion::

   Total          2157605       1167475           54.11%             0 /  0 /  0
   Total          2157605       1168773           54.17%             0 /  0 /  0
   Total          2157605       1174360           54.43%             0 /  0 /  0

On the stage's database (``estimate_parasitics -global_routing`` with the tree's constraints) setup was
-59.0 ps at one endpoint, the input ``mrq_credit`` into the clock gate of ``u_request.u_gate_credit``,
hold -1.3 ps, and 35 pins were over their slew or capacitance limit (runs/hn_xfer_pinface_grt.png shows
that database's usage per layer). No detailed route, extraction or sign-off run was made, and the
incremental routes were not tried again.

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_pinface_1 (one column)
     - xfer_pinface_2 (opposite edges)
   * - setup WNS after placement
     - +2.2 ps
     - +2.9 ps
   * - setup WNS, hold WNS after the tree (placement parasitics)
     - -1.5 ps, +2.1 ps
     - -1.9 ps, +5.0 ps
   * - global route on the placement, cells over capacity
     - 0 after 17 extra iterations
     - 0 after 3
   * - global route on the tree, cells over capacity (M2, M3, M4, M5)
     - 93 (13, 9, 61, 10) after 30; 87 in a second run
     - 0 after 10
   * - congested cells at extra iteration 5, 10, 30
     - 157, 85, 20
     - 23, 1, none
   * - wirelength of that route
     - 849,744 um
     - 810,307 um
   * - setup WNS on that route before repair; pins over the slew limit
     - -111.9 ps; 257
     - -55.3 ps; 74
   * - global route stage, cells over capacity (first; after repairs)
     - not run
     - 0; 0, 0

Balanced tree on the opposite-edge floorplan (xfer_final_10)
------------------------------------------------------------

xfer_final_10 built the partition from its floorplan on the files of 7a623de, with the staging memories
on opposite edges and the balanced tree of runs/partition_clocks.rst (``make views LEVEL=hn_xfer
NUM_CORES=8``). The tree step lifted 24 gates and balanced 338 groups within 12 ps of 374.4 ps with 1,253
delay buffers, and the tree's hold repair took 5,176 buffers. The first global route and the whole route
after the design repair (119 buffers on 72 nets) ended without overflow, as in xfer_pinface_2. The timing
repair then found 896 endpoints under the hold margin, the worst at -49.6 ps, and the whole route after
it ended with 2,407 cells over capacity, so the stage stopped without a database::

   [INFO RSZ-0046] Found 896 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -49.585 | -14108.156 | u_tracker.alloc_valid$_SDFF_PP0_/D
       final |       0 |       2 |            0 |    +1.1% |  -6.303 | -16.592 | u_message.g_slice[0].set_q[6]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2 hold buffers.
   Total          2157605       1174857           54.45%             0 /  0 /  0
   Total          2157605       1262106           58.50%            14 /  9 / 2407
   [ERROR GRT-0116] Global routing finished with congestion.

The repair's last line counts only its last pass. Its table, whose buffer column starts again with each
pass, adds up to about 1,560 hold buffers, and the area rose by 1.1%. The demand of the route after it
rose by 7.4% and its wirelength from 816 to 891 mm. At the fifth and tenth extra iterations the congested
cells lay in the north-west, from x 5 to 18 um and y 137 to 179 um, beside the west edge's tracker inputs:
``msg_tags`` and ``msg_mask`` of slices 0 and 1 are named 649 and 379 times among their nets, beside the
new buffers' nets.

Those hold misses are on input paths. A session of its own on the tree database (placement parasitics,
then a whole global route with the stage's settings) read hold -3.3 ps before the route and -32.9 ps
after it. On ``nrq_valid`` to ``u_tracker.alloc_valid``, the input's external delay of 0 counts from the
reference register's early arrival at FF (190.0 ps on placement parasitics), and the capturing gate group
arrives at 231.8 ps, late, so the path needs 42 ps of data delay before the hold margin. The global route
then made the capture clock's leaf net 21.4 ps slower (32.7 to 54.1 ps), and the route put the input's
hold buffers where the west pins already fill the tracks. Balanced at SS, the groups spread over 31.9 ps
at FF on placement parasitics, which with the 5% early and late derates and the input budgets' minimum
of 0 at the registers' mean arrival leaves every short input path short of hold. Routing the clock nets
on M4 and M5 in that session did not change the figures.

top15's third whole route stopped the same way: its hold pass's last line also gave a single buffer, while
its table counted up to 160 in a pass, and its demand rose by 8%. The next attempt at both levels is to
give the inputs' minimum budgets and the tree's hold repair the clock spread that the global route adds,
so that the repair after the route finds little to pad. No detailed route, GDS or sign-off run of this
partition on the new floorplan exists yet; the last sign-off figures of ``hn_xfer`` are xfer_final_8's.
The picture of its tree database is runs/hn_xfer_final10_cts.png: the two staging memories on opposite
edges, and the cells packed along the west edge and the north half, where the route overflowed.

A hold margin of 20 ps at the tree (xfer_hold_1)
------------------------------------------------

To put the input paths' hold buffers in before the first global route, xfer_final_10's placement was taken
through the tree stage again with the tree's hold repair aiming 20 ps over instead of 5 ps
(``HOLD_SLACK_MARGIN=20``, files of 9e893e3), and then through the global route stage with the stage's own
margin of 5 ps. The repair found 10,424 endpoints and took 11,948 buffers (5,176 at 5 ps), and the
utilisation after the tree rose to 52%. The first global route then ended with 175 cells over capacity,
129 of them on M4, and the stage stopped::

   [INFO RSZ-0046] Found 10424 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11948 hold buffers.
   Total          2157604       1208685           56.02%             5 /  3 / 175
   [ERROR GRT-0116] Global routing finished with congestion.

A margin for every endpoint pads the scan links and all other short paths too, so it is not the way to
give the input paths the room that the global route takes from them. The margin stays at 5 ps.

Inputs' minimum budget at -30 ps (xfer_hold_2)
----------------------------------------------

The design review of the clock plan found that the inputs' minimum budget of 0 at the registers' mean
arrival is optimistic against the top's launch (design review, C6), so a trial gave every input of
``hn_xfer`` a minimum of -30 ps (a copy of the constraints at 7cf981d, not committed) and took the
partition from synthesis through the tree and the global route stage. The tree's hold repair printed 195
buffers for 2,150 endpoints, while its area rose by 3.0%, and the tree database holds 8,876 hold buffers by
instance name (5,847 at a minimum of 0). This shows that the printed count can cover only the repair's
last pass. The first global route then ended with 1,374 cells over capacity::

   [INFO RSZ-0046] Found 2150 endpoints with hold violations.
       final |       0 |     195 |            0 |    +3.0% |   5.002 |   0.000 | u_message.g_slice[1].tags_q[10]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 195 hold buffers.
   Total          2157604       1286633           59.63%             8 /  6 / 1374
   [ERROR GRT-0116] Global routing finished with congestion.

So the partition cannot take the hold padding that the budgets ask for on its inputs, wherever the flow
puts it: after the global route (xfer_final_10), at the tree for every path (xfer_hold_1) or at the tree
for the inputs (xfer_hold_2). The padding itself has to shrink: the groups' spread at FF, the derates on
clock paths that the partition and the top do not share, and the launch times that the budgets assume.

.. list-table::
   :header-rows: 1

   * - Figure
     - xfer_final_10
     - xfer_hold_1
     - xfer_hold_2
   * - change
     - balanced tree, opposite edges
     - tree hold margin 20 ps
     - inputs' minimum -30 ps
   * - hold buffers after the tree (by name; printed)
     - 5,847; 5,176
     - not counted; 11,948
     - 8,876; 195
   * - first global route, cells over capacity
     - 0
     - 175
     - 1,374
   * - global route after the timing repair
     - 2,407 (about 1,560 more hold buffers)
     - not reached
     - not reached

The kit's hold buffers (xfer_hb_1)
----------------------------------

The platform bars every cell whose name holds ``xp``, and with it the kit's hold buffers HB1xp67 to
HB4xp67. The hold repair takes the buffer with the most delay for its area; with BUFx2 (13 ps at FF) the
input paths of ``hn_xfer`` took 2.4 buffers an endpoint. xfer_final_10's placement was taken through the
tree and global route stages again with the hold buffers freed for the layout stages (files of e573fac in
a build folder of its own; its synthesis was xfer_final_10's). The repair chose HB4xp67 (34 ps at FF)::

   [INFO RSZ-0046] Found 2140 endpoints with hold violations.
   hold buffers by instance name: 2,798 (2,127 HB4xp67, 671 BUFx2 from the placement), was 5,847
   Total          2157604       1145970           53.11%             0 /  0 /  0     (first route)
   [INFO RSZ-0046] Found 680 endpoints with hold violations.                     (at the global route)
       final |       0 |       1 |            0 |    +0.2% | -16.000 | -2031.083 | u_message.g_slice[3].mask_q[15]$_DFF_P_/D
   Total          2157606       1143897           53.02%             0 /  0 /  0     (route after the repair)

Every whole route of the stage ended without overflow (the route after the timing repair had 2,407 cells
over capacity in xfer_final_10). The stage's hold repair found 680 endpoints, worst -21.5 ps, and stopped
with 2,031 ps of total hold slack left at -16.0 ps (RSZ-0064); this was not diagnosed further.

Reading the global route's database showed where the hold comes from. At FF an input path into
``u_message.g_slice[3].mask_q[15]`` missed by 36 ps: the port's delay counts from the register nearest the
mean (207.7 ps, early), and the capturing register's clock arrived at 290.6 ps (late). On its way a BUFx2
delay buffer at the far end of a 240 um tree net took 94 ps. With the design measured by clock group on the
placement's estimate and again on the global route (a script of its own, not kept), the groups moved by 14
to 55 ps::

   placement  SS 363.7 to 402.6 ps (median 375.8)   FF 219.3 to 249.2 ps (median 227.7)
   global rt  SS 378.6 to 454.4 ps (median 399.3)   FF 227.7 to 302.2 ps (median 249.3)

The latest were the request path's victim payload gates (102 registers each, +55 ps). Their delay buffers
hang on a level-two net of the tree builder (35 loads, 240 um): the estimate gave 60 ps from its driver to
the first delay buffer's output and the global route 92 ps. The spread at FF (75 ps) is as large as at SS,
so it is set by wires, which do not scale with the corner, rather than by the delay buffers.

Lifted gates put back (xfer_hb_2, xfer_hb_3)
--------------------------------------------

With the hold buffers freed in the layout stages, and synthesis kept on the platform's list (ABC had taken
HB1xp67 as its buffer, 1,024 in the slice's netlist), the partition was built again from synthesis
(xfer_hb_2, files of 223503e). Its placement differed, and the tree stage's lift of late gates went up
three rounds: 185 gates were moved to the net one level higher, where they arrived later still and loaded
that net for the others, and all groups were balanced to the latest::

   [INFO FLW-0931] 338 clock groups before balancing: registers 230.1 to 388.2 ps, SRAMs with their lead 279.4 to 312.4 ps.
   [INFO FLW-0935] 185 gate clock pins lifted a level, 347.7 ps and later.
   [INFO FLW-0932] Clock groups within 12 ps of 504.4 ps, 3462 delay buffers.

A lift is now kept only where the group arrives at least 3 ps earlier after it (files of acf6dbe). On the
same placement (xfer_hb_3)::

   [INFO FLW-0935] 3 gate clock pins lifted a level, 347.7 ps and later; 16 put back, being no earlier there.
   [INFO FLW-0932] Clock groups within 12 ps of 354.6 ps, 905 delay buffers.
   [INFO FLW-0933] Registers 342.7 to 368.7 ps, SRAMs with their lead 360.9 to 365.4 ps.
   hold buffers by instance name after the tree: 1,957 (all HB4xp67)

Balancing again on the global route (xfer_hb_1, xfer_hb_3, xfer_grt_1)
-----------------------------------------------------------------------

A script balanced the groups again after the global route stage's first whole route: each group's
latency was measured at SS and FF on the route's wires, delay buffers were added or taken out so that its
larger distance from the medians was least (22 ps at SS and 11 ps at FF a buffer), and the cells were
legalised and routed again. With a whole route after each round, as ``hn_xfer``'s stage then did after
every repair (route_reroute.tcl), it did not converge, since each whole route lays the tree's long nets
anew and moves the groups by as much as the rounds mend::

   xfer_hb_1 tree   round 0  SS 373.0 to 424.8 ps   FF 224.9 to 271.6 ps   44 groups changed
                    round 1  SS 396.3 to 442.5 ps   FF 245.9 to 289.5 ps   65 groups changed
                    after    SS 386.0 to 424.3 ps   FF 245.5 to 279.9 ps
   xfer_hb_3 tree   round 0  SS 355.0 to 411.5 ps   FF 214.0 to 266.6 ps   34 groups changed
                    round 1  SS 354.5 to 398.0 ps   FF 213.2 to 261.0 ps   40 groups changed
                    after    SS 329.3 to 412.7 ps   FF 213.1 to 270.4 ps

After xfer_hb_3's rounds the stage's hold repair started from -93.0 ps on 679 endpoints and ended at
-6.6 ps. The partition's own run on that tree without the rounds (xfer_final_11, files of acf6dbe) ended
its global route stage with no cell over capacity in any whole route, but its hold repair found 787
endpoints from -75.8 ps and stopped at -32.7 ps (RSZ-0064), and the stage ended at setup -98.1 ps and
hold -35.1 ps; its detailed route was stopped. Two tree builder settings were tried on the same
placement and measured on one whole route; both spread the groups further than the default:

   sink clusters at most 25 um across   tree target 378.7 ps, 1,386 delay buffers; route SS 382.3 to 444.3, FF 224.9 to 291.7 ps
   buffers every 40 um                  tree target 353.0 ps, 1,084 delay buffers; route SS 353.4 to 453.1, FF 218.3 to 319.2 ps

Since the memories on opposite edges leave no cell over capacity, ``hn_xfer`` now uses the flow's own
incremental routes after its repairs, and each round's changes are routed incrementally, so that every
other net keeps its route (xfer_grt_1, the global route stage on xfer_final_11's tree)::

   [INFO FLW-0961] Round 0 on the global route: groups at SS 355.0 to 411.5 ps, at FF 214.0 to 266.6 ps; medians 369.3 and 228.8 ps.
   [INFO FLW-0962] Round 0: 34 groups changed, 1 delay buffers added and 43 taken out.
   [INFO FLW-0961] Round 1 on the global route: groups at SS 354.5 to 388.9 ps, at FF 214.0 to 246.1 ps; medians 370.3 and 230.0 ps.
   [INFO FLW-0962] Round 1: 10 groups changed, 3 delay buffers added and 7 taken out.
   [INFO FLW-0962] Round 2: 0 groups changed, 0 delay buffers added and 0 taken out.
   [INFO FLW-0963] After the rounds: groups at SS 354.5 to 384.0 ps, at FF 214.3 to 246.1 ps.
   [INFO RSZ-0046] Found 125 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -22.250 | -248.180 | u_tracker.g_entry[23].u_entry.fill_tags[23]$_DFF_P_/SI
       final |       0 |      79 |            0 |    +0.1% |   2.130 |   0.000 | reset_q$_DFF_P_/D

The stage ended at setup -6.5 ps (3 endpoints) and hold -10.0 ps (2 endpoints) on its final estimate, with
no pin over the slew limit and 53.6% utilisation, against -98.1 and -35.1 ps in xfer_final_11. The groups
stay about 15 ps either side of the medians at both corners: a delay buffer moves SS twice as far as FF,
and the rounds take the larger distance of the two.

First sign-off on the opposite-edge floorplan (xfer_final_12)
-------------------------------------------------------------

``hn_xfer`` was built from synthesis with the files of e911a0b (``make final`` and ``make views
LEVEL=hn_xfer NUM_CORES=8``). The tree and global route stages gave the figures of xfer_grt_1. The
detailed route converged in 8 passes and 44 minutes (24.1 GB)::

   [INFO DRT-0199]   Number of violations = 27415.   (then 6797, 6028, 371, 30, 21, 21)
   [INFO DRT-0199]   Number of violations = 0.

The ECO stage read setup -18.96 ps and hold -4.07 ps on its own extraction and ended at +1.63 and +2.20
ps after 149 threshold swaps. Hold buffers by instance name: 1,957 after the tree and 2,081 in the final
database (xfer_final_10: 5,847 after the tree and about 1,560 more at the global route); 859 delay buffers
in the tree. The whole sign-off run (``signoff run signoff/hn_xfer.toml --record -j 4`` at e911a0b, 26
minutes) ended::

   FAIL  electrical   13 of 14 items passed        fail pending/*: nothing fails under the pending row hn_xfer:electrical: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.002683 ns (at least 0), res_valid[2] to u_tracker.u_gate_res.u_icg/ENA; 1 of 25148 endpoints miss
   FAIL  routing      6 of 7 items passed          fail pending/*: nothing fails under the pending row hn_xfer:routing: remove the row
   OPEN  clocks       8 of 10 items passed
           fail slew/func/TT: 121.12 ps (at most 60), u_message.query_block[38]$_DFF_P_/CLK; 57 of 12143 pins over
   PASS  drc, lvs, ir, power, gatesim, mutants, coverage, bench, equiv, goals and the rest
   SIGNOFF FAIL hn_xfer (not signed off): 24 passed; failed: routing, electrical; open: slack, clocks

So the router short, the slews of xfer_final_8, its setup misses on the staging inputs, the hold at FF
(+0.6 ps) and the port register skew are gone; the pending rows of routing and electrical were removed.
Two items remain. The setup miss is a gating check: the input ``res_valid[2]`` reaches the gate of the
response registers, whose clock pin is 156 ps ahead of the registers that the port budget counts from,
and the path of 122 ps (34 ps of it on the port's own wire) leaves -2.7 ps; the tree stage, which delays
a gate whose enable misses, had seen it meet. The clock slews are on leaf nets of the tree builder whose
registers stand far apart: 35 of the 1,427 register clock nets spread over more than 60 um (half the
perimeter of their pins' box), up to 124 um, and the worst pin's net has 13 registers over 80 um.
The next run (xfer_final_13, files of 85b16a3, twelve threads) cloned the tree buffer of every leaf net
wider than 50 um (51 on this placement) and delayed a gate while its enable had under 10 ps (10 delay
buffers in front of clock gates). Its global route stage ended far worse than xfer_final_12's::

   [INFO FLW-0936] 51 tree buffers cloned on leaf nets wider than 50 um.
   [INFO FLW-0950] Round 0: 10 delay buffers in front of clock gates.
   [INFO FLW-0961] Round 0 on the global route: groups at SS 361.5 to 436.1 ps, at FF 219.7 to 283.6 ps; medians 377.3 and 234.4 ps.
   [INFO FLW-0963] After the rounds: groups at SS 362.5 to 420.9 ps, at FF 219.7 to 267.8 ps.
   [INFO RSZ-0046] Found 819 endpoints with hold violations.
   stage end: setup -77.2 ps (67 endpoints), hold -12.7 ps (294 endpoints); the gate of res_valid still -2.1 ps

A gate delayed in front of its clock pin moves its whole group about 25 ps later, and the balance on
the global route can only take out the tree's own delay buffers (clk_delay_*), so those groups stayed
late, 44 ps over the median at SS after three rounds; the clones' share in the change was not measured
apart. The run was stopped in its detailed route, and both changes were taken back (hn_xfer's tree
files are those of e911a0b again). The gate margin belongs in the balance, as a group that may be
delayed, and a long leaf net needs its clone before the groups are measured with the gate delays known;
both are open. Its global route database is pictured in runs/hn_xfer_final13_grt.png.

Leaf nets, input buffers and late gate enables (xfer_leaf_1 to xfer_leaf_3)
----------------------------------------------------------------------------

These runs built the tree and the global route from xfer_final_12's placement in a scratch folder, six
threads, to judge the fixes at the global route. On xfer_final_12's routed database the leaf buffer of
the worst pin (``u_message.query_block[38]``) stood 46 um from the middle of its 13 registers, whose own
box spread over 44 um: the net was not wide, so xfer_final_13's clones had not touched it. 24 of the
1,410 register leaf nets had their buffer more than 20 um from their registers' median (the request
path's payload nets up to 69 um), and 40 spread over more than 50 um. The gate-enable miss came from
``res_valid[2]``, whose buffer the placer had pulled 71 um from the port towards the gate: the port
drove that wire. A script that loads the TT libraries with the sign-off run's TT parasitics gives the same
57 pins and 121.1 ps as sign-off; on a global route database it reads the route's estimate instead.

xfer_leaf_1 (clock_leaves.tcl in hn_xfer's folder) moved every leaf buffer more than 10 um from its
loads' box to its centre (124), cloned those whose loads spread over 50 um (51), and moved the input
buffers more than 20 um from their ports to them (47)::

   [INFO FLW-0932] Clock groups within 12 ps of 356.3 ps, 916 delay buffers.
   [INFO FLW-0961] Round 0 on the global route: groups at SS 355.8 to 449.5 ps, at FF 214.4 to 310.9 ps; medians 372.2 and 230.4 ps.
   [INFO FLW-0963] After the rounds: groups at SS 350.7 to 430.1 ps, at FF 214.8 to 301.3 ps.
   setup repair -36.6 -> -31.2 ps at u_request.u_gate_credit.u_icg/ENA; hold repair ended at -12.1 ps

All 32 tracker entries' field gates (63 registers each) came 50 ps at SS after the median. Their path
from the root showed why: the tree builder's leaf buffer ``clkbuf_leaf_17``, which drives the entries'
gates, had been moved to its loads, and the 115 um net of the tree ahead of it took 87 ps on the global
route against 14 ps on the placement's estimate. A buffer that drives clock gates therefore no longer
moves; only buffers whose loads are registers alone do.

xfer_leaf_2 kept that rule (55 moved, 11 cloned). The groups stayed together on the global route, but
the TT script still read 13 register clock pins over 60 ps on the route's estimate, worst 70.7 ps: those
nets carry one of the tree builder's dummy loads (``clkload*``), which had kept them out of the rule::

   [INFO FLW-0961] Round 0 on the global route: groups at SS 355.8 to 389.3 ps, at FF 214.8 to 246.6 ps; medians 370.2 and 226.2 ps.
   [INFO FLW-0963] After the rounds: groups at SS 353.3 to 382.5 ps, at FF 214.8 to 247.1 ps.
   setup repair -27.3 -> -21.8 ps at u_request.u_gate_credit.u_icg/ENA; hold +4.0 ps

The setup miss is another gating check. The credit gate of the request path stands 188 um from its port
``mrq_credit`` (whose buffer was already at the port in xfer_final_12), its clock pin is 111 ps ahead of
the registers that the port budget counts from, and the global route's wire from a repair buffer to the
enable's OR gate took 121.6 ps. The tree stage's own check of late enables reads the placement's
estimate, where it met.

xfer_leaf_3 (files of 6767652: clock_leaves.tcl in flow/lib, dummy loads moved with their buffer and left
out of the box, clones above 40 um; after the balance rounds on the global route, a gate whose enable has
under 5 ps at SS takes one delay buffer for each 22 ps missing, at most three, where its registers'
launched paths keep that delay and 10 ps)::

   [INFO FLW-0938] 137 leaf buffers moved to their loads.
   [INFO FLW-0936] 135 tree buffers cloned on leaf nets wider than 40 um.
   [INFO FLW-0932] Clock groups within 12 ps of 357.3 ps, 917 delay buffers.
   [INFO FLW-0937] 47 input buffers moved to their ports.
   [INFO FLW-0961] Round 0 on the global route: groups at SS 346.5 to 449.7 ps, at FF 210.2 to 310.8 ps; medians 371.4 and 229.2 ps.
   [INFO FLW-0961] Round 2 on the global route: groups at SS 331.7 to 388.7 ps, at FF 213.5 to 253.4 ps; medians 369.7 and 227.9 ps.
   [INFO FLW-0964] 19 delay buffers in front of 14 clock gates with late enables; 0 gates left, their registers' launched paths lacking the slack.
   [INFO FLW-0963] After the rounds: groups at SS 352.6 to 407.8 ps, at FF 213.6 to 254.9 ps.
   setup repair -27.0 -> +0.2 ps; hold repair ended at +1.6 ps with 2,207 hold buffers in all
   stage end: setup -2.1 ps at u_message.g_slice[1].u_gate_data.u_icg/ENA (and -0.9 to -0.2 ps at seven
   gates' SE pins, which sign-off holds by case analysis); u_tracker.u_gate_res +0.9 ps
   TT script on the route's estimate: 0 of 12,143 register clock pins over 60 ps, worst 58.1 ps

The latest groups after the rounds are the delayed gates' own (up to three buffers later). The clones
spread the first route's groups again (449.7 ps at SS), and the rounds brought them back. The estimate's
clock slews are not sign-off's; xfer_final_14 builds on these files to the end.
