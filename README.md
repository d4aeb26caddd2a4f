# libby-hn

libby-hn is the home-node tag-match and transfer agent of a memory-tagging server processor: one per mesh
stop, beside an L3 slice, 32 on the chip. It caches the memory tags of the blocks homed at its node in four
address-interleaved tag slices, checks tags for requests that ask for it, attaches tags to lines read from
the L3, merges the tags of lines written back, and fetches and writes back tags in the memory's tag store.
It is built in ASAP7 at 850 MHz as a top level, `libby_hn`, with four placements of the tag slice
`hn_tag_slice` and one transfer partition `hn_xfer`, 26 SRAMs in all.

![libby_hn routed, run top13](runs/libby_hn_final.png)

## Status

libby-hn is **not signed off**. Every figure below names its run and the commit of the files that made it.

The tag slice is routed to GDS, and its last whole sign-off run (slice_final_9, files of 0cba663) passed
every group but one: setup +7.6 ps, hold +4.9 ps, port-register skew 26.5 ps, IR drop 0.38%, DRC, LVS,
routing, gate-level simulation, equivalence, coverage and mutants. One clock gate enable has 329.9 ps of
slew against 320, driven by an INVx1 that is already SLVT. An ECO step that gave such a driver the next
larger size and routed its nets again (slice_final_10) did not converge: its detailed route over the whole
slice kept 508 violations after two passes, and the step was taken out again (cac487f).

`hn_xfer` routes in detail without violations since its route may run to 31 passes (xfer_final_7, files
of f08d677: 19 passes, 1 h 59 min). Its ECO stage read -94.9 ps of setup, -10.9 ps of hold and 235 pins
over the slew limit on the routed wires, and threshold swaps left -34.1 ps, -2.9 ps and 235. That run's
ECO stage failed on its script, which was edited while the run read it, and a second ECO run with the
larger-size step (xfer_final_7b) was stopped. The last whole sign-off run of `hn_xfer` is still that of xfer_final_6, with
the detailed route bounded to two passes.

The top is built by `make` on the routed partitions' views (those of slice_final_6 and xfer_final_6) and
has its first routed database and GDS (top13, files of 278a134 with the route settings of aabfd57). Each
partition chain passes a register at the top at both ends, so that no scan crossing of the die has to fit
in one cycle (763c71a), and the L3 queues' ports take the output entries' address from a copy of their
own, which placement puts near the south-edge pins (278a134). Placement repair ended at +5.0 ps, the tree
at +3.4 ps, the global route without overflow, and the detailed route without violations after 12 passes.
Its whole sign-off run had not ended when these figures were written. Of the groups that had reported,
gate-level simulation, equivalence, routing, mutants and the SDC and exception checks pass; setup is met but for
`l3_cmd_valid` (-5.6 ps), hold misses by 24.5 ps at FF on 174 endpoints, 109 pins are over the slew limit
and 72 clock pins over the clock slew limit at TT, and power and IR drop stopped on bracketed net names that the scan stitch no longer makes
(261b8bd). Flat timing of the assembly (`make flat-timing` on top13, slice_final_9 and xfer_final_6) reads
setup -56.4 ps and hold -27.1 ps, the worst of both inside `hn_xfer`, 646.1 ps of insertion and 212.0 ps of
skew. Every open item is listed with its figure in `signoff/pending`.

The RTL is frozen at the RTL of commit d450fad. A later RTL change needs a reason from a report, a review
or a failing test, named in its commit. Five have been made since, all at the top: in `rtl/top/hn_l3_queue.sv`
two output entries (914751b, top_cts_4 missed by 168 ps), the replicated read select (8426d57,
top_route_1), a valid copy beside each select copy (5a0e5e1, top_trial10 missed the copies by 48.7 ps) and
the port's address copy (278a134, top11 missed `l3_wr_addr` by 113 ps); and the scan chain stages of
`rtl/top/hn_scan_stage.sv` (763c71a, top_trial10 missed `scan_out[4]` by 249 ps). The bench, coverage
(99.8% of lines, 99.3% of branches) and mutants (29 of 30, 19 of 20 in control) pass on 278a134.

Closed: the function targets, coverage, mutants at both levels, the channel widths, the die shape, the
placed utilisations, in the slice setup, hold, port-register skew, routing, DRC, LVS and IR drop, and the
detailed route of `hn_xfer`. Open: one slew in the slice, setup, hold, slews and DRC of `hn_xfer` at
sign-off, the top's detailed route and everything after it (GDS, sign-off, skew and insertion across both
levels, flat timing, bus figures, the top's scan shift), utilisation after hold repair, the assembly's
SLVT share and IR drop, and the cell estimate.

Layout pictures in `runs/`: `libby_hn_final.png` (top13 routed), `libby_hn_top13_grt.png` (top13 after global route), `hn_xfer_route.png` (xfer_final_7, detailed route without violations), `hn_xfer_final.png` (xfer_final_6),
`hn_tag_slice_final.png` (slice_final_9),
`libby_hn_trial10_cts.png` (top_trial10 after its tree, trial views),
`hn_tag_slice_congestion.png` (global route of slice_final_1), `hn_xfer_grt.png` (global route of
xfer_final_2), `hn_xfer_place.png` (xfer_place_4), `libby_hn_cts.png` (top_cts_4, the deeper bands) and
`hn_tag_slice_place.png` (slice_place_5).

