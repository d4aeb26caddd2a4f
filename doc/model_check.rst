Model checking
==============

The miss, merge and replay rules of libby-hn are checked with two small Murphi models, run by the Rumur
model checker. The messages model follows every message between the tag slice, ``hn_xfer`` and the memory's
tag store under the rules of the interface specification (Misses, READ, Snoop responses, Ordering) and of
the partition interface document (Tag slice, Transfer partition). The slice pipeline model follows one tag
slice cycle by cycle, with its three queues, its SRAM arbiter, its pending-miss table, its write buffer and
its set bypass. Both models check ownership, data, order and deadlock at the smallest sizes at which requests
collide. Each rule that a finding changed is a constant of its model, so that switching it back reproduces
the finding's counterexample.

Messages model
--------------

The model holds one slice with one set of one way, so that any two blocks evict each other. Each block has
one line of one granule, and a tag is one bit. Two tracker entries serve READs and CHECKs. WRITEs, READs and
CHECKs arrive at ingress in any order, and a READ may owe one snoop response, which may arrive before or after
its line. The L3 is reduced to the arrival of a READ's line. The memory applies its requests in order and
holds a FETCH at the head of its queue until a ``mesh_rsp_in`` slot is free, so that it withholds
``mesh_req_out`` credits while it cannot send a response.

Every message waits in its queue for any number of steps. The model therefore reaches every order of arrival
that the credits allow, including orders that the fixed latencies of the design would exclude.

.. list-table:: Sizes of the messages model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - tracker entries
     - 2
     - 32
   * - blocks, sets, ways
     - 2 or 3, 1, 1
     - 1,024 per slice, 256, 4
   * - lines per block, granules per line, tag bits
     - 1, 1, 1
     - 4, 4, 4
   * - slice lookup, write merge and tracker queues
     - 1, 1, 1
     - 8, 8, 4
   * - pending-miss table
     - one row per block
     - 8
   * - slice message output, message credits
     - 1, 1
     - not specified, 4
   * - ``hn_xfer`` tracker operation queue, ``mesh_req_out`` queue
     - 1, 2 plus the write-back slots
     - not specified
   * - write-back slots
     - 1
     - 4 per slice
   * - ``mesh_req_out`` credits, ``mesh_rsp_in`` slots
     - 2, 1
     - router's choice, 8
   * - snoop responses per READ
     - 0 or 1
     - 0 to 7

The rules that the model implements are those that the specification adopted.

.. list-table:: Rules of the messages model
   :header-rows: 1

   * - Constant
     - Rule
   * - ``SHARE_FETCH``
     - A request that misses while its block's fetch is outstanding takes its tags from that fetch's
       response. If the response is already in the owner's entry, it takes them at once.
   * - ``HOLD_WRITE_MERGE``
     - A write merge whose block is absent and in the pending-miss table stays at the head of its queue until
       the FILL, and then merges into the filled block. Write merges behind it wait as well.
   * - ``HOLD_SNOOP_MERGE``
     - ``hn_xfer`` sends no snoop MERGE for a block while one of its entries owns that block's fetch, from
       the MISS until the FILL_DONE.
   * - ``LISTED_MERGE_INTO_FILL``
     - A MERGE that finds its block absent and in the pending-miss table is kept with the table row and
       applied by the FILL, which leaves the block dirty (finding M8).
   * - ``KEPT_ON_MISS``
     - A later MISS of that block carries the kept granules, and the request that sent it lays them over the
       fetched tags (finding M8).
   * - ``PASS_HELD_MERGE``
     - A FILL goes ahead of a held write merge and of lookups, and a tracker MERGE of another line goes ahead
       of a held write merge and of lookups (finding M9).
   * - ``RESPONSE_INTO_ENTRY``
     - A fetch response is taken into its entry when it arrives.
   * - ``SLOT_RULE``
     - A FILL is sent once one of the slice's write-back slots in ``hn_xfer`` is set aside. The slot is freed
       by a FILL_DONE without a victim, or when the victim's WRITE_BLOCK leaves.
   * - ``MERGE_BEFORE_LINE``
     - A READ's snoop MERGE is accepted by the slice before the READ's line leaves.

The home's controller sends no WRITE of a line between the snoops of a READ of that line and the delivery of
that READ's line (interface specification, Snoop responses). The model's WRITE generator keeps this rule by
sending no WRITE of a block while a READ of it that owes a snoop response has not delivered its line.

