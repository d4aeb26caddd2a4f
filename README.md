# libby-hn

libby-hn is the home-node tag-match and transfer agent of a memory-tagging server processor: one per mesh
stop, beside an L3 slice, 32 on the chip. It caches the memory tags of the blocks homed at its node in four
address-interleaved tag slices, checks tags for requests that ask for it, attaches tags to lines read from
the L3, merges the tags of lines written back, and fetches and writes back tags in the memory's tag store.
It is built in ASAP7 at 850 MHz as a top level, `libby_hn`, with four placements of the tag slice
`hn_tag_slice` and one transfer partition `hn_xfer`, 26 SRAMs in all.

![hn_tag_slice routed, run slice_final_3](runs/hn_tag_slice_final.png)

The top's latest trial, after its clock tree (run top_cts_4, trial partition views, not routed), is in
`runs/libby_hn_cts.png`.

## Status

libby-hn is **not signed off**. The tag slice is routed to GDS with its scan chain in clock order and has
had a whole sign-off run (slice_final_3, files of 8483d64): 25 groups pass, among them DRC, LVS, IR drop,
gate-level simulation, equivalence, coverage and mutants (30 of 30), and it fails only setup by 32.5 ps on
two clock-gate enables of the tracker queue and one port register's clock, 64.3 ps from the mean against
58.8 ps. `hn_xfer` has no GDS: its detailed route (xfer_final_2) kept 46,566 violations after the first pass
and was stopped. A placement at a target density of 0.55 (xfer_place_4) spread the cells but routed globally
worse (1,099 cells over capacity against 36), so the density stays at 0.65 and the detailed router's hot
spots are the next work. The top has been built to global route twice on trial views (top_cts_3, top_cts_4)
and never routed, so there is no top GDS, no whole sign-off run of `hn_xfer` or the top, and no flat timing
of the assembly. Every open item is listed with its figure in `signoff/pending`.

The RTL is frozen at the RTL of commit d450fad, on which every run here was made. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit. One has been made since: the top
trials showed the L3 write ready reaching the write queue's gate enables in the same cycle, 168 ps late
in top_cts_4, so the L3 queue's output stage has two entries and moves the head on registered state alone
(`rtl/top/hn_l3_queue.sv`, commit named in its message). The bench, coverage, mutants and four-state run
pass on it; no layout has been built on it yet.

Each figure names its run (records and the table in `runs/`) and the commit of the files that made it.
Changes since the runs: the partitions' `scan_out` budget is split with the top (9a4cbdd), so both
partitions are to be built again; the top's bands, channels and clone size are those of top_cts_4 (f18dce5).
Closed: the function targets, coverage, mutants at both levels, the channel widths, the die shape, the
placed utilisations, and in the slice hold, routing, DRC, LVS and IR drop. Open: setup in the slice and
everywhere else, one port register's clock in the slice, routing of `hn_xfer` and the top, skew and
insertion across both levels, flat timing, utilisation after hold repair, the assembly's SLVT share and IR
drop, the L3 write ready, and the cell estimate.

Layout pictures in `runs/`: `hn_tag_slice_final.png` (slice_final_3), `hn_tag_slice_congestion.png`
(global route of slice_final_1), `hn_xfer_grt.png` (global route of xfer_final_2), `hn_xfer_place.png`
(xfer_place_4), `libby_hn_cts.png` (top_cts_4, the deeper bands) and `hn_tag_slice_place.png`
(slice_place_5).

| Target | Specification | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| tag-check hit latency | at most 9 cycles | 9 | bench workload runs in slice_final_3 | a69e612 | met |
| requests per cycle | 1.0 | 1.000 | bench workload, L3 latency 16 and 8 | a69e612 | met |
| mesh to L3, L3 to mesh | 54.4 GB/s each | 54.42 and 54.42 | bench workload | a69e612 | met |
| snoop merges into one entry | one per cycle | 1.000 | bench `test=snoop` | a69e612 | met |
| setup at SS, clk 850 MHz | WNS 0 at sign-off | slice -32.5 ps (sign-off); hn_xfer +1.7 ps at global route; top -168.2 ps after its tree (trial views) | slice_final_3, xfer_final_2, top_cts_4 | 8483d64, 14160c0, f18dce5 | open |
| hold at FF | 0 | slice +0.4 ps (sign-off); hn_xfer +5.0 ps at global route and top +8.0 ps after the tree (flow) | slice_final_3, xfer_final_2, top_cts_4 | as above | met in the slice, open |
| utilisation | 52% slice, 50% hn_xfer | 51.7% and 49.9% placed; 54% (slice, final) and 54.1% (hn_xfer, global route) | slice_final_1, xfer_final_2, slice_final_3 | 8483d64, 14160c0 | met placed, open after the tree |
| channels between partitions | at most 12 um | 4.5 um between slices, 11.4 um beside hn_xfer | top_cts_4 | f18dce5 | met |
| die shape | about 1.5 wide for tall | 433.3 x 288.9 um, 1.50 | top_cts_4 | f18dce5 | met (trial views) |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | clock groups 500.0 to 523.3 ps at SS (trial tree, placement parasitics); slice alone 182.9 ps, 392.7 ps | top_cts_4; `make flat-timing` on slice_final_1 | f18dce5; edb6052 | open |
| SLVT share | at most 28% of cells | slice 8.1%, hn_xfer 9.9% placed, top 5.5% placed | slice_final_1, xfer_cts_1 (placement), top_place_2 | edb6052, f80dfcf | open (assembly not measured) |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | slice 0.27% VDD, 0.31% VSS | slice_final_3 (sign-off) | 8483d64 | open (top not routed) |
| DRC, LVS | clean | slice: sign-off DRC and LVS pass, no router violation | slice_final_3 | 8483d64 | met in the slice, open |
| line and branch coverage | 90% | top 99.7%, 98.8%; slice 100%, 99.1% | `signoff --only coverage`; slice_final_3 | bc90967; a69e612 | met |
| mutants caught | 85% (26 of 30), 70% in control | top 29 of 30, 19 of 20; slice 30 of 30, 18 of 20 | `signoff --only mutants`; slice_final_3 | bc90967; a69e612 | met |
| scan chains flushed | every chain | slice 4,993 flops on its final netlist and hn_xfer 12,143 flops placed, intact; top not run on a current netlist | `make scan-shift` | 8483d64, 14160c0 | open |
| no unknown control output after reset | none | none of 16 in 588 cycles | `make four-state` | f0046bd | met |
| bus cycles as planned | every bus one cycle | every bus of the plan one cycle, no station (placement, top_cts_2) | `make bus-figures` | 6ffa5d1 | met placed, open routed |
| cells after synthesis | about 113,000 | 144,743 (17,708 a slice, 45,257 hn_xfer, 28,654 top) | CI synthesis (clean clone) | 271437e | estimate exceeded |

