Design review
=============

The plan was reviewed twice against the requirements alone. Each row below is a fault shown with a
failing case, the fix that the plan and the specification took, and the bench run, model or flow run that
covers it. Bench runs are named by their ``+test`` argument. A row whose cover has not run yet says so.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A READ's line arrives before the snoop responses that the L3 started. The line leaves with stale
       tags, the entry is reused, and a late response merges into another READ.
     - serious
     - ``l3_rd_snoops`` gives the number owed. The entry counts responses before and after the line and
       releases the line only when line, tags and count are in. A response for an entry that owes none is
       dropped and counted.
     - bench ``snoop``, messages model
   * - R2
     - A CHECK that misses while every entry is busy, or a CHECK hit without a ``mesh_rsp_out`` credit,
       has nowhere to go in a fixed-latency pipeline.
     - serious
     - Every request takes a tracker entry at ingress and a CHECK also a response credit. ``mesh_req_in``
       credits are announced only while both are set aside.
     - bench ``limits``
   * - R3
     - The sustained READ rate depends on the L3 latency, and an L3 faster than the lookup sends every
       hit line through the single-port staging pair.
     - serious
     - L3 latency specified as 8 to 16 cycles, 32 tracker entries (floor 29 at 16 cycles), hit lines pass
       staging.
     - bench ``workload`` at 16 and 8 cycles
   * - R4
     - ``rst_n`` alone in mid-traffic doubles or loses credits, and a reused entry number receives an old
       line or fetch response.
     - serious
     - ``mesh_link_up`` low during reset with credit counts restarted, and an epoch in every entry number
       sent out.
     - bench ``reset_clk`` and ``reset_ctl``
   * - R5
     - Masked tag writes use up ``mesh_req_out`` credits, a fill then waits for a dirty victim's write,
       and the memory stops returning credits.
     - serious
     - A write-back slot is set aside when a fetch is sent, so a fill never waits for ``mesh_req_out``.
     - messages model (deadlock), bench ``misses``
   * - R6
     - The state SRAM has no reset, so after power-up a miss picks a way that reads valid and dirty and
       writes random tags over another block.
     - serious
     - Each slice clears its 256 state words after ``rst_n`` before ``mesh_link_up`` rises.
     - bench ``reset_clk`` (random SRAM contents, miss in the first cycle after reset), gate-level runs
   * - R7
     - Two SRAM columns side by side leave the outer column's pins facing the inner column's blockage.
     - serious
     - One column on each side edge of the slice, pins facing a central logic strip.
     - global route of the slice after the clock tree, no overflow on M2 to M5 (run slice_final_1, run
       record "Tag slice, clock tree and route"), with its congestion map by layer in
       ``runs/hn_tag_slice_congestion.png``
   * - R8
     - ``hn_xfer``'s north edge was sized for the line alone but also carries the tracker ports.
     - serious
     - Tracker ports on M4 at the north ends of the east and west edges, every pin counted against its edge.
     - the pin count of the floorplan check, seen to fail once
   * - R9
     - Dirty victims and masked tag writes had no path out of a slice except the fixed-slot result bus.
     - moderate
     - A separate slice-to-``hn_xfer`` message bus with credits.
     - bench ``misses`` with a hit stream, hit latency still 9
   * - R10
     - A station at edge 8 on the slice result bus made the hit 10 cycles.
     - moderate
     - The result bus ends at the arbitration register at edge 7. Edge 8 is between arbitration and egress.
     - bench figure ``hit_latency_cycles``, bus plan latencies
   * - R11
     - The ``cells`` ceilings are twice the estimates and would pass a slice at 95% utilisation.
     - moderate
     - None to the limit, which guards against runaway synthesis. Utilisation is held by the floorplan check.
     - floorplan check in CI

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Slice and set were taken from PA[9:8] and PA[17:10], which a 32-node interleave on PA[12:8] fixes
       within one node. All traffic enters one slice and 32 sets, and with a 64-byte interleave four nodes
       share one tag block and overwrite each other's tags.
     - serious
     - The home function is specified (PA[12:8] xor PA[17:13]), a tag block has one home, and slice, set
       and tag come from bits that vary within a node. Bench addresses are generated through it.
     - every bench run (address generator), bench ``workload``
   * - S2
     - Tags from snoop responses were merged into the tracker entry only, and were lost when the cores
       dropped their copies.
     - serious
     - A READ whose snoop responses supplied granules merges them into its slice before its entry is
       freed, or writes them to memory if the block is absent.
     - bench ``snoop``
   * - S3
     - ``l3_cmd`` and ``l3_wr`` stall independently, so a READ could pair old data with new tags or new data
       with old tags.
     - serious
     - The L3 port holds a command or write behind an older one of the other kind for the same line, and
       the L3 applies both channels in acceptance order.
     - bench ``ordering``
   * - S4
     - Victims shared the message bus credits with masked writes, so masked writes could block a fill's
       victim and deadlock the memory channels.
     - serious
     - FILL_DONE and its victim need no credit, because the slot was set aside with the fetch. Only MISS,
       MASKED_WRITE and BLOCK_WRITE use the bus credits.
     - messages model (deadlock), bench ``misses``
   * - S5
     - The tracker size left out the credit round trip, so 24 entries gave 0.89 requests a cycle at an L3
       latency of 16.
     - serious
     - The entry's busy time counts from the credit, about L + 13 cycles, so 29 entries are needed at 16
       cycles and 32 are built. The router's turnaround is specified.
     - bench ``workload`` at 16 cycles