.. list-table:: Checks of the messages model
   :header-rows: 1

   * - Property
     - Check
   * - data
     - The tags that a READ or CHECK returns equal the architectural tags at its ordering point, for every
       granule that its own snoop responses do not supply. The architectural tags change at each WRITE's
       ingress and when a snooped READ's merge is accepted by the slice.
   * - order
     - When every queue has drained, the slice, or the memory for an absent block, holds the architectural
       tags of every block.
   * - ownership
     - No two entries own the fetch of one block, a block in the pending-miss table is absent, every
       ``mesh_req_out`` credit is held or in the memory, and every write-back slot is free, held by a fill
       or held by a victim's WRITE_BLOCK.
   * - unexpected messages
     - A lookup result, MISS, FILL, FILL_DONE, FETCH or fetch response that reaches an entry or the slice in a
       state that does not expect it stops the run with an error.
   * - deadlock
     - Each run has a budget of operations. A state in which no rule can fire and some queue or entry is
       still busy is a deadlock.
   * - cover
     - A shared miss, a held write merge, a FILL waiting for a write-back slot, a dirty victim, a snoop merge,
       a WRITE to an absent block, a flush write-back and a memory that holds a FETCH for want of a
       response slot are each reached. The run that starts with a block present also reaches a MERGE kept
       with a table row.

Slice pipeline model
--------------------

One firing of the clock rule is one rising edge of ``clk``. An operation that reaches the slice's input
register at edge 3 joins its queue. At each edge the arbiter captures one SRAM address for a read, or writes
the oldest entry of the write buffer, or does nothing. A read covers all six SRAMs of the set. The compare at
edge 5 uses the SRAM data with the set bypass applied. At edge 6 a lookup that missed enters its block into
the pending-miss table, a FILL removes its block from the table, and a write operation puts the words that
it changes into the write buffer. Every miss is answered by a FILL from the environment, which sends no MERGE
for a block in the table.

The model has one set of two ways (two sets in a second run), three blocks of two lines, one-bit tags, queues
of two lookups, two write merges and one tracker operation, a write buffer of three entries and a
pending-miss table of one row. A run has four operations and one flush (three operations in the run with two
sets), and the FILLs that answer its misses.

.. list-table:: Stalls and bypasses of the slice pipeline
   :header-rows: 1

   * - Constant
     - Rule
   * - ``SET_BYPASS``
     - Every read of a set, by a lookup, a write merge, a tracker operation or the flush walk, takes for each
       SRAM word the newest buffered write of that word, as the buffer stood in the cycle before edge 5.
   * - ``WRITE_SPACING``
     - An operation chosen in the cycle right after a write operation on its set was captured is dropped, and
       the SRAM cycle is lost. It is chosen again later.
   * - ``LOOKUP_SPACING``
     - A write merge is not issued while a lookup of its set is at edge 4 or edge 5 (finding M10).
   * - ``OLDER_IN_ALL_QUEUES``
     - An operation is captured only when no older operation on its set waits in any of the three queues,
       except as stated in the next row.
   * - ``PASS_HELD_MERGE``
     - A lookup may go ahead of older lookups and of older write merges of other lines. A FILL may go ahead
       of every lookup and write merge. A tracker MERGE may go ahead of lookups and write merges of other
       lines and of write merges held behind a block in the table (finding M9).
   * - ``TABLE_ROOM_IN_FLIGHT``
     - A lookup is issued only while the table has a free row for it and for every lookup at edge 4 or edge
       5 (finding M11).
   * - (fixed)
     - Merges, fills and flush steps issue only while the write buffer is empty. When the buffer is full, the
       oldest entry is written at the next edge and no read is captured. A write merge of a block in the table
       is not issued. Priority is lookups, then the tracker queue, then write merges, then the flush walk,
       then a buffered write.

.. list-table:: Checks of the slice pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - order
     - A reference set and a reference table apply each operation when it is captured. At edge 5 a lookup's
       hit and line tag, and a write operation's whole view of the set, equal the reference before that
       operation, and a write merge is never performed while its block is in the reference table. When the
       pipeline is idle, the SRAMs with the buffer applied and the table equal the references.
   * - passing
     - No operation is captured while an older operation on its set waits, except as the rules above allow.
   * - latency
     - A lookup that reaches the input register with no lookup queued, no older operation on its set
       waiting, no write on its set captured at the previous edge, room in the table and a buffer that is
       not full is captured at edge 4, so its result is registered at edge 6, three cycles after edge 3.
   * - deadlock
     - An edge at which work waits, the pipeline is empty and no FILL is owed always captures an operation
       or writes a buffered entry.
   * - ownership
     - The table never overflows and the write buffer never overflows.
   * - cover
     - A full write buffer (two sets), a held write merge, a FILL that goes ahead of a held write merge of its
       block and a lookup that goes ahead of an older write merge are each reached.

