# libby-hn

libby-hn is the home-node tag-match and transfer agent of a memory-tagging server processor: one per mesh
stop, beside an L3 slice, 32 on the chip. It caches the memory tags of the blocks homed at its node in four
address-interleaved tag slices, checks tags for requests that ask for it, attaches tags to lines read from
the L3, merges the tags of lines written back, and fetches and writes back tags in the memory's tag store.
It is built in ASAP7 at 850 MHz as a top level, `libby_hn`, with four placements of the tag slice
`hn_tag_slice` and one transfer partition `hn_xfer`, 26 SRAMs in all.

![libby_hn routed, run top25](runs/libby_hn_top25_final.png)

## Status

libby-hn is **not signed off**. Every figure below names its run and the commit of the files that made it.

The partitions' clock trees are built to the clock plan in the plan document: every clock gate group,
ungated leaf and SRAM is delayed to the partition's latest group, with the SRAMs 30 ps ahead
(runs/partition_clocks.rst). Each partition balances its groups again on the global route's wires, at SS
and FF, in rounds routed incrementally (flow/lib/route_clock_groups.tcl). After the rounds a clock gate
whose enable has under 15 ps at SS takes delay buffers in front of its clock pin, where the paths that its
registers launch keep the delay and the hold checks at their inputs keep it at FF (4c90dc2). In `hn_xfer`
and at the top, leaf buffers that drive registers alone stand at their registers and are cloned over
40 um (flow/lib/clock_leaves.tcl; `hn_xfer` moves any leaf buffer more than 4 um from its registers'
centre, 844ab2b). The hold repair uses the kit's hold buffer HB4xp67. The ECO stage's threshold swaps aim
10 ps over setup and time the routed database with its extracted parasitics read before the constraints,
as sign-off does (d405fa9); in `hn_xfer` and at the top the ECO stage then mends the pins over their slew
limit and the hold misses with new and resized cells, puts a BUFx2 in front of each endpoint that the hold
repair leaves under its margin, gives a clock gate whose enable stays under 5 ps of setup its next faster
threshold flavour, and routes the changed cells' nets incrementally, each attempt in a session of its own
(flow/lib/eco_route.tcl, bab17d0). It does not size cells or swap pins for setup, since a moved cell's
nets come back from the router slower than the extraction it timed (xfer_final_22 and xfer_final_23,
runs/xfer_route.rst). A detailed route that stops on a pin without an access point (DRT-1231) is started
again with that pin's cell's nets routed too, and `hn_xfer`'s first attempt starts with the two pins on
which its earlier ECOs stopped (flow/hn_xfer/eco_reroute_pins).

