Top level, scan order, deeper bands and the L3 write ready
==========================================================

Two trial builds of the top, each from synthesis to global route, on partition views that were at hand:
the slice's routed views (slice_final_2 for top_cts_3, slice_final_3 for top_cts_4) and views of
``hn_xfer`` written from its clock-tree database of xfer_final_2, since ``hn_xfer`` has no routed view.
Their figures are the flow's, with placement parasitics. Neither is the top that ``make`` builds, because
the top's stage keys include the partitions' final views.

top_cts_3: scan order at the top
--------------------------------

The top's two chains were put in clock order after balancing, as in the partitions (ce0619f)::

   [INFO FLW-0940] Chain scan_in[0] to scan_out[0]: 9613 flops in clock order, 8979 of 9612 links changed.
   [INFO RSZ-0032] Inserted 10294 hold buffers.

Hold repair took 10,294 buffers at a margin of 15 ps, against 17,235 in top_cts_2. Of their loads, 3,468
are scan inputs inside one leaf, 1,319 data inputs and 1,312 the buffers of input ports, each a few ps
short of the margin. The margin is now 8 ps, the partitions' 5 ps and 3 ps for the top's longer wires.

Setup after the repair missed on two kinds of path::

   scan_out[5] (output)                 1173.33 1351.12 -177.79 (VIOLATED)
   clone_1_u_write_queue.u_out_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1369.82 1430.77  -60.94 (VIOLATED)

``scan_out[5]`` leaves ``u_slice3``'s clock pin 656.8 ps after the clock reaches it and takes 426 ps more
to the west edge, against an output budget that both levels had set at 470 ps. The partitions now keep
353 ps of it (9a4cbdd). The write queue's output gate takes as enable the L3 write ready, an input with
530 ps of outside delay, through three gates and across the south band to the clones, whose clock comes
190 ps before their registers'.

Global route overflowed. After 30 extra iterations it disabled a clock net's non-default rule and began
again, and it was stopped after 2.5 hours. At the fifth extra iteration 1,895 global-route cells were over
capacity, most in the channel west of ``u_xfer``, where the placer had put the write queue between the
mesh pins of its input and the L3 pins of its output, and in the west half of the north band.

top_cts_4: deeper bands, free channels, smaller clones
------------------------------------------------------

The bands were deepened to 24.3 and 37.53 um (die 433.3 x 288.9 um, 1.50), soft blockages keep global
placement out of the channels beside ``u_xfer``, clock-gate clones take at most 40 registers, and the hold
margin is 8 ps (f18dce5)::

   [INFO FLW-0947] 374 clock groups within 12 ps of 511.9 ps, 911 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 500.0 to 523.3 ps.
   [INFO RSZ-0032] Inserted 6155 hold buffers.
   u_write_queue.u_control_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1431.24 1599.44 -168.20 (VIOLATED)
   scan_out[5] (output)                 1183.84 1335.05 -151.21 (VIOLATED)

With the channels free, the write queue is placed in the north band, and the L3 write ready now crosses
180 ps of wire from the south pins to the queue's control at y = 265 um. Every gate enable and counter of
the queue's output stage misses by 135 to 168 ps.

