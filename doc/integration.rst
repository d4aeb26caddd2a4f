Integration notes
=================

``libby_hn`` is placed on the chip as one hard block, 32 times, once at each mesh stop beside its L3 slice.
Its north edge faces the mesh router, its south edge the L3 data array, and its west edge the control bus,
the resets and scan. ``clk`` comes from the chip's clock spine at the south-west corner. Inside, the four
tag slices and ``hn_xfer`` stand in one row between a north and a south band (Floorplan, Top level). The
block's signals use M2 to M7, and its supply mesh on M8 and M9 covers the whole die with the supply pins
on M9.

The pin positions below are read from the final database of run top16 (files of b08a911). The floorplan
scripts (``flow/libby_hn/outline.tcl``, ``flow/libby_hn/floorplan.tcl``, ``flow/lib/pins.tcl``) and the
port list of ``rtl/top/libby_hn.sv`` have not changed since, and each of the 2,738 port bits of the RTL has
one pin there, in the order that the scripts give.

The hand-off views of the top are the GDS with the partitions' layouts merged, the netlist and parasitics
of the final stage, and the constraints in ``constraints/libby_hn/`` (``func.sdc`` and ``shift.sdc``). The
block's abstract and timing models are written by ``make views LEVEL=libby_hn``, which has not yet been run
on a routed top.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 433.296 x 288.900 um, 1.500 times as wide as tall (top16)
   * - core
     - 1.08 um inside the die on every side
   * - signal layers
     - M2 to M7
   * - supply layers
     - M8 and M9 over the whole die, supply pins on M9, lower layers as in Floorplan, Top level, Power grid
   * - pin edges
     - north, south and west (none on the east edge)

Pins
----

Every signal pin is a rectangle at the die edge, 0.024 um wide and 0.192 um deep, on M5 along the north
and south edges and on M4 along the west edge. ``flow/lib/pins.tcl`` places the ports of a group in the
order given, each bus from bit 0 up, at a step of a whole number of two-track slots, centred in the span
that the floorplan script allows. The spans below are the centres of the first and last pin, in um from
the die's west edge (north and south) or south edge (west).

The floorplan document gives the spans that the script allows, for example 86.8 to 354.9 um for the mesh
port. With 1,444 pins in that span the step comes out at one two-track slot, so the mesh pins stand at
every other M5 track in the middle of it, mostly over ``u_xfer``, and not spread over it as the floorplan
document describes. The same holds for ``l3_cmd`` and ``l3_wr``. The tables give the placed positions.

North edge
~~~~~~~~~~

The mesh port takes the north edge at every other M5 track (0.096 um). West to east it carries
``mesh_link_up`` and then the seven channels in the order of the interface specification (Mesh port). Each
channel runs in the order of its table there, from its valid bit through its payload fields to its credit
wire. The router's pins must follow the same order from west to east, so that the 1,444 wires between the
two run straight.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - In, out
     - Span (um)
   * - ``mesh_link_up``
     - 1
     - 0, 1
     - 151.596
   * - ``mesh_req_in_``
     - 65
     - 64, 1
     - 151.692 to 157.836
   * - ``mesh_snp_in_``
     - 29
     - 28, 1
     - 157.932 to 160.620
   * - ``mesh_rsp_in_``
     - 73
     - 72, 1
     - 160.716 to 167.628
   * - ``mesh_dat_in_``
     - 572
     - 571, 1
     - 167.724 to 222.540
   * - ``mesh_req_out_``
     - 131
     - 1, 130
     - 222.636 to 235.116
   * - ``mesh_rsp_out_``
     - 31
     - 1, 30
     - 235.212 to 238.092
   * - ``mesh_dat_out_``
     - 542
     - 1, 541
     - 238.188 to 290.124

The port spans the east end of ``u_slice1`` (to 157.0 um), ``u_xfer`` (168.5 to 273.2 um) and the west
end of ``u_slice2`` (from 284.7 um).

South edge
~~~~~~~~~~

The L3 port takes the south edge on M5. The line read from the L3 enters under ``u_xfer`` beside its
``rd_`` pins, and the command and the line written leave under ``u_slice1``.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - In, out
     - Step (um)
     - Span (um)
     - Order
   * - ``l3_cmd_``
     - 51
     - 1, 50
     - 0.096
     - 97.788 to 102.588
     - ``valid``, ``ready``, ``addr``, ``entry``
   * - ``l3_wr_``
     - 572
     - 1, 571
     - 0.096
     - 102.684 to 157.500
     - ``addr``, ``flit``, ``ready``, ``valid``
   * - ``l3_rd_``
     - 540
     - 539, 1
     - 0.192
     - 169.116 to 272.604
     - ``valid``, ``ready``, ``entry``, ``snoops``, ``flit``

