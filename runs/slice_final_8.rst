Tag slice with new chain ends and both gate lifts
================================================

slice_final_8 rebuilt the slice from its clock tree on the files of d846de7, the first routed build with
all three changes that slice_final_6 called for: repairs 10% under the slew limits, chains that start and
end at the flops nearest their ports (e98e489), and the clock gate lift that also finds the registers of
output paths (d846de7). slice_final_7 had the same files but stopped in its fill step.

The lift moved eight gates in two rounds, among them the flush and control gates that sign-off had read
late::

   [INFO FLW-0965] 421 registers and clock gates on port paths.
   [INFO FLW-0961] u_control.u_flush_gate.u_icg lifted above delaybuf_13_clk: registers 96.9 to 96.9 ps after the mean of 339.2, 69.7 ps earlier.
   [INFO FLW-0962] Round 0: 5 clock gates lifted.
   [INFO FLW-0962] Round 1: 3 clock gates lifted.

The tree took 1,016 hold buffers, global route ended without overflow at +1.0 ps of setup and +5.0 ps of
hold, and the detailed router left 8,201, 1,175, 800, 52, 12, 12, 5 and 0 violations in about 1 h 20 min
on seven threads, beside two other runs. The ECO stage ended at +7.6 ps of setup and -0.55 ps of hold.

Its whole sign-off run (``signoff run signoff/hn_tag_slice.toml --record``) gave SIGNOFF FAIL with 24 groups
passing, now with the port-register skew (26.5 ps against 58.8) and ``scan_out`` among them::

   fail hold/func/FF: -0.000552 ns (at least 0), u_write_buffer.gen_entry[2].gen_way[1].block[40]$_DFF_P_/QN to u_write_buffer.gen_entry[1].gen_way[3].block[21]$_DFF_P_/SI; 2 of 10511 endpoints miss, by 0.000719 ns in all
   fail slew/func/SS: 1 pins over; worst u_message_queue.u_output_gate.u_icg/ENA 0.3299 ns (at most 0.32)

The hold misses are scan links through two hold buffers. The ECO stage had passed over every register,
because its test for clock-tree cells took any cell with a clock net on one of its pins, and it would
not give a scan flop another flavour, since synthesis may not use scan flops at all. Both were changed
(0cba663): a cell is taken as part of the tree only when it drives a clock net, and a cell keeps the right
to its own kind. On the routed database of slice_final_8 the stage then made 155 swaps and ended at +7.6
ps of setup and +4.9 ps of hold, against 64 swaps and -0.55 ps.

slice_final_9 ran the ECO stage again on the same routed database with those changes (files of 0cba663),
and its whole sign-off run passed hold (+4.9 ps at FF) and every other group but one::

   fail pending/hold/func/FF: nothing fails under the pending row hn_tag_slice:slack:hold/func/FF: remove the row
   fail slew/func/SS: 1 pins over; worst u_message_queue.u_output_gate.u_icg/ENA 0.3299 ns (at most 0.32)

The enable of ``u_message_queue.u_output_gate`` is driven by an INVx1 that is already SLVT, so no threshold
swap can help. Timed on the routed database, an INVx2 in its place reads 240.3 ps. An ECO step was
then added that gives such a driver the next larger size (ce8b86d): the fillers are taken out, the cell is
legalised with every other cell held, its nets lose their wires, and an incremental global route and a
detailed route follow before the fillers go back. In slice_final_10 it resized the inverter and left no
slew over the limit in the flow's timing, but the detailed route that followed worked over the whole slice
and did not converge::

   [INFO FLW-0973] 1 cells resized on slew, 0 pins still over their limit.
   [INFO DRT-0199]   Number of violations = 511.
   [INFO DRT-0199]   Number of violations = 508.

Each pass took about 25 minutes on four threads. The run was stopped and the step taken out again
(cac487f), so the ECO stage is again that of slice_final_9, and this slew stays open. Why a route that was
clean before the resize came back with 511 violations after its first pass was not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_6
     - slice_final_8
     - slice_final_9
   * - setup WNS at SS (sign-off)
     - -11.2 ps (``scan_out``)
     - +7.6 ps
     - +7.6 ps
   * - hold WNS at FF (sign-off)
     - -0.4 ps
     - -0.55 ps (2 endpoints)
     - +4.9 ps
   * - port-register skew at SS
     - 72.6 ps, 2 of 413 over
     - 26.5 ps
     - 26.5 ps
   * - slew misses
     - 1 (325.8 ps)
     - 1 (329.9 ps)
     - 1 (329.9 ps)
   * - static IR drop
     - 0.39%
     - 0.38%
     - 0.38%
   * - utilisation, cell area
     - 53.4%, 3,470 um2
     - 53.5%, 3,486 um2
     - 53.5%, 3,486 um2
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
     - pass, pass, 0
   * - groups passed
     - 24
     - 24
     - 25, and slack failed only on two open rows that no longer failed