Global route still overflowed, but far less: 471 cells over capacity at the fifth extra iteration, then
174, 133 and 187 at the 10th, 15th and 20th, so it does not converge either. At the fifth, most of the
overflow was on the tree nets of the response arbiter's slot gates in the north band, at a usage of about
200 tracks against 16 (the tree's non-default rule). By the 20th the cells left over capacity were mostly
horizontal ones at the north-east corner of ``u_slice0`` (x = 75 to 100 um, y = 200 to 275 um), where its
``msg_`` and ``trk_`` pins leave for ``u_xfer`` and every such wire must cross ``u_slice1`` on M6, the
only horizontal layer above the partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - top_cts_2
     - top_cts_3
     - top_cts_4
   * - die (um)
     - 433.3 x 268.4
     - 433.3 x 268.4
     - 433.3 x 288.9
   * - clock groups, latency at SS (ps)
     - 483.9 to 507.2
     - 489.0 to 512.2 (250 groups)
     - 500.0 to 523.3 (374 groups)
   * - hold buffers after the tree
     - 17,235
     - 10,294
     - 6,155
   * - setup WNS after the tree (ps)
     - -67.2
     - -177.8
     - -168.2
   * - global-route cells over capacity, fifth extra iteration
     - not run
     - 1,895
     - 471
   * - the same, 20th extra iteration
     - not run
     - 1,916
     - 187

Global route with M6 and M7 derated less (top_grt_8)
---------------------------------------------------

The cells that top_cts_4 left over capacity were 0.57 um cells over ``u_slice1`` with a capacity of three
M6 tracks and a usage of four, in rows where the buses from ``u_slice0`` to ``u_xfer`` cross::

   violation type: Horizontal congestion
     srcs: net:msg_tags[44] ...
     comment: capacity:3 usage:4 overflow:1

Over the partitions the top has M6 and M7 alone and no pins to reach, so the platform's derating of 25%
is not needed there. Global route was run again on top_cts_4's tree database with M6 and M7 derated by 10%
and M2 to M5 as before (flow/libby_hn/route_layers.tcl). The router went through its 30 extra iterations
with 168, 67, 49, 25 and 39 cells over capacity at every fifth, took the non-default rule off one gated
clock net (GRT-0273) and started again, and then ended with none::

   M6              1615450        216145           13.38%             0 /  0 /  0
   M7              2863799        186027            6.50%             0 /  0 /  0

The run was stopped in the timing repair that follows, since its netlist predates the L3 queue change.

Top on the current partitions' tree views (top_trial10)
-------------------------------------------------------

The top was built again from synthesis to global route on the files of db8003d (top RTL of 8426d57), with
views written from the tree databases of slice_final_6 and xfer_final_6, in a build folder of its own on
four threads. Placement repair left setup at -37.9 ps with ideal clocks, against -374.9 ps at
``l3_wr_addr[0]`` in top_route_1 before the read select was replicated. The tree balanced as before::

   [INFO FLW-0947] 374 clock groups within 12 ps of 514.0 ps, 560 delay buffers of their own.
   [INFO FLW-0948] Group latencies at SS: 502.0 to 525.9 ps.
   [INFO FLW-0949] u_slice3: clock pin at 314.2 ps, registers at 515.0 ps.
   [INFO FLW-0949] u_xfer: clock pin at 291.3 ps, registers at 502.5 ps.
   [INFO RSZ-0032] Inserted 6126 hold buffers.

After the tree 30 endpoints missed setup, in three groups::

   scan_out[5] (output)                 1193.22 1257.21  -64.00 (VIOLATED)
   u_write_queue.read_copy[6]$_SDFF_PN0_/D 1559.47 1608.20  -48.74 (VIOLATED)
   u_slice3/scan_in (hn_tag_slice)      1436.18 1467.83  -31.65 (VIOLATED)
   l3_wr_addr[36] (output)              1133.62 1164.29  -30.67 (VIOLATED)

``u_slice3``'s ``scan_out`` left 503 ps after the clock reached its pin, because the slice's chain ended at
a flop 150 um from the pin, and the slice missed its own ``scan_out`` budget by 26.1 ps on that database.
The chains now start at the flop nearest their input buffer and end at the one nearest their output
buffer (e98e489). Reordered so on the slice's tree database, the slice's own ``scan_out`` path went from
-26.1 to +238.2 ps.

``l3_wr_ready`` enters the south edge at x = 157 um, but ran to the accept gate at y = 255 um in the north
band, beside the queue's control registers, and back to the read-select copies at y = 10 to 14 um, about
570 um of wire. Each copy now keeps its own copy of ``out_valid``, so that the ready meets only a local
gate before the copies (5a0e5e1). The north-band control still takes the ready, once across the die.

The global route ended without overflow after 24 minutes (M6 13.2%, M7 6.3% used). With global-route
parasitics the ``scan_out`` paths were far worse than after the tree: the repair began at -272.5 ps and
ended at -249.0 ps on ``scan_out[4]``, with 9 endpoints missing. Hold then stood at -99.7 ps on 1,977
endpoints, and the run was stopped in its hold repair to free the threads for the partitions. Neither of
the two changes above has been built into a top yet.

Open
----

- The L3 queue's output stage was built in top_trial10 (two output entries and the replicated read
  select): no gate enable missed, but the read-select copies did, through the round trip of the ready to
  the north band. The valid copies of 5a0e5e1 have not been built into a top yet.
- ``scan_out[4]`` to ``scan_out[6]`` and ``u_slice3``'s ``scan_in`` cross the die between the west edge
  and the far slices within one cycle. The chain ends of e98e489 take about 160 ps off the partition's
  part; after global route top_trial10 missed by 249 ps, so the crossing itself may still miss. A
  register stage at the top on those chains, or chains that pass through the partitions in turn, are
  the options left; neither has been tried.
- With M6 and M7 derated by 10% the global route ends without overflow (top_grt_8, top_trial10); no top
  has been routed in detail yet.
- Hold after global route stood at -99.7 ps on 1,977 endpoints in top_trial10, before its hold repair.
- No top built by ``make`` on final partition views exists.

runs/libby_hn_cts.png shows the database of top_cts_4 after its tree, and runs/libby_hn_trial10_cts.png that of
top_trial10. The global routes of the trials
were stopped before they ended, or, in top_trial10, in the repair after them, so their congestion maps
were read from the router's reports only.
