Interface specification
=======================

libby-hn is the home-node tag agent that sits beside one L3 slice of the memory-tagging server processor. It
caches the memory tags of the blocks homed at its node, checks tags for requests that ask for a check,
attaches tags to lines read from the L3 and merges the tags of lines written back to it. This document
specifies what is seen at its ports and in its registers, precisely enough to build a reference model and
a self-checking testbench from it. The partition ports are specified in the partition interface document.

Terms
-----

A *line* is 64 bytes. A *granule* is 16 bytes and carries one 4-bit memory tag, so a line has four tags.
A *tag block* is the 64-bit memory-tag entry that covers 256 bytes, that is four lines or sixteen granules.
The agent caches tag blocks. A *flit* is 528 bits, the 512 data bits of one line (bits 511 to 0) and its
16-bit tag field (bits 527 to 512). Granule ``g`` of a flit has its tag in bits ``512+4g+3`` to ``512+4g``.
Within a tag block, granule ``g`` of line ``j`` has its tag in bits ``16j+4g+3`` to ``16j+4g``.

Addresses
---------

Physical addresses are 48 bits. The chip has 32 home nodes. All four lines of one tag block share one home,
and the home of an address is

.. code-block:: text

   home = PA[12:8] xor PA[17:13]

so that consecutive 256-byte blocks spread over the nodes and a power-of-two stride still reaches all of
them. Within one node, bits 12 to 8 follow from bits 17 to 13, and the agent takes its indexes from bits
that still vary:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - line in block
     - PA[7:6]
     - selects one of the four lines of a tag block
   * - slice
     - PA[14:13]
     - selects one of the four tag slices
   * - set
     - PA[22:15]
     - selects one of the 256 sets of a slice
   * - address tag
     - {PA[47:23], PA[12:8]}
     - 30 bits stored in the way field, enough to rebuild the block address

The agent does not check that an address belongs to its node. The router delivers only the node's own
addresses. Test addresses are generated through the home function above.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - main clock, 850 MHz (1.176 ns) in functional mode, 100 MHz in scan shift
   * - ``aclk``
     - in
     - control clock, 425 MHz, synchronous to ``clk`` at 2:1 with rising edges aligned
   * - ``rst_n``
     - in
     - reset of the ``clk`` domain, active low
   * - ``aresetn``
     - in
     - reset of the ``aclk`` domain, active low
   * - ``scan_en``
     - in
     - scan shift enable, low in functional mode. A change must lead the next rising edge of ``clk`` by at
       least 4,234 ps (four periods less the input delay of 470 ps) and never coincide with one.
   * - ``scan_in[6:0]``
     - in
     - scan chain inputs
   * - ``scan_out[6:0]``
     - out
     - scan chain outputs

Each reset is synchronised into its own domain by two flip-flops and then acts synchronously, so a reset
takes effect on the second rising edge of its clock after the pin falls and ends on the second rising edge
after the pin rises. A reset of ``rst_n`` is in effect for at least two rising edges of ``clk``. When the
pin is low at only one rising edge, its reset therefore ends on the third rising edge after the pin rises.
The behaviour of each reset alone is given in `Reset behaviour`_.

Mesh port
---------

The mesh port has seven channels, all on ``clk``. Each channel has a valid bit, payload fields and a credit
wire in the opposite direction. A credit wire is high for one cycle for each buffer slot that the receiver
frees. A sender keeps a count of the credits it holds and sends one flit per credit. The router grants at most
255 credits on ``mesh_req_out`` and ``mesh_dat_out`` and at most 127 on ``mesh_rsp_out``. The port pins are on
the north edge, in the order of the tables below, channel by channel.

Link state
~~~~~~~~~~

``mesh_link_up`` is low while ``rst_n`` is asserted and until every slice has cleared its state after
reset (`Reset behaviour`_). While it is low the router sends nothing and holds no credits, and the agent
sends nothing and ignores credit pulses. When it rises, both sides start their credit counts at zero. The
agent then announces the slots of its input channels with one credit pulse per cycle per channel, and the
router announces the slots of the agent's output channels the same way.

Input channels
~~~~~~~~~~~~~~

