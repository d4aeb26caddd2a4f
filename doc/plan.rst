libby-hn plan
=============

libby-hn is the home-node tag agent of the memory-tagging server processor. The chip carries 32 of them,
one per mesh stop beside an L3 slice. Each caches the memory tags of the blocks homed at its node in four
address-interleaved tag slices, checks tags for requests that ask for it, attaches tags to lines read from
the L3, merges the tags of lines written back, and fetches missing tags from the memory's tag store. It is
built in ASAP7 at 850 MHz as a top level with five hardened partitions. What is seen at its ports and
registers is specified in the interface specification, and the partition ports in the partition interface
document.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Memories
   * - ``hn_tag_slice``
     - ``u_slice0`` to ``u_slice3``
     - request queues, per-cycle SRAM arbiter, lookup pipeline, merge write-back with set bypass, fill and
       victim path, message queue, state clear and flush walk
     - ``fakeram_256x128`` (address tags), four ``fakeram_256x64`` (memory tags, one per way),
       ``fakeram7_256x32`` (valid, dirty and replacement bits)
   * - ``hn_xfer``
     - ``u_xfer``
     - tracker, snoop merge, tag fetch and write-back, staging buffer control, tag attach and line output
     - two ``fakeram7_64x256`` (staging, one half of the data bits each)
   * - ``libby_hn``
     - top
     - mesh port with credits, slice steering, stations, response arbitration, L3 port, control registers,
       reset synchronisers and epoch
     - none

That makes 26 SRAMs. Every SRAM, clock gate and synchroniser is reached through a wrapper module.

Tag-check pipeline
------------------

A CHECK that hits is answered 9 cycles after its ingress flop captured it. The edges are fixed by the
architecture, so a long path is repaired by placement or logic, never by another station.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Place
   * - 0
     - ingress
     - top
     - at the ``mesh_req_in`` pins
   * - 1
     - decode and slice steering
     - top
     - north band, centre
   * - 2
     - station
     - top
     - north band, above the target slice
   * - 3
     - input port register
     - slice
     - slice north edge
   * - 4
     - SRAM address capture
     - slice
     - SRAM pins
   * - 5
     - address-tag compare and way select
     - slice
     - beside the SRAMs
   * - 6
     - key compare, output port register
     - slice
     - slice north edge
   * - 7
     - response arbitration
     - top
     - north band, centre
   * - 8
     - station and format
     - top
     - north band, near the pins
   * - 9
     - egress
     - top
     - at the ``mesh_rsp_out`` pins

Main sizes
----------

The period is 1/850 MHz = 1.176 ns. The sustained rate is one 64-byte line per cycle each way,
64 B x 850 MHz = 54.4 GB/s, and one request per cycle.

A tracker entry is set aside when the ``mesh_req_in`` credit is announced. The credit leaves its egress
flop, the router captures it one edge later and sends the request the next cycle, and the ingress flop
captures it at the third edge, so 4 cycles pass from the decision to ingress. A READ then sends ``l3_cmd``
about 3 cycles after ingress, the L3 answers L cycles later, and the line reaches the tracker 2 cycles
after that and frees the entry. Handing the entry back to the top takes 2 more cycles. The entry is busy
about L + 13 cycles, which is 29 at the slowest L3 (16 cycles). One READ per cycle therefore needs 29
entries. A snooped READ holds its entry until its last response, and a miss until its fill, so three
more entries are kept for them, and the floor is 32, which is also the ceiling. ``TRACKER_ENTRIES`` is
set to 32, and the cell count below follows from it. A CHECK's response credit is held from the credit
decision to the router's return of it, about 4 + 9 + 3 = 16 cycles, so the router grants at least 16
credits on ``mesh_rsp_out`` for one CHECK a cycle.

The staging buffer holds 64 lines and the tracker 32 entries, so a line always finds a slot, and
``hn_xfer`` takes a line from ``l3_rd`` every cycle. Lines whose tags and snoop responses are complete and
that hold a ``mesh_dat_out`` credit pass staging without a write and a read, which leaves the single SRAM
port for lines that wait. Waiting lines are read in turn, starting after the last one read, and after a
line passes them on the last credit the next credit goes to a waiting line, so none waits for ever while
credits return.

