Gaur-BTE interface
==================

The engine takes requests from the processor bridge on its west edge and sends
them as messages through the router crossbar on its east edge. It serves the
requests of other nodes against local memory through the memory controller on
its south edge, and it is configured over AHB-Lite on its north edge. The
constants named here (request codes, message types, field positions, register
offsets) are defined once in ``rtl/gaur_bte_pkg.sv``.

Every port is registered inside the block. Outputs come straight from a flop,
inputs reach a flop through at most one gate level, and every ready output
comes from a skid buffer. All ports are synchronous to ``clk`` except
``rst_n``.

Ports
-----

Processor bridge (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ===================================================
port                 dir    meaning
===================  =====  ===================================================
pb_req_valid         in     request offered
pb_req_ready         out    request accepted on a cycle with valid and ready
                            high
pb_req_op[2:0]       in     request code, see below
pb_req_addr[39:0]    in     global physical byte address, with the node in
                            [39:32] and the offset in [31:0] (bits [2:0] are
                            ignored)
pb_req_data[63:0]    in     store data, or the fetch-and-op operand
pb_rsp_valid         out    response offered
pb_rsp_ready         in     response taken on a cycle with valid and ready high
pb_rsp_data[63:0]    out    load data, or the old value of a fetch-and-op
pb_rsp_error         out    the request failed, and the data is zero
===================  =====  ===================================================

Request codes:

====  ================  ==========================================  ========
code  name              action                                      response
====  ================  ==========================================  ========
0     load              read one 64-bit word at the node            yes
1     store             write one 64-bit word (posted, coalesced)   no
2     fetch-add         word := word + operand, returns old word    yes
3     fetch-and         word := word & operand, returns old word    yes
4     fetch-or          word := word | operand, returns old word    yes
5     swap              word := operand, returns old word           yes
6     fence node        wait until every earlier request to the     no
                        node (address bits [39:32]) has completed
7     fence global      wait until every earlier request of the     no
                        engine has completed
====  ================  ==========================================  ========

Responses return in the order in which their requests were accepted. A load
or fetch-and-op that fails the node-map check (entry not valid, offset outside
the window) returns ``pb_rsp_error`` in its place in that order, without
setting an ``ERROR`` bit, and no message is sent. A store that fails the check
is dropped and sets ``ERROR.map``. A reply that carries the error bit (wrong
protection key at the target) gives ``pb_rsp_error`` and sets
``ERROR.remote``. A write ack with the error bit only sets ``ERROR.remote``,
since stores have no response. A reply that is dropped (its tag not
outstanding, or already answered) sets nothing.

``pb_req_ready`` is also low for up to 11 cycles after a count-row read or a
fence sample meets an issue in the count table, until the issue that it put
off has been counted.

A load or fetch-and-op whose reply has not arrived ``TIMEOUT`` cycles after it
reached the head of the response order is answered with ``pb_rsp_error`` and
sets ``ERROR.load_timeout``. Its tag is retired, and a reply that arrives for
it later is dropped.

A fence lasts until its condition is met. ``pb_req_ready`` falls once the
request pipeline behind the fence is full, so up to six requests can be
accepted after a fence. They wait behind it. A fence covers every earlier
request to its node (to any node, for a global fence), loads and fetch-and-ops
included. A request has completed when the target has served it and its reply
(load, fetch-and-op) or the write ack of the block write that carried it
(store) has been counted. Block writes of a descriptor transfer count in the
same way, for the node they go to. A node fence checks only the valid bit of
its entry. Its offset is not checked against the window. A node fence to an
invalid node-map entry ends at once and sets ``ERROR.map``. A global fence
ignores its address and never reads the node map. A fence that has waited
``TIMEOUT`` cycles for its completions ends and sets ``ERROR.fence_timeout``.
Its completion count (the node's row of the count table, or the global
completion count) is then set to the issue count that the fence sampled.

``TIMEOUT`` must be above the network round trip, the longest time from the
injection of a request to the arrival of its reply or ack. The reset value
(0x10000 cycles) suits any network that meets the bound in the Reset section.
A ``TIMEOUT`` of 0 turns both timeouts off.

Memory controller (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =====  ====================================================
port                dir    meaning
==================  =====  ====================================================
mc_req_valid        out    memory request offered
mc_req_ready        in     request taken on a cycle with valid and ready high
mc_req_write        out    1 write, 0 read
mc_req_addr[28:0]   out    local 64-bit word address
mc_req_wdata[63:0]  out    write data
mc_rd_valid         in     read data offered
mc_rd_ready         out    read data taken on a cycle with valid and ready high
mc_rd_data[63:0]    in     read data
==================  =====  ====================================================

The controller must return read data in the order of the read requests, and
must complete requests to one address in the order in which it took them.

Router crossbar (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =================================================
port                   dir    meaning
=====================  =====  =================================================
rt_inj_valid           out    flit offered to the router (no ready)
rt_inj_flit[63:0]      out    flit
rt_inj_vc              out    virtual channel of the flit
rt_inj_tail            out    last flit of its packet
rt_inj_credit[1:0]     in     one pulse returns one flit of credit on that VC
rt_ej_valid            in     flit from the router (no ready)
rt_ej_flit[63:0]       in     flit
rt_ej_vc               in     virtual channel of the flit
rt_ej_tail             in     last flit of its packet
rt_ej_credit[1:0]      out    one pulse returns one flit of credit on that VC
=====================  =====  =================================================

Flow control is by credit on each VC. The injection credit counters are zero
after reset, and the router returns its buffer depth as credit pulses once the
engine's reset has ended (see Reset). The engine has ``EJECT_DEPTH`` (8) flits
of ejection buffer on each VC and returns them as eight pulses on each VC once
the table walk has ended. A VC 1 flit's credit pulse is on ``rt_ej_credit[1]``
two cycles after the flit is on ``rt_ej_flit``, or in the cycle after the pulse
of the flit before it if that is later, except while the completion table owes
a count. When a count-row read, a fence sample or a fence correction
takes the completion table's port in a cycle with a completion, the completion
is owed, and VC 1 credit pulses are held back until it has been counted. It is
counted in the first cycle with neither a completion nor such a request, so the
hold ends once the router has spent its VC 1 credit. It lasts at most 15
cycles, one more for each count-row read, fence sample or fence correction
that takes the port in the cycle that would count the owed completion. The
held pulses then return one a cycle, so a VC 1 flit's credit can come up to
17 cycles after the flit (one more for each such request). VC 0 credit is
never held. Flits of different VCs may interleave on either port.
Flits of one packet on one VC are contiguous on that VC.

A node-map entry may name the engine's own route. The router then returns the
packet on ``rt_ej_*``, and the engine serves it like any other incoming
request.

AHB-Lite configuration slave (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================  =====  ===================================================
port                 dir    meaning
===================  =====  ===================================================
ahb_hsel             in     slave selected
ahb_haddr[15:0]      in     byte address (the decoder takes the upper bits)
ahb_htrans[1:0]      in     transfer type (NONSEQ and SEQ start a transfer)
ahb_hwrite           in     write
ahb_hsize[2:0]       in     size, only 32-bit (2) is accepted
ahb_hwdata[31:0]     in     write data, in the data phase
ahb_hready           in     previous transfer complete (HREADY of the bus)
ahb_hreadyout        out    this slave's data phase ends
ahb_hresp            out    1 for ERROR (two-cycle response)
ahb_hrdata[31:0]     out    read data
irq_done             out    level, IRQ_STATUS.done and IRQ_ENABLE.done
irq_error            out    level, any ERROR bit and IRQ_ENABLE.error
===================  =====  ===================================================

An access of another size than 32 bits, to an unaligned or unmapped address,
or a write to a read-only register gets an ERROR response and changes
nothing, ``ERROR`` included. An ERROR response follows one wait state with
OKAY and then takes its two cycles.

A register access has one wait state. Every table access waits for the table
walk after a reset. After the walk, a write to words 0 to 2 of a node-map entry
or a descriptor has two wait states, and the other table accesses wait for
their table. Each of them then ends within 24 wait states, whatever the request
pipeline and the network are doing. A node-map access takes the map's port
ahead of lookups and bridge requests, a count-table read takes the table's port
ahead of an increment, and a descriptor access waits at most for one descriptor
fetch and one node-map lookup of the block engine. ``ahb_hreadyout`` is low
while the engine is in reset, as given under Reset.

Clock, reset and test (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ========================================================
port            dir    meaning
==============  =====  ========================================================
clk             in     core and fabric clock, 7.14 ns (40 ns in shift)
rst_n           in     reset, low active, asynchronous assertion
scan_en         in     scan shift enable (0 in functional mode)
test_mode       in     1 in scan test, 0 in functional mode
scan_in[7:0]    in     scan chain inputs
scan_out[7:0]   out    scan chain outputs
==============  =====  ========================================================

Messages
--------

A flit is 64 bits. Every header starts with the type [63:61], the destination
route [60:53] and the source route [52:45].

=============  ====  ==  =====  ===========================================
message        type  VC  flits  header fields after the source route
=============  ====  ==  =====  ===========================================
block write    0     0   9      key [44:37], block address [36:11],
                                word mask [10:3], stride code [2:0],
                                then 8 data flits
reply          1     1   2      tag [44:37], error [36], then the data flit
write ack      2     1   1      error [36]
load           3     0   1      tag [44:37], key [36:29], word address [28:0]
fetch-add      4     0   2      as a load, then the operand flit
fetch-and      5     0   2      as a load, then the operand flit
fetch-or       6     0   2      as a load, then the operand flit
swap           7     0   2      as a load, then the operand flit
=============  ====  ==  =====  ===========================================

Unused header bits are zero. The data flits of a block write are words 0 to 7
of the block in order, and a word whose mask bit is clear is not written and
is sent as zero. A reply's data flit is zero when its error bit is set.

A block write with stride code k places its word w at word address
``block * 8 + w * 2^k`` (modulo 2^29), where ``block`` is its block address.
Code 0 is the contiguous block. The coalescer always sends code 0, and only a
scatter of the final revision sends another (see Descriptors). A base-revision
engine ignores bits [2:0], writes such a block contiguously and acknowledges it
as usual.

Requests carry ``NODE.route`` as their source. A reply or write ack carries as
its source the destination route of the request that it answers, so that it is
counted against the right node even before ``NODE`` has been written.

Incoming requests
~~~~~~~~~~~~~~~~~

The engine serves the VC 0 packets that arrive on ``rt_ej_*`` one at a time, in
arrival order, and issues their memory requests in that order. The word and
block addresses in a request are local word addresses at this node.

- A load reads the word and answers with a reply to the request's source,
  carrying the request's tag.
- A fetch-and-op reads the word, writes the new value, and answers with a
  reply holding the old value. No other write reaches memory between its read
  and its write.
- A block write writes its words whose mask bit is set, in order, at the
  addresses that its stride code gives, and is answered with a write ack once
  the memory controller has taken every write.

A request whose key differs from ``NODE.key`` touches no memory. It is answered
with the error bit set (a reply with zero data, or a write ack) and sets
``ERROR.target_key``. The key is checked when the request reaches the head of
the engine's receive queue, which can be some cycles before it is served. A
write to ``NODE`` therefore applies to the requests that reach the head after
it, and a request already waiting there is checked against the old key. A
packet of a response type (reply, write ack) that arrives on VC 0 is discarded
whole. Incoming requests are served from the end of the table walk after a
reset.

Node map
--------

256 entries of 128 bits, indexed by the node field of the address.

====  =======  =========================================================
word  bits     field
====  =======  =========================================================
0     [0]      valid
0     [15:8]   route (network address of the node)
0     [23:16]  protection key
1     [28:0]   window base (word address at the node)
2     [29:0]   window size in words
3     [31:0]   reserved, stored and read back
====  =======  =========================================================

A request's word offset is ``addr[31:3]``. It passes when the entry is valid
and the offset is below the size. The remote word address is base plus offset,
modulo 2^29.

Descriptors
-----------

64 entries of 128 bits. A block transfer reads ``length`` blocks of 64 bytes
from local memory, starting at ``local``, and writes them to the node, starting
at ``remote`` within the node's window. In the final revision the reads can
step through local memory at a stride (a gather), and the block writes can
place their words at the node at a stride (a scatter).

====  ========  ===========================================================
word  bits      field
====  ========  ===========================================================
0     [28:0]    local word address
1     [28:0]    remote word offset within the window
2     [15:0]    length in blocks (0 ends the descriptor at once)
2     [23:16]   node (node-map index)
2     [24]      interrupt when done
2     [25]      chain (start descriptor ``next`` when done)
2     [31:26]   next
3     [15:0]    local stride S in words (0 for no gather)
3     [18:16]   remote stride code k (0 for no scatter)
3     [31:19]   reserved, written as zero, ignored by both revisions
====  ========  ===========================================================

The remote offset is block aligned (bits [2:0] are ignored). So is the local
address of a descriptor that does not gather. S and k are zero in the base
revision's format, and a descriptor with both at zero is a plain transfer.

A write to ``TRANSFER`` starts a descriptor when no transfer is running and the
engine is open after a reset (see Reset), and is ignored otherwise. The engine
reads each descriptor, a chained one too, when it starts it, and then the
node's entry. A commit that meets either read gives the whole old or the whole
new entry, and a later commit does not change the running transfer. The
descriptor fails, and sets ``ERROR.descriptor``, when the entry is invalid or
when ``remote + (8 * length - 1) * 2^k`` is not below the window size, the sum
taken without wrap. No block is then sent and no local word read,
``TRANSFER_DONE`` and ``IRQ_STATUS.done`` stay unchanged, and the chain ends.
``irq_error`` follows ``ERROR`` as for every other error. A descriptor of
length 0 ends at once in the usual way, with its interrupt and its chain, and
is not checked.

Block i of a plain transfer (i from 0) is read from local word address
``local + 8 * i`` and sent as a block write to the entry's route with the
entry's key, mask ``0xFF``, stride code 0 and the block address of word
``base + remote + 8 * i``. The transfer ends when its last block write has
left on ``rt_inj_flit``, and no new block header leaves while a global fence
holds the engine. ``TRANSFER_DONE`` is then updated, ``IRQ_STATUS.done``
is set if the descriptor asks for an interrupt, and ``next`` starts if the
chain bit is set. Completion at the node is seen through a fence. Descriptors
are not cleared by reset.

Gather and scatter
~~~~~~~~~~~~~~~~~~

We number the words of a transfer j = 8 * i + w, for word w of block i, from 0
to ``8 * length - 1``. In the final revision word j is read and placed as
follows, with local and remote word addresses taken modulo 2^29:

- A gather (S from 1 to 65,535) reads word j from ``local + j * S``, with all
  29 bits of ``local``. The reads leave on ``mc_req_addr`` in the order of j,
  and word j is word w of block i.
- A scatter (k from 1 to 7, a stride of 2^k words) sends block i with stride
  code k and the block address of word ``base + remote + 8 * 2^k * i``, so
  word j lands at ``base + remote + j * 2^k`` when the window base is block
  aligned. Everything else in the header is as for a plain transfer.
- A descriptor can gather and scatter at once.

Stride zero and unit stride are defined as follows:

- S = 0 and k = 0 give a plain transfer, exactly as in the base revision. The
  final revision issues the same memory requests in the same order and sends
  the same block writes with the same outcomes, and no latency given in this
  document changes.
- S = 1 reads ``8 * length`` consecutive words from ``local``. With ``local``
  block aligned, the memory requests and block writes are the same as with
  S = 0. With ``local`` bits [2:0] not zero the reads start at that word, which
  a plain transfer cannot do.
- The remote stride is 2^k, so k = 0 is the unit remote stride and the plain
  placement.

The local word address is 29 bits wide, and word 0 follows word 2^29 - 1. A
gather that passes the top continues from word 0 with no error, as a plain
transfer does. A long gather at a large stride can read one word more than
once. The span of a scatter, at most ``(8 * 65,535 - 1) * 128 + 1`` words, is
below 2^26, so no two words of one transfer are written to one address. No
value of S or k is an error, and the window check above is the only check that
k changes. A gather or a scatter injects its blocks at the rate of the plain
transfer of the same length, when the memory controller takes a read every
cycle.

A base-revision engine stores word 3 and returns it on a read but ignores it,
so a descriptor with S or k set runs there as a plain transfer. A scatter sent
to a base-revision node is written there contiguously and acknowledged
normally, and neither node sees an error. Software must scatter only to nodes
of the final revision, which ``ID`` identifies.

Registers
---------

=======  ==============  ====  ==========  ====================================
offset   name            type  reset       fields
=======  ==============  ====  ==========  ====================================
0x000    ID              RO    see below
0x004    NODE            RW    0           [7:0] route (own), [15:8] key
                                           (local)
0x008    STATUS          RO    0           [0] walk done, [1] quiet done,
                                           [2] transfer busy, [3] fence
                                           waiting for its counts, from the
                                           end of its drain until it ends
0x00C    ERROR           W1C   0           [0] map, [1] remote,
                                           [2] load_timeout,
                                           [3] fence_timeout,
                                           [4] descriptor, [5] target_key
0x010    IRQ_STATUS      W1C   0           [0] done, set when a descriptor
                                           with its interrupt bit ends
0x014    IRQ_ENABLE      RW    0           [0] done, [1] error
0x018    QUIET_LEFT      RO    4096        [12:0] cycles left of the quiet time
0x01C    FLUSH_IDLE      RW    64          [15:0] idle time of an open block
                                           in cycles (0 never), see below
0x020    TIMEOUT         RW    0x10000     [23:0] request timeout in cycles
                                           (0 off)
0x024    TRANSFER        RW    0           write [5:0] starts that descriptor
                                           when idle, read [5:0] the
                                           descriptor running, or the last
                                           one run (0 after a reset),
                                           [8] busy
0x028    TRANSFER_DONE   RO    0           [5:0] last descriptor ended,
                                           [31:16] descriptors ended
0x02C    GLOBAL_COUNTS   RO    0           [15:0] issue, [31:16] completion
0x1000   node map        RW                entry i word w at 0x1000+16i+4w
0x2000   descriptors     RW                entry i word w at 0x2000+16i+4w
0x3000   count table     RO                node i at 0x3000+4i:
                                           [15:0] issue, [31:16] completion
=======  ==============  ====  ==========  ====================================

``ID`` reads 0x47420001 in the base revision and 0x47420002 in the final
revision. Register bits outside the listed fields read as zero, and writes to
them are ignored. Table entries store and return all 32 bits of each word.
Only registers read zero outside their fields. A register read returns the
register as it stands in the cycle after its address phase.

Writes to words 0 to 2 of a node-map entry or descriptor fill a holding
register, and the write to word 3 commits all four words in one cycle, while
the request pipeline holds for that cycle. Word 3 must be written last. A
read returns the stored entry.

A write to ``TRANSFER`` acts in the last cycle of its data phase, and is
ignored while a transfer is running. A transfer whose last block's tail is on
``rt_inj_flit`` in that cycle is still running.

An open block that receives no further store is flushed after an idle time set
by ``FLUSH_IDLE``. Its flush starts no earlier than ``FLUSH_IDLE`` cycles after
the last store to it. With VC 0 free and in credit, its block write's header is
on ``rt_inj_flit`` at most 5 x ceil(``FLUSH_IDLE`` / 4) + 12 cycles after that
store was accepted. With VC 0 free and in credit and no other block waiting to
leave, a full block's header is on ``rt_inj_flit`` at most 10 cycles after the
store that fills it was accepted. A new ``FLUSH_IDLE`` applies within 8 cycles
of its write, to the blocks already open as well. For a block open then, whose
flush has not started, both bounds above count from the later of its last store
and the cycle in which the setting applies where the new setting changes
ceil(``FLUSH_IDLE`` / 4), and from its last store otherwise. With
``FLUSH_IDLE`` at 0 an
open block stays open until it is full, until fewer than two slots are free or
flushing (the oldest open block is then flushed), or until a fence or a load or
fetch-and-op to it flushes it. The engine has ``OPEN_BLOCKS`` slots (32 by
default).

Timing at the ports
-------------------

These latencies hold in normal operation. Cycle c is the cycle in which the
first event is on the ports.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event in cycle c
     - Seen at the ports
   * - The data flit of the reply to the oldest outstanding load or
       fetch-and-op is on ``rt_ej_flit``, and ``pb_rsp_ready`` is high
     - Its response is offered on ``pb_rsp_valid`` in cycle c + 8.
   * - A VC 0 header is on ``rt_inj_flit``
     - ``GLOBAL_COUNTS`` counts the issue from cycle c + 1.
   * - The header of a counted reply or ack is on ``rt_ej_flit``
     - ``GLOBAL_COUNTS`` counts the completion from cycle c + 6.
   * - The header of the last completion that a fence waits for is on
       ``rt_ej_flit``
     - A request held behind the fence, and by nothing else, is on
       ``rt_inj_flit`` by cycle c + 32.

A read of ``GLOBAL_COUNTS`` or of a count row right after traffic can
therefore miss the last events. A fence waits for them. The issue and
completion halves of a count-row read are taken separately, each in some cycle
of the access.

Ordering
--------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - Store, then load or fetch-and-op to the same address, from the bridge
     - The load or fetch-and-op sees the stored value. It waits until the block
       holding the store has been injected ahead of it on VC 0, and the router
       delivers in order.
   * - Store, then store to the same address, from the bridge
     - The later value wins. Within one block the stores merge in order, and
       flushed blocks are written in order at the target.
   * - Two node-map entries with the same route and key, through which two
       addresses reach one remote word
     - The outcomes of one address.
   * - Two fetch-and-ops to one word, from any sources
     - Each is atomic, and they take effect in the order in which they arrive
       at the target.
   * - Fetch-and-op and a block write, plain or strided, to the same word at
       the target
     - The fetch-and-op is atomic, and the two take effect in arrival order.
   * - Any two incoming requests to one word at the target
     - They take effect in arrival order. A block write, plain or strided, is
       served whole, so its words never interleave with those of another
       request.
   * - A transfer's read of a local word (plain or gather) and an incoming
       write to that word (block write, plain or strided, or fetch-and-op),
       including the transfer's own block writes when it sends to its own
       node
     - The order is free. The word in the block message is the whole value
       before or after the write. The words of one block are not read at one
       instant.
   * - A gather's read and a fetch-and-op on one local word
     - The order is free. The gathered word is the old value or the new one.
       The fetch-and-op stays atomic and its reply holds the old value.
   * - Two reads of one gather at one local word (after the wrap)
     - Each returns the word as it stands at that read.
   * - Two transfers of this engine, plain or strided, to one remote word
     - The later descriptor's word wins, since descriptors run one at a time.
   * - A request from the bridge (store, load, fetch-and-op) and a transfer,
       plain or strided, on one word, at the node that the transfer writes or
       at this node where it reads
     - The order is free. A transfer started after a fence that covers the
       request reads and writes after the request has been served. A request
       accepted after the transfer has ended (``TRANSFER_DONE`` updated) is
       served after every read and every block write of the transfer.
   * - AHB commit of a node-map entry and a lookup
     - The lookup sees the whole old entry or the whole new one, never a mix.
   * - Count-table increments to one node in consecutive cycles
     - Every increment is counted.
   * - A fence and the requests accepted after it
     - They wait until the fence has ended.
   * - A node fence and a running block transfer to its node
     - The fence waits for the blocks issued to the node before it sampled the
       issue count.
   * - A global fence and a running block transfer
     - The block engine injects no new block header from the third cycle
       after the fence reaches cycle 4 of the request path, before it drains
       the open blocks and samples the count, until the second cycle after the
       fence ends. With nothing ahead of it, a fence accepted in cycle s lets
       a header out in cycle s + 6 at the latest. The fence waits for the
       blocks issued before.
   * - Loads and fetch-and-ops to different nodes
     - Responses return in issue order, whatever the order of the replies.
   * - Stores to different blocks
     - The order in which they reach memory is free.

Reset
-----

``rst_n`` resets the engine alone while other nodes run. Its minimum length is
16 cycles of ``clk``. The router port, the memory controller and the processor
bridge must be reset with it, as the `Gaur-BTE integration notes`_ require.
While ``rst_n`` is low, ``pb_req_ready``, ``pb_rsp_valid``, ``mc_req_valid``,
``mc_rd_ready``, ``rt_inj_valid`` and ``ahb_hreadyout`` are low and no credit
pulse is sent, so no port accepts or offers a transfer.

The release of ``rst_n`` passes through a two-stage synchronizer inside the
block. We number the rising edges of ``clk`` from the first one that samples
``rst_n`` high.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - At the ports
   * - 1, 2
     - The engine is still in reset, and the second edge ends it. No port takes
       a transfer on these edges. A credit pulse on ``rt_inj_credit`` or a flit
       on ``rt_ej_*`` that they sample is ignored, so the router sends neither
       before the cycle after edge 2.
   * - 3
     - The engine's first working edge. From this edge on, ports take
       transfers and credit pulses count. ``mc_rd_ready`` and
       ``ahb_hreadyout`` rise on it and are first high in the cycle after it.

An AHB access offered before ``ahb_hreadyout`` rises waits, when the fabric
takes HREADY from this slave. A fabric whose HREADY comes from elsewhere must
not select the engine until ``ahb_hreadyout`` has risen. HREADYOUT is low in
reset on purpose, so that no access is completed unseen during the
synchronizer's edges. An AHB access whose data phase is under way when
``rst_n`` falls waits with ``ahb_hreadyout`` low through the reset, and ends in
the cycle after edge 3 with OKAY. A read returns zero. A write of word 3 of a
node-map entry or of a descriptor may have committed the whole entry, so the
entry reads afterwards either as before the access or as written, never mixed.
Any other write has changed nothing.

After the reset has ended:

#. The node map (word 0 of every entry, which holds the valid bit) and both
   count tables are cleared in 256 cycles. Register accesses work at once,
   and table accesses wait for this walk.
#. When the walk ends, the engine returns its full ejection credit on both VCs
   and starts to serve incoming requests.
#. A VC 1 packet whose header is sampled before edge 4,098 (4,096 cycles from
   the end of the reset) is dropped whole, and its credit returned. A reply
   whose tag is not outstanding is dropped at any time.
#. The engine opens in the cycle after edge 4,099. A ``TRANSFER`` write acts
   from then on, and ``pb_req_ready`` is first high in the cycle after edge
   4,100. An earlier ``TRANSFER`` write is ignored.

Descriptors are not cleared by reset. The quiet time removes the responses to
requests issued before the reset only if the network round trip is below
4,096 cycles, which the integration notes require.

.. _Gaur-BTE integration notes: integration.rst