.. list-table:: mesh_req_in: requests (READ and CHECK)
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``mesh_req_in_vld``
     - 1
     - a request is present
   * - ``mesh_req_in_op``
     - 1
     - 0 READ, 1 CHECK
   * - ``mesh_req_in_id``
     - 12
     - requester's transaction identifier, returned unchanged with the answer
   * - ``mesh_req_in_addr``
     - 42
     - line address, PA[47:6]
   * - ``mesh_req_in_key``
     - 4
     - CHECK only: the key compared with the tags
   * - ``mesh_req_in_mask``
     - 4
     - CHECK only: the granules of the line that are checked (bit ``g`` for granule ``g``)
   * - ``mesh_req_in_crd``
     - 1 (out)
     - credit return

.. list-table:: mesh_snp_in: snoop responses carrying tags
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``mesh_snp_in_vld``
     - 1
     - a snoop response is present
   * - ``mesh_snp_in_entry``
     - 7
     - entry number as sent on ``l3_cmd_entry`` (epoch in bits 6 to 5, entry in bits 4 to 0)
   * - ``mesh_snp_in_tags``
     - 16
     - tags of the line, granule ``g`` in bits ``4g+3`` to ``4g``
   * - ``mesh_snp_in_mask``
     - 4
     - granules whose tags the response supplies
   * - ``mesh_snp_in_crd``
     - 1 (out)
     - credit return, 8 slots

.. list-table:: mesh_rsp_in: tag fetch responses from memory
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``mesh_rsp_in_vld``
     - 1
     - a response is present
   * - ``mesh_rsp_in_entry``
     - 7
     - entry number of the FETCH
   * - ``mesh_rsp_in_tags``
     - 64
     - the tag block
   * - ``mesh_rsp_in_crd``
     - 1 (out)
     - credit return, 8 slots

.. list-table:: mesh_dat_in: lines written back (WRITE)
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``mesh_dat_in_vld``
     - 1
     - a line is present
   * - ``mesh_dat_in_addr``
     - 42
     - line address, PA[47:6]
   * - ``mesh_dat_in_flit``
     - 528
     - data and tags of the line
   * - ``mesh_dat_in_crd``
     - 1 (out)
     - credit return, 8 slots

Output channels
~~~~~~~~~~~~~~~

.. list-table:: mesh_req_out: requests to the memory's tag store
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``mesh_req_out_vld``
     - 1
     - a request is present
   * - ``mesh_req_out_op``
     - 2
     - 0 FETCH, 1 WRITE_BLOCK, 2 WRITE_MASKED (3 is never sent)
   * - ``mesh_req_out_entry``
     - 7
     - FETCH only: entry number that the response must carry
   * - ``mesh_req_out_addr``
     - 40
     - tag block address, PA[47:8]
   * - ``mesh_req_out_tags``
     - 64
     - writes only: the tag block, or for WRITE_MASKED the granules named by the mask in their places
   * - ``mesh_req_out_mask``
     - 16
     - WRITE_MASKED: granules written. All ones for WRITE_BLOCK, zero for FETCH
   * - ``mesh_req_out_crd``
     - 1 (in)
     - credit from the router

.. list-table:: mesh_rsp_out: CHECK answers
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``mesh_rsp_out_vld``
     - 1
     - an answer is present
   * - ``mesh_rsp_out_id``
     - 12
     - the request's identifier
   * - ``mesh_rsp_out_pass``
     - 1
     - 1 if every checked granule's tag equals the key
   * - ``mesh_rsp_out_tags``
     - 16
     - the four tags of the line
   * - ``mesh_rsp_out_crd``
     - 1 (in)
     - credit from the router

.. list-table:: mesh_dat_out: lines for READs
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``mesh_dat_out_vld``
     - 1
     - a line is present
   * - ``mesh_dat_out_id``
     - 12
     - the READ's identifier
   * - ``mesh_dat_out_flit``
     - 528
     - the L3's data with the tag field replaced by the agent's tags
   * - ``mesh_dat_out_crd``
     - 1 (in)
     - credit from the router

``mesh_link_up`` (out) completes the mesh port.

Request credits
~~~~~~~~~~~~~~~