The macro area is 4,565 um2 for a slice and 3,112 um2 for ``hn_xfer``, from the kit's abstracts. The
outlines follow from the synthesised cell area at the specification's utilisations of 52% for the slice
and 50% for ``hn_xfer``, as derived in the floorplan document.

Cell count
----------

The specification estimates about 113,000 cells: 20,000 a tag slice, 21,000 for ``hn_xfer`` and 12,000
of top logic. The planned size is 144,000 cells after synthesis and about 174,000 placed, with
``TRACKER_ENTRIES`` at its floor of 32. No function is left out to reach the estimate. 32 entries is the
smallest tracker that sustains one READ a cycle (see Main sizes), so no setting within the accepted range
of 16 to 32 brings the size nearer to the estimate without losing that rate.

The figures after synthesis are from the RTL of bb7b2ef, synthesised with ``make synth`` for each
partition and ``make netlist`` for the top at ``NUM_CORES=4``. They include the 26 SRAMs.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - After synthesis
     - Difference
   * - tag slice, each
     - 20,000
     - 17,717
     - -2,283
   * - ``hn_xfer``
     - 21,000
     - 45,257
     - +24,257
   * - top logic
     - 12,000
     - 27,856
     - +15,856
   * - total, four slices
     - 113,000
     - 143,981
     - +30,981

The tables below give each unit's share. Its cells come from a second synthesis of the same RTL that keeps
every unit's hierarchy (``SYNTH_HIERARCHICAL=1`` for the partitions, ``SYNTH_KEEP_MODULES`` with the top's
units), read with yosys ``stat``. That synthesis cannot optimise across unit boundaries, so its totals are
larger than the flat ones above. Flops, counted with the clock gates, are taken by instance name from the
flat netlist.

Tag slice
~~~~~~~~~

The slice is 11% under its estimate. Its queues and the write buffer hold most of its 4,993 flops.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops and gates
   * - write buffer
     - 3,714
     - 1,223
   * - message queue
     - 3,369
     - 1,160
   * - tracker queue
     - 2,485
     - 595
   * - tag compare
     - 2,009
     - 333
   * - lookup queue
     - 1,815
     - 628
   * - write merge queue
     - 1,565
     - 535
   * - miss table
     - 1,477
     - 325
   * - lookup order
     - 1,460
     - 68
   * - result
     - 1,328
     - 38
   * - arbiter, control and the slice's own logic
     - 867
     - 167
   * - SRAMs
     - 6
     -
   * - total, units kept
     - 20,095
     - 5,072

Transfer partition
~~~~~~~~~~~~~~~~~~

``hn_xfer`` is 2.2 times its estimate. The tracker and the request holders are built once for each of
the 32 entries, a third more than the 24 entries of the estimate. Each entry keeps its line's tags, the 64
tag bits of a fetched tag block, its snoop count and its state in flops, about 180 an entry, and each
request holder keeps a 126-bit tag fetch or write-back (operation, kind, victim, entry, set, address tag,
64 tag bits and mask), 4,032 flops in all. Together they are 69% of the partition. The six field selects,
each an AND-OR of one field of every entry, add 7,548 cells, which the tables count in the units that use
them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops and gates
   * - tracker, 32 entries
     - 22,710
     - 5,772
   * - request holders and message slots, with their field select
     - 14,793
     - 4,277
   * - staging, with its output select and two SRAMs
     - 4,949
     - 1,098
   * - messages, with their block and merge selects
     - 4,419
     - 837
   * - sender, with its field select
     - 4,006
     - 248
   * - block CAM
     - 1,889
     - 33
   * - response, snoop and the partition's own logic
     - 1,287
     - 214
   * - total, units kept
     - 54,053
     - 12,479

Top
~~~

