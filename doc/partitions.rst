Partition interfaces
====================

The top ``libby_hn`` holds four placements of the tag slice ``hn_tag_slice`` (``u_slice0`` to ``u_slice3``,
slice ``s`` owning the addresses with PA[14:13] = ``s``) and one transfer partition ``hn_xfer``
(``u_xfer``). Every partition port is registered inside the partition, inputs by the first flip-flop that
they reach and outputs by the last, so that each inter-partition path starts and ends at a partition
register or at a top-level station. All partitions run on ``clk``.

Buses that carry one message a cycle use a valid bit and a credit wire in the opposite direction, as on
the mesh port. After its reset ends, a receiver announces each buffer slot by one credit pulse per cycle.
A sender never sends without a credit. Buses without a credit wire must be taken every cycle.

Common ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - main clock
   * - ``reset``
     - in
     - 1
     - synchronous reset, active high, from the top's synchroniser
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 1
     - scan chain input
   * - ``scan_out``
     - out
     - 1
     - scan chain output

Tag slice
---------

Operations and messages
~~~~~~~~~~~~~~~~~~~~~~~

A slice holds 256 sets of four ways. Its memories are the address-tag SRAM (256 x 128, way ``w`` in bits
``32w+31`` to ``32w``, tag in the low 30 bits and the top two bits zero), four memory-tag SRAMs (256 x 64,
one per way, one tag block each) and the state SRAM (256 x 32: bits 3 to 0 valid, bits 7 to 4 dirty, bits
9 to 8 round-robin pointer, the rest zero).

The slice takes operations from three queues: lookups from the top, write merges from the top and tracker
operations from ``hn_xfer``. Every operation on a set sees the effect of every older operation on that set.
Lookups and write merges keep their order only where they name the same line: a lookup may be served ahead
of an older write merge of another line, but never of the same line. A write merge and a lookup that arrive
in one cycle count the write merge as older. A write merge is issued only ahead of every lookup that is
older than it. Write merges stay in order among themselves, and so do tracker operations, except that a
held MERGE is passed by the operations behind it.

A lookup that reaches the slice's input register at edge 3 with nothing ahead of it in its queue and no
pending write to its set that cannot be forwarded, has its SRAM address captured at edge 4, its address
tags compared at edge 5 and its result in the output register at edge 6. Pending writes take cycles that no
lookup needs. When the write buffer is full, a write takes the next cycle and a lookup waits.

The set bypass serves every read, whatever its queue: a read of a set whose new words wait in the write
buffer takes them from there at edge 5. An operation issued in the cycle right after a write or a
read-modify-write of the same set was captured cannot be served by the bypass, so it is dropped and issued
again in the next cycle. Age is compared across the three queues, so a lookup never passes an older write
merge or tracker MERGE of the same line. The write buffer holds three sets, one entry a set, which is as
many read-modify-writes as can be in flight while it is empty.

After ``reset`` ends the slice clears its 256 state words, one a cycle, with ``init_busy`` high, and then
announces its credits. A flush walks the sets at the lowest priority with ``flush_busy`` high.