West edge
~~~~~~~~~

The west edge carries the clocks, the resets, scan and the control port on M4. ``clk`` stands alone at the
south-west corner. The rest follow it at every sixth M4 track (0.288 um).

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - In, out
     - Span (um)
     - Order
   * - ``clk``
     - 1
     - 1, 0
     - 2.076
     -
   * - ``aclk``, ``rst_n``, ``aresetn``
     - 3
     - 3, 0
     - 3.516 to 4.092
     - as listed
   * - ``scan_``
     - 15
     - 8, 7
     - 4.380 to 8.412
     - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
   * - ``ctl_``
     - 112
     - 71, 41
     - 8.700 to 40.668
     - the AW, W, B, AR and R channels, each by signal name (``ctl_awaddr``, ``ctl_awprot``,
       ``ctl_awready``, ``ctl_awvalid`` and so on)

Clocks
------

``clk`` enters at the west edge 2.076 um above the south-west corner. The top's trunk carries it from
there through the south band, the west strip and the north band to the partitions' clock pins and the top's
own clock gates (Floorplan, Top level, Clock). The insertion delay and skew of the specification count
from this pin to every register and SRAM clock pin of both levels, and neither is met yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Target
     - Run
   * - ``clk`` insertion delay at SS, corner pin to the latest register
     - 601.9 ps
     - 595 ps
     - flat timing of top16 with slice_final_15 and xfer_final_12
   * - ``clk`` skew at SS over both levels
     - 100.2 ps (501.7 to 601.9 ps)
     - 100 ps
     - flat timing of top16, as above
   * - mean ``clk`` arrival at the top's 2,626 port registers, SS, TT and FF
     - 506.0, 384.0 and 316.8 ps
     -
     - top16 sign-off
   * - mean ``aclk`` arrival at the top's 101 port registers, SS, TT and FF
     - 507.6, 364.9 and 281.7 ps
     -
     - top16 sign-off
   * - skew of the ``clk`` port registers, SS, TT and FF
     - 54.0, 63.4 and 70.6 ps
     - 58.8 ps
     - top16 sign-off

The port budgets count from the mean clock arrival at the block's port registers, not from the pin. The
registers of the router and of the L3 that face the block must therefore be clocked at that arrival, and
the chip's tree to them is balanced against the block's own insertion delay.

``aclk`` enters at 3.516 um on the west edge, beside ``clk``. It is ``clk`` divided by two outside the
block, with rising edges aligned at the two pins (libby-hn plan, Clocks and modes), and the paths between
the two domains are timed as synchronous. The constraints define both clocks at their pins with no offset
between them, so an offset between the two pins' edges is covered by no budget of the block. Inside, the
small tree of ``aclk`` is delayed at its root to the arrival of ``clk``'s groups, as the mean arrivals
above show. In scan shift both clocks run at 100 MHz with rising edges aligned.

Power
-----

The block takes VDD and VSS on its M9 straps, which are its supply pins, and the chip's bumps sit over
them. M8 crosses the die under M9, and M7 and M6 reach down to the partitions' M5 supply pins (Floorplan,
Top level, Power grid). The straps of top16 are:

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Straps
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - M9
     - VDD
     - 10, vertical
     - 1.6
     - x = 13.08 + 43.2k, k = 0 to 9
     - y = 1.071 to 287.829
   * - M9
     - VSS
     - 10, vertical
     - 1.6
     - x = 11.08 + 43.2k, k = 0 to 9
     - y = 1.071 to 287.829
   * - M8
     - VDD
     - 7, horizontal
     - 1.6
     - y = 13.08 + 43.2k, k = 0 to 6
     - x = 6.480 to 417.424
   * - M8
     - VSS
     - 7, horizontal
     - 1.6
     - y = 11.08 + 43.2k, k = 0 to 6
     - x = 5.808 to 416.752

The static drop analysis of sign-off feeds the block at modelled bumps, one on every M9 strap of a rail
every 43.2 um, each taken as a point at its centre (``signoff/libby_hn.toml``, ``[power]``). Its figures
hold only for a bump map that feeds at least these points.