The two mutants that survive at the top are the order in which `hn_xfer` takes merges that are ready in one
cycle, which the specification leaves free, and the carry into the top byte of a 32-bit event counter, which
needs more than 16 million events. The two control mutants that survive in the slice change only how long
a flush takes, which the specification does not bound. No port-level test of the bench reaches any of
them. Two of the bench's kills are narrow: the flush after a `clk` reset catches its mutant in the last
cycle that the flush status is wrongly high, and the flush against write merges depends on when its write
stream starts.

The flow's own constraints give paths from `scan_en` four cycles of `clk` and two of `aclk`, so that the
enable is not buffered across the die within one period. Sign-off never reads that branch, because it holds
the enable constant in each mode, and no bench assertion covers it.

## Own checks

`signoff` does not flush scan chains, time the assembly flat or judge targets that span levels, so these are
checked by scripts in `scripts/`. Each prints one `FIGURE` line per result and ends with PASS or FAIL, and
each is shown to fail on a bad input from `tests/cases/` by its `-fails` target.

| Command | What it judges |
|---|---|
| `make four-state` | Icarus run of the top's RTL: no valid, ready, credit or link output is unknown after both resets end |
| `make scan-shift` | every chain of each level's final netlist (placed until routed) is traced and flushed with a 256-bit pattern on the kit's cell models |
| `make flat-timing` | the assembly timed flat in `sta` from each level's sign-off netlist and parasitics, each mode at SS and FF: setup, hold, derates, uncertainty, and `clk` skew and insertion over every register and SRAM clock pin of both levels |
| `make layout-figures` | utilisation of each partition, SLVT share of each level and of the assembly, channels, die shape, and the static IR drop of the top and a partition added per rail |
| `make bus-figures` | each bus of the bus plan on the top's database: cycles and stations, repeaters, routed length and layers (Manhattan length where there are no wires), feedthroughs |
| `make checks`, `make checks-fails` | all of the above with the floorplan check of each level, and every check on its bad input |

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the partition interfaces, port budgets, floorplan, bus plan, model check and review table (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file: `top/`, `slice/`, `xfer/`, and the wrappers in `common/` |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (`flow/lib/`) and the setup, floorplan and clock scripts of each level |
| `scripts/` | the project's own checks (floorplan and scan targets, pin counts per edge, scan shift, four-state run, flat timing, layout figures, bus figures) and the layout pictures |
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
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` with `LEVEL=...` | one level (`hn_tag_slice`, `hn_xfer`, `libby_hn`) up to that stage in `build/LEVEL/`; `eco` times the routed database on its extracted wires and gives the cells of paths under the setup margin (`ECO_SETUP_MARGIN`, 5 ps) a faster threshold flavour of the same footprint, so that no wire changes; `views` writes a partition's LEF and its slow, fast and typical Liberty, one corner a session |
| `make signoff` | every level from a clean checkout to GDS and views, partitions first, `signoff run` of each level whole, then `make checks` (hours, outside CI) |
| `make model` | the Murphi models (outside CI) |

`make ci` took 12.9 minutes in a clean clone of 914751b on this machine with its four groups side by side, and up to 19 minutes
beside other runs.

`build/` may be a link to a cache folder. Each stage is keyed by the content of its inputs, so a new
checkout rebuilds only what changed. Hook scripts take their stage from their name (`clock_*.tcl` for the
clock tree, `route_*.tcl`, `eco_*.tcl`, `final_*.tcl`), and `flow/LEVEL/finish.mk` holds the settings from the clock tree
on, so a change there restarts at the clock tree.
