Tag slice, slew margin after the global route (slice_final_11)
==============================================================

slice_final_8 and slice_final_9 missed sign-off on one pin only: the enable of the message queue's output
clock gate, ``u_message_queue.u_output_gate.u_icg/ENA``, read 329.9 ps of slew at SS against 320, driven
by an INVx1 that the ECO stage could not make faster, since it was already SLVT. The flow's repair after
the global route aims 10% under the limits and had left that pin alone, so the flow's own estimate there
was under 288 ps. An ECO step that resized such drivers and routed their nets again re-routed the whole
slice and did not converge (slice_final_10, runs/slice_final_8.rst).

The repair after the global route now aims 20% under the limits (flow/hn_tag_slice/route_margins.tcl,
9c47636). Placement and its repairs are unchanged, so the run started from the saved tree stage of
slice_final_9's placement (``make views LEVEL=hn_tag_slice NUM_CORES=8`` at a commit whose slice files are those of 9c47636). The tree took
1,016 hold buffers. The repair after the global route found 3 slews at the new margin and put 6 buffers on
them, and its timing repair added 25 hold buffers::

   repair_design -verbose -slew_margin 20
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 6 buffers in 3 nets.

The detailed route converged in 7 passes on eight threads, beside two other runs (about 90 minutes). The
ECO stage read -9.8 ps of setup and -0.1 ps of hold on the extracted wires, and its 164 threshold swaps
left +11.4 ps and +5.0 ps with no pin over the slew limit::

   [INFO FLW-0972] 0 threshold swaps on slew, 0 pins still over their limit.
   worst slack max 11.36
   worst slack min 5.02

The whole sign-off run (``signoff run signoff/hn_tag_slice.toml --record -j 4``) took 23 minutes.
Every group passed but one, electrical, whose only failures were the two open rows of the old slew
(``nothing fails under the pending row``)::

   SIGNOFF FAIL hn_tag_slice (not signed off): 26 passed; failed: electrical

Those rows were removed from signoff/pending, and the whole run was made again on the same
database from a checkout with that change (``signoff run signoff/hn_tag_slice.toml --record -j 4``, 24
minutes, the same figures)::

   SIGNOFF PASS hn_tag_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The tag slice is signed off on slice_final_11 (files of 9c47636). The scan chain of the final netlist shifts intact (``make
scan-shift-hn_tag_slice``: 4,993 flops, 256 of 256 pattern bits).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slice_final_9
     - slice_final_11
   * - setup WNS at SS
     - +7.6 ps
     - +11.4 ps
   * - hold WNS at FF
     - +4.9 ps
     - +5.0 ps
   * - pins over the slew limit
     - 1 (329.9 ps)
     - none
   * - static IR drop
     - 0.38%
     - 0.38%
   * - cell area, power
     - 3,486 um2, 34.13 mW
     - 3,487 um2, 34.13 mW
   * - DRC (37 of 184 windows), LVS, routing
     - pass
     - pass

The top of this session (top14) was built on slice_final_9's views and GDS, which were copied into its
build folder before this run began; the slice's boundary views of the two runs were not compared.

The commits at which this run and its sign-off were made did not land, since the machine that held them
was replaced; their files stand in 9c47636 (the slice's flow) and in the signoff/pending of the commit
that carries this record.
