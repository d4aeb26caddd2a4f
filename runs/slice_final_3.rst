Tag slice, route with the scan chains in clock order
====================================================

The slice was taken from its placement through the clock step of 14160c0, which relinks the scan chain in
clock order after the tree, to GDS and views (run slice_final_3, flow files unchanged since f8e9f5c). The
whole sign-off command then ran on it with ``--record``, from a checkout of a69e612, whose bench has the
tests added for the slice's surviving mutants.

The clock step relinked 4,683 of the chain's 4,992 links and took 1,132 hold buffers, and global route 46
more. Detailed routing ran on six threads for 1 h 57 min, from 6,070 violations after the first pass to
none after the fourth::

   [INFO FLW-0940] Chain scan_in to scan_out: 4993 flops in clock order, 4683 of 4992 links changed.
   [INFO RSZ-0032] Inserted 1132 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

Sign-off passes 25 groups, among them drc, lvs, ir, gatesim, equivalence, coverage and mutants. Setup and
one port register miss::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.032532 ns (at least 0), u_write_merge_queue.head_select[2]$_SDFFE_PP0P_/QN to
         u_tracker_queue.gen_slot[2].u_gate.u_icg/ENA; 2 of 10511 endpoints miss, by 0.04204 ns in all
   OPEN  clocks       9 of 10 items passed
         fail port_skew/func/SS/clk: 0.064274 ns (at most 0.0588), u_control.flush_busy$_SDFF_PP0_/CLK at 0.3636,
         mean 0.2994; 1 of 413 port registers over
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL hn_tag_slice (not signed off): 25 passed; failed: slack; open: clocks

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_2
     - slice_final_3
   * - setup WNS at SS
     - +4.0 ps
     - -32.5 ps (2 endpoints, both tracker-queue gate enables)
   * - hold WNS at FF
     - +0.8 ps
     - +0.4 ps
   * - router violations
     - 0
     - 0
   * - static IR drop, VDD and VSS
     - 0.27%, 0.33%
     - 0.27%, 0.31%
   * - worst port register from the mean clock
     - 63.6 ps
     - 64.3 ps
   * - mutants caught, all and control
     - not run
     - 30 of 30, 18 of 20
   * - coverage, lines and branches
     - not run
     - 100%, 99.1%
   * - utilization, final
     - 55.0%
     - 54%

The setup miss is the same path as in slice_final_1: the write-merge queue's head select feeds the enables
of the tracker queue's slot gates, whose clock comes a gate tree earlier than the registers'. It is to be
mended by a scripted ECO on the routed database. ``u_control.flush_busy`` again sits 64 ps after the mean
arrival at SS, and within the bound at TT and FF.

The two control mutants left (104 and 111) change only how long a flush takes, which the specification
does not bound: 104 makes each walk step take four cycles instead of three, and 111 lets a held write
merge be offered every cycle, which only delays the flush until its fill arrives.

runs/hn_tag_slice_final.png shows this database.
