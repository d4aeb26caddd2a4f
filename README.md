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
The figures of this section come from the files of 4312acd or earlier, as each names.

### Layouts in use

- `hn_tag_slice`: slice_final_21, built in clean clones of main (synthesis to placement at 6824cc6, the
  tree and later stages at a8dd129, whose slice files equal those of main's head). SIGNOFF PASS with 28
  groups (`signoff run --record` at 7509574): setup +29.7 ps at SS, hold +5.1 ps at FF, clock skew 26.2 ps,
  20,449 placed cells, 54.0% utilisation, 0.25% IR drop, the figures of slice_final_20
  (runs/slice_final_21.rst; picture runs/hn_tag_slice_final.png, its final database). It passes the release bars too (`signoff run --release`, 29 groups, at
  7509574), and its final netlist's scan chain flushes (5,001 flops).
- `hn_xfer`: xfer_final_25, built from synthesis in clean clones of main (synthesis and placement at
  2e0a2e2, the tree and the routes at a8dd129, the routed ECO and later stages at 4312acd) in the outline of 108.864 x 224.91 um that the
  specification's 50% utilisation gives on the mended RTL. Its placement reads 49.9% (`make layout-figures`) and
  its detailed route ended with 0 violations; its routed ECO had not ended when these figures were written
  (the first attempt stopped on DRT-1231 after an hour; the second's detailed route, rerouting 5,144 nets,
  stood at 230 violations after fifteen passes), so it has no final database, views or sign-off. The last `hn_xfer` layout signed off is xfer_final_24 (SIGNOFF PASS with 28 groups at a93555b and
  with the release bars at c953953), in the earlier outline, which top25 holds (runs/xfer_final_25.rst).
- top: the last finished top layout is top25 (routed ECO of 8c43c46, on slice_final_20 and xfer_final_24),
  whose whole sign-off ended in SIGNOFF FAIL with 24 groups passed (runs/top_final.rst, 'top22 to top25';
  picture runs/libby_hn_top25_final.png). It holds the top's RTL before the epoch mend below and
  `hn_xfer`'s earlier outline (104.76 um wide), so it is no longer the design: a top on slice_final_21 and
  xfer_final_25 with the current RTL has not been laid out, and its sign-off, the flat timing
  across both levels and the top's release run are open.

### RTL

The RTL is frozen at the RTL of commit d450fad. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit. Five changes since then are at the top for timing: in
`rtl/top/hn_l3_queue.sv` two output entries (914751b, top_cts_4 missed by 168 ps), the replicated read
select (8426d57, top_route_1), a valid copy beside each select copy (5a0e5e1, top_trial10 missed the
copies by 48.7 ps) and the port's address copy (278a134, top11 missed `l3_wr_addr` by 113 ps); and the scan
chain stages of `rtl/top/hn_scan_stage.sv` (763c71a, top_trial10 missed `scan_out[4]` by 249 ps). The others
mend faults found by running cases at the ports against the interface specification, each named by the
bench run that fails before it (design review, P1 to P4): staged READ lines, the sender's fills and shared-fetch
deliveries chosen in turn, with a waiting line served on the next `mesh_dat_out` credit (P1,
`+test=dat_starve`); slice queues that count the credit pulses owed when a slot is freed during the slot
announcement (P2, `+test=write_at_link_up`); an `rst_n` reset seen at one `clk` edge held for a second
(P4, `+test=short_reset`); and for P3, a record in each tracker entry of the responses owed to it over an
`rst_n` reset (`+test=late_response`), and an epoch that a joint reset of `rst_n` and `aresetn` no longer
clears and that every `rst_n` reset advances at its end (`rtl/top/hn_epoch.sv`, 5375052,
`+test=late_response_joint`), so that a FETCH or snoop response issued before a joint reset is dropped and
counted (STALE_DROPS, STRAY_SNOOPS) instead of answering a new entry with the same number.
`make late-response-joint-fails` builds the bench on the RTL with the epoch cleared at a joint reset and
sees that run fail with the wrong CHECK answer and the early READ. One case is left by the interface
specification (Reset behaviour): a response issued before a joint reset that is still out when the epoch
next takes its value cannot be told from a new one.

On the current RTL (`signoff run signoff/libby_hn.toml --only lock,design,bench,coverage,mutants` at
5375052) the bench's 12 runs pass, with `late_response_joint` in the run of the late responses, and
coverage and mutants pass: 29 of 30 and 18 of 20 in control caught, the same survivors as before
(below). `make four-state` passes on it (no valid, ready, credit or link output unknown in 588 cycles).
The epoch has no reset; in the four-state run it starts unknown and takes 0 from its case's default at the
end of the first reset.

### Clock trees

The partitions' clock trees are built to the clock plan in the plan document: every clock gate group,
ungated leaf and SRAM is delayed to the partition's latest group, with the SRAMs 30 ps ahead
(runs/partition_clocks.rst). Each partition balances its groups again on the global route's wires, at SS
and FF, in rounds routed incrementally (flow/lib/route_clock_groups.tcl). After the rounds a clock gate
whose enable has under 15 ps at SS takes delay buffers in front of its clock pin, where the paths that its
registers launch keep the delay, the hold checks at their inputs keep it at FF, and its group stays within
30 ps of the groups' median at SS (a8dd129). In `hn_xfer` and at the top, leaf buffers that drive
registers alone stand at their registers and are cloned over 40 um (flow/lib/clock_leaves.tcl). The hold
repair uses the kit's hold buffer HB4xp67. The ECO stage's threshold swaps aim 10 ps over setup and time
the routed database with its extracted parasitics read before the constraints, as sign-off does; in
`hn_xfer` and at the top the ECO stage then balances the clock groups again on the extracted wires
(flow/libby_hn/eco_clock.tcl; flow/hn_xfer/eco_clock.tcl, which first splits the tree's nets whose loads
see an edge slower than 100 ps at SS, lets a gate lose late-enable delay only within its enable's slack,
and mends the setup that the moved groups lose with threshold swaps), mends the pins over their slew limit
and the hold misses with new and resized cells, puts a BUFx2 in front of each endpoint that the hold repair
leaves under its margin, gives a clock gate whose enable stays under 5 ps of setup its next faster
threshold flavour, and routes the changed cells' nets incrementally, each attempt in a session of its own
(flow/lib/eco_route.tcl). It does not size cells or swap pins for setup, since a moved cell's nets come back
from the router slower than the extraction it timed (runs/xfer_route.rst). A detailed route that stops on a
pin without an access point (DRT-1231) is started again with that pin's cell's nets routed too, and
`hn_xfer`'s first attempt starts with the pins on which its earlier ECOs stopped
(flow/hn_xfer/eco_reroute_pins).

Across both levels the last measurement is top25's flat timing (slice_final_20, xfer_final_24): 613.0 ps
of insertion and 152.6 ps of skew, `u_xfer`'s sinks spreading from its staging memory at 460.4 ps to a
tracker register at 613.0 ps, the slices' from 514.1 to 578.2 ps (runs/top_final.rst). On xfer_final_25's
routed database the cause of `u_xfer`'s spread was read: the gated roots of the tracker entries' field
registers, each a BUFx12f driving about ten tree buffers over some 30 x 60 um, routed on M2 and M3, reached
their loads with edges of up to 320 ps at SS, and those groups, the latest of the tree stage and so without
delay buffers to take out, came 22 to 58 ps after the median. xfer_final_25's routed ECO
therefore splits such nets and then balances the groups on the extraction; on its routed database, without
the route after it, that took the groups from 299.6 to 393.0 ps at SS to 337.5 to 378.9 ps on the
placement's estimate for the changed nets (runs/xfer_final_25.rst). The routed result is not yet measured.

### The top, top25

top25 was laid out on slice_final_20 and xfer_final_24's views: global route without overflow, detailed
route to 0 violations, and a routed ECO that balanced its 475 clock groups on the extracted wires. Its whole
sign-off (`signoff run signoff/libby_hn.toml -j 6 --record`, clone at 8c43c46) ended in SIGNOFF FAIL with 24
groups passed, DRC (256 of the die's 1,276 windows), LVS, routing, power, grid, parasitics, equivalence,
gate-level simulation, bench, coverage and mutants among them, and setup at every corner (+16.2 ps at SS).
Open there: hold -8.4 ps at FF on 4 of the command queue's shift links; 33 pins over the slew limit at SS
(worst 543.9 ps on a routed net behind a placement buffer, which the ECO's slew repair passed over); the
IR drop, a tool item (9.77% on VDD and 10.64% on VSS: the command's solver takes each partition's whole
current in at one node a pin; `make ir-spread` stands in and reads 0.71% and 0.95% against the top's 2.0%);
and the slice's sign-off report, made before the last RTL change, which the levels group read as stale.
Its final netlist's seven scan chains flush. Flat timing of top25 read setup +17.3 ps and hold +5.8 ps at
SS, and hold -8.4 ps at FF on the same links.

### Closed and open

Closed: the function targets; coverage and mutants at every level on the current RTL; the bench run of
the joint reset (`late_response_joint`); the slice's whole sign-off on the current files (slice_final_21); the slice's and `hn_xfer`'s placed utilisation within one point of 52% and 50% on the
current layouts; the channel widths and the die shape (laid out in top25, and from the top's floorplan
script on the current outlines); the SLVT share; the scan flush of the partitions'
final netlists; the four-state run; and the bus cycles on the routed top13.

Open: the top on the current partitions and RTL, and with it its sign-off, the flat timing across both
levels (insertion and skew, last read on top25 at 613.0 and 152.6 ps), the top's release run and the
top's figures in the table below, which are top25's; top25's own misses above (hold at FF, slews, the IR
tool item); `hn_xfer` in its current outline (xfer_final_25: routed ECO, final stage, views and sign-off not ended); `hn_xfer`'s die area over its limit (24,485 um2 against 23,600 um2, a limit set
from the outline before the mends; `signoff/pending`); five survivors of `hn_xfer`'s mutant draw, argued
and not shown by a run; `hn_xfer_pick_next` repeats the prefix network of `hn_xfer_pick_first` for its
turn mask, left as it is; the three mutants at the top that no bench run catches (below); the faults of
the clock plan's review (C1 to C6 in the design review); the global router's treatment of clock nets;
utilisation after the tree and hold repair (above 50% and 52%); the IR sum check, which reads the top's
sign-off figure; the cell estimate; code that the clock ECO steps of `hn_xfer` and the top repeat
(`duplicates` finds the balance loop, the medians and the split of a net's loads in both, and the split in
flow/lib/clock_leaves.tcl), to be drawn into one library file when the ECO stage next changes for both
levels; and the release (`make signoff` from a clean checkout has not run
whole: each level was built and signed off in clean clones of main).

Layout pictures in `runs/`: `hn_xfer_route25.png` (xfer_final_25's routed database before its ECO, files of
a8dd129, made by scripts/layout_picture.tcl), `hn_xfer_final24.png` (xfer_final_24's final database), `libby_hn_top25_final.png`
(top25's final database), `hn_tag_slice_final.png` (slice_final_21's final database, `make final-picture`),
and the pictures of earlier runs named in their records.

| Target | Specification | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| tag-check hit latency | at most 9 cycles | 9 | bench workload runs in slice_final_6, xfer_final_6 and `signoff --only bench` | db8003d, 5a0e5e1 | met |
| requests per cycle | 1.0 | 1.000 | bench workload, L3 latency 16 and 8 | a69e612 | met |
| mesh to L3, L3 to mesh | 54.4 GB/s each | 54.42 and 54.42 | bench workload | a69e612 | met |
| snoop merges into one entry | one per cycle | 1.000 | bench `test=snoop` | a69e612 | met |
| setup at SS, clk 850 MHz | WNS 0 at sign-off | slice +29.7 ps; hn_xfer +7.7 ps (xfer_final_24, earlier outline); top +16.2 ps and assembly +17.3 ps (flat), both on the earlier partitions and top RTL | slice_final_21; xfer_final_24; top25 and its flat timing with slice_final_20 and xfer_final_24 | 7509574; a93555b; 8c43c46 | met in the partitions; the top on the current partitions open |
| hold at FF | 0 | slice +5.1 ps; hn_xfer +4.6 ps (xfer_final_24); top -8.4 ps on 4 endpoints (the command queue's shift links) and assembly -8.4 ps (flat, the same links), on the earlier partitions | slice_final_21; xfer_final_24; top25 and its flat timing | 7509574; a93555b; 8c43c46 | met in the partitions; open at the top |
| utilisation | 52% slice, 50% hn_xfer | 52.0% and 49.9% placed; 54.0% (slice) and 56.3% (hn_xfer, xfer_final_24) final | slice_final_21, xfer_final_25 (`make layout-figures` on their databases) | a8dd129 | met placed, open final |
| channels between partitions | at most 12 um | 4.536 um between slices, 11.448 and 11.232 um beside hn_xfer, from the top's floorplan script on the current outlines (floorplan document); 4.5 and 11.4 um laid out in top25 | top25 | 8c43c46 | met in top25; the top on the current outline not laid out |
| die shape | about 1.5 wide for tall | 437.184 x 288.90 um, 1.513, from the top's floorplan script on the current outlines; top25 433.3 x 288.9 um, 1.500 | top25 | 8c43c46 | met in top25; the top on the current outline not laid out |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | 152.6 ps and 613.0 ps from the corner pin at SS on top25 (`u_xfer` 460.4 to 613.0 ps, the slices 514.1 to 578.2 ps; 115.5 and 604.4 ps on top18); within `hn_xfer` 127.1 ps (xfer_final_24); the slice 26.2 ps (slice_final_21) | flat timing of top25; the partitions' sign-off | 8c43c46; a93555b; 7509574 | open: not measured across both levels on the current partitions |
| SLVT share | at most 28% of cells | slice 10.5% of 20,449 final cells (slice_final_21), hn_xfer 11.6% of 50,849 placed cells (xfer_final_25); assembly 8.7% of 174,386 cells on top16 | `make layout-figures` | a8dd129; b08a911 | met |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | slice 0.25% (slice_final_21), hn_xfer 0.21% (xfer_final_24); top25 9.77% on VDD and 10.64% on VSS at sign-off, whose solver takes each partition's current in at one node a pin; 0.71% and 0.95% by `make ir-spread`, which stands in | slice_final_21, xfer_final_24, top25 | 7509574, a93555b, 8c43c46 | met in the partitions; the top open as a tool item and not laid out on them |
| DRC, LVS | clean | slice: DRC and LVS pass (slice_final_21); hn_xfer: DRC, LVS and routing pass (xfer_final_24); top25: DRC (256 of 1,276 windows), LVS and routing pass on its assembled GDS | slice_final_21; xfer_final_24; top25 | 7509574; a93555b; 8c43c46 | met in the partitions; the current top not laid out |
| line and branch coverage | 90% | top 99.7%, 98.6%; slice 100%, 99.1%; hn_xfer 99.7%, 98.3% (xfer_final_24) | `signoff --only lock,design,bench,coverage,mutants` of the top; slice_final_21; xfer_final_24 | 5375052; 7509574; a93555b | met |
| mutants caught | 85% (26 of 30), 70% in control | top 29 of 30, 18 of 20; slice 29 of 30, 19 of 20; hn_xfer 27 of 30, 18 of 20 (xfer_final_24) | as for coverage | 5375052; 7509574; a93555b | met |
| scan chains flushed | every chain | slice 5,001 flops (slice_final_21) and hn_xfer 12,550 flops (xfer_final_24) on their final netlists, 256 of 256 bits each, with the scan enable assertion (no change too close to a clock edge); top: all 7 chains of top25's final netlist | `make scan-shift-hn_tag_slice`, `make scan-shift-hn_xfer`; `make scan-shift` on top25 | 7509574; a93555b; 8c43c46 | met on the partitions; the current top not laid out |
| no unknown control output after reset | none | none of 16 in 588 cycles, on the RTL with the epoch mend | `make four-state` | 5375052 | met |
| bus cycles as planned | every bus one cycle | every bus of the plan one cycle, no station, on the routed top (lengths and layers in the bus plan) | `make bus-figures` on top13 | 278a134, aabfd57 | met |
| cells | about 113,000 | 150,210 after synthesis (slice 18,201 each, hn_xfer 49,492, top 27,914, the levels' sign-off runs before the epoch mend); 174,386 in the routed assembly of top16; the plan's cell count gives each unit's share | sign-off of slice_final_21, xfer_final_24 and top25; `make layout-figures` on top16 | 7509574, a93555b, 8c43c46; b08a911 | estimate exceeded |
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
| `make late-response-joint-fails` | the bench's `late_response_joint` run, built as sign-off builds it, on the RTL with the epoch cleared at a joint reset of `rst_n` and `aresetn` (tests/cases/epoch): it must fail, with a CHECK answered from the response issued before the reset and a READ that leaves before its own snoop response |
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
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` with `LEVEL=...` | one level (`hn_tag_slice`, `hn_xfer`, `libby_hn`) up to that stage in `build/LEVEL/`; `eco` times the routed database on its extracted wires, gives the cells of paths under the setup margin (`ECO_SETUP_MARGIN`, 10 ps) a faster and those under the hold margin a slower threshold flavour of the same footprint, so that no wire changes, and gives the drivers of pins over the slew limit a faster flavour; `views` writes a level's LEF and its slow, fast and typical Liberty, one corner a session |
| `make handoff` | every level through `final` and `views`, partitions first, then its hand-off views in `build/LEVEL/handoff/` (see Hand-off) |
| `make signoff` | every level from a clean checkout to GDS and hand-off views, partitions first, `signoff run` of each level whole, then `make checks` (hours, outside CI) |
| `make model` | the Murphi models (outside CI) |

`make ci` (through `.ci/run`) passed in a clean clone of 4c703f9 on this machine with an empty HOME (later commits change only the README, runs/ and `signoff/pending`), every check's bad input included.

`build/` may be a link to a cache folder. Each stage is keyed by the content of its inputs, so a new
checkout rebuilds only what changed. Hook scripts take their stage from their name (`clock_*.tcl` for the
clock tree, `route_*.tcl`, `eco_*.tcl`, `final_*.tcl`), and `flow/LEVEL/finish.mk` holds the settings from the clock tree
on, so a change there restarts at the clock tree.
