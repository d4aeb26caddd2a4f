Model checking
==============

The ordering and replay rules of libby-hn are checked with two small Murphi models, run by the Rumur
model checker. The messages model follows every message between the tag slice, ``hn_xfer`` and the memory's
tag store as the interface specification and the partition interface document describe them. The slice
pipeline model follows one tag slice cycle by cycle, with its queues, its SRAM arbiter, its write buffer and
its set bypass. Both models check ownership, data, order and deadlock at the smallest size at which requests
collide. They found five faults and one open question in the specification of the messages and three gaps in
the description of the slice pipeline. Each model carries the proposed rules as constants, so that switching
one of them off reproduces its counterexample.

Messages model
--------------

The model holds one slice with one set of one way, so that its two blocks evict each other. Each block has
one line of one granule, and a tag is one bit. Two tracker entries serve READs and CHECKs. WRITEs, READs and
CHECKs arrive at ingress in any order, and a READ may owe one snoop response, which may arrive before or after
its line. The L3 is reduced to the arrival of a READ's line. The memory keeps its requests in order and holds a
FETCH at the head of its queue until a ``mesh_rsp_in`` slot is free, so that it withholds ``mesh_req_out``
credits while it cannot send a response.

Every message waits in its queue for any number of cycles. The model therefore reaches every order of
arrival that the credits allow, including orders that the fixed latencies of the design would exclude.

.. list-table:: Sizes of the messages model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - tracker entries
     - 2
     - 32
   * - blocks, sets, ways
     - 2, 1, 1
     - 1,024 per slice, 256, 4
   * - lines per block, granules per line, tag bits
     - 1, 1, 1
     - 4, 4, 4
   * - slice lookup, write merge and tracker queues
     - 1, 1, 1
     - 8, 8, 4
   * - slice message output, message credits
     - 1, 1
     - not specified, 4
   * - ``hn_xfer`` tracker operation queue, ``mesh_req_out`` queue
     - 1, 3
     - not specified
   * - ``mesh_req_out`` credits, ``mesh_rsp_in`` slots
     - 2, 1
     - router's choice, 8
   * - snoop responses per READ
     - 0 or 1
     - 0 to 7
   * - operations in one run
     - 2 requests, 1 WRITE, 1 flush (first run), 2 requests and 2 WRITEs (second run)
     - unbounded

The checks are the following.

.. list-table:: Checks of the messages model
   :header-rows: 1

   * - Property
     - Check
   * - data
     - The tags that a READ or CHECK returns equal the architectural tags at its ordering point, for every
       granule that its own snoop responses do not supply. The architectural tags change at each WRITE's
       ingress and when a snooped READ's merge reaches the slice.
   * - order
     - When every queue has drained, the slice, or the memory for an absent block, holds the architectural
       tags of every block. This covers the order of WRITEs, of memory requests for one block and of merges.
   * - ownership
     - A block is never filled while it is present, no two entries own the fill of one block, and every
       ``mesh_req_out`` credit is either held, set aside or in the memory.
   * - unexpected messages
     - A lookup result, MISS, FILL, FILL_DONE, FETCH or fetch response that reaches an entry in a state that
       does not expect it stops the run with an error.
   * - deadlock
     - Each run has a budget of operations. A state in which no rule can fire and some queue or entry is
       still busy is a deadlock.
   * - cover
     - A second miss on a block, a refused fill, a dirty victim written back, a snoop merge, a WRITE to an
       absent block, a flush write-back and a memory that holds a FETCH for want of a response slot are each
       reached at least once.

Slice pipeline model
--------------------

One firing of the clock rule is one rising edge of ``clk``. An operation that reaches the slice's input
register at edge 3 joins its queue. At each edge the arbiter captures one SRAM address for a read, or writes
the oldest entry of the write buffer, or does nothing. A read covers all six SRAMs of the set, because a
lookup needs the address tags, the four memory-tag words and the state word. The compare at edge 5 uses the
SRAM data with the set bypass applied, and at edge 6 a write operation puts the words that it changes into
the write buffer. The model has one set of two ways, three blocks of two lines, one-bit tags, queues of two
lookups, two write merges and one tracker operation, a write buffer of two entries, four operations and one
flush per run.

