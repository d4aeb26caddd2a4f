# libby-hn

libby-hn is the home-node tag-match and transfer agent of a memory-tagging server processor: one per mesh
stop, beside an L3 slice, 32 on the chip. It caches the memory tags of the blocks homed at its node in four
address-interleaved tag slices, checks tags for requests that ask for it, attaches tags to lines read from
the L3, merges the tags of lines written back, and fetches and writes back tags in the memory's tag store.
It is built in ASAP7 at 850 MHz as a top level, `libby_hn`, with four placements of the tag slice
`hn_tag_slice` and one transfer partition `hn_xfer`, 26 SRAMs in all.

![libby_hn after placement](runs/libby_hn_place.png)

## Status

libby-hn is **not signed off**. Every level is synthesised and placed at 1.176 ns with scan flops, clock
gates, 5% derates and the specification's uncertainty; clock trees, routing, GDS and the whole sign-off run
are the next work. The bench, coverage and mutant checks pass. Every open item is listed with its figure in
`signoff/pending`, and `doc/design_review.rst` says which run covers each review case.

Each figure below names its run (records in `runs/`) and the commit whose files made it. The partitions'
placements are on the RTL of d450fad, which is still the current RTL. The top's placement was made at
f80dfcf with views of the partitions as placed before the miss-rule change, and is redone on the current
RTL by `make place`. Closed: the function targets (latency, rates, snoop merge, coverage, mutants) and the
channel widths. Open: everything from the clock tree on, utilisation, die shape, SLVT share, IR drop and the
cell estimate.

| Target | Specification | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| tag-check hit latency | at most 9 cycles | 9 | bench `test=workload,l3_latency=16` and `=8` | bc90967 | met |
| requests per cycle | 1.0 | 1.000 | bench workload, L3 latency 16 and 8 | bc90967 | met |
| mesh to L3, L3 to mesh | 54.4 GB/s each | 54.42 and 54.42 | bench workload | bc90967 | met |
| snoop merges into one entry | one per cycle | 1.000 | bench `test=snoop` | bc90967 | met |
| setup at SS, clk 850 MHz | WNS 0 at sign-off | +73 ps slice, +5.5 ps hn_xfer, -30.7 ps top (func, scan_en low) | slice_place_5, xfer_place_3, top_place_2 (placement, ideal clocks) | d450fad (partitions), f80dfcf (top) | open |
| hold at FF | 0 | not timed | none | none | open |
| utilisation | 52% slice, 50% hn_xfer | 51.7%, 45.2% | slice_place_5, xfer_place_3 | d450fad | open: both outlines are to be sized again |
| channels between partitions | at most 12 um | 4.5 um between slices, 11.4 um beside hn_xfer | top_place_2 | f80dfcf | met at placement |
| die shape | about 1.5 wide for tall | 444.1 x 268.4 um, 1.65 | top_place_2 | f80dfcf | open |
| clock skew, insertion delay | 100 ps, 595 ps | no tree yet | none | none | open |
| SLVT share | at most 28% of cells | not measured | none | none | open |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | not run | none | none | open |
| line and branch coverage | 90% | 99.7%, 98.8% | `signoff --only coverage` | bc90967 | met |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `signoff --only mutants` | bc90967 | met |
| cells after synthesis | about 113,000 | 144,743 (17,708 a slice, 45,257 hn_xfer, 28,654 top) | CI synthesis (clean clone) | 271437e | estimate exceeded |

The two surviving mutants are the order in which `hn_xfer` takes merges that are ready in one cycle, which
the specification leaves free, and the carry into the top byte of a 32-bit event counter, which needs more
than 16 million events. No port-level test of the bench reaches either.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | the plan, the interface specification, the partition interfaces, port budgets, floorplan, bus plan, model check and review table (reStructuredText) |
| `rtl/` | SystemVerilog, one module per file: `top/`, `slice/`, `xfer/`, and the wrappers in `common/` |
| `sim/` | simulation models of the SRAMs and the clock-gate cell |
| `tb/`, `model/` | the self-checking top-level testbench and its reference model; `model/murphi/` holds the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library (`flow/lib/`) and the setup, floorplan and clock scripts of each level |
| `scripts/` | the project's own checks (floorplan and scan targets, pin counts per edge) |
| `signoff/` | sign-off configurations, the locked limits and the list of open items (`signoff/pending`) |
| `runs/` | the table of runs, a record of each run that decided something, layout pictures |

## Tools

The project needs the installed tools and builds nothing else: `signoff` (the project's sign-off command,
only whose SIGNOFF PASS counts as signed off), OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make, jq, and for
`make model` the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off checks of function (lock, design, bench, coverage, mutants), the flow through global placement of `hn_tag_slice` with its checks, and the early sign-off of every level |
| `make synth LEVEL=...`, `make place LEVEL=...` | synthesis and placement of one level (`hn_tag_slice`, `hn_xfer`, `libby_hn`) in `build/LEVEL/` |
| `make model` | the Murphi models (outside CI) |

`make ci` takes about 32 minutes on 8 threads (function checks 10, the slice through global placement 12,
synthesis and early sign-off of the other levels 10), over the 20 minutes aimed at, mostly because the
mutant runs rebuild the whole design.

`build/` may be a link to a cache folder. Each stage is keyed by the content of its inputs, so a new
checkout rebuilds only what changed.