Results
-------

The runs are made with ``make -f model/murphi/model.mk model``, which builds each model with ``rumur``,
compiles it with ``cc -O2 -mcx16`` and runs it. Runs that must pass use four threads. The whole target took
13 minutes (785 seconds) from a clean build folder, most of it in the C compiler. The times below are those of the
verifier alone.

.. list-table:: Runs that must pass
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``hn_messages``
     - 2 blocks, 2 requests, 1 WRITE, 1 flush
     - 287,010
     - 1,149,956
     - 3 s
   * - ``hn_messages_writes``
     - 3 blocks, 2 requests, 2 WRITEs, 1 flush
     - 2,893,776
     - 13,016,192
     - 44 s
   * - ``hn_messages_four``
     - 2 blocks, one present at the start, 4 requests, 1 WRITE
     - 3,074,899
     - 12,149,542
     - 33 s
   * - ``hn_slice_pipeline``
     - 1 set, 4 operations, 1 flush
     - 1,506,376
     - 3,312,856
     - 13 s
   * - ``hn_slice_pipeline_sets``
     - 2 sets, 3 operations, 1 flush
     - 507,145
     - 1,024,486
     - 6 s

Every check passes and every cover is reached in these runs.

The same target runs each model once more for each rule that a finding changed, with the earlier rule put
back or the missing rule left out, and fails unless the run stops with the error that the rule prevents. It
also runs five copies that are broken on purpose, one for each check that no rule reaches, so that every
check is seen to fail. These runs use one thread, which searches breadth first, so that each prints its
shortest trace. Each stops within 30 seconds.

.. list-table:: Runs that must fail
   :header-rows: 1

   * - Run
     - Rule changed or fault put in
     - Error reported
   * - ``hn_messages_stale_fill``
     - the first specification's miss rules: replay after the fill, and a masked write that races the fetch
       handled by a second FETCH or a merge after the fill
     - data
   * - ``hn_messages_replay``
     - a second miss waits for the fill and looks the block up again
     - data
   * - ``hn_messages_snoop_merge``
     - the snoop MERGE is sent after the line has left
     - data
   * - ``hn_messages_response_wait``
     - a fetch response waits in ``mesh_rsp_in`` until its FILL can be sent, and the FILL sets aside a
       ``mesh_req_out`` credit (3 blocks)
     - deadlock
   * - ``hn_messages_reserve_at_fetch``
     - a ``mesh_req_out`` credit is set aside for the write-back when the FETCH is sent (3 blocks, 2 WRITEs)
     - deadlock
   * - ``hn_messages_write_not_held``
     - a write merge of a block whose fetch is outstanding is performed at once
     - data
   * - ``hn_messages_listed_merge``
     - a MERGE of a block in the table is handled as for an absent block (4 requests, no WRITE)
     - data
   * - ``hn_messages_kept_merge``
     - a MERGE is kept with the table row, but a later MISS does not carry it (4 requests, no WRITE)
     - data
   * - ``hn_messages_fill_behind_hold``
     - a FILL waits behind the held write merge of its block
     - deadlock
   * - ``hn_slice_pipeline_no_bypass``
     - no set bypass
     - order
   * - ``hn_slice_pipeline_no_spacing``
     - no drop right behind a write
     - order
   * - ``hn_slice_pipeline_queue_age``
     - age compared only within a queue
     - passing
   * - ``hn_slice_pipeline_lookup_spacing``
     - a write merge issued right behind a lookup of its set
     - order
   * - ``hn_slice_pipeline_table_room``
     - table room that does not count lookups in flight
     - table overflow
   * - ``hn_slice_pipeline_fill_behind_hold``
     - a FILL waits behind the held write merge of its block
     - deadlock
   * - ``hn_messages_early_release``
     - an entry is freed before its FILL_DONE
     - ownership (slots) or unexpected message
   * - ``hn_messages_duplicate_fill``
     - a second miss sends its own FETCH and fills as well
     - ownership
   * - ``hn_messages_lost_credit``
     - the memory keeps its credits
     - ownership (credits)
   * - ``hn_slice_pipeline_no_drain``
     - the write buffer is never written
     - deadlock
   * - ``hn_slice_pipeline_no_priority``
     - the lookup queue is never served first
     - latency

