Floorplan
=========

libby-hn is placed as one row of hardened partitions under a north band and over a south band: west to east
``u_slice0``, ``u_slice1``, ``u_xfer``, ``u_slice2`` and ``u_slice3``. The partitions route on M1 to M5 with
their supply pins on M5. The top routes to M7 over them, and M8 and M9 carry its power mesh. Utilization
counts standard cells, taps and macros over the core, and the specification sets it to 52% for the slice
and 50% for ``hn_xfer``.

Tag slice
---------

Outline
~~~~~~~

The outline follows from the area of the legal placement after timing repair, measured on the current RTL
(17,717 cells after synthesis, 4,993 of them flops) in run slice_final_1. Utilization counts standard cells,
taps and macros over the core, as the floorplan check does.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - standard cells
     - 3,200.7
     - 18,234 cells with the port buffers, tie cells and timing repair
   * - taps
     - 63.2
     - 2,166 cells
   * - SRAMs
     - 4,564.6
     - ``fakeram_256x128``, four ``fakeram_256x64``, ``fakeram7_256x32``
   * - total
     - 7,828.4
     -

At 52% this area needs a core of 15,055 um2, which is 67.59 um wide at the height of 222.75 um. The core
is 68.04 x 222.75 um (1,260 sites by 825 rows, 15,156 um2), and the placement fills 51.7% of it. A margin
of 1.08 um on each side gives a die of 70.20 x 224.91 um, and the die height stays at the plan's 225 um.

The clock tree and the repairs after it add 4,661 cells, 3,408 of them hold buffers, most on the scan
shift paths. The routed slice of run slice_final_1 fills 54.7% (3,663 um2 of standard cells besides taps
and SRAMs), above the specification's 52%.
With the scan chain put in clock order after the tree (run slice_cts_3), the hold repair of the current
placement takes 1,132 buffers instead of 3,757, and the slice fills 53.6% after its clock tree.

Memories
~~~~~~~~

Every SRAM pin is on M4 along the macro's west edge, and the macros block M1 to M4. The SRAMs therefore
stand in two columns on the south edge, one against each side edge, with their pins facing a central logic
strip 34.6 um wide. The west column holds memory-tag ways 0 and 1 and the address-tag SRAM on top, mirrored
(MY) so that its pins face east. The east column holds ways 2 and 3 and the state SRAM on top, unmirrored.
The columns are 168 um and 126 um tall, and the free band above them holds the port registers under the
north pins. The macros are found by their master names, and the ways are taken in the order of their
instance names.

Rows stop 3 um short of a macro's side edges and 1 um short of its top, which keeps the pin access free.

The SRAMs of a column stand one row (0.27 um) apart. Where they abutted in slice_final_1, the lowest pin
of each upper SRAM broke the M4 spacing to the blockage of the one below, which are the 4 markers that
detailed routing left.

Pins
~~~~

Every port but ``clk`` is on the north edge, on M5, one pin to every other track. West to east the edge
carries control and scan (``reset``, ``scan_en``, ``scan_in``, ``flush_start``, ``flush_busy``,
``init_busy``), then ``lkp_`` and ``wrm_`` from the top's stations, ``res_`` to the response arbiter, and at
the east end ``trk_`` and ``msg_`` to and from ``hn_xfer`` and ``scan_out``. The copies east of ``u_xfer``
are mirrored at the top, so that their ``trk_`` and ``msg_`` pins face it too. ``clk`` is on the south edge
under the logic strip, where the top's clock trunk runs.

The north edge holds 431 pins in 731 two-track slots on M5, which leaves room for later changes.

Power grid
~~~~~~~~~~

M1 and M2 follow the rows. M5 straps 0.12 um wide, in VDD and VSS pairs every 5.4 um, run the height of
the core and are the partition's supply pins. They cross the SRAMs, whose supply pins are M4 bars over the
whole macro, and connect to them through V4. The top feeds the straps from its M6 and M7 grid.

The straps end at the core's edge, 1.08 um inside the die. Where they reached the north edge, the grid
builder cut them 0.07 um short of any pin above them, and in slice_final_1 the pins over a strap left the
router with spacing markers between pin and strap until its 30th iteration (45 of the 57 markers after
the fifth).

Transfer partition
------------------

Outline
~~~~~~~

The outline follows from the placed area of the current RTL (45,257 cells after synthesis, 12,143 of them
flops), measured on the legal placement after timing repair in run xfer_place_3.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - standard cells
     - 8,222.8
     - 48,565 cells with the port buffers, tie cells and timing repair
   * - taps
     - 91.3
     - 3,130 cells
   * - SRAMs
     - 3,112.2
     - two ``fakeram7_64x256``
   * - total
     - 11,426.3
     -