The top is 2.3 times its estimate. The L3 port's queues are 61% of it: the write queue holds eight 528-bit
lines with their addresses and compares each with the command queue for the same line, and the command
queue holds one entry for each tracker entry, so that a READ never waits at ingress for the L3. The
528-bit line ingress registers add 2,230 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops and gates
   * - L3 write queue
     - 12,150
     - 4,778
   * - L3 command queue
     - 6,296
     - 1,974
   * - response arbiter
     - 3,614
     - 650
   * - control registers and status
     - 2,573
     - 444
   * - line ingress registers, write and read
     - 2,230
     - 1,114
   * - request and write steering with their stations
     - 1,352
     - 650
   * - credits, token FIFO, other ingress, egress, epoch, link state, resets and scan stages
     - 1,888
     - 538
   * - total, units kept
     - 30,103
     - 10,148

Placed
~~~~~~

The placed cells are counted in each level's final database by scripts/cell_split.py::

   DB=final.odb openroad -no_init -python -exit scripts/cell_split.py

It sorts every instance by its master and name as below, and prints one table. It stops with an error
when the database cannot be read, or when a kind that every level has (flops, clock gates, the tree
builder's and the flow's clock buffers, placement repair and port buffers, SRAMs or partitions, and in a
routed database hold buffers, fill, decap and tap cells) matches no instance. Physical cells, SRAMs and
partitions are not counted as placed cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Instances
   * - clock tree
     - clock gates (``ICG*`` masters), the tree builder's buffers, inverters and dummy loads (``clkbuf*``,
       ``clkload*``, ``delaybuf*``, ``clone_*``), the flow's own clock buffers (``clk_*``, and
       ``*_delay_*_*`` in front of ``hn_xfer``'s gates), and repair buffers whose output is a clock net
   * - hold buffers
     - ``hold*``
   * - placement repair
     - ``place*``, put in by the repair in the timing-driven global placement
   * - port buffers
     - ``input*`` and ``output*``, and the scan chain port buffers (``scan_in*_buffer``,
       ``scan_out*_buffer``)
   * - long wires, slew and setup
     - ``wire*``, ``max_length*``, ``load_slew*``, ``max_cap*``, ``fanout*``, ``rebuffer*``, ``split*``
       and ``clone*`` of the later repairs
   * - tie cells
     - ``TIE*`` masters
   * - logic
     - every other cell, with the flops (``DFF*`` and ``SDF*`` masters)
   * - SRAMs and partitions
     - block masters
   * - physical cells
     - fill (``FILLER*``), decap (``DECAP*``) and tap cells (``TAPCELL*``)

The buffers that flow/libby_hn/partition_nets.tcl puts on the nets between partitions keep the repair's
own names, so they count with the repair. top16 was built before that step.

The figures are from the final databases of the runs named in each column. slice_final_16 and
xfer_final_14 (files of 39d6441) are the latest partitions. top16 (files of b08a911) was built on the
views of slice_final_15 and xfer_final_12, so those two are counted as well, from the copies of their
final databases that their sign-off exported. Each latest partition run was built from the placement of
the earlier one, so their logic and placement repair are equal. For the four runs whose sign-off report
is at hand (slice_final_16, slice_final_15, xfer_final_14 and top16), the placed total equals the placed
cells that sign-off reports.

In the tag slice, slice_final_16 has one more clock buffer than slice_final_15, the delay in front of a
clock gate whose enable was late on the global route (``clk_enable_0``).

.. list-table:: Tag slice
   :header-rows: 1

   * - Cells
     - slice_final_16
     - slice_final_15
   * - logic, with flops
     - 16,305
     - 16,305
   * - of these, flops
     - 4,993
     - 4,993
   * - clock tree
     - 1,454
     - 1,453
   * - of these, clock gates
     - 79
     - 79
   * - of these, the tree builder's cells
     - 1,194
     - 1,194
   * - of these, the flow's clock buffers
     - 181
     - 180
   * - hold buffers
     - 849
     - 849
   * - repair and port buffers
     - 1,450
     - 1,450
   * - of these, placement repair
     - 1,033
     - 1,033
   * - of these, port buffers
     - 410
     - 410
   * - of these, long wires, slew and setup
     - 7
     - 7
   * - tie cells
     - 30
     - 30
   * - placed
     - 20,088
     - 20,087
   * - SRAMs
     - 6
     - 6

