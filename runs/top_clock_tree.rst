Top level, clock tree
=====================

The top's clock tree was developed on the placement of the top with the earlier partition views, those
written from the placed, unrouted partitions (run top_place_4). Those views have no clock tree inside, so
their clock pins were given a clock tree path of 230 to 270 ps (250 ps mean) at SS in a copy of the views
for these runs. All latencies below are the late arrival of the rising edge at SS, from placement
parasitics, and every register and clock gate is a sink of ``clk`` or ``aclk`` at the top.

The stock tree
--------------

The tree builder puts the partitions, which have an insertion delay, and the 157 clock gates, which are
not sinks, on one tree of macros, and forks a second tree for the two ungated registers. It then balances
the trees with delay buffers::

   [INFO CTS-0011]  Clock net "clk" for macros has 162 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2 sinks.
   [INFO CTS-0036]  inserted 205 delay buffers

The root tree ran from the corner pin to the centre of the die and spread from there over 444 x 268 um::

   [INFO CTS-0098] Clock net "clk"
   [INFO CTS-0099]  Sinks 159
   [INFO CTS-0101]  Average sink wire length 638.92 um
   [INFO CTS-0102]  Path depth 7 - 7

It reached the clock gates at 406 to 673 ps. The write queue's seven slot gates each clock 578 registers
that the placer spread along the channel between ``u_slice1`` and ``u_xfer`` from the south band to the
north band, so each of their trees alone spread over 240 ps. The top's registers came out at 553 to 894 ps
and the partitions' pins at 1,089 to 1,136 ps, so the partitions' registers were 600 ps late. Without the
partitions, and without the balancing, the registers still spread from 363 to 861 ps.

The trunk
---------

The top therefore lays its own trunk and lets the tree builder build only below it. The trunk runs from the
corner east through the south band, north through the west strip, east through the north band and up the
two wide channels. Every clock gate goes to the tap of the nearest trunk node, and a gate whose registers
lie nearer to other nodes is cloned at each node that takes 16 or more of them. After the tree builder,
every clock gate with its registers, every ungated register and every partition with its registers is
delayed to the latest of them, with delay buffers in front of its own clock pin, and the delay that all
groups of a tap share goes in front of the tap.

The first trunk had LVT buffers every 60 um and padded every group alone. It balanced the groups within
12 ps, but at 638 ps and with 2,822 delay buffers, because the latest group, at the east end of the north
band, came 650 um of trunk after the corner. SLVT buffers every 100 um, which are faster per um at SS, and
the shared delay in front of the taps brought that to 557 ps and 827 delay buffers on the current
placement. The latest group was then ``u_slice3``, whose pin hung off the south trunk with the taps and the
channel risers.

The partitions now have a line of their own, with buffers every 80 um and no other load, and clock nets
are estimated on M5 and M6 by direction, the layers that the trunk takes, instead of on M5 alone.

.. list-table::
   :header-rows: 1

   * - Tree
     - Latest group before balancing (ps)
     - ``u_slice3`` pin (ps)
     - Groups after balancing (ps)
     - Delay buffers
   * - stock
     -
     - 1,136
     - 553 to 894 (registers)
     - 205
   * - trunk, LVT every 60 um
     - 638.5
     -
     - 627 to 649
     - 2,822
   * - trunk, SLVT every 100 um, shared delay
     - 557.6
     - 307.6
     - 546 to 571
     - 827
   * - with the partition line
     - 529.9
     - 245.3
     -
     -
   * - and the M5 and M6 estimate
     - 509.9
     - 222.3
     - 498 to 522
     - 695

Scan enable in the flow
-----------------------

The flow leaves ``scan_en`` free in the functional mode so that the shift paths get hold repair, and it
then timed the enable against one period of 1,176 ps across the die and into every partition. Placement
repair spent most of its time there (run top_place_2). The flow's constraints now give paths from
``scan_en`` four cycles of ``clk`` and two of ``aclk``, which sign-off never reads, since it holds the
enable in each mode. The first form of that exception moved the hold check of the ``aclk`` registers to
the wrong edge, and placement repair strung 520 hold buffers onto ``scan_en`` (run top_place_3)::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_ctl_axi.write_addr[2]$_DFF_P_
   -2801.7   slack (VIOLATED)

With ``-end`` on the hold multiplier, per clock, placement repair took 6 minutes instead of 8 and left
setup at -48.8 ps on 3 endpoints (run top_place_4).