The RTL changed after those sign-offs for faults found by running cases at the ports against the
interface specification (design review, P1 to P4). Staged READ lines, the sender's fills and shared-fetch
deliveries are now chosen in turn, and after a line passes waiting lines on the last `mesh_dat_out` credit
the next credit goes to a waiting line (P1, `+test=dat_starve`). The slice queues count the credit pulses
owed when a slot is freed during the slot announcement (P2, `+test=write_at_link_up`), the top holds an
`rst_n` reset seen at one `clk` edge for a second edge so that the partitions are reset with it (P4,
`+test=short_reset`), and each tracker entry keeps a record of the responses owed to it over an `rst_n`
reset and is not given out again until they are in (P3, `+test=late_response`). Each of those runs fails on
the RTL before its change. One case stays open as a failing run outside the sign-off bench: a response
issued before a joint reset of both pins is taken as new (`make bench-joint-reset`), because the joint
reset is the power-up reset and no record can survive it. The reference model checks a WRITE_BLOCK of a set
whose contents it has lost track of line by line, against the tags that each line has held, since the
specification leaves the order of merges into different lines of a block free; with the earlier whole-block
check, 7 of 150 random seeds failed it on the RTL before P1's change, and with the per-line check the random run passes for seeds 1 to 150 on the RTL of a17f1e6.
The bench (12 runs), coverage and mutants pass on the RTL of a17f1e6 (rtl21, `signoff run --only
lock,design,bench,coverage,mutants`): lines 99.7%, branches 98.6%, mutants 28 of 30 and 16 of 20 in control; with three more bench runs for three of the survivors, the same draw at 02aee7d catches 29 of 30 and 18 of 20 (rtl22, runs/rtl21.rst).
The tag slice was laid out again on its new RTL (slice_final_20,
`make handoff-level` in a clean clone at 7a3b4ce, whose slice RTL equals cf2cfee's): SIGNOFF PASS with 28 groups at cf2cfee, setup +29.7 ps at SS and hold +5.1 ps at FF, 18,201 cells after
synthesis (runs/slice_final_20.rst, picture runs/hn_tag_slice_final.png), and again with the release bars (`signoff run --release`, 29 groups, at a17f1e6, whose slice files equal cf2cfee's). Its final netlist's scan chain flushes (5,001 flops, `make scan-shift-hn_tag_slice`).
`hn_xfer` was laid out on the new RTL from one routed database (xfer_final_21, `make handoff-level` in a
clean clone at a17f1e6: detailed route 0 violations), whose ECO stage was made again three times
(runs/xfer_route.rst). xfer_final_21's sign-off of slack and electrical rules read setup -0.95 ps on the
credit clock gates' enables, hold -3.78 ps behind the `nrq_*` ports and 18 pins over the slew limit, all
on nets that its ECO's slew repair had split and the router had laid around the staging memories.
xfer_final_22 (ECO of 0066945) mended hold and slew, and its whole sign-off (`signoff run --record`)
passed every group but two: setup -4.19 ps at `u_request.u_gate_credit`, where a pin swap of the ECO's
setup repair moved a wire that the extraction it timed did not follow, and the mutants. xfer_final_23
(sizing alone) read -20.91 ps in the flow's final report, on a sized port buffer's rerouted net. The ECO
now mends setup with clock gate flavours alone, which keep every wire (bab17d0). xfer_final_24 is that
ECO: its first attempt routed to 0 violations, and sign-off's slack, electrical and mutant groups pass
(`signoff run --only slack,electrical,mutants` at a93555b): setup +7.73 ps at SS, hold +4.61 ps at FF,
no pin over the slew limit, mutants 27 of 30 and 18 of 20 (picture runs/hn_xfer_final24.png). Its whole
sign-off ends in SIGNOFF PASS with 28 groups (`signoff run --record` at a93555b): 57,454 placed cells,
56.3% utilisation, 0.21% IR drop, DRC and LVS clean, and again with the release bars (`signoff run
--release`, 29 groups, at c953953, whose `hn_xfer` files equal a93555b's). Its final netlist's scan chain
flushes (12,550 flops, `make scan-shift-hn_xfer`; runs/xfer_route.rst).

The mutants failed on the RTL: hn_xfer's own draw on the RTL with the reset mends left 25 of 30 and 13
of 20 in control caught, most survivors in one tracker entry's record of responses owed over an `rst_n`
reset. `+test=owed_at_reset` puts a READ miss in all 32 entries, resets twice and returns the old answers
one entry at a time; with it the draw catches 27 of 30 and 18 of 20 (`signoff run --only mutants` at
9f5960c), and the five survivors are argued in runs/rtl21.rst, from the RTL and not by a run.

The top was laid out on slice_final_20 and xfer_final_24's views as top25 (runs/top_final.rst, 'top22 to
top25'; picture runs/libby_hn_top25_final.png): the stages to the tree come from an earlier start whose
stage keys match the files of c953953, and `make handoff-level LEVEL=libby_hn NUM_CORES=12` in a clean
clone at c953953 ran the rest: global route without overflow, detailed route to 0 violations in 8 passes
(1 h 32 min on 12 threads). Its routed ECO balanced the top's 475 clock groups again on the extracted wires
(173 changed, the worst expected 42.0 ps from a median), mended 19 slew pins and 26 hold endpoints on its
estimate, and routed 2,462 nets again to 0 violations in its second attempt (the first stopped on
DRT-1231). The balance had first stopped the ECO: its database edits left the timer's parasitics invalid,
and the repairs after it refused to start (EST-0104). It now sets them up again (8c43c46), and the ECO's
attempts were then run by the Makefile's own command on the same swapped database. Its whole sign-off
(`signoff run signoff/libby_hn.toml -j 6 --record`, clone at 8c43c46, 2 h 6 min) ends in SIGNOFF FAIL
with 24 groups passed, among them DRC (256 of the die's 1,276 windows), LVS, routing, power, grid,
parasitics, equivalence, the constrained endpoints, gate-level simulation, bench, coverage and mutants (29
of 30, 18 of 20 in control). Setup passes at every
corner (+16.2 ps at SS), and hold at SS (+5.8 ps). Open: hold -8.4 ps at FF on 4 of the command queue's
shift links (-0.8 ps on one at TT), in both modes; 33 pins over the slew limit at SS (25 at TT, 35 at FF),
worst 543.9 ps on a long net behind a placement buffer, which the ECO's slew repair left (it found 19 of
the 49 pins its timer counted); the IR drop, a tool item. The clocks group failed only because two
`signoff/pending` rows of top18 (register clock slew at TT, port register skew) no longer had anything
failing under them: both now pass, and the rows are gone. The levels group passes `hn_xfer` (its
release run at c953953) and fails the slice: slice_final_20's sign-off report says PASS but was made
before `hn_xfer_sender.sv` and `hn_xfer_staging.sv` last changed, and the slice's sign-off reads the
whole RTL through the top's bench, so it must run again on the current files; the levels row of
`hn_xfer` in `signoff/pending`, under which nothing failed, is gone too. The final netlist's seven scan chains flush
(`make scan-shift-libby_hn`: 9,827, 140, 4 x 5,003 and 12,552 flops with the partitions modelled by their
traced chains, and the scan enable assertion).

The build folders did not survive a change of machine, so both partitions were built again from
synthesis in a new clean clone of main (`make handoff-level`, build folder empty at the start; routes of
99e900c, ECO stage, final stage, views and hand-off at b16c6ce).

On the RTL of b16c6ce the tag slice was signed off: slice_final_19 ends in SIGNOFF PASS with 28 groups at b16c6ce (and at
ce09810), and again with the release bars (`signoff run --release`, 29 groups, at ce09810): setup +10.8 ps
at SS, hold +5.0 ps at FF, 19,973 placed cells, 0.25% IR drop, the same figures as slice_final_18, so
`--record` changed nothing in runs/signoff.csv (runs/slice_final_18.rst). Its final netlist's scan chain
flushes (`make scan-shift-hn_tag_slice`).

On the RTL of b16c6ce `hn_xfer` was signed off: xfer_final_20 (route of 99e900c, ECO stage and sign-off at b16c6ce) ends in
SIGNOFF PASS with 28 groups: setup +9.2 ps at SS, hold +4.1 ps at FF, no pin over the slew or capacitance
limits, clock slew 37.2 ps at TT, port register skew 28.2 ps, 53,826 placed cells, utilisation 54.2%,
0.35% IR drop, DRC and LVS clean, and again with the release bars (`signoff run --release`, 29 groups)
(runs/xfer_route.rst). Its routed ECO put a hold buffer on the shift link
whose SI pin the register before it had driven directly (-1.5 ps in xfer_final_18) and buffered the
staging registers' slow nets; the first attempt's detailed route stopped on DRT-1231 at
`u_tracker.g_entry[28].u_entry.fill_tags[32]/D`, as in xfer_final_18's trial, and the second routed to 0
violations. xfer_final_19, the same ECO before b16c6ce, failed sign-off with 20 slews (worst 606 ps) and
setup -14.8 ps behind the ECO's own buffers: its repairs had timed the nets they made with wire load
models, which have no wire. Its final netlist's scan chain flushes (12,143 flops, `make scan-shift-hn_xfer`).

The top is built by `make` on the routed partitions' views. Its tree is built with the fix that
top_trial20 found: the tree builder moves the driver of every net it builds, the top's trunk taps and
clock gates among them, to the centre of its loads' box (clk_tap_1 97 um off its node; write queue slot
gates over `u_slice0`, legalised at its edge), so the taps and gates are locked through it, and every
register group of a gate that lies nearer another trunk node gets its own clone (ce09810).
flow/libby_hn/eco_clock.tcl balances the top's groups again at SS and FF in the routed ECO. The sign-off
before top25 was top18 (files of 51c50c8, on slice_final_16 and xfer_final_14): SIGNOFF OPEN with hold
-52.3 ps at FF on 42 of the write queue's shift links, port register skew 79.2 ps against 58.8 ps, 2
register clock pins over 60 ps at TT and 63 slews at SS (runs/top_final.rst). The global router keeps only
a tree's inner nets on the clock layers (a net that clocks registers is routed as a signal net): 23.1 of
top18's 41.2 mm of clock wire lie on M2 and M3. The static IR drop reads 9.77% on VDD and 10.64% on VSS at
top25's sign-off (9.76% and 10.63% on top18): the command's solver (version 1.6d) takes each partition's
whole current in at one node on each supply pin. `make ir-spread`, the same solver with each partition's
pins cut at the top's via rows, reads 0.71% and 0.95% on top25's sign-off run against the top's 2.0%; the
row in `signoff/pending` starts with 'tool:' and this check stands in.

Flat timing of top25 with slice_final_20 and xfer_final_24 (`make flat-timing` on the three levels'
sign-off netlists and parasitics) reads setup +17.3 ps and hold +5.8 ps at SS in the functional mode, hold
-8.4 ps at FF in both modes on the top's command queue links, as the top's sign-off does, and fails on the
clock: 613.0 ps of insertion against 595 ps, and 152.6 ps of skew against 100 ps, from `u_xfer`'s staging
memory at 460.4 ps (the clock plan clocks the SRAMs 30 ps ahead of the registers) to a `u_xfer` tracker
register at 613.0 ps; the slices' sinks lie at 514.1 to 578.2 ps. top18's flat timing had read setup
-120.1 ps on the message bus into `u_xfer`, insertion 604.4 ps and skew 115.5 ps.

The RTL is frozen at the RTL of commit d450fad. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit. Eight have been made since. Five are at the top: in `rtl/top/hn_l3_queue.sv`
two output entries (914751b, top_cts_4 missed by 168 ps), the replicated read select (8426d57,
top_route_1), a valid copy beside each select copy (5a0e5e1, top_trial10 missed the copies by 48.7 ps) and
the port's address copy (278a134, top11 missed `l3_wr_addr` by 113 ps); and the scan chain stages of
`rtl/top/hn_scan_stage.sv` (763c71a, top_trial10 missed `scan_out[4]` by 249 ps). The bench, coverage
(99.8% of lines, 99.3% of branches) and mutants (29 of 30, 19 of 20 in control) pass on 278a134, and the
top's bench, coverage and gate-level simulation pass again in top18's and top25's sign-offs. Three more mend the faults P2, P3 and P4 of the design review, each named by the bench run that fails before it (e690698, b092ab7, 2b55263).

Closed: the function targets, coverage, mutants at every level, the whole sign-off of both partitions on
the current RTL (SIGNOFF PASS: slice_final_20 at cf2cfee and xfer_final_24 at a93555b, and with the
release bars: slice_final_20 at a17f1e6, xfer_final_24 at c953953) and on the RTL of b16c6ce
(slice_final_19, xfer_final_20), a routed ECO that ends in a routed database at both the top and
`hn_xfer` (top25, xfer_final_24), the top on the current partitions through its final stage and hand-off
views (top25) with DRC, LVS, power, grid, parasitics, routing, constrained endpoints, gate-level
simulation, mutants and setup at every corner passing in its sign-off, the channel widths, the die shape, the placed utilisations,
the assembly's SLVT share, the scan flush of every level's final netlist on the current RTL (slice_final_20,
xfer_final_24, top25), the scan enable assertion on those netlists, and the bus cycles on the routed
top13. Open: the top's sign-off (top25: SIGNOFF FAIL with hold -8.4 ps at FF on 4 of the command queue's shift
links, 33 slews at SS, the IR tool item and the slice's stale sign-off report under levels); the slice's
sign-off again on the current files; `signoff run
--release` of the top; five survivors of hn_xfer's draw, argued and not shown by a run;
`hn_xfer_pick_next` repeats the prefix network of `hn_xfer_pick_first` for its turn mask, left as it is
until `hn_xfer` is synthesised again; the failing bench run above (the joint reset of P3); the three mutants
at the top that no bench run catches, with their reasons below; insertion and skew across both levels
(613.0 and 152.6 ps on top25) and the faults of the clock plan's review (C1 to C6 in the design review);
the global router's treatment of clock nets that drive registers as signal nets (23.1 of top18's 41.2 mm of
clock wire on M2 and M3, not measured on top25); the top's IR drop, a tool item whose stand-in check
passes; utilisation after the tree and hold repair; the IR sum check, which still reads the sign-off
figure; the cell estimate; and the release (`make signoff` from a clean checkout has not run whole: each
level was built and signed off in a clean clone of main, the top from its global route on).

Layout pictures in `runs/`: `hn_xfer_final24.png` (xfer_final_24's final database, ECO of bab17d0, signed off), `hn_xfer_final22.png` (xfer_final_22's final database; xfer_final_23's was overwritten before a picture), `hn_xfer_final21.png` (xfer_final_21's final database, a17f1e6, not signed off), `libby_hn_top25_final.png` (top25's final database, the top on slice_final_20 and xfer_final_24, ECO of 8c43c46, not signed off), `libby_hn_final.png` (top18 routed),
`libby_hn_trial20_grt.png` (top_trial20 after its global route stage, files of ce09810, on the partitions'
tree-stage views),
`libby_hn_top17_grt.png` (top17 after its global route stage, c85b915),
`libby_hn_top15_cts.png` (top15 after its tree), `libby_hn_top13_grt.png` (top13 after global route),
`hn_xfer_final.png` (xfer_final_20, final database, signed off), `hn_xfer_route.png`
(xfer_final_7, detailed route without violations), `hn_xfer_final13_grt.png` (xfer_final_13 after its
global route stage, files of 85b16a3, taken back), `hn_xfer_pinface_grt.png` (xfer_pinface_2 after its
global route stage, staging memories on opposite edges), `hn_xfer_final10_cts.png` (xfer_final_10 after
its tree, files of 7a623de), `hn_tag_slice_final.png` (slice_final_20, final database, signed off on the current RTL), `libby_hn_trial10_cts.png` (top_trial10 after its tree, trial
views), `hn_tag_slice_congestion.png` (global route of slice_final_1), `hn_xfer_grt.png` (global route of
xfer_final_2), `hn_xfer_place.png` (xfer_place_4), `libby_hn_cts.png` (top_cts_4, the deeper bands) and
`hn_tag_slice_place.png` (slice_place_5).

| Target | Specification | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| tag-check hit latency | at most 9 cycles | 9 | bench workload runs in slice_final_6, xfer_final_6 and `signoff --only bench` | db8003d, 5a0e5e1 | met |
| requests per cycle | 1.0 | 1.000 | bench workload, L3 latency 16 and 8 | a69e612 | met |
| mesh to L3, L3 to mesh | 54.4 GB/s each | 54.42 and 54.42 | bench workload | a69e612 | met |
| snoop merges into one entry | one per cycle | 1.000 | bench `test=snoop` | a69e612 | met |
| setup at SS, clk 850 MHz | WNS 0 at sign-off | slice +29.7 ps; hn_xfer +7.7 ps; top +16.2 ps; assembly +17.3 ps (flat) | slice_final_20; xfer_final_24; top25; flat timing of top25 with slice_final_20 and xfer_final_24 | cf2cfee; a93555b; 8c43c46 | met at every level and in the assembly |
| hold at FF | 0 | slice +5.1 ps; hn_xfer +4.6 ps; top -8.4 ps on 4 endpoints (the command queue's shift links); assembly -8.4 ps (flat, the same links) | slice_final_20; xfer_final_24; top25; flat timing as above | cf2cfee; a93555b; 8c43c46 | met in both partitions, open at the top |
| utilisation | 52% slice, 50% hn_xfer | 51.6% and 49.6% placed; 53.7% (slice) and 53.6% (hn_xfer) final | slice_final_15, xfer_final_12 (`make layout-figures` on top16's assembly) | e911a0b, b08a911 | met placed, open final |
| channels between partitions | at most 12 um | 4.5 um between slices, 11.4 um beside hn_xfer | top_cts_4 | f18dce5 | met |
| die shape | about 1.5 wide for tall | 433.3 x 288.9 um, 1.500 | top16 (routed, `make layout-figures`) | b08a911 | met |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | 152.6 ps and 613.0 ps from the corner pin at SS, from `u_xfer`'s staging memory (460.4 ps, clocked 30 ps ahead by the plan) to a `u_xfer` register; the slices' sinks at 514.1 to 578.2 ps (115.5 and 604.4 ps on top18); the clock plan budgets 215 + 365 ps and 80 ps | flat timing of top25 with slice_final_20 and xfer_final_24 | 8c43c46; 39d6441 | open |
| SLVT share | at most 28% of cells | assembly 8.7% of 174,386 cells (slice 9.7%, hn_xfer 9.7%, top 5.3%) | top16, slice_final_15, xfer_final_12 (`make layout-figures`) | b08a911; e911a0b | met |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | slice 0.24% (slice_final_20), hn_xfer 0.21% (xfer_final_24); top 9.77% on VDD and 10.64% on VSS at sign-off, whose solver takes each partition's current in at one node a pin; 0.71% and 0.95% by `make ir-spread`, which stands in | slice_final_20, xfer_final_24, top25 | cf2cfee, a93555b, 8c43c46 | met in the partitions; the top by the stand-in check, open as a tool item |
| DRC, LVS | clean | slice: DRC and LVS pass (slice_final_20); hn_xfer: DRC, LVS and routing pass, no router violation (xfer_final_24); top: DRC (256 of 1,276 windows), LVS and routing pass on top25's assembled GDS with the partitions' layouts | slice_final_20; xfer_final_24; top25 | cf2cfee; a93555b; 8c43c46 | met |
| line and branch coverage | 90% | top 99.7%, 98.6%; slice 100%, 99.1%; hn_xfer 99.7%, 98.3% | `signoff --only coverage` (rtl21); slice_final_20; xfer_final_24 | a17f1e6; cf2cfee; a93555b | met |
| mutants caught | 85% (26 of 30), 70% in control | top 29 of 30, 18 of 20 (top25's sign-off); slice 29 of 30, 19 of 20; hn_xfer 27 of 30, 18 of 20 (25 and 13 before `+test=owed_at_reset`, xfer_final_22) | top25's sign-off; slice_final_20; `signoff --only mutants` on hn_xfer | 8c43c46; cf2cfee; 9f5960c | met |
| scan chains flushed | every chain | top: all 7 chains of top25's final netlist intact (9,827, 140, 4 x 5,003 and 12,552 flops, partitions modelled by their traced chains); slice 5,001 flops (slice_final_20) and hn_xfer 12,550 flops (xfer_final_24) on their final netlists, 256 of 256 bits each, with the scan enable assertion (no change too close to a clock edge) | `make scan-shift` on top25; scripts/scan_shift.tcl on the partitions' final netlists | 8c43c46; a17f1e6; a93555b | met |
| no unknown control output after reset | none | none of 16 in 588 cycles (5a0e5e1); passes again in CI | `make four-state` | 5a0e5e1; eefed7c | met |
| bus cycles as planned | every bus one cycle | every bus of the plan one cycle, no station, on the routed top (lengths and layers in the bus plan) | `make bus-figures` on top13 | 278a134, aabfd57 | met |
| cells | about 113,000 | 143,981 after synthesis with the 26 SRAMs (17,717 a slice, 45,257 hn_xfer, 27,856 top); 174,386 in the routed assembly of top16 with slice_final_15 and xfer_final_12 (the cells that the SLVT share counts; 182,656 in top13's), 8,324 of them hold buffers by name (4 x 849, 2,081 and 2,847); the plan's cell count gives each unit's share | `make synth`, `make netlist` at four threads; `make layout-figures` on top16 | bb7b2ef; b08a911 | estimate exceeded |
| hold buffers (no target) | as few as the clocks allow | counted by instance name in the final databases, HB4xp67 since 223503e: slice 792 (slice_final_18; 849 in slice_final_15 and slice_final_16); hn_xfer 2,496 (xfer_final_20; 2,495 in xfer_final_18, 2,207 in xfer_final_14); top 3,801 (top18, by `scripts/cell_split.py`; 2,847 in top16); earlier with BUFx2: slice 1,303 (slice_final_14), hn_xfer 5,847 after the tree and about 1,560 more at the global route (xfer_final_10); top 6,341 at the tree as printed (top13). The repair's printed count can cover only its last pass | slice_final_16; xfer_final_14; top18, top16; slice_final_14; xfer_final_10; top13 | 39d6441; b08a911; ad6331e; 7a623de; 278a134 | recorded |

The mutant draw at the top on a17f1e6 left two survivors of 30 and four of the 20 in control logic. Three of
them are now caught by runs of the sign-off bench (the same draw at 02aee7d, rtl22), each shown on a copy of the RTL with the mutation: a FETCH
that the first cycle of an `rst_n` reset holds back at the port and that is then recorded as owed
(`+test=fetch_at_reset`), snoop merges sent to a slice while their block's fetch is outstanding, which take
the slice's tracker queue from the fills (`+test=merge_fill_wait`), and a pick of fills and deliveries that
passes its turn on the wrong commits (`+test=miss_stream`). The lost reset of
`passed` in the staging buffer changes nothing at the ports, because every tracker entry is cleared at the
first edge of an `rst_n` reset, which lasts at least two edges, and `passed` follows the entries to zero at
the second. The carry into the top byte of a 32-bit event counter needs more than 16 million events, over 8
million cycles at two a cycle. The last survivor gives entry 0 the first merge turn whenever it has a merge
ready and starts the turn again from entry 1 after it, so a merge of a higher entry can wait behind entry 0
and a few other low entries whose merges wait for fills. The specification leaves the order of merges free and
sets no bound on that wait. The two control mutants that survive in the slice change only how long a flush
takes, which the specification does not bound. No port-level test of the bench reaches any of them. Two of the
bench's kills are narrow: the flush after a `clk` reset catches its mutant in the last cycle that the flush
status is wrongly high, and the flush against write merges depends on when its write stream starts.

The flow's own constraints give paths from `scan_en` four cycles of `clk` and two of `aclk`, so that the
enable is not buffered across the die within one period. Sign-off never reads that branch, because it holds
the enable constant in each mode. The scan shift bench raises the enable with the clock stopped and asserts
that every change leads the next rising `clk` edge by at least 4,234 ps, as the interface specification
requires, and `make scan-shift-fails` shows it failing on a run that leaves 2 ns.

## Own checks

`signoff` does not flush scan chains, time the assembly flat or judge targets that span levels, so these are
checked by scripts in `scripts/`. Each prints one `FIGURE` line per result and ends with PASS or FAIL, and
each is shown to fail on a bad input from `tests/cases/` by its `-fails` target.

| Command | What it judges |
|---|---|
| `make four-state` | Icarus run of the top's RTL: no valid, ready, credit or link output is unknown after both resets end |
| `make scan-shift` | every chain of each level's final netlist (placed until routed) is traced and flushed with a 256-bit pattern on the kit's cell models |
| `make flat-timing` | the assembly timed flat in `sta` from each level's sign-off netlist and parasitics, each mode at SS and FF: setup, hold, derates, uncertainty, and `clk` skew and insertion over every register and SRAM clock pin of both levels |
| `make view-check` | after `make handoff`: the two inputs and two outputs with the least slack of each partition copy, setup at SS and hold at FF, timed in the top through the partitions' hand-off Liberty and again flat from their hand-off netlists and parasitics; the slacks must agree within 10 ps |
| `make layout-figures` | utilisation of each partition, SLVT share of each level and of the assembly, channels, die shape, and the static IR drop of the top and a partition added per rail |
| `make ir-spread` | the top's static IR drop per rail with each partition's current spread over its supply pins (cut at the top's V5 via rows), against the top's 2.0%; it stands in for the sign-off command's `ir` item at the top, whose solver takes a partition's current in at one node a pin (see `signoff/pending`); it fails on top16 |
| `make bus-figures` | each bus of the bus plan on the top's database: cycles and stations, repeaters, routed length and layers (Manhattan length where there are no wires), feedthroughs |
| `make checks`, `make checks-fails` | all of the above with the floorplan check of each level, and every check on its bad input |

## Hand-off

`make handoff` writes these files for each level into `build/LEVEL/handoff/`, all from the level's final
database. None of them is committed, since `make handoff` rebuilds every one from the checkout, so
`signoff/` has no `[[rebuilt]]` entries.

| File | Contents |
|---|---|
| `LEVEL.gds` | the final layout. The top's is the flow's merge, which holds the layouts of the four `hn_tag_slice` copies and of `hn_xfer` |
| `LEVEL.lef` | the abstract: pins, obstructions on every layer that the level uses, and the supply pins (M5 for a partition, M9 for the top) |
| `LEVEL_SS.lib`, `LEVEL_FF.lib`, `LEVEL_TT.lib` | timing models, each written in a session with one corner loaded, from the functional constraints without input drivers. The top's model reads its partitions' models of the same corner |
| `LEVEL.v`, `LEVEL.pg.v` | the netlist without and with supply pins, taps and fill left out. The top's instantiates `hn_tag_slice` and `hn_xfer`, whose netlists are in their own hand-off |
| `LEVEL_SS.spef`, `LEVEL_FF.spef`, `LEVEL_TT.spef` | the flow's extraction of the final database. The kit has one set of extraction rules, so the three files are the same |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the constraints of each mode as plain SDC, written by OpenSTA after it read `constraints/LEVEL/MODE.sdc` on the final database and its parasitics. Port delays name the register that the project's procedures chose as their reference pin, so the files need none of those procedures |

`make handoff` builds each level through `final` first, as `make final` would. A build folder filled by
copying databases has no stage stamps of the checkout, and `make handoff FINAL_AS_BUILT=1` then takes each
level's `results/6_final.odb`, `.spef` and `.gds` as they stand.

On top16 (with slice_final_15 and xfer_final_12), the hand-off was built from copies of the final
databases, and the partitions' models came out identical to those that top16 was built on. `make
view-check` fails there. Outputs whose paths end in the top agree with flat timing within 9 ps, except
`u_slice3/init_busy` (20.8 ps at SS). The models read up to 125.6 ps more setup slack at SS at inputs that
the top drives with a slow edge (`u_slice2/scan_in`, 339 ps), up to 650.5 ps on the message buses between
partitions, and 6 to 15 ps more hold slack at FF at the inputs, where flat timing finds
`u_xfer/rd_flit[101]` at -2.6 ps against +12.3 ps. `write_timing_model` gives each input one setup and one
hold value, taken at a sharp input edge, and with the derates set to 1 two of those inputs agreed within
0.6 ps at FF, so the hold values also leave out the partition's derates. A top that closes on the models
must therefore be timed flat as well (runs/top16_handoff.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the partition interfaces, port budgets, floorplan, bus plan, integration notes, model check and review table (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file: `top/`, `slice/`, `xfer/`, and the wrappers in `common/` |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (`flow/lib/`) and the setup, floorplan and clock scripts of each level |
| `scripts/` | the project's own checks (floorplan and scan targets, pin counts per edge, scan shift, four-state run, flat timing, views against flat timing, layout figures, bus figures), the hand-off netlists and constraints, and the layout pictures |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the installed tools and builds nothing else: `signoff` (the project's sign-off command,
only whose SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make,
jq, tclsh and patch, and for
`make model` the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of function (lock, design, bench, coverage, mutants), the slice through global placement with its flow and floorplan checks, the early sign-off of every level, the four-state run and every own check on its bad input |
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` with `LEVEL=...` | one level (`hn_tag_slice`, `hn_xfer`, `libby_hn`) up to that stage in `build/LEVEL/`; `eco` times the routed database on its extracted wires, gives the cells of paths under the setup margin (`ECO_SETUP_MARGIN`, 5 ps) a faster and those under the hold margin a slower threshold flavour of the same footprint, so that no wire changes, and gives the drivers of pins over the slew limit a faster flavour; `views` writes a level's LEF and its slow, fast and typical Liberty, one corner a session |
| `make handoff` | every level through `final` and `views`, partitions first, then its hand-off views in `build/LEVEL/handoff/` (see Hand-off) |
| `make signoff` | every level from a clean checkout to GDS and hand-off views, partitions first, `signoff run` of each level whole, then `make checks` (hours, outside CI) |
| `make model` | the Murphi models (outside CI) |

`make ci` (through `.ci/run`) passed in a clean clone of 1c04b73 on this machine with an empty HOME (later commits change only the README, runs/ and `signoff/pending`), the hand-off checks' bad inputs included.

`build/` may be a link to a cache folder. Each stage is keyed by the content of its inputs, so a new
checkout rebuilds only what changed. Hook scripts take their stage from their name (`clock_*.tcl` for the
clock tree, `route_*.tcl`, `eco_*.tcl`, `final_*.tcl`), and `flow/LEVEL/finish.mk` holds the settings from the clock tree
on, so a change there restarts at the clock tree.