| Target | Specification | Measured | Run | Commit | Status |
|---|---|---|---|---|---|
| tag-check hit latency | at most 9 cycles | 9 | bench workload runs in slice_final_6, xfer_final_6 and `signoff --only bench` | db8003d, 5a0e5e1 | met |
| requests per cycle | 1.0 | 1.000 | bench workload, L3 latency 16 and 8 | a69e612 | met |
| mesh to L3, L3 to mesh | 54.4 GB/s each | 54.42 and 54.42 | bench workload | a69e612 | met |
| snoop merges into one entry | one per cycle | 1.000 | bench `test=snoop` | a69e612 | met |
| setup at SS, clk 850 MHz | WNS 0 at sign-off | slice +7.6 ps (sign-off); hn_xfer -56.4 ps (sign-off, two route passes), -34.1 ps after the ECO stage on the full route (flow); top -5.6 ps (sign-off, `l3_cmd_valid`); assembly -56.4 ps (flat, inside hn_xfer) | slice_final_9; xfer_final_6, xfer_final_7; top13 | 0cba663; e080fca, f08d677; 278a134, aabfd57 | met in the slice, open |
| hold at FF | 0 | slice +4.9 ps (sign-off); hn_xfer -28.9 ps (sign-off), -2.9 ps after the ECO stage (flow); top -24.5 ps on 174 endpoints (sign-off); assembly -27.1 ps (flat) | slice_final_9; xfer_final_6, xfer_final_7; top13 | 0cba663; e080fca, f08d677; 278a134, aabfd57 | met in the slice, open |
| utilisation | 52% slice, 50% hn_xfer | 51.7% and 49.9% placed; 53.5% (slice) and 53.9% (hn_xfer) at sign-off | slice_final_1, xfer_final_2, slice_final_9, xfer_final_6 | 8483d64, 14160c0, 0cba663, e080fca | met placed, open after the tree |
| channels between partitions | at most 12 um | 4.5 um between slices, 11.4 um beside hn_xfer | top_cts_4 | f18dce5 | met |
| die shape | about 1.5 wide for tall | 433.3 x 288.9 um, 1.50 | top13 (routed) | 278a134 | met |
| clock skew, insertion delay | 100 ps, 595 ps across both levels | 212.0 ps, 646.1 ps from the corner pin at SS (flat timing of the assembly) | top13 with slice_final_9 and xfer_final_6 | 278a134, aabfd57 | open |
| SLVT share | at most 28% of cells | slice 8.1%, hn_xfer 9.9% placed, top 5.5% placed | slice_final_1, xfer_cts_1 (placement), top_place_2 | edb6052, f80dfcf | open (assembly not measured) |
| static IR drop | 3% per rail (2.0% top, 1.0% partition) | slice 0.38%, hn_xfer 0.15% | slice_final_9, xfer_final_6 (sign-off) | 0cba663, e080fca | open (top not routed) |
| DRC, LVS | clean | slice: DRC and LVS pass, no router violation; hn_xfer: no router violation after 19 passes (flow), 281 shorts and 581 DRC markers at its last sign-off (two passes); top: no router violation after 12 passes (flow), DRC and LVS not yet reported | slice_final_9; xfer_final_7, xfer_final_6; top13 | 0cba663; f08d677, e080fca; aabfd57 | met in the slice, open |
| line and branch coverage | 90% | top 99.8%, 99.3%; slice 100%, 99.1%; hn_xfer 100%, 99.5% | `signoff --only coverage`; slice_final_9, xfer_final_6 | 278a134; 0cba663; e080fca | met |
| mutants caught | 85% (26 of 30), 70% in control | top 29 of 30, 19 of 20; slice 100%, 90% in control; hn_xfer 93.3%, 95% | `signoff --only mutants`; slice_final_9, xfer_final_6 | 278a134; 0cba663; e080fca | met |
| scan chains flushed | every chain | top: all 7 chains of its final netlist intact (9,825, 140, 4 x 4,995 and 12,145 flops, partitions modelled by their traced chains); slice 4,993 flops on its final netlist (slice_final_5); hn_xfer 12,143 flops placed, its final netlist not flushed to the end | `make scan-shift` | top13; 81d41e8; 14160c0 | open (hn_xfer) |
| no unknown control output after reset | none | none of 16 in 588 cycles | `make four-state` | 5a0e5e1 | met |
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
| `make synth`, `place`, `cts`, `route`, `eco`, `final`, `views` with `LEVEL=...` | one level (`hn_tag_slice`, `hn_xfer`, `libby_hn`) up to that stage in `build/LEVEL/`; `eco` times the routed database on its extracted wires, gives the cells of paths under the setup margin (`ECO_SETUP_MARGIN`, 5 ps) a faster and those under the hold margin a slower threshold flavour of the same footprint, so that no wire changes, and gives the drivers of pins over the slew limit a faster flavour; `views` writes a partition's LEF and its slow, fast and typical Liberty, one corner a session |
| `make signoff` | every level from a clean checkout to GDS and views, partitions first, `signoff run` of each level whole, then `make checks` (hours, outside CI) |
| `make model` | the Murphi models (outside CI) |

`make ci` took 14.0 minutes in a clean clone of cea4b0c on this machine with an empty HOME, beside flow
runs on twelve threads.

`build/` may be a link to a cache folder. Each stage is keyed by the content of its inputs, so a new
checkout rebuilds only what changed. Hook scripts take their stage from their name (`clock_*.tcl` for the
clock tree, `route_*.tcl`, `eco_*.tcl`, `final_*.tcl`), and `flow/LEVEL/finish.mk` holds the settings from the clock tree
on, so a change there restarts at the clock tree.