At 50% this area needs a core of 22,853 um2. The partition keeps the slice's height, so that the row of
partitions has one north and one south edge, and the core is then 102.59 um wide. Rounded up to a multiple
of four sites (0.216 um), as the slice's width is, the core is 102.60 x 222.75 um (1,900 sites by 825 rows,
22,854 um2), and the die with its margins of 1.08 um is 104.76 x 224.91 um. The earlier outline of
115.56 um had been sized from a synthesis of 51,100 cells and left the placement at 45.2%.

Placed in that outline (run xfer_final_1), the partition measured 11,370.1 um2, which is 49.8%. The
narrower rows hold fewer taps (2,953), and timing repair added less than in the wider outline. The clock
tree and its hold repair then took it to 56.6%, at which its global route did not settle (run record
"Transfer partition, outline at 50%, clock tree and global route").

The RTL's later mends (design review, P1 to P4) took the partition to 49,492 cells after synthesis and
12,550 flops, and its placement in the outline above to 52% on the placement's estimate (xfer_final_21).
At the same height the core is now 106.704 um wide (494 x 0.216 um, 23,768 um2), and the die with its
margins 108.864 x 224.91 um. Placed in it (xfer_final_25), the placement's estimate reads 11,859 um2 and
the floorplan check 49.9%. The die is 24,485 um2, over the 23,600 um2 that the limits give, which were set
from the earlier outline.

With the scan chain put in clock order after the tree and the SRAM column in the southwest corner (run
xfer_final_2), the placement fills 49.9%, the clock tree and its repair take it to 53.9%, and the global
route ends without overflow at 54.1% (run record "Transfer partition, scan order and west channel").

Memories
~~~~~~~~

The two staging SRAMs are 33.25 x 46.8 um each and carry 521 signal pins on M4 along one 46.8 um edge,
1,042 for the two. The 512 data pins of each take every track over the lower two thirds of the edge, with
the read data lowest and the write data above, and the address, enables and clock stand above them. Supply
is on M4 bars across the whole macro. The two stand on opposite edges with their pins facing the middle
and the read data at the top of each macro: the low half of the line in the southwest corner, turned by
180 degrees, and the high half on the east edge, mirrored about its horizontal axis, one row higher than
the west macro's top. The read data leave towards the line output on the north edge, each half below its
half of the north pins, and the write data meet the line input coming from the south edge.

The global router counts the tracks over a macro as used on every layer, so the read data of a macro
turn north in the channel beside its pin face. At the global route's derating M3 and M5 give 18.0 and
18.75 vertical tracks per um, and the 256 read data of one macro need 7 um. Beyond the 3 um halo without
rows, a soft blockage 6 um wide keeps the global placer's cells out of each channel, while repair buffers
may still be placed there. Stacked in one column in the southwest corner, the two macros sent all 512
read data up one such channel, and the global route ended with 93 cells over capacity at the upper
macro's corner (run record "Staging memories on opposite edges").

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - north
     - M5
     - ``lo_valid``, ``lo_id``, ``lo_flit`` (541)
   * - south, east of the west SRAM
     - M5
     - ``rd_valid``, ``rd_entry``, ``rd_snoops``, ``rd_flit`` (539), ``clk`` in the middle of the edge
   * - west, above the SRAMs
     - M4
     - the bits of slices 0 and 1 of every per-slice bus, the shared ``trk_`` operation, ``nrq_``, ``tok_``,
       ``epoch``, ``reset``, ``areset``, ``scan_en`` and ``scan_in``
   * - east, same height
     - M4
     - the bits of slices 2 and 3, ``snp_``, ``frs_``, ``mrq_``, ``cmp_``, the events, ``writes_pending``,
       ``lo_credit`` and ``scan_out``

The west and east edges take 504 and 580 pins over the 126 um above the SRAMs, which holds 1,311
two-track slots on M4. The line input starts 3 um east of the west SRAM and is split at ``clk`` in proportion
to the two spans. In the outline of 108.864 um the north edge has 1,134 two-track slots on M5 for its 541
pins and the south edge 1,134 for its 540 (floorplan check of xfer_final_25).

Die area of the top
-------------------

The top holds the partitions in one row, west to east two slices, ``hn_xfer`` and two slices, between the
north and south bands of its floorplan. With the outlines above the row is 4 x 70.20 + 108.864 =
389.664 um wide. The top's floorplan adds two channels of 4.536 um between slices, 11.448 and 11.232 um
beside ``hn_xfer`` (all under the 12 um limit), a west strip of 11.016 um, an east strip of 2.592 um and a
core margin of 1.08 um on each side, which makes the die 437.184 um wide. Its height is the partition height
of 224.91 um, the north band of 37.53 um, the south band of 24.30 um and the two margins, 288.90 um. The die
is therefore about 437.2 x 288.9 um (126,303 um2), 1.51 times as wide as tall. The top's own floorplan
rounds each partition's place to its track grid, so its figures may differ by a fraction of a micron.

