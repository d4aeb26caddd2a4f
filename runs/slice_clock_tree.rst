Tag slice, clock tree and route
===============================

The slice was built again from synthesis on the current RTL and taken through the stages after
placement (run slice_final_1). Its placement equals that of slice_place_5: 51.7% utilization and +73.0 ps
of setup slack at SS. The clock tree stage stopped twice before it passed.

What the tools reported
-----------------------

The first attempt (slice_cts_1) hung the SRAM clock pins on gated leaf nets and ran out of buffers in
the hold repair::

   [INFO FLW-0921] gen_memory\[0\].u_memory_sram.u_macro clocked from
     clknet_3_0__leaf_u_write_buffer.gen_entry\[0\].gen_way\[0\].memory_clk, 58.404 um away.
   [INFO RSZ-0046] Found 4800 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4331 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The second attempt (slice_cts_2) attached the SRAMs correctly and stopped the same way, with 4,543
endpoints under the hold margin of 15 ps.

Diagnosis and fixes
-------------------

Every register of the slice is behind one of its 79 clock gates, so every leaf net of the tree is gated.
The attach step took a register's leaf net as ungated when its driver was a tree buffer, and so put each
SRAM on a gated branch, such as the write buffer's way 0 data clock. That SRAM would have stopped whenever
the write buffer's entry was idle. The step now follows each candidate net up through the tree buffers
and takes only a net that reaches the SRAM's own clock port without a gate, which in the slice is the
clock input of a gate.

The hold slack at the scan inputs before repair, with the SRAMs attached correctly, was:

.. list-table::
   :header-rows: 1

   * - Hold slack at SI
     - Pins
   * - below -5 ps
     - 174
   * - -5 to 0 ps
     - 288
   * - 0 to 5 ps
     - 1,973
   * - 5 to 15 ps
     - 1,504
   * - 15 ps and more
     - 1,054

Most shift paths run from a register's QN straight to the next register's SI on the same gated branch,
with a few picoseconds of slack. At a margin of 15 ps each of them needs a buffer, which is more than the
resizer's limit of a fifth of the instances. The flow now repairs hold to a margin of 5 ps, with a limit
of 40% of the instances.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_cts_1
     - slice_cts_2
     - slice_final_1
   * - SRAM clock nets
     - gated leaves
     - clock gate inputs
     - clock gate inputs
   * - hold margin
     - 15 ps
     - 15 ps
     - 5 ps
   * - endpoints under the margin
     - 4,800
     - 4,543
     - 2,804
   * - hold buffers
     - 4,331, stopped
     - 4,332, stopped
     - 3,236

The tree
--------

At the clock tree stage the registers' clock arrival ranged as follows, from the ``clk`` pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register (ps)
     - Latest register (ps)
     - Mean (ps)
     - SRAM clock pins (ps)
   * - SS
     - 300.7
     - 401.0
     - 342.8
     - 233.2 to 301.5
   * - FF
     - 174.1
     - 242.1
     - 197.8
     - 136.8 to 189.9

The spread of 100 ps at SS comes from the gates' own delay (34 to 84 ps, from ``ICGx1`` driving its
subtree) and from the delay buffers with which the tree builder pads the branches of small gates. The
SRAMs sit at the level of the gates, ahead of the registers, which keeps the hold of their inputs
(50 ps in the kit's model) to a few buffers.

Route and sign-off
------------------

The global route after the tree had no overflow (its congestion map by layer is
``runs/hn_tag_slice_congestion.png``), and its repair left setup at +1.1 ps at SS with hold at the
margin::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              277147         64518           23.28%             0 /  0 /  0
   M3              384981        159165           41.34%             0 /  0 /  0
   M4              292620         32178           11.00%             0 /  0 /  0
   M5              283467         46229           16.31%             0 /  0 /  0
   Total          1238215        302090           24.40%             0 /  0 /  0

Detailed routing took 2 hours 46 minutes on 6 threads. Its first iteration left 8,161 markers and the
fifth 57, of which 45 were spacing markers between north edge pins and the ends of the M5 straps below
them. Those cleared by the 30th iteration. The last 4 markers are M4 spacing between the lowest pin of
each upper SRAM in a column and the blockage of the SRAM below it, which abut::

   violation type: Metal Spacing
     srcs: inst:gen_memory\[0\].u_memory_sram.u_macro net:gen_memory\[1\].u_memory_sram.read_data\[0\]
     bbox = (17.7760, 43.1040) - (17.8000, 43.1520) on Layer M4

Both are mended in the floorplan for the next run: the straps end at the core's edge, and the SRAMs of
a column stand a row apart.

The sign-off run on the final database reported::

   fail setup/func/SS: -0.024587 ns (at least 0), u_write_merge_queue.head_select[0]$_SDFFE_PP1P_/QN to
     u_tracker_queue.gen_slot[0].u_gate.u_icg/ENA; 22 of 10511 endpoints miss, by 0.221 ns in all
   fail hold/func/FF: -0.004565 ns (at least 0), u_tag_compare.stage2_operation[26]$_DFF_P_/QN to
     u_write_buffer.gen_entry[0].gen_way[2].block[26]$_DFF_P_/D; 16 of 10511 endpoints miss, by 0.03679 ns in all
   fail port_skew/func/SS/clk: 0.059926 ns (at most 0.0588), ... 1 of 413 port registers over
   fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt
   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 2 set aside)
   SIGNOFF FAIL hn_tag_slice (not signed off)

The remaining failures of that run are pending rows that nothing fails under any more: equivalence,
structure, crossings, placement, macros, grid, power, IR drop, DRC and LVS of the GDS, corners,
parasitics, slew and capacitance, and the constraint checks all passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_place_5 (placed)
     - slice_final_1 (final)
   * - setup WNS / TNS at SS
     - +73.0 ps / 0
     - -24.6 ps / -221 ps, 22 endpoints
   * - hold WNS at FF
     - not judged
     - -4.6 ps, 16 endpoints
   * - utilization
     - 51.7%
     - 54.7%
   * - standard cell area
     - 3,201 um2
     - 3,663 um2
   * - clock latency, mean at SS
     - ideal
     - 301.6 ps
   * - clock skew at SS
     - ideal
     - 106.7 ps
   * - router markers
     - not routed
     - 4
   * - static IR drop, power
     - not routed
     - 0.33%, 34.1 mW

The worst setup path ends at a clock gate's enable, whose clock comes from near the root of the tree,
as in ``hn_xfer``. The hold misses are a few picoseconds on paths that the flow had repaired to its
margin of 5 ps on estimated parasitics. Neither was mended by an ECO in this run. The mutant check is
independent of the layout: the bench, run for the slice's configuration, catches 24 of the 30 mutants of
the slice's RTL, against 85%.