Every request takes a tracker entry at ingress, and a CHECK also takes one ``mesh_rsp_out`` credit. The agent
announces a ``mesh_req_in`` slot only while it holds a free tracker entry, a ``mesh_rsp_out`` credit, one of
16 CHECK answer slots and a slot in the lookup queue of every slice (8 each), all set aside for that slot. A
READ gives its set-aside response credit back at ingress. The router therefore holds at most 8 ``mesh_req_in``
credits, and none while 16 CHECKs are unanswered or a slice's lookup queue is full.

L3 port
-------

The L3 port has three valid/ready channels on ``clk``. A transfer happens at a rising edge where valid and
ready are both high. Valid, once raised, stays high with a stable payload until the transfer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``l3_cmd_valid``, ``l3_cmd_ready``
     - out, in
     - 1, 1
     - read command for a READ
   * - ``l3_cmd_addr``
     - out
     - 42
     - line address
   * - ``l3_cmd_entry``
     - out
     - 7
     - entry number, epoch in bits 6 to 5
   * - ``l3_wr_valid``, ``l3_wr_ready``
     - out, in
     - 1, 1
     - line write for a WRITE
   * - ``l3_wr_addr``
     - out
     - 42
     - line address
   * - ``l3_wr_flit``
     - out
     - 528
     - the WRITE's flit as received
   * - ``l3_rd_valid``, ``l3_rd_ready``
     - in, out
     - 1, 1
     - line read by an ``l3_cmd``
   * - ``l3_rd_entry``
     - in
     - 7
     - the command's entry number
   * - ``l3_rd_snoops``
     - in
     - 3
     - number of snoop responses that the READ must collect, 0 to 7
   * - ``l3_rd_flit``
     - in
     - 528
     - the line (its tag field is ignored)

The L3 answers an accepted ``l3_cmd`` by raising ``l3_rd_valid`` 8 to 16 cycles after the edge that
accepted the command. The lines that an ``rst_n`` reset holds back must all be transferred within 48 cycles
after the reset ends. The L3 applies ``l3_cmd`` and ``l3_wr`` in the order of acceptance. The agent never
presents a command and a write for the same line so that both are accepted at one edge.

Control port
------------

The control port is an AXI4-Lite slave on ``aclk`` with 12-bit addresses and 32-bit data: ``ctl_awvalid``,
``ctl_awready``, ``ctl_awaddr[11:0]``, ``ctl_awprot[2:0]``, ``ctl_wvalid``, ``ctl_wready``,
``ctl_wdata[31:0]``, ``ctl_wstrb[3:0]``, ``ctl_bvalid``, ``ctl_bready``, ``ctl_bresp[1:0]``,
``ctl_arvalid``, ``ctl_arready``, ``ctl_araddr[11:0]``, ``ctl_arprot[2:0]``, ``ctl_rvalid``,
``ctl_rready``, ``ctl_rdata[31:0]`` and ``ctl_rresp[1:0]``. The protection bits are ignored. The slave
takes one write and one read at a time. A write needs both its address and its data and may receive them in
either order. Accesses to an address that is not in the register table, or that is not a multiple of 4,
return SLVERR (2) with read data zero and change nothing. All others return OKAY (0).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ID
     - RO
     - 0x484E0001
     - block identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x00400420
     - bits 5:0 tracker entries (32), bits 11:8 slices (4), bits 23:16 staging lines (64)
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 ``mesh_link_up``, bit 1 slices clearing state, bit 2 flush in progress, bit 3 memory writes waiting
       in the agent
   * - 0x00C
     - COMMAND
     - WO
     - 0
     - writing 1 to bit 0 (with ``ctl_wstrb[0]``) starts a flush. Reads return 0
   * - 0x010
     - SCRATCH
     - RW
     - 0
     - 32 bits with byte strobes, no effect on the design
   * - 0x020
     - REQUESTS
     - RC
     - 0
     - requests accepted on ``mesh_req_in``
   * - 0x024
     - WRITES
     - RC
     - 0
     - lines accepted on ``mesh_dat_in``
   * - 0x028
     - FETCHES
     - RC
     - 0
     - FETCH requests sent on ``mesh_req_out``
   * - 0x02C
     - CHECK_FAILS
     - RC
     - 0
     - CHECK answers sent with ``mesh_rsp_out_pass`` low
   * - 0x030
     - STRAY_SNOOPS
     - RC
     - 0
     - snoop responses dropped (`Snoop responses`_)
   * - 0x034
     - STALE_DROPS
     - RC
     - 0
     - lines on ``l3_rd`` and responses on ``mesh_rsp_in`` dropped (`Reset behaviour`_)
   * - 0x038
     - WRITEBACKS
     - RC
     - 0
     - WRITE_BLOCK requests sent on ``mesh_req_out``
   * - 0x03C
     - MASKED_WRITES
     - RC
     - 0
     - WRITE_MASKED requests sent on ``mesh_req_out``