Top level
---------

Outline
~~~~~~~

The top holds the five partitions as hardened blocks in one row, under a north band and over a south band.
The floorplan script reads the partitions' abstracts and derives the die and every partition's place from
their sizes, so that a partition whose outline changes moves the ones east of it and the die's east edge
with it.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Source
   * - four slices and ``hn_xfer``
     - 389.664 x 224.91
     - 4 x 70.20 + 108.864 wide, as tall as the slice
   * - channels
     - 2 x 4.536 + 11.448 + 11.232
     - at least 4.32 and 11.2, rounded up so that each partition starts on the 0.432 um grid
   * - west strip
     - 11.016
     - control registers and reset synchronisers beside the west pins
   * - east strip
     - 2.592
     - rows for taps and supply only, at least this wide
   * - south band
     - 24.30
     - L3 port, lines read from the L3 and the write queue
   * - north band
     - 37.53
     - mesh port, steering, stations and response arbitration
   * - core margin
     - 1.08 on every side
     -
   * - die
     - 437.184 x 288.90
     - width rounded up to 0.432 um, height to whole rows

The top's own logic came out of synthesis at 28,649 cells and 4,751 um2, 9,757 of the cells flops, which
the scan swap makes about 5,460 um2. The bands, channels and strips hold about 28,000 um2 of rows, so the
top's cells fill about a fifth of them. Most of that area is in the 528-bit write queue and the line
ingress registers, which are flops one after another and place easily.

The bands were first made as shallow as the top's logic allowed by area, 16.2 um in the south and 25.11 um
in the north, and the die was 1.61 times as wide as tall. That outline failed global route (run
top_cts_3): the placer had put the write queue into the channel west of ``u_xfer``, between the mesh pins
of its input and the L3 pins of its output, and after 30 extra iterations the router still found
overflow there and in the west half of the north band. The bands were then deepened by 20.5 um in all,
which gives the die the specification's 1.5, and global placement is kept out of the two channels beside
``u_xfer`` by soft blockages, so that those channels keep their tracks for the buses that cross them. On
the deeper bands the number of global-route cells over capacity at the fifth extra iteration fell from
1,895 to 471 (run top_cts_4), but the route still did not converge: the cells left over capacity are at
the north-east corner of ``u_slice0``, whose buses to ``u_xfer`` cross ``u_slice1`` on M6. The write queue now stands in the north band, so its control is far from
the L3 write ready (see the run record).

Partitions
~~~~~~~~~~

The partitions are found by their master names, and the slices are taken in the order of their instance
names. West to east they stand on one south edge at y = 25.38 um. Each x is the previous partition's east
edge plus its channel, rounded up to 0.432 um, a multiple of both the site width and the M5 pitch, so
that the pins of every copy, mirrored or not, lie on the top's M5 tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_slice0``
     - 12.096, 25.38
     - R0
   * - ``u_slice1``
     - 86.832, 25.38
     - R0
   * - ``u_xfer``
     - 168.480, 25.38
     - R0
   * - ``u_slice2``
     - 284.688, 25.38
     - MY
   * - ``u_slice3``
     - 359.424, 25.38
     - MY

``u_slice2`` and ``u_slice3`` are mirrored, so that their ``trk_`` and ``msg_`` pins, which are at the east
end of the slice's north edge, face ``u_xfer``. The slice's abstract is written with a symmetry of X and Y
for this. Rows stop 1 um short of every partition.

The two channels beside ``u_xfer`` are 11.448 um wide. Each takes about 550 of ``hn_xfer``'s M4 side pins
over the 61 um at the north end of its edge, and every such wire must climb from M4 to M6 or M7 inside the
channel, because the partitions block M1 to M5. The channels between two slices carry only supply and the
clock to the north band, and are 4.536 um wide.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Span (um from the west or south end)
   * - north
     - M5
     - every ``mesh_`` port (1,444 pins), one pin to every fourth track
     - 86.8 to 354.9, above ``u_slice1`` to ``u_slice2``
   * - south
     - M5
     - ``l3_rd_`` (540 pins), one pin to every fourth track
     - 168.5 to 273.2, under ``u_xfer`` and its ``rd_`` pins
   * - south
     - M5
     - ``l3_cmd_`` and ``l3_wr_`` (623 pins)
     - 86.8 to 168.5, under ``u_slice1``
   * - west
     - M4
     - ``clk``
     - 1.08 to 3.08, the south-west corner
   * - west
     - M4
     - ``aclk``, ``rst_n``, ``aresetn``, ``scan_`` and ``ctl_`` (130 pins)
     - 3.08 to 41.08