Findings
--------

Findings M1 to M7 were made against the first specification, and the specification has since adopted the
fixes given with them. Findings M8 to M11 were made against the adopted rules and are still open in the
specification. The traces are the shortest ones that the runs above print.

M1, stale fill
~~~~~~~~~~~~~~

The first specification let a WRITE_MASKED leave while its block's fetch was outstanding and repaired the
race with a second FETCH or a merge after the fill. A WRITE_MASKED that ``hn_xfer`` has not yet handled when the
FILL is sent escapes both repairs (``hn_messages_stale_fill``).

#. READ of A misses and sends FETCH. WRITE of A arrives, finds A absent and queues MASKED_WRITE.
#. CHECK of A arrives after the WRITE and waits in the lookup queue.
#. The memory answers the FETCH with the old tags, and ``hn_xfer`` sends FILL before it sees the
   MASKED_WRITE.
#. The FILL takes effect ahead of the CHECK, which then hits with the old tags.

The ordering row "WRITE, then READ or CHECK of the same line" fails. The adopted fix is that no memory tag
write for a block leaves while its fetch is outstanding (interface specification, Misses). The slice holds
such a write merge at the head of its queue until the FILL, so the CHECK waits behind it and returns the
WRITE's tags. ``hn_messages_write_not_held`` keeps the adopted sharing and drops only the hold. It fails in
the same way, with the CHECK taking the shared response that lacks the WRITE.

M2, second miss replayed after a younger WRITE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that missed while a fetch of its block was outstanding waited for the fill and looked the block up
again, and so saw WRITEs that arrived after it (``hn_messages_replay``).

#. READ of A misses and sends FETCH. CHECK of A misses and waits for that fill.
#. WRITE of A arrives after the CHECK. The fill takes effect and the slice merges the WRITE into A.
#. The CHECK looks A up again and returns the WRITE's tags.

The ordering row "READ or CHECK, then WRITE of the same line" fails. The adopted fix is that the second miss
shares the fetch and takes its tags from the same response. With the hold of M1, that response holds every
memory tag write ordered before the first miss, and every WRITE of the line between the two misses holds
the second lookup behind it.

M3, snoop merge after the line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A READ's snoop MERGE had to reach the slice only before the entry was freed, so a request that arrived after
the line had left could miss the snooped tags (``hn_messages_snoop_merge``).

#. READ of A owes one snoop response, which arrives with new tags. The READ misses and sends FETCH.
#. The response arrives and the line leaves with the snooped tags. The MERGE has not been sent.
#. CHECK of A arrives, misses, shares the fetch and returns the fetched tags.

The adopted fix is that the MERGE is sent to the slice, on a held tracker credit, before the line leaves
(interface specification, READ).

M4, fetch response that waits in mesh_rsp_in
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a fetch response waits in ``mesh_rsp_in`` until its FILL can be sent, and the FILL needs a
``mesh_req_out`` credit, the memory and the agent wait for each other (``hn_messages_response_wait``).

#. CHECK of A misses. WRITE of C arrives. CHECK of B misses, ahead of the write merge of C.
#. FETCH of A and FETCH of B leave with both credits.
#. The memory answers A. The response fills the only ``mesh_rsp_in`` slot and waits for two free credits.
#. The memory keeps FETCH of B at its head until a response slot is free, so it returns no credit.

The adopted fix takes every response into its entry when it arrives (partition interface document,
Transfer partition). The FILL's write-back room is then a slot of ``hn_xfer`` and not a credit, which removes
the wait on its own. With the adopted slot, the response-wait rule alone passes at this size.

M5, write-back credit set aside at the FETCH
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first specification set aside a ``mesh_req_out`` credit for the write-back when it sent the FETCH. A
FETCH then needs two free credits and can wait for a FILL_DONE that is queued behind it
(``hn_messages_reserve_at_fetch``).

#. CHECK of A misses. A WRITE of an absent block C, a CHECK of B that misses and a second WRITE of C
   follow.
#. FETCH of A leaves with one credit used and one set aside. FETCH of B and the first WRITE_MASKED of C fill
   the ``mesh_req_out`` queue, and FETCH of B waits for two free credits.
#. The second MASKED_WRITE of C waits in ``hn_xfer`` for room in the queue and holds the message credit.
#. The FILL of A takes effect, and its FILL_DONE, which would return the credit, waits behind that
   MASKED_WRITE.