In ``hn_xfer``, the 135 more tree builder's cells of xfer_final_14 are the leaf buffers cloned on wide
leaf nets (flow/lib/clock_leaves.tcl, ``clkbuf_*_split_*``). One of its 2,208 hold buffers has been
resized to a BUFx4 and is still counted as a hold buffer, so 2,207 are HB4xp67.

.. list-table:: Transfer partition
   :header-rows: 1

   * - Cells
     - xfer_final_14
     - xfer_final_12
   * - logic, with flops
     - 40,856
     - 40,856
   * - of these, flops
     - 12,143
     - 12,143
   * - clock tree
     - 4,195
     - 4,060
   * - of these, clock gates
     - 336
     - 336
   * - of these, the tree builder's cells
     - 2,999
     - 2,864
   * - of these, the flow's clock buffers
     - 860
     - 860
   * - hold buffers
     - 2,208
     - 2,081
   * - repair and port buffers
     - 6,144
     - 6,150
   * - of these, placement repair
     - 4,450
     - 4,450
   * - of these, port buffers
     - 1,555
     - 1,548
   * - of these, long wires, slew and setup
     - 139
     - 152
   * - tie cells
     - 3
     - 3
   * - placed
     - 53,406
     - 53,150
   * - SRAMs
     - 2
     - 2

Of the top's 371 clock gates, 199 are the clones that the trunk puts near distant registers
(flow/libby_hn/clock_trunk.tcl) and 3 are the tree builder's clones. The flow's 1,138 clock buffers at
the top are 962 group delays, 130 shared delays in front of taps and at ``aclk``'s root, 21 trunk
buffers, 14 taps, 6 buffers of the partition line and 5 partition branches. The two repair buffers on
clock nets (``max_length19969`` and ``wire19968``) stand on the trunk's south line.

.. list-table:: Top
   :header-rows: 1

   * - Cells
     - top16
   * - logic, with flops
     - 25,862
   * - of these, flops
     - 9,979
   * - clock tree
     - 3,926
   * - of these, clock gates
     - 371
   * - of these, the tree builder's cells
     - 2,415
   * - of these, the flow's clock buffers
     - 1,138
   * - of these, repair buffers on clock nets
     - 2
   * - hold buffers
     - 2,847
   * - repair and port buffers
     - 8,251
   * - of these, placement repair
     - 4,060
   * - of these, port buffers
     - 2,604
   * - of these, long wires, slew and setup
     - 1,587
   * - tie cells
     - 2
   * - placed
     - 40,888
   * - partitions
     - 5

The assembly is four tag slices, ``hn_xfer`` and the top. The first column counts top16 with the
partitions that it was built on. The second puts the latest partitions in their place, and that assembly
was never built.

.. list-table:: Assembly
   :header-rows: 1

   * - Cells
     - top16 with slice_final_15 and xfer_final_12
     - top16 with slice_final_16 and xfer_final_14
   * - logic, with flops
     - 131,938
     - 131,938
   * - of these, flops
     - 42,094
     - 42,094
   * - clock tree
     - 13,798
     - 13,937
   * - hold buffers
     - 8,324
     - 8,451
   * - repair and port buffers
     - 20,201
     - 20,195
   * - tie cells
     - 125
     - 125
   * - placed
     - 174,386
     - 174,646
   * - SRAMs
     - 26
     - 26

After synthesis the same RTL has 143,955 cells without the SRAMs, which is also the sum of the
synthesised cells that sign-off reports for these runs. The logic of the final databases is smaller
because the timing-driven global placement first takes out the buffers that synthesis put in, and because
the clock gates are counted with the clock tree. Hold buffers are 4.8% of the placed cells of top16's
assembly and clock tree cells 7.9%. Which paths the hold buffers sit on was not read.

The physical cells are counted apart.

.. list-table:: Physical cells
   :header-rows: 1

   * - Run
     - Fill
     - Decap
     - Tap
     - Total
   * - slice_final_16
     - 12,032
     - 24,351
     - 2,164
     - 38,547
   * - slice_final_15
     - 12,035
     - 24,352
     - 2,164
     - 38,551
   * - xfer_final_14
     - 30,209
     - 44,643
     - 2,951
     - 77,803
   * - xfer_final_12
     - 30,146
     - 44,752
     - 2,951
     - 77,849
   * - top16
     - 28,712
     - 96,487
     - 12,447
     - 137,646
   * - top16 with slice_final_15 and xfer_final_12
     - 106,998
     - 238,647
     - 24,054
     - 369,699


