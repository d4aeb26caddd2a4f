Partition clock trees balanced by group
=======================================

Flat timing of top13 read 225.0 ps of skew and 645.6 ps of insertion delay, and each partition's own
sinks spread over 163 to 186 ps. The trees of both partitions were therefore measured group by group on
their tree databases and built again. A group is a clock gate with the registers below it, the ungated
registers of one leaf net, or an SRAM. All figures are rising-edge arrivals at SS from the partition's
clock pin, on placement parasitics, from ``reports/clock_groups_before.rpt`` and
``clock_groups_after.rpt`` of each run. The runs restart from the placement of the files of bb7b2ef and
differ only in the tree stage, on four threads (slice_cts_4 on eight, as the tree stage of slice_final_13, a rebuild of bb7b2ef that equals slice_final_12).

What the tree looked like
-------------------------

slice_cts_4 is the slice's tree as built until now (the flow of bb7b2ef). Its group means spread from
326.9 to 453.5 ps and the SRAM clock pins from 285.5 to 374.1 ps. Within a group the registers lie within
17 ps, so the spread is between groups. The latest groups, the write buffer's header and memory gates, hang
behind a chain of four delay buffers that the tree builder's latency balancing put into the south branch
(152 ps), on its own delay estimate::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 23 delay buffers
   u_write_buffer.gen_entry\[1\].u_header_gate.u_icg
     delaybuf_13_clk BUFx8_ASAP7_75t_L in=296.6 out=342.2
     clkbuf_3_3_0_clk BUFx12f_ASAP7_75t_L in=267.0 out=294.5
     delaybuf_20_clk BUFx8_ASAP7_75t_L in=223.0 out=264.3
     delaybuf_21_clk BUFx8_ASAP7_75t_L in=185.3 out=221.6
     delaybuf_22_clk BUFx8_ASAP7_75t_L in=155.6 out=184.7

A delay buffer derate of 0 did not stop that balancing, so the new step takes the tree builder's delay
buffers out. Without them (slice_cts_5) the groups still spread from 227.2 to 374.7 ps, since the gates
sit at depths of the upper tree from 200 to 257 ps and their own trees take 100 to 160 ps.

Changes, one run each
---------------------

- slice_cts_5: every group delayed to the latest by BUFx2 buffers in front of its own clock pin, SRAMs
  45 ps ahead of the registers.
- slice_cts_6: clock gates as ICGx2 in LVT (19.2 ps against 26.2 ps on the same trees) and a BUFx12f at
  the clock pin. The tree builder moved that buffer to the middle of the sinks, 130 um from the pin.
- slice_cts_7: the pin buffer fixed in place, SRAMs 30 ps ahead. The clock had reached the tree's first buffer, at the end of the pin's wire, at 64.7 ps.
- slice_cts_8: BUFx12f as the only tree buffer, since the tree builder's BUFx8 stages took 40 to 49 ps
  against 28 ps for a BUFx12f, and gates later than the ninetieth percentile by 12 ps lifted a tree
  level before balancing. The tree builder's nets are named with ``-clk_nets`` from the pin buffer.
- xfer_cts_4 to xfer_cts_6: the same steps on ``hn_xfer``. Its step that delays clock gates behind late
  enables found none to delay in each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Groups before balancing
     - Registers after
     - SRAM pins after
     - Delay buffers
     - Hold buffers
   * - slice_cts_4
     - 326.9 to 453.5 (group means)
     - 326.1 to 455.0
     - 285.5 to 374.1
     - 23 (tree builder)
     - 1,016
   * - slice_cts_5
     - 227.2 to 374.7
     - 363.7 to 381.2
     - 319.6 to 350.3
     - 283
     - 1,097
   * - slice_cts_6
     - 234.3 to 371.5
     - 359.8 to 382.1
     - 322.7 to 345.3
     - 246
     - 1,031
   * - slice_cts_7
     - 207.6 to 344.8
     - 332.8 to 355.4
     - 306.5 to 335.3
     - 249
     - 1,049
   * - slice_cts_8
     - 192.6 to 324.0
     - 300.9 to 319.5
     - 281.0 to 301.7
     - 196 (8 gates lifted)
     - 898
   * - xfer_cts_4
     - 251.6 to 399.0
     - 387.0 to 410.1
     - 359.5 to 370.1
     - 1,119
     - 4,791
   * - xfer_cts_5
     - 251.6 to 399.0
     - 373.5 to 396.0
     - 349.7 to 356.7
     - 831 (4 gates lifted)
     - 1,095
   * - xfer_cts_6
     - 232.7 to 395.5
     - 338.2 to 364.7
     - 332.4 to 339.2
     - 741 (2 gates lifted)
     - 5,257

The SRAM columns give the pins' own arrival, which is the lead (45 ps in slice_cts_5 and slice_cts_6,
30 ps after) below the figure that the step balances. With the constraints read again after the tree,
slice_cts_8 meets setup by 13.9 ps and hold by 3.7 ps, and xfer_cts_6 by 4.7 ps and 2.3 ps, on placement
parasitics.

The hold buffers of ``hn_xfer`` did not follow the balance: the repair printed 4,791, 1,095 and 5,257
over three runs whose groups all lie within 26 ps. In xfer_cts_6, 1,284 of them drive the input buffers of ports, whose budgets
give a minimum input delay of 0 at the registers' mean clock arrival, 1,242 pad functional D inputs and 714
scan inputs. The column gives the repair's printed count, which can cover only its last pass (xfer_final_10 in
runs/xfer_route.rst), so xfer_cts_5's 1,095 is probably such a count; its database was not counted. These two partitions' steps went into the flow
(ad6331e) and were then built to the end as slice_final_14 and xfer_final_10.
