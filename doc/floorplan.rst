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

The outline follows from the first synthesis at 1,176 ps. The macro area is that of the kit's abstracts.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - standard cells after synthesis
     - 2,592
     - 17,162 cells, 4,736 of them flops, 69 clock gates
   * - scan flops
     - 345
     - 4,736 flops at 0.0729 um2 each, SDFHx1 against DFFHQNx1
   * - placement
     - 100
     - port buffers, taps, endcaps and repair, 3.4% in the first placed run
   * - clock tree and hold repair
     - 150
     - estimate, 5%
   * - SRAMs
     - 4,565
     - ``fakeram_256x128``, four ``fakeram_256x64``, ``fakeram7_256x32``
   * - total
     - 7,752
     -

At 52% the core needs 14,908 um2. The core is 68.04 x 222.75 um (1,260 sites by 825 rows, 15,156 um2), so
that the final utilization lands at 51% to 52% and the die height stays at the plan's 225 um. A margin of
1.08 um on each side gives a die of 70.20 x 224.91 um.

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

Pins
~~~~

Every port but ``clk`` is on the north edge, on M5, one pin to every other track. West to east the edge
carries control and scan (``reset``, ``scan_en``, ``scan_in``, ``flush_start``, ``flush_busy``,
``init_busy``), then ``lkp_`` and ``wrm_`` from the top's stations, ``res_`` to the response arbiter, and at
the east end ``trk_`` and ``msg_`` to and from ``hn_xfer`` and ``scan_out``. The copies east of ``u_xfer``
are mirrored at the top, so that their ``trk_`` and ``msg_`` pins face it too. ``clk`` is on the south edge
under the logic strip, where the top's clock trunk runs.

The north edge holds 431 pins. Of its 731 two-track slots on M5, 713 are clear of the supply straps that
reach the edge, which leaves room for later changes.

Power grid
~~~~~~~~~~

M1 and M2 follow the rows. M5 straps 0.12 um wide, in VDD and VSS pairs every 5.4 um, run the full height
and are the partition's supply pins. They cross the SRAMs, whose supply pins are M4 bars over the whole
macro, and connect to them through V4. The top feeds the straps from its M6 and M7 grid.

Transfer partition
------------------

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - standard cells after synthesis
     - 7,816
     - 51,100 cells, 12,664 of them flops, 825 clock gates
   * - scan flops
     - 923
     - 12,664 flops at 0.0729 um2 each
   * - placement
     - 300
     - 3.4%, as measured on the slice
   * - clock tree and hold repair
     - 450
     - estimate, 5%
   * - SRAMs
     - 3,112
     - two ``fakeram7_64x256``
   * - total
     - 12,601
     -

At 50% the core needs 25,202 um2, twice the plan's estimate, because the tracker with 32 entries and its
message buffers came out at 2.4 times the planned cell count. The partition is given the slice's height, so
that the row of partitions has one north and one south edge. Its core is 113.40 x 222.75 um (2,100 sites by
825 rows, 25,260 um2), and the die 115.56 x 224.91 um.

Memories
~~~~~~~~

The two staging SRAMs are 33.25 x 46.8 um each and carry 523 pins on M4 along one 46.8 um edge. They stand
in one column against the west edge, mirrored so that their pins face east, halfway up the partition
between the line input on the south edge and the line output on the north edge. The logic region east of
the column is 77 um wide and carries the 1,056 vertical line wires on M3 and M5 beside the tracker logic.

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
   * - south
     - M5
     - ``rd_valid``, ``rd_entry``, ``rd_snoops``, ``rd_flit`` (539), ``clk`` in the middle
   * - west, above the SRAMs
     - M4
     - the bits of slices 0 and 1 of every per-slice bus, the shared ``trk_`` operation, ``nrq_``, ``tok_``,
       ``epoch``, ``reset``, ``scan_en`` and ``scan_in``
   * - east, same height
     - M4
     - the bits of slices 2 and 3, ``snp_``, ``frs_``, ``mrq_``, ``cmp_``, the events, ``writes_pending``,
       ``lo_credit`` and ``scan_out``

The west and east edges take about 520 and 580 pins over the 61 um above the SRAM column, which holds 640
two-track slots on M4.

Top level
---------

Outline
~~~~~~~

The top holds the five partitions as hardened blocks in one row, under a north band and over a south band.
Its size follows from the partitions' measured outlines and from the first synthesis of the top's own
logic at 1,176 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Size (um)
     - Source
   * - four slices and ``hn_xfer``
     - 396.36 x 224.91
     - 4 x 70.20 + 115.56 wide, as tall as the slice
   * - channels
     - 2 x 4.536 + 2 x 11.448
     - see below
   * - west strip
     - 11.016
     - control registers and reset synchronisers beside the west pins
   * - east strip
     - 2.592
     - rows for taps and supply only
   * - south band
     - 16.20
     - L3 port, lines read from the L3 and the write queue
   * - north band
     - 25.11
     - mesh port, steering, stations and response arbitration
   * - core margin
     - 1.08 on every side
     -
   * - die
     - 444.096 x 268.38
     -

The top's own logic came out of synthesis at 28,649 cells and 4,751 um2, 9,757 of the cells flops, which
the scan swap makes about 5,460 um2. The bands, channels and strips hold about 28,500 um2 of rows, so the
top's cells fill about a fifth of them. Most of that area is in the 528-bit write queue and the line
ingress registers, which are flops one after another and place easily.

The die is 1.65 times as wide as tall, against the specification's 1.5. The row of partitions alone is
396 um wide, because ``hn_xfer`` came out at 115.56 um instead of the plan's 80 um (its cell count is 2.4
times the plan's), and every partition is 224.91 um tall instead of 210 um. A ratio of 1.5 would need a die
about 296 um tall, that is 28 um more of band than the top's logic needs, and every path between the
partitions and the mesh pins would grow by that much. The die is therefore kept at the least height that
the bands need.

Partitions
~~~~~~~~~~

The partitions are found by their master names, and the slices are taken in the order of their instance
names. West to east they stand on one south edge at y = 17.28 um. Each x is rounded up to 0.432 um, a
multiple of both the site width and the M5 pitch, so that the pins of every copy, mirrored or not, lie
on the top's M5 tracks.

.. list-table::
   :header-rows: 1

   * - Instance
     - Lower left (um)
     - Orientation
   * - ``u_slice0``
     - 12.096, 17.28
     - R0
   * - ``u_slice1``
     - 86.832, 17.28
     - R0
   * - ``u_xfer``
     - 168.480, 17.28
     - R0
   * - ``u_slice2``
     - 295.488, 17.28
     - MY
   * - ``u_slice3``
     - 370.224, 17.28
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
     - 86.8 to 365.7, above ``u_slice1`` to ``u_slice2``
   * - south
     - M5
     - ``l3_rd_`` (540 pins), one pin to every fourth track
     - 168.5 to 284.0, under ``u_xfer`` and its ``rd_`` pins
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
