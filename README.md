# libby-hn

libby-hn is the home-node tag-match and transfer agent of a memory-tagging server processor: one per mesh
stop, beside an L3 slice, 32 on the chip. It caches the memory tags of the blocks homed at its node in four
address-interleaved tag slices, checks tags for requests that ask for it, attaches tags to lines read from
the L3, merges the tags of lines written back, and fetches and writes back tags in the memory's tag store.
It is built in ASAP7 at 850 MHz as a top level, `libby_hn`, with four placements of the tag slice
`hn_tag_slice` and one transfer partition `hn_xfer`, 26 SRAMs in all.

![libby_hn after its trial clock tree (run top_cts_2)](runs/libby_hn_cts.png)

## Status

libby-hn is **not signed off**. The tag slice is routed to GDS and has had one whole sign-off run
(slice_final_1, SIGNOFF FAIL on setup, hold, one port register's skew, four M4 spacing markers and the
slice-level mutant score). Routed again with the straps ending at the core edge and a row between stacked
SRAMs (slice_final_2), it meets setup and hold at every corner with a clean route, DRC and LVS, and misses
only one port register's clock by 4.8 ps in the layout and timing checks that were run on it. `hn_xfer` is placed at 50% utilisation, clocked, and globally routed without
overflow at +1.7 ps (xfer_final_2), once its scan chains were put in clock order after the tree and its
SRAM column moved to the south-west corner; its detailed routing had not finished when the runs stopped,
so it has no GDS and no views yet. The top is placed and clocked on trial views of the partitions
(top_cts_2) and is not routed. No whole sign-off run of `hn_xfer` or the top exists, and flat timing has
not run on the assembly. Every open item is listed with its figure in `signoff/pending`.

The RTL is frozen at the RTL of commit d450fad, on which every run here was made. A later RTL change needs
a reason from a report, a review or a failing test, named in its commit.

Each figure names its run (records and the table in `runs/`) and the commit of the files that made it.
slice_final_1 was placed with the files of 5c6ab6d and clocked and routed with the scripts of edb6052;
edb6052 also ends the slice's straps at the core edge and parts its stacked SRAMs by a row, which that run
predates; slice_final_2 was built wholly from the files of edb6052, before the scan order of 14160c0. Closed: the function targets, coverage, mutants at the top, the channel widths, the placed utilisations,
and in the slice setup, hold, routing, DRC, LVS and IR drop (slice_final_2, layout and timing checks only).
Open: one port register's clock in the slice, timing after the clock tree of `hn_xfer` and the top,
routing of `hn_xfer` and the top, skew and insertion across both levels, flat timing, utilisation after
hold repair, die shape, the assembly's SLVT share and IR drop, the scan_out budgets, and the cell estimate.

Layout pictures in `runs/`: `libby_hn_cts.png` (top_cts_2), `hn_tag_slice_final.png` (slice_final_2),
`hn_tag_slice_congestion.png` (global route of slice_final_1), `hn_xfer_grt.png` (global route of
xfer_final_2), and the earlier placements `hn_tag_slice_place.png` (slice_place_5) and `hn_xfer_place.png`
(xfer_place_3, the old outline).