RC registers are 32-bit event counters in the ``clk`` domain. They count every event, two in one cycle as two,
and stop at 0xFFFFFFFF. A write clears one, whatever its data and strobes, and a read leaves it unchanged. A
read of a counter or of STATUS returns the value as it stood up to 8 ``clk`` cycles before its address was
taken, and an event up to 8 cycles before a clearing write was taken may be counted after the clear. Counters
and STATUS are reset by ``rst_n``. ID, CONFIG, COMMAND and SCRATCH belong to the ``aclk`` domain, and SCRATCH
is reset by ``aresetn``.

Operations
----------

Requests on ``mesh_req_in`` are READ and CHECK, at most one a cycle. WRITEs arrive as lines on
``mesh_dat_in``, at most one a cycle, and take no tracker entry. The agent defines one order among the
operations that reach it: by the cycle of ingress, and within one cycle the WRITE before the request.

READ
~~~~

The agent sends ``l3_cmd`` with the READ's entry number and looks up the line's tags in its slice. On a hit
the slice returns the four tags of the line. On a miss the agent fetches the tag block (`Misses`_) and takes
the line's tags from the response. The line arrives on ``l3_rd`` with the number of snoop responses owed.
Snoop responses merge their tags into the entry (`Snoop responses`_). A granule that a snoop response supplies
keeps the snooped tag, whether the response arrives before or after the lookup's or the fetch's tags. The line
leaves on ``mesh_dat_out`` with the entry's tags once the line, the tags and every owed snoop response are in,
and a ``mesh_dat_out`` credit is held. If any snoop response supplied a granule, the entry's line tags are
also merged into the slice, with the union of the supplied granules, exactly as a WRITE merges its tags but
only for those granules. That merge is sent to the slice before the line leaves, so every request that reaches
the agent after the line has left sees the snooped tags.

CHECK
~~~~~

The slice compares the key with the tags of the granules that the mask names. The answer passes when
every named granule's tag equals the key (a zero mask passes) and carries the line's four tags. A hit is
answered on ``mesh_rsp_out`` 9 cycles after ingress: a CHECK captured at rising edge N is answered with
``mesh_rsp_out_vld`` high in the cycle that starts at edge N+9, when no other operation contends for its
slice, the response arbiter or the tracker. A miss is answered after the fetch, from the fetched tags.
A CHECK never touches the L3.

WRITE
~~~~~

The flit goes to the L3 on ``l3_wr`` unchanged. Its four tags are merged into the owning slice: if the
block is present, the line's four granules are replaced in the block and the block is marked dirty. If it
is absent, the agent sends WRITE_MASKED with the line's four granules and allocates nothing.

Misses
~~~~~~

A READ or CHECK that misses takes a FETCH on ``mesh_req_out`` with its own entry number, unless a fetch
for the same block is already outstanding. In that case it shares that fetch: it takes its line's tags
from the same response, and no second FETCH is sent. A block's fetch is outstanding from the miss that
sent it until its fill has taken effect in the slice.

While a block's fetch is outstanding, no memory tag write for that block leaves the agent. A WRITE whose
block is absent and has a fetch outstanding waits in its slice until the fill, and then merges into the
filled block, which becomes dirty. A snoop tag merge for such a block waits in ``hn_xfer`` likewise. The
response to a FETCH therefore holds every memory tag write that the agent ordered before the miss and
none that it ordered after it, so it gives each request that shares the fetch its tags as of its own
place in the order.