Clocks and modes
----------------

``clk`` enters at the south-west corner and ``aclk`` beside it on the west edge. ``aclk`` is ``clk``
divided by two outside the block, with rising edges aligned, so paths between the two are timed as
synchronous. The partitions run on ``clk`` only. Insertion delay is at most 595 ps from the corner pin to
every register and SRAM clock pin at the slow corner, and skew at most 100 ps across both levels. The SRAM
clock pins join the register tree.

Clock plan
~~~~~~~~~~

The 595 ps of insertion delay and the 100 ps of skew are shared out between the top's trunk and the
partitions' own trees as below. Every figure is the rising edge at SS. A group is a clock gate with its
registers, the ungated registers of one leaf net, or an SRAM. A partition balances its own groups to the
latest of them, and the top balances its groups and the partitions (each counted at its pin's arrival
plus its internal latency) to the latest of those.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget
     - Placement estimate
   * - corner pin to a partition's clock pin (top trunk)
     - at most 215 ps
     - 199.3 to 214.1 ps (top15)
   * - tag slice, clock pin to its registers
     - at most 330 ps, within 25 ps
     - 300.9 to 319.5 ps (slice_cts_8)
   * - ``hn_xfer``, clock pin to its registers
     - at most 365 ps, within 30 ps
     - 342.7 to 368.7 ps (xfer_hb_3)
   * - SRAM clock pins
     - 30 ps ahead of their partition's balanced latency, within 12 ps
     - 281 to 302 ps (slice_cts_8), 330.9 to 335.4 ps (xfer_hb_3)
   * - top groups and partitions after balancing
     - within 12 ps of one latency
     - 397 groups within 12 ps (top15)
   * - insertion delay, corner pin to the latest register
     - 215 + 365 = 580 ps, 15 ps under the limit
     -
   * - skew, earliest SRAM pin to latest register
     - 80 ps, 20 ps under the limit
     -

The figures in this table do not yet hold: the review of this plan (design review, Review of the clock
plan) showed that the 5% late derate takes the insertion budget to 609 ps, that the skew sum leaves out
the top's own spread, and that the SRAM lead and the inputs' minimum budgets do not cover hold. The
skew line adds the partition spread (25 to 30 ps), the top's balancing window (12 ps) and the SRAM
lead with its window (42 ps). The 20 ps left, and the 15 ps of insertion, are for the difference between
the placement estimate and the extracted wires, which flat timing measures.

An SRAM's inputs must hold 50 ps after its clock (a typical-only model, so the figure is an estimate). With
the SRAM clocked 30 ps ahead of the registers that launch its address and data, the remaining 30 ps, with
the 10 ps of hold uncertainty, come from the launching register's clock-to-output and the wire, and the
hold repair pads what is short. The lead also gives the SRAM's 218 ps read path 30 ps more.

Each partition's tree is built from a fixed BUFx12f at its clock pin, with BUFx12f the only tree buffer and
every clock gate an LVT ICGx2. The tree builder's own latency balancing is taken out, since it delays
whole branches on its own estimate. A gate group later than the ninetieth percentile of the gate groups
by 12 ps or more takes its clock one tree level higher, where it stays only if it then arrives at least
3 ps earlier, and then every group is delayed to the latest by BUFx2 buffers in front of its own clock pin.
This balance rests on the placement's wire estimate. The global route lays the tree's long nets
differently and moved ``hn_xfer``'s groups by 14 to 55 ps, so after the first whole global route each
partition measures its groups again on the route's wires, at SS and FF, and adds or takes out delay
buffers so that the larger of each group's two distances from the medians is least; the changes are
routed incrementally, and the rounds end when none changes a group. A delay buffer moves a group twice as
far at SS as at FF, so the groups stay within about 15 ps of the medians at both corners (``hn_xfer``:
354.5 to 384.0 ps at SS and 214.3 to 246.1 ps at FF on the global route, run xfer_grt_1). The hold repair
pads with the kit's hold buffer HB4xp67 (34 ps at FF), which took ``hn_xfer``'s hold buffers after the tree
from 5,847 BUFx2 to 1,957 (runs xfer_final_10 and xfer_hb_3).