| Target | Specification | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| tag-check hit latency | at most 9 cycles | 9 | bench `test=workload,l3_latency=16` and `=8` | bc90967 | met |
| requests per cycle | 1.0 | 1.000 | bench workload, L3 latency 16 and 8 | bc90967 | met |
| mesh to L3, L3 to mesh | 54.4 GB/s each | 54.42 and 54.42 | bench workload | bc90967 | met |
| snoop merges into one entry | one per cycle | 1.000 | bench `test=snoop` | bc90967 | met |
| setup at SS, clk 850 MHz | WNS 0 at sign-off | slice +4.0 ps (routed, sign-off); hn_xfer +1.7 ps at global route; top -1.4 ps placed, -67.2 ps after its tree | slice_final_2, xfer_final_2, top_cts_2 | edb6052, 14160c0, 9bb9112 | met in the slice, open |
| hold at FF | 0 | slice +0.8 ps (sign-off); hn_xfer +5.0 ps at global route, top -7.5 ps after the tree | slice_final_2, xfer_final_2, top_cts_2 | as above | met in the slice, open |
| utilisation | 52% slice, 50% hn_xfer | 51.7% and 49.9% placed; after the tree and hold repair 53.6% (slice) and 54.1% (hn_xfer, global route) | slice_final_1, xfer_final_2, slice_cts_3 | 14160c0 | met placed, open after the tree |
| channels between partitions | at most 12 um | 4.5 um between slices, 11.4 um beside hn_xfer | top_cts_2 | 9bb9112 | met |
| die shape | about 1.5 wide for tall | 433.3 x 268.4 um, 1.61 | top_cts_2 | 9bb9112 | open |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | 279 ps, 632 ps (trial tree, placement parasitics); slice alone 182.9 ps, 392.7 ps | top_cts_2; `make flat-timing` on slice_final_1 | 9bb9112; edb6052 | open |
| SLVT share | at most 28% of cells | slice 8.1%, hn_xfer 9.9% placed, top 5.5% placed | slice_final_1, xfer_cts_1 (placement), top_place_2 | edb6052, f80dfcf | open (assembly not measured) |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | slice 0.27% VDD, 0.33% VSS | slice_final_2 (sign-off) | edb6052 | open (top not routed) |
| DRC, LVS | clean | slice: sign-off DRC and LVS pass, no router violation | slice_final_2 | edb6052 | met in the slice, open |
| line and branch coverage | 90% | 99.7%, 98.8% | `signoff --only coverage` | bc90967 | met |
| mutants caught | 85% (26 of 30), 14 of 20 in control | 29 of 30, 19 of 20 in control at the top; 24 of 30 in the slice's own run | `signoff --only mutants`; slice_final_1 | bc90967; as above | met at the top, open in the slice |
| scan chains flushed | every chain | slice 4,993 flops and hn_xfer 12,143 flops intact, also in clock order; top not run on a current netlist | `make scan-shift` | f0046bd, 14160c0 | open |
| no unknown control output after reset | none | none of 16 in 588 cycles | `make four-state` | f0046bd | met |
| cells after synthesis | about 113,000 | 144,743 (17,708 a slice, 45,257 hn_xfer, 28,654 top) | CI synthesis (clean clone) | 271437e | estimate exceeded |

The two surviving mutants at the top are the order in which `hn_xfer` takes merges that are ready in one
cycle, which the specification leaves free, and the carry into the top byte of a 32-bit event counter, which
needs more than 16 million events. No port-level test of the bench reaches either. The slice's own
configuration runs its mutants with the top's bench and catches 24 of 30.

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
| `scripts/` | the project's own checks (floorplan and scan targets, pin counts per edge, scan shift, four-state run, flat timing, layout figures) and the layout pictures |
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
| `make synth`, `place`, `cts`, `route`, `final`, `views` with `LEVEL=...` | one level (`hn_tag_slice`, `hn_xfer`, `libby_hn`) up to that stage in `build/LEVEL/`; `views` writes a partition's LEF and its slow, fast and typical Liberty, one corner a session |
| `make signoff` | every level from a clean checkout to GDS and views, partitions first, `signoff run` of each level whole, then `make checks` (hours, outside CI) |
| `make model` | the Murphi models (outside CI) |

`make ci` took 14.5 minutes in a clean clone on this machine with its four groups side by side, and 19 minutes
beside other runs.

`build/` may be a link to a cache folder. Each stage is keyed by the content of its inputs, so a new
checkout rebuilds only what changed. Hook scripts take their stage from their name (`clock_*.tcl` for the
clock tree, `route_*.tcl`, `final_*.tcl`), and `flow/LEVEL/finish.mk` holds the settings from the clock tree
on, so a change there restarts at the clock tree.