.. list-table:: Ports of hn_tag_slice
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``lkp_valid``
     - in
     - 1
     - lookup from the top (READ or CHECK at ingress)
   * - ``lkp_check``
     - in
     - 1
     - 1 for a CHECK
   * - ``lkp_entry``
     - in
     - 5
     - tracker entry
   * - ``lkp_id``
     - in
     - 12
     - requester's identifier, returned with a hit
   * - ``lkp_set``
     - in
     - 8
     - PA[22:15]
   * - ``lkp_tag``
     - in
     - 30
     - {PA[47:23], PA[12:8]}
   * - ``lkp_line``
     - in
     - 2
     - PA[7:6]
   * - ``lkp_key``
     - in
     - 4
     - CHECK key
   * - ``lkp_mask``
     - in
     - 4
     - granules checked
   * - ``lkp_credit``
     - out
     - 1
     - lookup queue slot freed, 8 slots
   * - ``wrm_valid``
     - in
     - 1
     - write merge from the top (a WRITE's tags)
   * - ``wrm_set``, ``wrm_tag``, ``wrm_line``
     - in
     - 8, 30, 2
     - the WRITE's line
   * - ``wrm_tags``
     - in
     - 16
     - the flit's tag field
   * - ``wrm_credit``
     - out
     - 1
     - write merge queue slot freed, 8 slots
   * - ``trk_valid``
     - in
     - 1
     - tracker operation for this slice
   * - ``trk_op``
     - in
     - 2
     - 0 FILL, 1 MERGE (2 and 3 are never sent)
   * - ``trk_entry``
     - in
     - 5
     - FILL: the entry whose fetch it answers
   * - ``trk_set``, ``trk_tag``, ``trk_line``
     - in
     - 8, 30, 2
     - the block, and the line for MERGE
   * - ``trk_mask``
     - in
     - 4
     - MERGE: granules merged
   * - ``trk_tags``
     - in
     - 64
     - FILL: the tag block. MERGE: the line's tags in bits 15 to 0
   * - ``trk_credit``
     - out
     - 1
     - tracker queue slot freed, 4 slots
   * - ``res_valid``
     - out
     - 1
     - a lookup hit
   * - ``res_check``, ``res_entry``, ``res_id``
     - out
     - 1, 5, 12
     - the lookup's fields
   * - ``res_pass``
     - out
     - 1
     - CHECK result (1 for a READ)
   * - ``res_tags``
     - out
     - 16
     - the line's four tags
   * - ``msg_valid``
     - out
     - 1
     - message to ``hn_xfer``
   * - ``msg_kind``
     - out
     - 2
     - 0 MISS, 1 MASKED_WRITE, 2 BLOCK_WRITE, 3 FILL_DONE
   * - ``msg_entry``
     - out
     - 5
     - MISS and FILL_DONE: the entry
   * - ``msg_victim``
     - out
     - 1
     - FILL_DONE: a dirty victim is written back, and the fields below describe it
   * - ``msg_set``, ``msg_tag``
     - out
     - 8, 30
     - the block written
   * - ``msg_tags``
     - out
     - 64
     - the block's tags, for MASKED_WRITE only the masked granules
   * - ``msg_mask``
     - out
     - 16
     - granules written (all ones for BLOCK_WRITE and victims)
   * - ``msg_credit``
     - in
     - 1
     - credit for MISS, MASKED_WRITE and BLOCK_WRITE, 4 slots
   * - ``flush_start``
     - in
     - 1
     - one-cycle pulse that starts a flush
   * - ``flush_busy``
     - out
     - 1
     - a flush is walking the sets
   * - ``init_busy``
     - out
     - 1
     - the state words are being cleared

Messages leave the slice in the order of the operations that caused them. FILL_DONE needs no credit,
because ``hn_xfer`` set its slot aside when it sent the FETCH. A message waiting for a credit holds back the
messages behind it, FILL_DONE included, so that ``hn_xfer`` sees every MASKED_WRITE before the FILL_DONE
of a later fill.

``hn_xfer`` sends at most four FILLs to one slice that have not been answered by FILL_DONE. A FILL writes
the victim's way, address tag and state word, and the slice sends FILL_DONE once the fill is visible to
later operations. A MERGE and a write merge behave alike (as a WRITE in the interface specification), with
the granules of the mask.

The slice keeps a table of the blocks whose MISS it has sent and whose FILL it has not yet taken, eight
blocks deep. A block enters at its first MISS and leaves when its FILL takes effect, and a later miss on
a block in the table sends its MISS without a second entry. A write merge that finds its block absent and
in the table is not performed, sends no MASKED_WRITE, and stays at the head of its queue until the FILL.
A tracker MERGE that finds its block absent and in the table is held in the same way, and the operations
behind it in the tracker queue, the FILL among them, may pass it. A FILL is never held back by an older
lookup or write merge. No write merge is issued while a lookup of its set is between edges 4 and 5, and the
room in the table counts the lookups there, so that a miss always finds its row. While the table is full,
no lookup is issued. ``hn_xfer`` sends no MERGE for a block whose MISS it has handled and whose FILL_DONE
it has not yet received, and the slice's hold covers the MERGEs that cross a MISS on the bus.

Transfer partition
------------------

``hn_xfer`` holds the tracker (32 entries), the snoop merge, the tag fetch and write-back queues, the
staging buffer (64 lines in two 64 x 256 SRAMs, one half of the data bits in each) and the line output.
Per-slice buses are flattened with slice ``s`` in bits ``w*s+w-1`` to ``w*s`` of a field of width ``w``.

.. list-table:: Ports of hn_xfer
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``areset``
     - in
     - 1
     - reset of the ``aclk`` domain, from the top's synchroniser. With ``reset`` it clears the records of
       responses owed from before a reset
   * - ``epoch``
     - in
     - 2
     - current epoch, stable outside reset
   * - ``tok_valid``, ``tok_entry``
     - out
     - 1, 5
     - a free entry is handed to the top. After reset every entry is handed over, one a cycle, except one
       that still owes a response from before the reset, which follows once the response has arrived
   * - ``nrq_valid``
     - in
     - 1
     - a request was captured at ingress, using an entry handed over earlier
   * - ``nrq_check``, ``nrq_entry``, ``nrq_id``
     - in
     - 1, 5, 12
     - its kind, entry and identifier
   * - ``nrq_addr``
     - in
     - 42
     - its line address
   * - ``nrq_key``, ``nrq_mask``
     - in
     - 4, 4
     - CHECK fields
   * - ``res_valid``
     - in
     - 4
     - hits from the slices, taken every cycle
   * - ``res_check``, ``res_entry``, ``res_pass``, ``res_tags``
     - in
     - 4, 20, 4, 64
     - as at the slice
   * - ``msg_valid``, ``msg_kind``, ``msg_entry``, ``msg_victim``
     - in
     - 4, 8, 20, 4
     - messages from the slices
   * - ``msg_set``, ``msg_tag``, ``msg_tags``, ``msg_mask``
     - in
     - 32, 120, 256, 64
     - as at the slice
   * - ``msg_credit``
     - out
     - 4
     - event credits to each slice, 4 slots each
   * - ``trk_valid``
     - out
     - 4
     - tracker operation for slice ``s``, one slice a cycle
   * - ``trk_op``, ``trk_entry``
     - out
     - 2, 5
     - shared by the four slices
   * - ``trk_set``, ``trk_tag``, ``trk_line``, ``trk_mask``, ``trk_tags``
     - out
     - 8, 30, 2, 4, 64
     - shared by the four slices
   * - ``trk_credit``
     - in
     - 4
     - tracker queue credits from each slice
   * - ``snp_valid``, ``snp_entry``, ``snp_tags``, ``snp_mask``
     - in
     - 1, 7, 16, 4
     - snoop response from ``mesh_snp_in``
   * - ``snp_credit``
     - out
     - 1
     - snoop buffer slot freed, 8 slots
   * - ``frs_valid``, ``frs_entry``, ``frs_tags``
     - in
     - 1, 7, 64
     - fetch response from ``mesh_rsp_in``
   * - ``frs_credit``
     - out
     - 1
     - fetch response slot freed, 8 slots
   * - ``rd_valid``, ``rd_entry``, ``rd_snoops``, ``rd_flit``
     - in
     - 1, 7, 3, 528
     - line from ``l3_rd``, taken every cycle
   * - ``lo_valid``, ``lo_id``, ``lo_flit``
     - out
     - 1, 12, 528
     - line for ``mesh_dat_out``
   * - ``lo_credit``
     - in
     - 1
     - ``mesh_dat_out`` credit, passed on by the top
   * - ``mrq_valid``, ``mrq_op``, ``mrq_entry``, ``mrq_addr``, ``mrq_tags``, ``mrq_mask``
     - out
     - 1, 2, 7, 40, 64, 16
     - request for ``mesh_req_out``
   * - ``mrq_credit``
     - in
     - 1
     - ``mesh_req_out`` credit, passed on by the top
   * - ``cmp_valid``, ``cmp_id``, ``cmp_pass``, ``cmp_tags``
     - out
     - 1, 12, 1, 16
     - answer of a CHECK that missed, taken every cycle by the top
   * - ``writes_pending``
     - out
     - 1
     - memory writes wait in ``hn_xfer`` (STATUS bit 3)
   * - ``ev_fetch``, ``ev_writeback``, ``ev_masked``, ``ev_stray``, ``ev_stale_line``, ``ev_stale_fetch``
     - out
     - 1 each
     - counter events, one-cycle pulses

A hit of a CHECK on ``res_`` frees its entry. A READ's line leaves once its conditions in the interface
specification are met, and after its snoop tag merge, if it has one, has been sent to the slice. An entry
that took a FETCH stays busy until the fill's FILL_DONE, even after its answer or line has left, so that
later messages about its block find it. A MISS for a block whose fetch is outstanding joins it, and the
joining request takes its line's tags from that fetch's response. A fetch response is always accepted in
the cycle it arrives and kept in its entry. Its FILL is sent once a write-back slot of the slice (four per
slice) is set aside for it, and the slot is freed when the FILL_DONE arrives without a victim, or when the
victim's WRITE_BLOCK has left. A snoop tag merge waits in its entry while its block's fetch is
outstanding.

At the first edge of a ``reset`` without ``areset``, each entry copies the responses that it still owes
into a record that only ``reset`` and ``areset`` together clear: a FETCH's response once the FETCH has left
(``mrq_valid`` in a cycle without ``reset``), a READ's line, and the count of the READ's snoop responses.
A response whose whole entry number matches a record is taken off it, and is dropped and counted as stale
or stray. A READ's line that has not come 64 cycles after the reset is no longer awaited.

The top
-------

The top holds the mesh port with its credit counts, the decode and steering of requests to the slices,
the stations, the response arbiter, the L3 port with its command and write queues, the control registers,
the reset synchronisers and the epoch. Its response arbiter takes the slices' CHECK hits and ``hn_xfer``'s
CHECK answers. It never drops one, and it queues up to four in one cycle. The L3 port presents a queued
``l3_cmd`` only when no older ``l3_wr`` of the same line is waiting, and a queued ``l3_wr`` only when no older
``l3_cmd`` of the same line is waiting. ``l3_rd_ready`` is high outside reset, since ``hn_xfer`` takes a line
every cycle.