.. list-table:: Stalls and bypasses of the slice pipeline
   :header-rows: 1

   * - Rule
     - Effect
   * - set bypass
     - Every read of a set, by a lookup, a write merge, a tracker operation or the flush walk, takes for
       each SRAM word the newest buffered write of that word, as the buffer stood in the cycle before edge 5.
   * - write spacing
     - A write operation captured at the previous edge cannot be forwarded yet, so no operation on its set is
       captured at this edge, except a lookup when the write is a write merge of another line.
   * - age across queues
     - An operation is captured only when no older operation on its set waits in any of the three queues. A
       lookup may go ahead of an older lookup and of an older write merge of another line.
   * - full buffer
     - When the write buffer is full, the oldest entry is written at the next edge and no read is captured. A
       write operation is captured only when the buffer will have room for it at its edge 6.
   * - priority
     - Lookups from the top, then the tracker queue, then write merges, then the flush walk, then a buffered
       write.

The checks are the following.

.. list-table:: Checks of the slice pipeline model
   :header-rows: 1

   * - Property
     - Check
   * - order
     - A reference set applies each operation when it is captured. At edge 5 a lookup's hit and line tag, and
       a write operation's whole view of the set, equal the reference set before that operation. When the
       pipeline is empty, the SRAMs with the buffer applied equal the reference set.
   * - passing
     - No operation is captured while an older operation on its set waits, except a lookup ahead of a lookup
       or of a write merge of another line.
   * - latency
     - A lookup that reaches the input register with no lookup queued, no older operation on its set waiting,
       no write on its set captured at the previous edge and a buffer that is not full is captured at edge 4,
       so its result is registered at edge 6.
   * - deadlock
     - An edge at which work waits and the pipeline is empty always captures an operation or writes a buffered
       entry. Work in a run is finite and an operation in flight leaves within two edges, so no run stops
       short of empty.
   * - cover
     - A full write buffer and a lookup that goes ahead of an older write merge on its set are each reached.

Results
-------

All runs were made with ``make model``, which builds each model with ``rumur --threads 4``, compiles it with
``cc -O2 -mcx16`` and runs it. The second messages run is the same model with two WRITEs and no flush. The
whole target took about 10 minutes from a clean build folder, most of it in the C compiler.

.. list-table:: Runs of make model
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``hn_messages``
     - 3,259,206
     - 13,353,501
     - 35 s
     - no error, every cover reached
   * - ``hn_messages_writes``
     - 7,843,703
     - 31,278,279
     - 90 s
     - no error, every cover reached
   * - ``hn_slice_pipeline``
     - 1,809,463
     - 4,163,947
     - 15 s
     - no error, both covers reached

The same target runs each model once more for each proposed rule, with that rule switched off, and fails
unless the run stops with the error that the rule prevents. It also runs five copies that are broken on
purpose, one for each check that no proposed rule reaches, so that every check is seen to fail. Each of these
runs stops within 25 seconds.

.. list-table:: Runs that must fail
   :header-rows: 1

   * - Run
     - Rule switched off or fault put in
     - Error reported
   * - ``hn_messages_stale_fill``
     - ``REFUSE_STALE_FILL``
     - data or order
   * - ``hn_messages_second_miss``
     - ``OWN_FETCH``
     - data
   * - ``hn_messages_snoop_merge``
     - ``MERGE_BEFORE_LINE``
     - data or order
   * - ``hn_messages_response_wait``
     - ``RESPONSE_INTO_ENTRY``
     - deadlock
   * - ``hn_messages_reserve_at_fetch``
     - ``RESERVE_AT_FILL``
     - deadlock
   * - ``hn_slice_pipeline_no_bypass``
     - ``SET_BYPASS``
     - order
   * - ``hn_slice_pipeline_no_spacing``
     - ``WRITE_SPACING``
     - order
   * - ``hn_slice_pipeline_queue_age``
     - ``OLDER_IN_ALL_QUEUES``
     - passing
   * - ``hn_messages_early_release``
     - an entry is freed before its FILL_DONE
     - unexpected messages
   * - ``hn_messages_duplicate_fill``
     - a second miss fills as well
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

These runs use one thread, which searches breadth first, so that each prints its shortest trace. The traces
below are those.

Findings
--------

M1, stale fill
~~~~~~~~~~~~~~

The rules for a WRITE_MASKED that races with a FETCH (interface specification, Misses) cover a WRITE_MASKED
that leaves before the response or before the fill takes effect. They do not cover one that leaves later,
and the slice then answers from a filled block that lacks the WRITE.