With the hold of M1 this needs a third block, because masked writes of A and B no longer leave during their
fetches. The adopted fix sets a write-back slot of ``hn_xfer`` aside at the FILL, four per slice.

M6, WRITE during a snooped READ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WRITE of a line that arrives between a READ's snoops and the READ's MERGE is overwritten in the snooped
granules by the older snooped tags. The specification now forbids the home's controller to send such a
WRITE (interface specification, Snoop responses), and the model's WRITE generator keeps that rule. No run
checks what happens when the controller breaks it.

M7, slice pipeline
~~~~~~~~~~~~~~~~~~

The first partition interface document gave the lookup's three cycles only "with nothing ahead of it in its
queue and no pending write to its set that cannot be forwarded". The model needed three rules that the
partition interface document (Tag slice) now states, and each fails when it is left out.

- Without the bypass on every read, a write merge captured two edges after a FILL of its set reads the SRAM
  without the FILL and writes the set's state back without it (``hn_slice_pipeline_no_bypass``).
- Without the drop right behind a write, a write merge captured one edge after a FILL of its set compares
  before the FILL's words reach the buffer (``hn_slice_pipeline_no_spacing``).
- Without age across the queues, a lookup and a write merge of the same line that arrive at one edge are
  served in queue priority, and the lookup misses the older write merge (``hn_slice_pipeline_queue_age``).

M8, snoop merge while its block's MISS is on its way
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``hn_xfer`` holds a snoop MERGE only while it knows of its block's fetch, from the MISS that it has
received. The slice lists the block when it sends the MISS, and the MISS may wait on the message bus. A MERGE
sent in between finds its block absent and listed, and leaves as WRITE_MASKED during the fetch
(``hn_messages_listed_merge``, four requests).

#. A is present. READ of A owes a snoop response, which arrives, and its lookup hits.
#. CHECK of B misses, and B's fill evicts A.
#. CHECK of A misses. The slice lists A and sends MISS, which ``hn_xfer`` has not yet handled.
#. ``hn_xfer`` sends the READ's MERGE of A. The slice finds A absent and sends MASKED_WRITE, and the READ's
   line leaves.
#. FETCH of A leaves ahead of the WRITE_MASKED. A CHECK of A that arrives after the line has left shares
   the fetch and returns the tags without the snoop, and the FILL puts them into the slice.

The specification's sentence "``hn_xfer`` never sends a MERGE for a block whose fetch is outstanding"
(partition interface document, Tag slice) cannot be met, and the data check fails. Holding such a MERGE in
the slice's tracker queue was tried in the model and deadlocked with one tracker slot, because the FILL that
it waits for cannot enter the queue behind it. The design's queue has four slots and fails the same way once
they are all taken. Keeping the MERGE with the table row and applying it with the FILL is not enough either
(``hn_messages_kept_merge``).

#. As above, the MERGE of A is kept with A's row and the READ's line leaves.
#. CHECK of A arrives after the line, misses, shares the fetch and returns the tags without the snoop.

The proposed fix is that the slice keeps a MERGE whose block is absent and in the table with the table row
(granule mask and tags), sends the kept granules with every later MISS of the block in the MISS's
``msg_tags`` and ``msg_mask`` fields, and applies them with the FILL, which leaves the block dirty. A request
that shares the fetch lays the granules of its MISS over the fetched tags. The rule passes with
``hn_messages_four``. The proposed wording for the Tag slice section is: "A MERGE that finds its block absent
and in the table is kept with the block's row. A later MISS of the block carries the kept granules, which the
request takes over the fetched tags, and the FILL applies them, which leaves the block dirty."

M9, FILL behind a held write merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Age is compared across the three queues, and a held write merge stays at the head of its queue until the
FILL. Read together, these keep the FILL behind the write merge that waits for it
(``hn_messages_fill_behind_hold``, ``hn_slice_pipeline_fill_behind_hold``).

#. CHECK of A misses and sends FETCH. WRITE of A arrives and its merge is held.
#. A second CHECK of A arrives and waits behind the held merge of its line.
#. The response arrives and the FILL of A reaches the tracker queue. It is younger than the held merge and
   the waiting CHECK, so nothing moves.

The same happens when the table is full and a lookup, or a write merge of its line behind it, waits for a
row that only a FILL frees. The proposed wording for the Tag slice section is: "A FILL is never held back by
an older lookup or write merge. A tracker MERGE may go ahead of lookups and write merges of other lines and of
write merges held behind a block in the table." The RTL's tracker queue already lets the oldest operation
that can go pass a waiting MERGE.

