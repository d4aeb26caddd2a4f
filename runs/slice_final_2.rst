Tag slice, second route to GDS
==============================

The slice was rebuilt from synthesis with the files of edb6052, which end the partition straps at the core
edge and stand stacked SRAMs one row apart, and taken to GDS and views (run slice_final_2). Its clock step is
that of edb6052, before the scan chains were put in clock order. Sign-off ran its layout and timing checks
only (routing, drc, lvs, slack, clocks, electrical, ir), into build/signoff/slice_final_2.

Detailed routing ended with no violation. The four M4 markers of slice_final_1 between abutting SRAMs are
gone, and setup and hold are met at every corner::

   PASS  drc          3 of 3 items passed, 671 s
   PASS  lvs          7 of 7 items passed, 138 s
   PASS  ir           2 of 2 items passed, 680 s
   setup/func/SS pass 0.004009 ns, u_write_merge_queue.head_select[0] to u_tracker_queue.gen_slot[2].u_gate.u_icg/ENA
   hold/func/FF pass 0.000818 ns, u_tag_compare.stage2_operation[104] to u_miss_table.gen_entry[1].tag[1]/SI
   fail port_skew/func/SS/clk: 0.063582 ns (at most 0.0588), u_control.flush_busy$_SDFF_PP0_/CLK at 0.3612, mean 0.2976

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_1
     - slice_final_2
   * - setup WNS at SS
     - -24.6 ps
     - +4.0 ps
   * - hold WNS at FF
     - -4.6 ps
     - +0.8 ps
   * - router violations
     - 4
     - 0
   * - static IR drop, VDD and VSS
     - 0.33%, 0.30%
     - 0.27%, 0.33%
   * - worst port register from the mean clock
     - 59.9 ps
     - 63.6 ps
   * - utilization, final
     - 54.7%
     - 55.0%

The one port register beyond the 58.8 ps bound is ``u_control.flush_busy``, clocked 63.6 ps after the mean
arrival at SS; at TT and FF every port register is within it. The function, equivalence, crossing and power
checks were not run on this database, and the scan order of 14160c0 is not in it, so the slice is to be
routed again on the current files.

The picture runs/hn_tag_slice_final.png shows this database; the one of slice_final_1 it replaces was
not kept.
