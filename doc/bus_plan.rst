Bus plan
========

Every bus between partitions, and between a partition and the die edge, runs from a register to a
register in one cycle. No bus has a station beyond those of the tag-check pipeline, because the 9-cycle
hit and the single-cycle snoop merge are fixed by the architecture. The partitions route on M1 to M5 and
block those layers, so top-level wires cross a partition only on M6 and M7 and no partition carries a
feedthrough. Inside the bands the top routes on M2 to M7.

Measured buses
--------------

The figures below come from run top_cts_1, the top placed and given its clock tree on partition views
written from the partitions' clock-tree databases (die 433.3 x 268.4 um, partitions between y = 17.3 and
242.2 um, west to east ``u_slice0`` at x = 12.1 to 82.3 um, ``u_slice1`` 86.8 to 157.0, ``u_xfer`` 168.5
to 273.2, ``u_slice2`` 284.7 to 354.9 and ``u_slice3`` 359.4 to 429.6). The top is not routed yet, so a
length is the Manhattan distance from the partition pin along its repeaters to the first register or gate
on the other side, and the layers are those of the plan. A repeater is a buffer or inverter that placement
or timing repair put on the wire. The slack is the worst setup slack at SS of the paths through the bus,
with placement parasitics and the clock tree built, before timing repair. These figures are estimates
until the routed top and the routed partitions' views replace them.

The widths and the sources of the credit returns were taken again with ``make bus-figures`` on the
database of run top_cts_2, the same outline with its clock tree built again. Every bus of the plan takes
one cycle there, with no station. The partition pins that no bus of the table holds are the clock, reset
and scan pins, the slices' ``flush_start``, ``flush_busy`` and ``init_busy``, and ``hn_xfer``'s ``epoch``,
``writes_pending`` and event pins. They are single status and event bits, timed by the port budgets like
the buses, and are not yet in the table.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Length (um)
     - Layers
     - Repeaters
     - Worst slack (ps)
     - Cycles
   * - lookup (``lkp_``) and write merge (``wrm_``), each slice
     - 67 and 57
     - station above the slice (edge 2) to the slice's input register (edge 3)
     - 18 to 49 on the mean, up to 213 for the credit returns ``lkp_credit`` and ``wrm_credit``
     - M6 in the north band
     - 1 to 2
     - +143 (``u_slice0``), +235, +236, +154 (``u_slice3``)
     - 1
   * - hit results (``res_``) to the response arbiter and ``hn_xfer``
     - 36 and 24 per slice
     - slice output register (edge 6) to the arbitration register (edge 7) and to ``hn_xfer``
     - 72 to 199 on the mean, up to 241 from ``u_slice0``
     - M6
     - 0 to 2
     - +504 to +587
     - 1
   * - slice messages (``msg_``)
     - 127 per slice
     - slice output register to ``hn_xfer``'s input register
     - 57 to 89 (``u_slice1``, ``u_slice2``), 136 to 168 (``u_slice0``, ``u_slice3``)
     - M6
     - none
     - +378 to +509 with ``trk_``
     - 1
   * - tracker operations (``trk_``), shared
     - 116
     - ``hn_xfer`` output register to each slice's input register
     - 55 to 77 (``u_slice1``) up to 144 to 257 (``u_slice3``)
     - M6
     - 0 to 1
     - see ``msg_``
     - 1
   * - new requests (``nrq_``) and entry tokens (``tok_``)
     - 69 and 6
     - decode register to ``hn_xfer``, and back to the token FIFO
     - 34 to 132, 71 on the mean
     - M6
     - 0 to 3
     - +361
     - 1
   * - write line, ``mesh_dat_in`` to the write queue
     - 528 + 42
     - ingress register at the north pins to the queue's slots in the channel west of ``u_xfer``
     - 120 on the mean, up to 361
     - M5 and M7 in the channel and over ``u_xfer``
     - 0 to 4
     - +543
     - 1
   * - write line, write queue to ``l3_wr``
     - 528 + 42
     - queue output register to the south pins
     - 46 on the mean, up to 390 for the address bits
     - M5 and M6 in the south band
     - 1 to 4
     - judged against the port budget by the flow
     - 1
   * - read line, ``l3_rd`` to ``hn_xfer``
     - 528 + 11
     - ingress register at the south pins to ``hn_xfer``'s south edge
     - 2 to 30, 12 on the mean
     - M5 and M6
     - 1
     - +742
     - 1
   * - line out, ``hn_xfer`` to ``mesh_dat_out``
     - 528 + 13
     - ``hn_xfer``'s output register (north edge) to the north pins
     - 45 to 70
     - M6 and M7
     - 0 to 2
     - judged against the port budget by the flow
     - 1
   * - snoop and fetch responses, memory requests, completions
     - 28, 72, 130 and 30
     - ingress registers at the north pins to ``hn_xfer``'s east edge, and back
     - 2 to 128, 73 on the mean
     - M6
     - 0 to 2
     - judged against the port budget by the flow
     - 1

The hit latency measured by the bench (``FIGURE hit_latency_cycles`` of the workload runs) is 9 cycles,
which the pipeline's edges and the table's cycle counts give: 3 cycles in the top before the slice, 3 in
the slice, and 3 in the top after it.

The tightest buses are the lookups into ``u_slice0`` and ``u_slice3``, at the ends of the row, where the
credit returns run from the slice to the request credit counters at the centre of the north band. Every
other bit of ``lkp_`` and ``wrm_`` starts at the station above its slice.
The buses between two partitions (``msg_``, ``trk_`` and ``res_`` into ``hn_xfer``) have at least 378 ps
of setup slack, the buses from the top into a partition at least 143 ps, and no bus needs more than four
repeaters, so none is at risk of needing a station.
