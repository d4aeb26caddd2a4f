Port budgets
============

The partitions run on ``clk`` at 1,176 ps. The setup uncertainty of 35 ps leaves 1,141 ps for every path
from one register to the next. Every partition port is registered on the partition side, inputs by the
first flip-flop that they reach and outputs by the last. A path that crosses a partition edge therefore
starts or ends at a partition register at the edge and at a register of the top or of another partition
on the other side. The budget of a port is the part of the period that lies outside the partition, and it
counts from the mean clock arrival at the partition's registers.

Split of the period
-------------------

Each partition keeps 30% of the period (353 ps) on its own side of a port, which leaves 318 ps of path once
the setup uncertainty is taken. At an input this covers the port buffer, the wire to the first register and
its setup time, which is up to 90 ps at a clock gate. At an output it covers the clock-to-output delay of
the last register, about 100 ps at the slow corner, and the drive to the pin. The other 70% (823 ps) is the
port's budget, and it is shared out on the other side as follows:

.. list-table::
   :header-rows: 1

   * - Path
     - Source side
     - Top wiring
     - Destination side
   * - partition to partition (``msg_``, ``trk_``, ``res_`` to ``hn_xfer``)
     - 318 ps
     - 505 ps
     - 318 ps
   * - top register to partition (``lkp_``, ``wrm_``, ``nrq_``)
     - clock-to-output of the top register
     - the rest of 823 ps
     - 318 ps
   * - partition to top register (``res_`` to the arbiter, ``cmp_``)
     - 318 ps
     - the rest of 823 ps
     - setup of the top register

Between two partitions the top keeps 505 ps for its wires and repeaters. Up to 100 ps of it go to the clock
skew between the two partitions, which is the specification's limit across both levels. The remaining
405 ps cover the longest such route with room to spare, about 200 um of repeated M6 through the north band
from ``u_slice0`` to ``u_xfer``.

Tag-check pipeline
------------------

The architecture fixes the slice's part of the 9-cycle hit, edge 3 at its input register and edge 6 at its
output register. Edges 2 and 7 are top registers in the north band, the station above the target slice
and the response arbiter at the centre. The paths from edge 2 to edge 3 and from edge 6 to edge 7 are
partition ports with the budgets above. The arbiter is farthest from ``u_slice0`` and ``u_slice3``, about
170 um, which is within the top's share. No extra station is needed, and none can be added.

Minimum delays
--------------

Every input and output has a minimum delay of 0. A register outside launches at the same mean clock arrival
and never earlier than its clock-to-output delay, so 0 is the safe bound. Each partition repairs its own
input hold against it, so the top's wiring only adds to the hold margin, and the clock skew between the two
ends is all that the top has to hold.

Scan ports
----------

``scan_en``, ``scan_in`` and ``scan_out`` carry no data in functional mode. At the top they take 40% of
the period (470 ps), as the top's other ports do. In scan shift every port takes 40% of the 10 ns period
(4,000 ps). The functional mode holds ``scan_en`` low, and scan shift holds it high. The flow leaves it
free so that the shift paths from each register's QN to the next SI get hold repair.

A partition's ``scan_out`` is budgeted like a bus between partitions: the partition keeps 353 ps from its
mean clock arrival (an output delay of 823 ps). The budget was set when it drove a top output
(``scan_out[2]`` to ``scan_out[6]``) on the west edge with no register between, and the top's wire to the
west edge had the other 353 ps. When both levels gave it 470 ps, the top's wire had no time left, and the
trial trees of runs top_cts_2 and top_cts_3 missed setup by 67 and 178 ps on ``scan_out[5]`` (from
``u_slice3``, the farthest from the west edge, whose path left its clock pin 657 ps after the clock
reached it). The partitions' ``scan_en`` and ``scan_in`` keep 470 ps, and no path from them missed in either
trial.

Each chain starts at the flop nearest its ``scan_in`` buffer and ends at the flop nearest its ``scan_out``
buffer, so that a partition's part of the ``scan_out`` path is one clock-to-output and one buffer. On the
slice's tree database of run slice_final_6 that part took 95 ps from the last flop's clock, against 259 ps
with the last flop 150 um from the pin. The top's crossing from ``u_slice2`` and ``u_slice3`` to the west
edge stayed the longest part: top_trial10 missed ``scan_out[4]`` by 249 ps after global route with the
older chain ends. The top therefore registers each partition chain on both sides (``u_scan_in_stage`` and
``u_scan_out_stage``, 763c71a). The partition's ``scan_out`` then reaches a top register within one cycle
less the partition's 353 ps, and the top's ``scan_in`` and ``scan_out`` ports see only the path between the
pin and that register.

Constraint files
----------------

The budgets stand in ``constraints/hn_tag_slice/func.sdc`` and ``constraints/hn_xfer/func.sdc``, with the
scan shift mode in the ``shift.sdc`` beside each. Port delays name the clock through ``at_mean_arrival``, so
that once the tree is built they count from the register nearest the mean clock arrival.