A fill chooses a victim way in the set: the lowest-numbered invalid way, else the way named by the set's
round-robin pointer. The pointer becomes the victim way plus one (modulo 4) at every fill and changes on
nothing else. A valid dirty victim is written back with WRITE_BLOCK. The filled block is valid and clean.
Fetch responses are always accepted, whatever ``mesh_req_out`` is doing: a response waits in its tracker
entry until a write-back slot is free for its fill, and the fill then never waits for ``mesh_req_out``.

Memory tag requests for one block leave on ``mesh_req_out`` in the order in which the slice handled the
operations that caused them, and a dirty victim's WRITE_BLOCK leaves before any later FETCH of that block.
The memory must apply the requests for one block in the order received and answer a FETCH with the block
as of that point.

Snoop responses
~~~~~~~~~~~~~~~

A snoop response names an entry. It is merged into that entry, one a cycle, also into the same entry in
consecutive cycles: for each granule in its mask the entry's tag is replaced, so a later response wins. It may
arrive before or after the entry's line, and one taken at the same edge as the line counts as arriving before
it. It is dropped and counted in STRAY_SNOOPS when its epoch is not the current one, when the entry is not a
READ waiting for its line or for snoop responses, or when the entry's line has arrived and it owes no more
responses. If more responses arrive before the line than the line then says are owed, the line is held only
for the count it states, and the extra responses are counted as stray once the line arrives but their tags
stay merged. Responses still owed to a READ that a reset of ``rst_n`` discarded hold its entry back until they
arrive (`Reset behaviour`_).

The home's controller must not let a line be written back (a WRITE on ``mesh_dat_in``) between the snoops
that it sent for a READ of that line and the delivery of that READ's line on ``mesh_dat_out``. A WRITE that
arrives in that window anyway may lose the granules that the READ's snoop responses supplied, because the
READ's merge into the slice follows it.

Flush
~~~~~

A write of 1 to COMMAND bit 0 makes every slice walk its 256 sets and write back each valid dirty block with
WRITE_BLOCK, leaving it valid and clean. Requests continue during a flush. A block that is dirtied after the
walk has passed its set stays dirty. STATUS bit 2 is high until every slice has finished, and every read whose
address is taken after the response to the COMMAND that started the flush shows it. STATUS bit 3 is high
while memory writes wait in the agent. A flush that is started while one runs, or while ``rst_n`` is
asserted, is ignored. A COMMAND whose write is taken within two ``aclk`` cycles of the start or the end of an
``rst_n`` reset may or may not start a flush.

Ordering
--------

Where operations meet on one line, block, entry, set or channel, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - WRITE, then READ or CHECK of the same line
     - The request returns the WRITE's tags. On the L3 port the WRITE is accepted before the READ's command.
   * - READ or CHECK, then WRITE of the same line
     - The request returns the tags from before the WRITE, and the READ's command is accepted before the
       WRITE.
   * - Two WRITEs of the same line
     - The later WRITE's tags win, and the L3 accepts them in order.
   * - WRITE and request of different lines
     - The order is free on the L3 port and in the slice.
   * - Two requests that miss on one block
     - One FETCH. Both take their tags from its response.
   * - WRITE of a block whose fetch is outstanding
     - The WRITE goes to the L3 at once and its tag merge waits in the slice until the fill, as in
       `Misses`_. A request of the same line that came after the WRITE waits behind it.
   * - A fill and a lookup of the same set
     - The lookup sees the set either before or after the fill. A lookup that misses before the fill
       shares the outstanding fetch.
   * - Snoop tag merge after a READ, then a READ or CHECK of the same line
     - The merge is sent to the slice before the first READ's line leaves, so a request that arrives after
       that line has left sees the snooped tags. A READ whose lookup came earlier takes its tags from its
       own snoop responses: the home's controller must snoop the core that holds the newer tags for it.
   * - Snoop responses into one entry in consecutive cycles
     - Each merges in turn, the later winning per granule.
   * - Lines on ``mesh_dat_out``, answers on ``mesh_rsp_out``
     - The order among different requests is free.
   * - Requests on ``mesh_req_out`` for different blocks
     - The order is free.

Reset behaviour
---------------