Findings after the reviews
--------------------------

These faults were found in the flow and the plan's figures after the reviews, and are kept in the same
form.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The flow's functional constraints give paths from ``scan_en`` four ``clk`` periods and two of
       ``aclk``, with the hold check on the launching edge, and no sign-off mode times a change of the
       enable. A change less than 4,234 ps before a rising ``clk`` edge, such as one cycle before an
       at-speed capture, reaches some registers after that edge, and they take a mix of D and SI.
     - moderate
     - The interface specification requires every change of ``scan_en`` to lead the next rising ``clk``
       edge by four periods less the pin's input delay of 470 ps. The scan shift bench raises the enable
       with the clock stopped and asserts this on every change.
     - ``make scan-shift-fails``, whose run raises the enable 2 ns before the first shift edge and fails;
       ``make scan-shift`` on slice_final_14's netlist passed with the assertion; not yet run on
       ``hn_xfer``'s or the top's
   * - L2
     - The plan gave the specification's estimate of about 113,000 cells. With the tracker at its floor of
       32 entries, synthesis gives 143,981 cells and the routed assembly held 182,656, so the estimate is
       22% under the synthesised count and 38% under the placed one.
     - minor
     - The plan's cell count gives each level and unit after synthesis with the reason for its excess, and
       splits the placed count. The outlines were already sized from synthesis.
     - ``make synth`` and ``make netlist`` of each level, ``make layout-figures``
   * - L3
     - The top's supply mesh on M8 and M9 had one strap pair under each bump column, 43.2 um apart, and the
       partition grid kept 1 um of halo around the partitions. With the partitions' current spread over
       their pins, top16's static drop was 2.34% on VSS over ``u_slice3`` and 5.08% on VDD in the first
       row above ``u_xfer``, whose VDD rail met no M5 strap over 105 um.
     - major
     - M8 and M9 take a strap pair every 10.8 um, the partition grid has no halo, and each bump is a 16 um
       pad on its strap.
     - ``make ir-spread`` on top18: 0.84% on VDD and 1.03% on VSS
   * - L4
     - Left to choose, the placement's port buffering took the kit's hold buffer HB3xp67 for every port of
       both partitions: 64 ps on an input path and 96 ps on an output at SS in ``hn_xfer``, and 512.6 ps
       into an unbuffered top net in flat timing of top16.
     - major
     - The partitions' port buffers are BUFx4.
     - xfer_final_17 at the global route (setup +8.8 ps against -3.2 ps); its sign-off and the slice's
       build with the change have not run

Review of the clock plan
------------------------