#. READ of block A misses, and its entry sends FETCH.
#. WRITE of A arrives. The slice finds A absent and queues MASKED_WRITE, which waits in ``hn_xfer``.
#. The memory answers the FETCH with the old tags, and ``hn_xfer`` sends FILL with them.
#. CHECK of A arrives after the WRITE. The slice applies the FILL, and the CHECK hits with the old tags.

The ordering row "WRITE, then READ or CHECK of the same line" fails. A run with four threads also finds the
second race case at fault, where the merge that follows a FILL re-applies a masked write over a newer snoop
merge of the same line. The proposed rule replaces both race cases. The slice keeps, for each tracker entry,
the block of that entry's last MISS. A write merge or MERGE that the slice handles for that block while it is
absent marks the row. A FILL whose row is marked is not applied, its FILL_DONE says that it was refused, and
``hn_xfer`` sends a second FETCH with the same entry number and fills from its response. The first response
still supplies the request's tags. The filled block is clean, because every masked write has reached the
memory before the second FETCH. This needs a bit on the slice message bus and a row of about 40 bits per
tracker entry in each slice.

M2, second miss replays after a younger WRITE
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request that misses while a fetch of its block is outstanding waits for the fill and looks the block up
again (interface specification, Misses). The second lookup sees every WRITE that the slice handled in the
meantime, including WRITEs that arrived after the request.

#. READ of A misses and sends FETCH. CHECK of A misses and waits for that fill.
#. The fill of A takes effect with the fetched tags.
#. WRITE of A arrives after the CHECK, and the slice merges it into A.
#. The CHECK looks A up again and returns the WRITE's tags.

The ordering row "READ or CHECK, then WRITE of the same line" fails. For a READ, whose L3 command was accepted
before the WRITE, the line would leave with old data and new tags. The proposed rule is that a request that
misses while a fetch of its block is outstanding sends a FETCH of its own, with its own entry number, and
takes its tags from that response, which is not filled. Its FETCH leaves after every WRITE_MASKED that the
slice sent before its MISS and ahead of every WRITE_MASKED sent after it, so the response holds exactly the
WRITEs ordered before the request. The ordering row "Two requests that miss on one block" becomes "one FETCH
each, and only the first fills", and the tracker's LOOKUP operation is no longer used.

M3, snoop merge after the line has left
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A READ's snoop merge must reach the slice before the entry is freed (interface specification, READ), but the
line may leave before it. A request that arrives after the line has left can then miss the snooped tags.

#. READ of A owes one snoop response, which arrives with new tags.
#. The READ misses, its fill takes effect with the fetched tags, and its line leaves with the snooped tags.
#. The MERGE waits in ``hn_xfer`` for a tracker queue credit.
#. CHECK of A arrives and hits the slice with the fetched tags.

The ordering row "Snoop tag merge after a READ, then a READ of the same line" fails. A run with four threads
also finds the same race with a WRITE instead of the CHECK, where the late MERGE overwrites the WRITE's
tags. The proposed rule is that ``hn_xfer`` sends the MERGE on the tracker bus before it sends the line, and
that the line leaves only after the slice has accepted the MERGE, which the slice then orders before every
later lookup of the line.

M4, fetch response that waits for a credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification does not say whether a fetch response may wait in ``mesh_rsp_in``. If it waits until its
FILL can be sent, and the FILL needs a ``mesh_req_out`` credit (M5), the memory and the agent wait for each
other.

#. CHECK of A misses, a WRITE of A follows, and CHECK of B misses.
#. The memory answers FETCH of A and holds FETCH of B and WRITE_MASKED of A, which use both
   ``mesh_req_out`` credits.
#. The response for A fills the only ``mesh_rsp_in`` slot and waits for two free credits to send its FILL.
#. The memory keeps FETCH of B at its head until a response slot is free, so it returns no credit.

The proposed rule is that ``hn_xfer`` takes every fetch response into its entry in the cycle it arrives and
frees the slot, whatever the state of the slices and of ``mesh_req_out``. The entry then sends the FILL, or the
second FETCH of M1, when it can.

M5, write-back slot set aside at the FETCH
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The agent sets aside the write-back's slot when it sends the FETCH (interface specification, Misses). Every
outstanding fetch then holds a credit, and a FETCH at the head of the ``mesh_req_out`` queue that needs two
free credits can wait for a FILL_DONE that is queued behind it.