The mesh pins follow the router's order. ``mesh_link_up`` comes first, at the west end, because it is
driven from the reset synchroniser beside the west pins. The channels follow in the order of the interface
specification: ``mesh_req_in``, ``mesh_snp_in``, ``mesh_rsp_in``, ``mesh_dat_in``, ``mesh_req_out``,
``mesh_rsp_out`` and ``mesh_dat_out``. Each channel runs in the order of its table, from its valid bit
through its payload fields to its credit wire, and buses run from bit 0 up. The spread over the middle
three partitions puts ``mesh_dat_in`` above ``u_slice1`` and the west half of ``u_xfer``, and
``mesh_dat_out`` above the east half of ``u_xfer`` and ``u_slice2``.

The plan widened the south band under ``hn_xfer`` for the L3 port. Now that ``hn_xfer`` is as tall as the
slices, the band has one depth, and the L3 port logic takes its length instead.

Clock
~~~~~

``clk`` enters on the west edge at the south-west corner. The tree above the clock gates is the top's own,
and the tree builder only builds below it.

A trunk of SLVT buffers (BUFx12f) at most 100 um apart runs from the corner east through the south band,
north through the west strip and east again through the north band, and rises through the two wide
channels beside ``u_xfer``. Each trunk node feeds a tap. Every clock gate and ungated register of ``clk``
is connected to the tap nearest to it, and the tree builder builds the tree below each tap and below each
clock gate. A clock gate whose registers lie nearer to other taps is cloned at each tap that takes 16 or
more of them, so that no gated tree reaches across the die, and a group of more than 40 registers is split
along its longer side into clones of at most 40. Balancing clocks a gate earlier by the depth of its own
tree, and a clone with 190 registers left its enable 60 ps short (run top_cts_3). The clones share the
gate's enable and test enable.

The partitions' clock pins are on their south edges. A partition's registers are clocked later than its pin
by the latency of its own tree, which its slow timing model gives as the clock tree path arcs of the pin,
and the model's other arcs include that latency. A line of buffers every 80 um with no other load runs
under the pins from the corner, and each pin takes a branch from the node west of it, so that the pins are
reached early.

Once the trees are built, every clock gate with its registers, every ungated register and every partition
is delayed to the latest of them by BUFx2 delay buffers in front of its own clock pin. A partition counts
at its pin's arrival plus the mean of its two clock tree paths. The delay that all groups of one tap share
is put in front of the tap. ``aclk`` is ``clk`` divided by two outside the block, with its rising edges
aligned at the pins, and its small tree beside the west pins is delayed at its root to the same arrival.
The constraints are then read again, so that the port budgets count from the registers' mean arrival, and
timing is repaired against the built tree.

Run top_cts_1, on views written from the partitions' clock-tree databases, gave these figures at SS. They
are estimates from placement parasitics until the routed partitions' views are in.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - top registers, mean and latest
     - 497 and 518 ps
     -
   * - clock groups after balancing
     - 485.5 to 507.8 ps, 735 delay buffers
     -
   * - partition pins
     - 307 to 314 ps (slices), 214.5 ps (``hn_xfer``)
     -
   * - insertion delay, both levels
     - 632 ps, at the latest register of ``hn_xfer``
     - 595 ps
   * - skew, both levels
     - 279 ps, the spread of ``hn_xfer``'s own tree
     - 100 ps

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps
     - Where
   * - M1, M2
     - rails along the rows
     - bands, channels and strips
   * - M5
     - 0.12 um, VDD and VSS pairs every 5.4 um, as in the partitions
     - bands, channels and strips
   * - M6
     - 0.288 um, pairs every 10.8 um
     - whole die, joined to the partitions' M5 supply pins
   * - M7
     - 0.544 um, pairs every 21.6 um
     - whole die
   * - M8, M9
     - 1.6 um, pairs every 43.2 um
     - whole die, M9 carries the supply pins

Signals route on M2 to M7. Vias from M6 to M7 and from M8 to M9 are set at a wider cut pitch than the
tool's default arrays, which break the via spacing rules of the kit.

The chip feeds the M9 straps from bumps above them. The drop analysis takes one bump on every M9 strap of
each rail every 43.2 um, the VSS bumps half a pitch north of the VDD bumps, each as one feed point at its
centre. The specification's static drop of 3% per rail is shared out as 2.0% for the top and 1.0% for
each partition, because the drops of the two levels add.