The clock plan of the plan document was reviewed against the requirements alone. None of its faults is
fixed yet: each fix below is the next change to the plan and the flow, and flat timing on the balanced
trees has not been run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Flat timing counts the late arrival, with the 5% late derate on the clock path. The budget of
       215 + 365 = 580 ps becomes 609 ps, and the estimate of 214.1 + 364.7 ps becomes 607.7 ps, over
       595 ps.
     - major
     - Budget trunk and partition to at most 566 ps before derate, so ``hn_xfer``'s tree must come to
       352 ps or less with a 214 ps trunk.
     - ``make flat-timing``, not yet run on the balanced trees
   * - C2
     - The skew sum adds 30 + 12 + 42 ps for ``hn_xfer``, 84 ps, not 80, and leaves out the spread of the
       top's registers inside their groups (10 ps in top_cts_1). With the derate it comes to about 99 ps.
     - moderate
     - Correct the sum and add the top's own spread, then take the margin from the corrected figure.
     - ``make flat-timing``, not yet run
   * - C3
     - The SRAM lead is taken against the partition's latest group, while the registers that launch its
       address and data may be 25 to 30 ps earlier. In slice_cts_8 the latest SRAM pin (302 ps) is 1.1 ps
       after the earliest register (300.9 ps), so the launching register's clock-to-output and wire must
       give about 61 ps for the 50 ps hold and 10 ps uncertainty, and about 90 ps with the derates.
     - major
     - Take the lead against the earliest register that feeds each SRAM, hold the SRAM window to 12 ps,
       and budget the hold padding at FF with derates.
     - sign-off hold at FF of each partition (slice_final_14 passes with hold buffers); not yet budgeted
   * - C4
     - The top balances a partition on the mean of its clock tree path arcs, whose minimum is an SRAM pin,
       so the slice counts about 10 ps early (300.3 against a register midpoint of 310.2 ps) and its
       registers land about 10 ps later than the top's groups.
     - moderate
     - Balance on the registers alone, by leaving the SRAM pins out of the figure or adding the lead back.
     - top build on the balanced partitions, not yet run
   * - C5
     - The partitions' internal latencies differ by about 41 ps, and their pins are reached within 15 ps,
       so the top pads the slices' pins with 30 to 48 ps of BUFx2 buffers tuned at SS. Buffers and wires
       scale differently to FF, which the plan has no budget for (``hn_xfer``'s groups, within 24 ps at SS,
       spread over 31.9 ps at FF in xfer_final_10).
     - moderate
     - Bring the partitions' latencies together inside their own trees and give the plan an FF skew
       budget.
     - ``make flat-timing`` at FF on top18: hold -52.3 ps on the top's write queue links, whose two groups
       part by 131.6 ps at FF after the route; open
   * - C6
     - A partition's inputs have a minimum delay of 0 at its registers' mean arrival. A top register
       launching into a slice may be 12 ps early from the top's balancing window, 10 ps from C4 and 28 ps
       from the early derate on its clock, and the slice's trunk 10.7 ps late, so about 61 ps must come
       from its clock-to-output and wire. In the partition's own run the same budget leaves every short
       input path short of hold at FF (xfer_final_10).
     - major
     - Give the inputs' minimum budgets the clock plan's skew and derates, and check them in flat timing.
     - xfer_final_10 (the hold repair's buffers after the global route); ``make flat-timing``, not yet run


Faults found at the ports of the RTL
------------------------------------

These faults were found by running cases at the ports of ``libby_hn`` against the interface specification
and the integration notes, after the layout of both partitions. Each row's bench run fails on the RTL
before its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The router grants one ``mesh_dat_out`` credit and returns it 1 to 3 cycles after each line, under a
       stream of READs. Staged lines in entries 8 to 31 wait over 1,000 cycles while lines of low entries
       keep leaving, because the staged line to read is the lowest entry and is read only in a cycle in
       which no line arrives.
     - serious
     - Waiting lines are read in turn, starting after the last one read, and after a line passes them on the
       last credit the next credit goes to a waiting line; the sender's fills and shared-fetch deliveries are
       chosen in turn too (``hn_xfer_pick_next``).
     - bench ``dat_starve``
   * - P2
     - A WRITE taken at the third edge after ``mesh_link_up`` rises frees a write merge slot in a cycle of
       the slot announcement, and the slice queue's credit register gives one pulse for the two. The router
       keeps 7 ``mesh_dat_in`` credits for 8 slots until the next reset.
     - serious
     - The slice queues count the pulses owed and send them in later cycles.
     - bench ``write_at_link_up``
   * - P3
     - A FETCH response or snoop response issued before a reset arrives after the epoch has come round
       again (four ``rst_n`` resets, or any joint reset) and is taken as the answer of a new entry with the
       same number, which then answers or fills with another block's tags.
     - serious
     - At a reset of ``rst_n`` alone each entry keeps a record of the responses still owed to it and is not
       given out again until they are in. A joint reset clears the records, which start arbitrary at
       power-up and after scan shift, but not the epoch, which advances at the end of every ``rst_n`` reset,
       so a response issued before a joint reset arrives with an old epoch and is dropped. One still out
       when the epoch next takes its value cannot be told from a new one (Interface specification, Reset
       behaviour).
     - bench ``late_response`` (``rst_n`` alone) and ``late_response_joint`` (joint reset)
   * - P4
     - ``rst_n`` is low for one ``clk`` period in mid-traffic. The partitions register the top's reset once
       more, so the top leaves reset while they still run on their old state: flits leave with the link
       down, 9 credits are announced for 8 slots, and an entry is used twice.
     - serious
     - The top holds a reset seen at one edge for a second edge, so the partitions are reset at two edges
       as well.
     - bench ``short_reset``