.. list-table::
   :header-rows: 1

   * - Net
     - Feed points
     - Place (um)
   * - VDD
     - 70
     - every VDD strap at y = 21.6 + 43.2k, k = 0 to 6
   * - VSS
     - 60
     - every VSS strap at y = 43.2k, k = 1 to 6

The block draws 147.9 mW at TT in the bench's workload at an L3 latency of 16 cycles, 137.1 mW of it in the
five partitions as their timing models give it (top16 sign-off). The specification's static drop of 3% per
rail is shared out as 2.0% for the top and 1.0% for each partition. The partitions meet their share alone
(0.38% in slice_final_11, 0.15% in xfer_final_7). The top does not meet its own, since top16 reads 22.3%
on VDD and 17.6% on VSS, worst at the supply pins of ``u_slice3`` (see Open items).

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Active
     - Synchroniser
   * - ``rst_n``
     - ``clk``
     - low
     - ``u_reset_sync``, two stages
   * - ``aresetn``
     - ``aclk``
     - low
     - ``u_areset_sync``, two stages

Either pin may change at any time relative to its clock. Each passes two flip-flops of its own clock, which
are left out of the scan chains, and the logic behind it is reset synchronously. A reset therefore takes
effect at the second rising edge of its clock after the pin falls and ends at the second after it rises,
and both clocks must run while a reset is asserted. The reset of ``rst_n`` is in effect for at least two
``clk`` edges, so a pin that is low at one rising edge only ends its reset at the third after it rises.
No port accepts a transfer while the logic behind it is in reset.

At power-up the sequence is:

#. Both clocks run, with ``aclk`` aligned to ``clk``, and ``scan_en`` is low.
#. ``rst_n`` and ``aresetn`` are held low together until both resets are in effect at one ``clk`` edge.
   The bench holds both low for eight ``aclk`` cycles.
#. Both are released. ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` rise in the first ``aclk`` cycle
   after the reset ends, and ``l3_rd_ready`` in the first ``clk`` cycle.
#. Each slice clears its 256 state words, one a cycle. ``mesh_link_up`` then rises, the agent announces its
   input credits and the router its output credits (Interface specification, Link state).

After scan shift the flops and SRAMs hold arbitrary values, so the same sequence is applied before
functional operation.

