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

Routed buses (top13)
--------------------

``make bus-figures`` was run on the final database of top13, the first routed top (files of 278a134 with
the route settings of aabfd57, die 433.3 x 288.9 um), so the lengths below are the routed wires from the
partition pin to the first register or gate on the other side, and the layers are the share of each
layer in those wires. The slack column of the check is still taken with placement parasitics; the routed
timing of the same paths is that of sign-off and of the flat timing of the assembly (README). Every bus of
the plan takes one cycle on the routed top, with no station, so the measured latencies match the plan and
the bench's 9-cycle hit stands.

.. list-table::
   :header-rows: 1

   * - Bus
     - Routed length, mean and max (um)
     - Main layers
     - Repeaters
     - Crossing a partition
     - Cycles
   * - ``lkp_``, each slice
     - 12.7 to 24.2; up to 110.7 to 276.3
     - M2 to M4
     - 0 to 3
     - 1 bit over its own slice (``u_slice1``, ``u_slice2``)
     - 1
   * - ``wrm_``, each slice
     - 7.7 to 50.2; up to 68.1 to 300.5
     - M4, M2, M3
     - 0 to 3
     - none
     - 1
   * - ``res_``, each slice
     - 138.4 to 251.7; up to 189.8 to 321.0
     - M6 and M7 from ``u_slice0`` and ``u_slice1``, M2 and M3 from ``u_slice2`` and ``u_slice3``
     - 0 to 2
     - up to 13 bits over ``u_slice0``, ``u_slice1`` and ``u_xfer``, on M6 and M7
     - 1
   * - ``msg_``, each slice to ``hn_xfer``
     - 118.6 to 221.8; up to 178.2 to 318.1
     - M5 to M7
     - none
     - 82 bits of ``u_slice0``'s and 80 of ``u_slice1``'s over ``u_slice1``, on M6 and M7
     - 1
   * - ``trk_``, ``hn_xfer`` to each slice
     - 119.2 to 298.4; up to 182.8 to 357.2
     - M6 (49%), M4
     - 0 to 1
     - 16 bits over ``u_xfer`` and up to 7 over a slice, on M6 and M7
     - 1
   * - ``nrq_`` and ``tok_``
     - 90.2 and 86.8; up to 250.1 and 99.6
     - M3 and M4
     - 0 to 4
     - up to 9 bits over ``u_xfer``, on M6 and M7
     - 1
   * - ``mesh_dat_in`` to the write queue
     - 168.4; up to 488.5 (8 of 13,837 hops taken pin to pin, with no wire)
     - M3, M7, M5
     - 0 to 7
     - 83 bits over ``u_xfer``, 26 over ``u_slice1``, 7 over ``u_slice0``
     - 1
   * - write queue to ``l3_wr``
     - 19.6; up to 60.4
     - M3, M4, M2
     - 1
     - none
     - 1
   * - ``l3_rd`` to ``hn_xfer`` (``rd_``)
     - 20.0; up to 54.8
     - M3
     - 1 to 2
     - none
     - 1
   * - ``hn_xfer`` to ``mesh_dat_out`` (``lo_``)
     - 84.1; up to 105.2
     - M5, M4
     - 0 to 2
     - 3 bits over ``u_xfer``
     - 1
   * - snoop and fetch responses, memory requests, completions (``snp_``, ``frs_``, ``mrq_``, ``cmp_``)
     - 37.3 to 143.5; up to 79.3 to 220.9
     - M3, M5
     - 0 to 2
     - up to 14 bits over ``u_xfer``
     - 1

The buses that cross a partition do so over it on M6 and M7, as planned; no partition carries a
feedthrough. The longest bus between partitions is ``trk_`` to ``u_slice3`` (357.2 um at most); the
longest of all is ``mesh_dat_in`` (488.5 um from the north pins to the write queue). The pins that no bus holds are the clock, reset and scan pins, the slices'
``flush_start``, ``flush_busy`` and ``init_busy``, and ``hn_xfer``'s ``epoch``, ``writes_pending`` and
event pins, as before.
