Bus plan
========

Every bus between partitions, and between a partition and the die edge, runs from a register to a
register in one cycle. No bus has a station beyond those of the tag-check pipeline, because the 9-cycle
hit and the single-cycle snoop merge are fixed by the architecture. The partitions route on M1 to M5 and
block those layers, so top-level wires cross a partition only on M6 and M7 and no partition carries a
feedthrough. Inside the bands the top routes on M2 to M7.

The lengths below are Manhattan distances between the driving and the receiving register's pins, taken
from the first top-level placement (die 444.1 x 268.4 um, partitions between y = 19 and 241 um, west to
east ``u_slice0`` at x = 15 to 84 um, ``u_slice1`` 89 to 158, ``u_xfer`` 169 to 284, ``u_slice2`` 295 to
363 and ``u_slice3`` 368 to 436). They are estimates until the top is routed, and the repeater counts
will be read from the routed design.

.. list-table::
   :header-rows: 1

   * - Bus
     - Width
     - From, to
     - Length (um)
     - Layers
     - Stations
     - Cycles
   * - lookup (``lkp_``) and write merge (``wrm_``), each slice
     - 67 and 57
     - decode register (north band centre) to the station above the slice, then to the slice's input
       register
     - 99 to 180, then about 10
     - M6 in the north band
     - edge 2 station
     - 2 (edges 1 to 3)
   * - hit results (``res_``) to the response arbiter
     - 36 per slice
     - slice output register to the arbitration register (north band centre)
     - 99 to 180
     - M6 in the north band
     - none
     - 1 (edges 6 to 7)
   * - hit results (``res_``) to ``hn_xfer``
     - 24 per slice
     - slice output register to ``hn_xfer``'s input register
     - 42 (slices 1 and 2) to 116 (slices 0 and 3)
     - M6
     - none
     - 1
   * - slice messages (``msg_``)
     - 127 per slice
     - slice output register to ``hn_xfer``'s input register
     - 42 to 116
     - M6
     - none
     - 1
   * - tracker operations (``trk_``), shared
     - 111
     - ``hn_xfer`` output register to each slice's input register
     - 42 to 116
     - M6
     - none
     - 1
   * - new requests (``nrq_``) and entry tokens (``tok_``)
     - 69 and 6
     - decode register to ``hn_xfer``, and back
     - about 40
     - M6
     - none
     - 1
   * - write line, ``mesh_dat_in`` to ``l3_wr``
     - 528 + 42
     - ingress register at the north pins to the write queue in the south band
     - about 250
     - M7 over ``u_xfer``
     - none
     - 1
   * - read line, ``l3_rd`` to ``hn_xfer``
     - 528 + 10
     - ingress register at the south pins to ``hn_xfer``'s south edge
     - about 20
     - M5 and M6
     - none
     - 1
   * - line out, ``hn_xfer`` to ``mesh_dat_out``
     - 528 + 13
     - ``hn_xfer``'s output register (north edge) to the north pins
     - about 30
     - M6 and M7
     - none
     - 1
   * - snoop and fetch responses, memory requests
     - 28, 72 and 130
     - ingress registers at the north pins to ``hn_xfer``'s east edge, and back
     - about 40
     - M6
     - none
     - 1

The hit latency measured by the bench (``FIGURE hit_latency_cycles`` of the workload runs) is 9 cycles,
which the pipeline's edges and the table's cycle counts give: 3 cycles in the top before the slice, 3 in
the slice, and 3 in the top after it.