A reset of one domain alone has the effects below, as the interface specification gives them in full
(Reset behaviour).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_n``
     - The ``clk`` domain drops every tracker entry, queued request and write, staged line and credit
       count. ``mesh_link_up``, the mesh valid and credit outputs, ``l3_cmd_valid``, ``l3_wr_valid`` and
       ``l3_rd_ready`` are low. The slices' tags are lost, dirty ones included. The epoch advances when the
       reset ends. The control port goes on working, but its counters and STATUS read zero during the
       reset and COMMAND is ignored.
   * - ``aresetn``
     - The control port's channels and SCRATCH are reset, and an access in flight is abandoned without a
       response. ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` are low. The ``clk`` domain runs on.

The router and the L3 need not be reset with the agent. The router stops and restarts its credits with
``mesh_link_up``. Lines and responses issued before a reset of ``rst_n`` alone are dropped and counted
whenever they arrive, and the entries that they belong to are held back until then, so the tracker may run
with fewer entries meanwhile. The L3 must deliver the lines that such a reset holds back within 48 cycles
after it ends. Responses issued before a joint reset of both pins are dropped and counted in the same way,
with the limit that the interface specification gives (Reset behaviour). To keep dirty tags over a reset of ``rst_n``,
software flushes first, as the interface specification describes.

Scan
----

Every flop is a scan flop behind a clock gate whose test enable is ``scan_en``, except the two stages of
each reset synchroniser and the top's stage registers on each partition chain (``u_scan_in_stage`` and
``u_scan_out_stage``). Those stages are plain ``clk`` flops, so a partition chain is one flop longer at
each end than the partition's own. ``scan_en`` serves all seven chains and must meet the timing rule of the
interface specification (Clocks and resets). The shift mode runs both clocks at 10 ns with ``scan_en``
high (``constraints/libby_hn/shift.sdc``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Clock
     - Contents
     - Flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``clk``
     - the top's ``clk`` registers
     - 9,825
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``aclk``
     - the top's ``aclk`` registers
     - 140
   * - 2 to 5
     - ``scan_in[2]`` to ``scan_in[5]``, ``scan_out[2]`` to ``scan_out[5]``
     - ``clk``
     - a stage, the chain of ``u_slice0`` to ``u_slice3`` (4,993 each), a stage
     - 4,995 each
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk``
     - a stage, the chain of ``u_xfer`` (12,143), a stage
     - 12,145

The top's two chains are stitched after global placement in bands of 20 rows
(``flow/libby_hn/scan_stitch.tcl``) and put in clock order after the tree, and the tree stage of top17
reported 9,825 and 140 flops in them. ``make scan-shift`` flushed all seven chains of top13's final netlist
with these lengths, with each partition modelled by its traced chain. The partitions' own chains are
flushed at their level, last on the final netlists of slice_final_16 and xfer_final_14. The final database
of top16 holds the same seven chains with the same lengths. Each flop
feeds the next from its inverted output, so the polarity of a chain follows from its netlist (chain 6 of
top13 has 12,147 inversions on 12,145 flops).

Port budgets
------------

The block's ports carry the specification's budgets for the outside of the block. Every minimum delay is
0, every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, and the delays count from
the mean clock arrival at the port registers (see Clocks).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay in ``func``
     - In ``shift``
   * - ``mesh_``
     - ``clk``
     - 470 ps
     - 4,000 ps
   * - ``l3_``
     - ``clk``
     - 530 ps
     - 4,000 ps
   * - ``ctl_``
     - ``aclk``
     - 1,180 ps
     - 4,000 ps
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 470.4 ps, 40% of the period
     - 4,000 ps
   * - ``aresetn``
     - ``aclk``
     - 940.8 ps, 40% of the period
     - 4,000 ps

The worst setup and hold misses of top16's sign-off run between registers inside the block (see Open
items). Inside, each partition keeps 30% of the period (353 ps) on its own side of a port and the top the
other 70%, which the port budget document derives (Port budgets, Split of the period). The partition
chains are registered at the top, so that no scan path crosses the die within one cycle (Port budgets,
Scan ports).

Open items
----------

The block is not signed off. The whole sign-off run of top16 ended in SIGNOFF FAIL with 18 groups passed,
and these items are open.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - setup at SS
     - -156.5 ps on 5 endpoints, the slices' message buses into ``u_xfer``, unbuffered at the top. Flat
       timing reads -807.0 ps on the same buses. top17 buffers these nets and ended its global route at
       +11.3 ps, but its detailed route was not finished.
     - top16, flat timing of top16, top17
   * - hold at FF
     - -3.5 ps on 6 endpoints, write ingress to the write queue
     - top16
   * - insertion delay and skew of ``clk``
     - 601.9 and 100.2 ps against 595 and 100 ps. top17 balanced its groups to 554.6 ps where top16 had
       539.0 ps, which takes insertion further over.
     - flat timing of top16, top17
   * - clock slew at TT
     - 53 register clock pins over 60 ps, worst 206.9 ps
     - top16
   * - skew of the port registers
     - 63.4 ps at TT and 70.6 ps at FF against 58.8 ps
     - top16
   * - slew at SS
     - 35 pins over 320 ps, worst 516.9 ps
     - top16
   * - static IR drop
     - 22.3% on VDD and 17.6% on VSS against 2.0%, worst at ``u_slice3``. The analysis places each
       partition's current at one point at its centre, and whether that models the join of the partitions'
       grids to the top's straps is not yet examined. The sum of the two levels per rail is not formed.
     - top16
   * - partitions in the GDS
     - top16 merges xfer_final_12, whose sign-off failed. The latest ``hn_xfer``, xfer_final_14, misses
       setup by 8.5 ps on 3 input paths, has 12 pins over the slew limit on one net and 2 clock pins over
       60 ps at TT.
     - top16, xfer_final_14
   * - partitions' output buffers
     - hold buffer cells, sized for the 5 fF load of the partitions' constraints, drive long top nets
     - top16
   * - clock plan
     - the six faults C1 to C6 of the design review (Design review, Review of the clock plan)
     -
   * - hold buffers at the top's tree
     - 2,703 against 99
     - top17, top16
   * - utilisation after the tree and hold repair
     - 53.7% in the slice and 53.6% in ``hn_xfer`` against 52% and 50%
     - slice_final_15, xfer_final_12
   * - cell count
     - 174,386 placed cells in top16's assembly against about 113,000
     - top16
   * - scan enable timing on the top
     - the bench's assertion on ``scan_en`` has not run on the top's final netlist
     -
   * - bus latencies
     - ``make bus-figures`` has not run on top16 (every bus took one cycle on top13)
     - top13
   * - abstract and timing models of the top
     - not yet written
     -