#. CHECK of A misses, a WRITE of A follows, and CHECK of B misses.
#. FETCH of A leaves with one credit used and one set aside. Its fill is refused (M1).
#. FETCH of B waits at the head of the queue for two free credits, and only one is free.
#. MASKED_WRITE of A waits in ``hn_xfer`` for room in that queue, and the refused FILL_DONE waits behind it.
   The second FETCH of A, which must complete before A's credit is released, can only queue behind FETCH of
   B.

The second FETCH of the specification's own race rules leads to the same wait.

The proposed rule is that the write-back slot is set aside when the FILL is sent, and that a FILL is sent
only while two ``mesh_req_out`` credits are free. A FETCH then needs one credit. A FILL_DONE without a victim,
or a refused one, returns the slot. At most four FILLs per slice hold a slot, one credit always stays free for
the queue, and the router must grant at least two ``mesh_req_out`` credits.

M6, open question on a WRITE during a snooped READ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WRITE of a line that arrives after a snooped READ of that line, and before the READ's MERGE reaches the
slice, is merged first. The MERGE then puts the older snooped tags over the WRITE's tags in the snooped
granules. The specification
does not state this outcome. The model accepts it by making the merge architectural when it reaches the
slice. The specification should either state it or require the home's controller never to start such a
WRITE while it has snoops outstanding for a READ of the line.

M7, slice pipeline
~~~~~~~~~~~~~~~~~~

The partition interface document gives the lookup's three cycles "with nothing ahead of it in its queue and
no pending write to its set that cannot be forwarded". The model needs three rules that this sentence leaves
implicit, and each one fails when it is switched off.

- Without the bypass on every read, a flush walk captured two edges after a FILL of its set reads the SRAM
  without the FILL and writes the state word back without it.
- Without the write spacing, a flush walk captured one edge after a FILL of its set compares before the
  FILL's words reach the buffer.
- Without age across queues, a tracker LOOKUP and a write merge of the same line that arrive at one edge are
  served in queue priority order, and the LOOKUP misses the older write merge.

The proposed wording is that every read of a set takes the set bypass, and that a lookup is captured at
edge 4 unless an older operation on its set other than a write merge of another line waits in any queue, a
write on its set other than a write merge of another line was captured at the previous edge, or the write
buffer is full. The size of the write buffer is not specified.

Decisions
---------

The following choices were made where the specification does not settle them.

- The ordering point of a request is its ingress cycle, and a WRITE in the same cycle is older.
- A request that arrives between a snooped READ's ingress and that READ's line leaving may return either
  the architectural tags or the snooped ones, because the specification lets it take its tags from its own
  snoop responses.
- The slice serves its input in the order of arrival, except that a lookup may go ahead of a replayed
  lookup and of a write merge of another line. Among operations that arrive at one edge, the write merge
  is older than the lookup and the tracker operation is the youngest.
- ``hn_xfer`` handles slice messages in the order of arrival and returns a message credit once it has
  handled the message. FILL_DONE needs no credit and has storage set aside for each FILL outstanding.
- ``hn_xfer`` keeps one queue for ``mesh_req_out`` with room for one write-back per fill that it owns.
- The L3 and the cores send exactly the snoop responses owed, and ``mesh_rsp_out`` and ``mesh_dat_out``
  credits are granted eventually.
- In the pipeline, one capture a cycle serves all six SRAMs, a buffered write writes all of its words in one
  cycle, a write merge that misses writes nothing, and the flush walk always writes the state word.

Not covered
-----------

The models leave out reset, the epoch and the link start, the L3 data and the order of ``l3_cmd`` against
``l3_wr``, the 9-cycle hit and every other latency, the staging buffer, more than one slice, stray snoop
responses, partial granule masks, more than one snoop response per READ, counters and the control port. The
messages model has one line per block, so a WRITE of another line of the same block is not covered there. The
pipeline model has one set and does not hold the rows of M1 or the messages to ``hn_xfer``. The runs are cut
to two requests and one or two WRITEs because a third operation takes the messages model past five minutes.
Counterexamples that need longer sequences at these sizes are not excluded.

Bench cases
-----------

Each counterexample is described in ``tests/cases`` as a scenario for the self-checking bench. The bench
must pass them once the proposed rules are in the RTL.

.. list-table::
   :header-rows: 1

   * - Finding
     - Case
   * - M1
     - ``model_stale_fill``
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