An epoch of two bits travels in bits 6 to 5 of every entry number that the agent sends (``l3_cmd_entry``,
``mesh_req_out_entry``). It advances by one at the end of each ``rst_n`` reset, a joint reset of both pins
included. After power-up it may hold any value, since no response is then owed; after a joint reset it is
the epoch before the reset plus one. Lines on ``l3_rd`` and responses on ``mesh_rsp_in`` whose
epoch is not the current one, or whose entry is not waiting for them, are dropped and counted in
STALE_DROPS. Snoop responses are handled as in `Snoop responses`_.

When a reset of ``rst_n`` alone takes effect, each tracker entry keeps a record of the responses still
owed to it, under the entry number that it was issued with: the response to a FETCH that has left on
``mesh_req_out``, the line of a READ that has not arrived, and the READ's snoop responses. The entry is not
given out again until its record is empty, so the tracker may run with fewer entries for a while. Each
owed response is taken off the record when it arrives, and is then dropped and counted as above. A READ's
line that arrives after the reset sets the snoop responses still owed to the count it carries less those
already received. A READ whose line has not arrived 64 cycles after the reset ends had no command accepted
and owes nothing. The records last over any number of ``rst_n`` resets.

A reset of both ``rst_n`` and ``aresetn`` together, as at power-up, clears the records, since after power-up
or scan shift they hold arbitrary values. A response issued before it then arrives with an old epoch and is
dropped and counted as above. A response issued before a joint reset that is still out when the epoch next
takes the value it was issued with (after three further ``rst_n`` resets, or sooner for a response already
held over earlier resets) cannot be told from a new one, and may be taken as the answer of a later request
with the same entry number.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - Every tracker entry, queued request, queued write, staged line and credit count of the ``clk`` domain
       is discarded. ``mesh_link_up``, every ``mesh_*_vld`` and ``mesh_*_crd`` output, ``l3_cmd_valid``,
       ``l3_wr_valid`` and ``l3_rd_ready`` are low from the second edge after ``rst_n`` falls until the reset
       ends. Counters and STATUS read zero. A flush stops. This holds also when the pin is low at one ``clk``
       edge only (`Clocks and resets`_).
   * - ``rst_n`` released
     - The epoch advances. ``l3_rd_ready`` rises in the first cycle after the reset ends, and lines for old
       entries are then accepted and dropped. Each slice clears its 256 state words, which takes 256
       cycles, so every block becomes invalid and dirty tags are lost. ``mesh_link_up`` then rises and the
       credits are announced. A request is accepted only once its credit has been announced.
   * - ``aresetn`` alone
     - The control port's channels and SCRATCH are reset. An AXI access in flight is abandoned with no
       response. A write whose address and data have both been taken may still take effect. ``ctl_*ready``
       are low while the reset lasts. The ``clk`` domain runs on, and its counters and a flush in progress
       are unaffected.
   * - ``aresetn`` released
     - ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` rise in the first ``aclk`` cycle after the reset ends,
       and an access presented then is taken.
   * - ``rst_n`` alone, seen from the control port
     - Accesses go on. Counters and STATUS read zero during the reset, and COMMAND is ignored.

To keep dirty tags over a reset of ``rst_n``, software stops traffic, waits until STATUS bit 2 is low, starts
a flush, and waits until STATUS bits 2 and 3 are both low before asserting ``rst_n``.

Rates
-----

The sustained rate is one request and one line per cycle each way (64 bytes at 850 MHz, 54.4 GB/s), for
requests and lines whose blocks are spread evenly over the four slices and hit, at any L3 latency from 8
to 16 cycles. It assumes a router that answers a credit pulse with a flit in the next cycle at the
earliest and grants at least 16 credits on each of ``mesh_rsp_out`` and ``mesh_dat_out``, and an L3 that
holds its ready signals high. Snoop responses merge at one a cycle, also into one entry.

The tracker has 32 entries. An entry is busy from the cycle in which its ``mesh_req_in`` credit is sent
until its line has left the tracker or its answer has been sent, which for a READ is about L + 13 cycles
for an L3 latency of L. One READ a cycle at L = 16 therefore needs 29 entries, and the three more cover
snooped READs and misses.
