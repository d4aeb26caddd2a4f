Timing ECO on the routed database
=================================

The tag slice of slice_final_3 missed setup at sign-off by 32.5 ps on two clock-gate enables of the
tracker queue, after a route of two hours. The fix was meant as a scripted stage on the routed database
(``make eco``), so that the last misses of any level are mended without routing again. Every trial below
ran on slice_final_3's routed database (files of 8483d64) with the current constraints. Timed with the
flow's own extraction, that database read -35.8 ps of setup and +0.40 ps of hold, against -32.5 and +0.4
at sign-off::

   worst slack max -35.83
   worst slack min 0.40
   tns max -77.87

Repair and reroute
------------------

The resizer was tried first, as in the flow's own stages. It builds a changed net's parasitics from its
global route, which a loaded database does not have. With an incremental global route alone it stopped on
RSZ-0074 (a route to one pin of a net it had cloned), with placement parasitics it crashed in
``getPinGridPositions``, and with every net routed globally first and cloning and buffering left out it
mended setup to +2.6 ps with 53 resized cells and 19 hold buffers. The detailed router then reported
334,466 violations at 30% of its first pass, once with guides for every net and once with an incremental
global route of only the 172 nets that had lost their wires, and both runs were stopped. The cause was not
found.

Threshold swaps
---------------

The stage that was kept changes no wire: cells on the paths under the setup margin take the next faster
threshold flavour of the same footprint (R to L, L to SL), round after round. Without a guard the swaps
reached +5.0 ps of setup and broke hold (-2.9 ps), so a cell with little hold slack at its outputs keeps
its flavour.

.. list-table::
   :header-rows: 1

   * - Hold guard
     - Swaps
     - Setup WNS
     - Hold WNS
   * - none
     - 40
     - +5.02 ps
     - -2.92 ps
   * - 20 ps
     - 70 (20 rounds)
     - -10.44 ps
     - +0.40 ps
   * - 10 ps
     - 41
     - +2.77 ps
     - +0.41 ps

The guard stands at 8 ps, since one swap takes about 3 to 6 ps from a cell's delay, and a swap is undone
when it takes the other check's worst slack below its margin or below where it stood.

Hold, clock cells and slew
--------------------------

The slice built again in this session (scan_out budget split, files of c3a8852 and before) read +3.48 ps
of setup and -3.70 ps of hold after its route. Hold misses are mended the other way round, by slower
flavours on the short paths. A first version swapped cells that the paths list on their clock side too:
clock buffers took other flavours and the worst setup slack fell to -1,360 ps before the swaps were
undone, so clock-tree cells now keep their flavour. With that, 79 swaps gave +6.10 ps of setup and
-1.03 ps of hold; the 54 endpoints left under the 5 ps hold margin have no cell that may take a slower
flavour.

The whole sign-off run of that database (slice_final_4, stopped after 19 groups) found three faults of
the stage:

- One hold swap left a clock gate's enable at 329.6 ps of slew against 320
  (``u_message_queue.u_output_gate.u_icg/ENA``), so a swap that adds a slew violation is undone now.
- The parasitic extraction in the same session had dropped the wires' patches from the database, which
  the stage then wrote. The routing check found 269 M2, 1,567 M3 and 469 M4 corner-spacing markers and
  584 M3 and 505 M4 minimum-area markers, and LVS found six M2 shapes of the database missing from the
  GDS. Extraction now runs in a session of its own that writes only the SPEF.
- Setup passed, so its open row for the slice is to be removed; the port-register skew stays open at
  72.8 ps against 58.8 ps (5 of 413 port registers).

::

   fail rules/Min_Area/M3: 584 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
   fail slew/func/SS: 1 pins over; worst u_message_queue.u_output_gate.u_icg/ENA 0.3296 ns (at most 0.32)