Placement before the tree
-------------------------

A copy of the views from the placed partitions made placement insert 8,591 hold buffers (run top_place_4).
The views of the partitions' clock-tree databases show why those views mislead: with ideal clocks the
timer subtracts a partition's clock tree path from its model's arcs, so it takes the partition's registers
at the ideal edge like the top's, and placement found only 496 hold endpoints to repair (run top_cts_1).
With the tree built and clocks propagated, the arcs count from the pin and include the partition's own
latency, so the partition's pin must lead the top's registers by that latency, as the balancing does.

On the partitions' own trees
----------------------------

Run top_cts_1 took views written from the partitions' clock-tree databases (placement parasitics), with
the outline of ``hn_xfer`` at 104.76 um. Their clock pins give these clock tree paths at SS::

   hn_tag_slice   min_clock_tree_path 103.6 ps   max_clock_tree_path 258.3 ps
   hn_xfer        min_clock_tree_path 139.0 ps   max_clock_tree_path 417.8 ps

and the tree came out as::

   [INFO FLW-0945] clk trunk: 20 nodes, 16 taps, 5 partition branches.
   [INFO FLW-0946] 110 delay buffers in front of taps and at aclk's root.
   [INFO FLW-0947] 245 clock groups within 12 ps of 497.4 ps, 625 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 485.5 to 507.8 ps.
   [INFO FLW-0949] u_slice3: clock pin at 311.9 ps, registers at 492.8 ps.
   [INFO FLW-0949] u_xfer: clock pin at 214.5 ps, registers at 492.9 ps.

The top's own registers are clocked at 497 ps on the mean and at 518 ps at the latest. The slices'
registers come at 411 to 572 ps and those of ``hn_xfer`` at 354 to 632 ps, so the insertion delay from the
corner pin is 632 ps against the specification's 595 ps, and the skew across both levels is 279 ps
against 100 ps. Both are set by the spread of ``hn_xfer``'s own tree, 279 ps between its earliest and
latest clock tree path. The top can move each partition's registers as a whole, not narrow their spread.

At FF the delay buffers shrink more than the SLVT trunk and its wires, so the groups that were balanced
within 22 ps at SS spread over 51 ps at FF (237.6 to 288.6 ps). The top's two scan chains step between
groups at almost every flop, and the worst hold slack before repair was -72.6 ps, with 3,312 endpoints
under the margin of 15 ps. Repair stopped at the default limit of buffers::

   [INFO RSZ-0046] Found 9573 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9599 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The repair after the tree now allows buffers up to half the instance count. Run top_cts_2 repeated
top_cts_1 with that limit, on a placement that met setup within 1.4 ps with ideal clocks::

   [INFO RSZ-0046] Found 9553 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 17235 hold buffers.

   worst slack max -67.2
   tns max -359.5
   worst slack min -7.5

   scan_out[5] (output)                 1170.52 1237.68  -67.16 (VIOLATED)
   scan_out[6] (output)                 1170.52 1230.99  -60.47 (VIOLATED)
   u_write_queue.u_out_data_gate.u_icg_clone_0/ENA (ICGx1_ASAP7_75t_R) 1416.17 1475.72  -59.55 (VIOLATED)

These are the flow's figures, with ``scan_en`` free and placement parasitics. The scan outputs of the
slices' chains leave the top through no register of its own, so their budget of 470 ps falls on a path
that starts inside the slice. The clones of the write queue's output gate stand at their registers, far
from the register that drives their enable, and their enables miss by up to 60 ps. 17,235 hold buffers
are over a third of the top's cells, most of them on the scan chains that cross between clock groups.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_cts_1
     - top_cts_2
   * - setup WNS / TNS at SS, placed, ideal clocks (ps)
     - -1.7 / -1.9
     - -1.4 / -1.6
   * - clock groups at SS after balancing (ps)
     - 485.5 to 507.8
     - 483.9 to 507.2
   * - delay buffers in the tree
     - 735
     - 733
   * - hold buffers after the tree
     - 9,599, stopped at the limit
     - 17,235
   * - setup WNS / TNS after the tree (ps)
     - not reached
     - -67.2 / -359.5
   * - hold WNS after the tree (ps)
     - not reached
     - -7.5

Open: a balance that holds at FF as well as at SS (delay cells that track the trunk, or fewer groups
padded), scan chains ordered within clock groups, and the enables of cloned gates. Not checked in these
runs: any routing and the signed-off corners with extracted parasitics.
