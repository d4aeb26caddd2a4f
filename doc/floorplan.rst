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