The modes are ``func`` (``scan_en`` low, 850 MHz and 425 MHz) and ``shift`` (``scan_en`` high, every clock at
100 MHz). Every flop is a scan flop behind an integrated clock gate whose test enable is ``scan_en``, except
the two stages of each reset synchroniser and the top's two stages on each partition chain. Chains run per
domain and level: the top's ``clk`` and ``aclk`` domains (chains 0 and 1), one per slice (2 to 5) and one
for ``hn_xfer`` (6). Each partition chain passes a plain ``clk`` register at the top between ``scan_in``
and the partition and another between the partition and ``scan_out`` (``u_scan_in_stage`` and
``u_scan_out_stage``), so that a chain is one flop longer at each end than the partition's own and no
crossing of the die between the west edge and a partition has to fit in one ``clk`` cycle with a port
budget.

Power
-----

M8 and M9 carry the top's power mesh, fed at modelled bump points. The partitions' grids use M1 to M5 with
their pins on M5, and the top reaches them through M6 and M7. The static IR-drop limit of 3% is shared out
as 2.0% for the top and 1.0% for each partition, because the drops of the two levels add. Each SRAM is
taken to draw 3 mW.

Checks beyond the sign-off command
----------------------------------

The sign-off command judges each level alone. The checks below cover what it does not measure, each with a
make target of the same name and a bad input under ``tests/cases/`` on which it is shown to fail.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Check
     - Target
     - Rule
   * - ``scan-shift``
     - every chain intact, ``scan_en`` changes 4,234 ps before a clock edge
     - Each chain is traced in the final netlist from its scan input to its scan output through buffers and
       inverters, and its flops are counted. A 256-bit pattern must leave each chain intact, with the
       polarity of its inversions, after as many shift cycles as it has flops. Every scan output has one
       driver. At the top, the partitions' chains, flushed at their own level, are modelled by shift
       registers of their traced length. ``scan_en`` rises with the clock stopped, and every change of it
       must lead the next rising ``clk`` edge by the margin that the interface specification gives.
   * - ``four-state``
     - no unknown control output
     - After both resets end, no valid, ready, credit or link output of the port tables is X or Z in 600
       cycles of Icarus simulation of the RTL, with every payload unknown while its valid is low.
   * - ``flat-timing``
     - setup and hold 0 ps, ``clk`` skew 100 ps, insertion delay 595 ps
     - The assembly is timed flat from each level's extracted netlist and parasitics with the top's
       constraints, in each mode at SS and at FF. Skew and insertion delay count the late arrival of the
       rising edge at SS from the ``clk`` pin to every register and SRAM clock pin of both levels.
   * - ``view-check``
     - views and flat timing within 10 ps
     - The two inputs and two outputs of each partition copy with the least slack are timed in the top, setup
       at SS and hold at FF, once through the partitions' hand-off Liberty views and once flat from the hand-
       off netlists and parasitics, both with the top's hand-off constraints. Their slacks must agree within
       10 ps. The tolerance lies above the 0.7 to 9.0 ps by which 16 of the 17 outputs whose paths end in the
       top differed on top16, and under the top's 12 ps hold margin, so a view within it cannot hide a hold
       miss that the margin would not cover.
   * - ``layout-figures``
     - utilisation 52% and 50%, SLVT at most 28%, channels at most 12 um, die about 1.5 wide for tall, IR drop 3%
     - Utilisation is decided on the placed database, which must lie within one point of the target; the
       final figure, with the clock tree and hold buffers, is reported beside it. The SLVT share counts logic
       cells of each level and of the assembly with every partition copy, without fill, decap, taps and
       macros. Channels are the gaps between neighbouring partitions. The die fails below 1.4 or above 1.6.
       The top's static drop and a partition's on the same rail, each from its own sign-off run, are added.