M10, write merge right behind a lookup that misses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lookup enters its block into the table at edge 6. A write merge of the same block captured one edge after
the lookup compares at that same edge and does not see the new row (``hn_slice_pipeline_lookup_spacing``).

#. Lookup of A, which is absent, is captured at edge 4.
#. Write merge of A is captured at the next edge, because a lookup is not a write and no drop applies.
#. At edge 6 of the lookup A enters the table, and the write merge finds A absent and not listed, so its
   MASKED_WRITE leaves during the fetch as in M1.

The proposed wording is: "A write merge is not issued while a lookup of its set is at edge 4 or edge 5,
because the lookup may still enter its block into the table." The RTL already holds write merges in both
cases.

M11, table full with lookups in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

"While the table is full, no lookup is issued" leaves out the lookups at edge 4 and edge 5, which may still
add a row (``hn_slice_pipeline_table_room``). With one free row, two lookups of different absent blocks at
consecutive edges are both issued, and both miss. The proposed wording is: "A lookup is issued only while
the table has a free row for it and for every lookup at edge 4 or edge 5." The RTL counts them already.

Decisions
---------

The following choices were made where the specification does not settle them.

- The ordering point of a request is its ingress cycle, and a WRITE in the same cycle is older.
- A request that arrives between a snooped READ's ingress and that READ's line leaving may return either
  the architectural tags or the snooped ones, because the specification lets it take its tags from its own
  snoop responses.
- A second miss that finds the owner's response already in its entry takes the tags from there.
- Write merges stay in order among themselves, so a held write merge also holds every younger write merge,
  of any block.
- A FILL may go ahead of an older lookup of its set, which the ordering row "A fill and a lookup of the same
  set" allows. A tracker MERGE does not go ahead of an older lookup or write merge of its own line unless that
  write merge is held.
- ``hn_xfer`` handles slice messages in the order of arrival and returns a message credit once it has
  handled the message. FILL_DONE needs no credit.
- ``hn_xfer`` keeps one queue for ``mesh_req_out``, so a victim's WRITE_BLOCK leaves ahead of any later FETCH
  of its block. A victim's place in that queue is set aside with its write-back slot.
- The L3 and the cores send exactly the snoop responses owed, and ``mesh_rsp_out`` and ``mesh_dat_out``
  credits are granted eventually.
- In the pipeline, one capture a cycle serves all six SRAMs, a buffered write writes all of its words in one
  cycle, a write merge that misses writes nothing, the flush walk always writes the state word, and the
  table is read and written as one more word of the set state. A dropped operation loses its SRAM cycle and
  no buffered write is made in that cycle.

Not covered
-----------

The models leave out reset, the epoch and the link start, the L3 data and the order of ``l3_cmd`` against
``l3_wr``, the 9-cycle hit and every latency outside the slice, the staging buffer, more than one slice,
stray snoop responses, partial granule masks, more than one snoop response per READ, counters and the control
port. The messages model has one line per block, so a WRITE of another line of the same block is not covered
there, and it has one way, so a fill never chooses between ways. The pipeline model has at most two sets, no
messages to ``hn_xfer`` and no MERGE of a block in the table (M8). The pipeline model with two sets and four
operations took 641 seconds on one thread, so that run is cut to three operations. Larger sizes of the
messages model, a third tracker entry among them, were not tried. Counterexamples that need longer sequences
at these sizes are not excluded.

Bench cases
-----------

Each counterexample is described in ``tests/cases`` as a scenario for the self-checking bench. The bench
must pass them with the adopted rules, and with the proposed rules of M8 to M11 once they are in the
specification.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
   * - M1
     - ``model_stale_fill``
   * - M1, hold of a write merge
     - ``model_write_held``
   * - M2
     - ``model_second_miss``
   * - M3
     - ``model_snoop_merge``
   * - M4
     - ``model_response_wait``
   * - M5
     - ``model_reserve_at_fetch``
   * - M7, bypass
     - ``model_pipeline_bypass``
   * - M7, write spacing
     - ``model_pipeline_spacing``
   * - M7, age across queues
     - ``model_queue_age``
   * - M8
     - ``model_listed_merge``
   * - M9
     - ``model_fill_behind_hold``
   * - M10
     - ``model_lookup_spacing``
   * - M11
     - ``model_table_room``
