Gaur-BTE specification
======================

.. _Gaur-BTE interface: interface.rst
.. _Gaur-BTE integration notes: integration.rst
.. _Protocol and count-table models: models.rst

Gaur-BTE is the block transfer engine and remote-word path of the router chip.
It turns the processor's uncached loads, word stores, fetch-and-ops and fences
into network messages. It serves the same requests when they arrive from other
nodes, against local memory. It also moves blocks between local memory and the
network under the control of descriptors. Every node of the machine (up to 256
nodes) has one engine.

The engine is one flat block, ``gaur_bte``, in IHP SG13G2. It runs on one
clock, ``clk``, at 7.14 ns (140 MHz), and holds 16 SRAM macros and the logic
around them. The ports, registers, message formats and ordering outcomes that a
user or a testbench sees are specified in the `Gaur-BTE interface`_, and what
the chip around the block must provide is in the `Gaur-BTE integration notes`_.
This document describes how the block is built.

We deliver two revisions from one source. The base revision has no local-stride
gather and scatter. The final revision adds it in the address generators beside
the memory port, with the same outline, keep-out and pins.

Names
-----

=========================  ====================================================
item                       name
=========================  ====================================================
block (the only level)     ``gaur_bte``
revisions                  variants ``base`` and ``final`` of the sign-off
                           configuration
revision define            ``STRIDE_GATHER_SCATTER``, set in the final
                           revision only
clock                      ``clk`` in both modes
reset                      ``rst_n``, low active, asynchronous assertion,
                           synchronized release
modes                      ``func`` and ``shift``
sizing parameter           ``OPEN_BLOCKS``, default 32, accepted range 20 to 32
throughput figures         ``request_interval_cycles`` and
                           ``block_interval_cycles``, printed by the workload
                           run of the testbench
=========================  ====================================================

Units
-----

Each unit is a SystemVerilog module under ``rtl/``, some with submodules of
their own, and the top ``gaur_bte`` only connects them.

=====================  ==========================================================
module                 job
=====================  ==========================================================
``request_mapper``     bridge input, address split, node-map lookup, window and
                       key check (pipeline cycles 1 to 3)
``store_coalescer``    open blocks, hit or allocate, flushes, dispatch of every
                       request, fence sequencing (cycle 4)
``remote_load_path``   256 tags, reorder buffer, responses to the bridge in
                       issue order, request timeout
``count_table``        issue and completion counts per node and in total, fence
                       service, fence timeout
``network_interface``  injection arbitration on two VCs, credit counters,
                       ejection buffers, ejection fan-out
``target_service``     incoming loads, fetch-and-ops and block writes against
                       local memory, replies and acks, receive staging
``memory_port``        arbitration onto the memory controller, read return in
                       order, fetch-and-op lock
``block_engine``       descriptors, node lookup, send staging, address
                       generators
``config_regs``        AHB-Lite slave, registers, table access, init walk,
                       quiet time, interrupts
=====================  ==========================================================

The request mapper splits the 40-bit global physical address into the node
field (``addr[39:32]``) and the offset (``addr[31:0]``). A request's route, key
and remote word address come from the node map, so later units never see the
node field again. Counts are indexed by route, which lets an issue (the
header's destination) and a completion (the reply's source) use the same row.

Memories
--------

The block has 16 macros. Each sits behind a wrapper that ties the BIST inputs
low and ``A_DLY``/``B_DLY`` high, sets every bit-mask bit, and derives ``MEN``
from the read and write enables.

=====================  ==================  ===================================  =====  ===============  ==========
unit                   use                 macro                                count  size (um)        area (um2)
=====================  ==================  ===================================  =====  ===============  ==========
request mapper         node map            ``RM_IHPSG13_1P_256x32_c2_bm_bist``  4      416.64 x 118.78  197,954
store coalescer        block data          ``RM_IHPSG13_2P_256x32_c2_bm_bist``  2      702.83 x 136.97  192,533
remote load path       reorder buffer      ``RM_IHPSG13_2P_256x32_c2_bm_bist``  2      702.83 x 136.97  192,533
block engine           send staging        ``RM_IHPSG13_2P_256x32_c2_bm_bist``  2      702.83 x 136.97  192,533
target service         receive staging     ``RM_IHPSG13_2P_256x32_c2_bm_bist``  2      702.83 x 136.97  192,533
count table            issue, completion   ``RM_IHPSG13_2P_256x16_c2_bm_bist``  2      419.95 x 136.97  115,041
block engine           descriptors         ``RM_IHPSG13_1P_64x64_c2_bm_bist``   2      784.48 x 64.36   100,978
total                                                                           16                      1,184,106
=====================  ==================  ===================================  =====  ===============  ==========

The wrappers are ``sram_1p_256x32``, ``sram_2p_256x32``, ``sram_2p_256x16`` and
``sram_1p_64x64``. A two-port wrapper writes on port A and reads on port B. A
read with its address at edge e gives data after edge e, which stays valid
until the next read and is captured in a flop at edge e+1. The macros have no
conflict handling, so a read of a row on the edge at which that row is written
returns undefined data. Every unit that can meet that case forwards instead.

Wide memories are split by bits. The node map holds entry word w in macro w.
The coalescer, reorder buffer and staging buffers hold the low and high halves
of a 64-bit word in a pair of macros. The descriptors hold words 0 and 1 in one
macro and words 2 and 3 in the other.

Clock gates (``clock_gate``, on ``sg13g2_slgcp_1`` with the test enable on
``scan_en``) and the reset synchronizer (``reset_sync``) also have wrappers.
We gate wide register banks with a common enable, such as the coalescer slots,
the ejection buffers and the holding registers.

Messages
--------

Requests travel on VC 0 and responses on VC 1. A flit is 64 bits, with
``rt_*_vc`` and ``rt_*_tail`` beside it. The header fields and their bit
positions are given in the `Gaur-BTE interface`_, section Messages.

===========================  ==  =====  ======================================
message                      VC  flits  sent by
===========================  ==  =====  ======================================
load                         0   1      store coalescer (cycle 4)
fetch-and-op (four kinds)    0   2      store coalescer (cycle 4)
block write                  0   9      store coalescer flush, block engine
reply                        1   2      target service
write ack                    1   1      target service
===========================  ==  =====  ======================================

Responses are always sunk at their destination. Every reply has a reorder
buffer entry reserved by its tag, and an ack only increments a count, so the
ejection port takes one VC 1 flit every cycle. It stalls VC 1 only while the
completion table owes a count that a count-row read, fence sample or fence
correction displaced (Network interface), by holding VC 1 credit back for at
most 15 cycles and one more for each such request that follows at once, and
then returns the credit one a cycle. The count needs only a cycle without a
completion, which the held credit brings about, so VC 1 always drains, and
VC 0 traffic that waits for VC 1 credit cannot deadlock the two channels. We
rely on the router to deliver packets from one source to one destination on
one VC in order. The fences and the store-to-load
order depend on it.

A load is one flit, so that loads can be accepted one per cycle and still reach
the injection port within 5 cycles. A block write is 9 flits and leaves in 9
cycles at one flit per cycle. The two throughput figures are defined under
these conditions:

- ``request_interval_cycles`` is measured over a burst of 256 back-to-back
  remote loads to several nodes with credit available, and must be 1.0.
- ``block_interval_cycles`` is measured over a sustained stream of full-block
  stores with VC 1 idle, and must be 9.0.

Outside these conditions the rates are lower, as expected. A sustained load
stream is limited by ejection to one load every 2 cycles, because each reply is
2 flits. A sustained stream of full-block stores runs at 8 stores every 9
cycles, because a block fills in 8 cycles and leaves in 9. Acks for incoming
block writes share the injection port, so a node that also receives blocks
sends fewer.

Pipelines
---------

Request path
~~~~~~~~~~~~

Cycles are counted from the edge that accepts the request on the bridge.

=====  ========================================================================
cycle  step
=====  ========================================================================
1      input register, node-map address driven
2      node-map read, data captured in flops at the macro pins
3      window check (29-bit add and compare), key and route, registered, with
       four copies of the compare fields for the coalescer
4      coalescer hit or allocate for stores, RAW check for loads and
       fetch-and-ops, tag allocation and header, injection arbitration
5      flit on ``rt_inj_flit``
=====  ========================================================================

The 5-cycle figure holds for a load that hits no open block, with the
injection port free and a VC 0 credit available. At each packet boundary on
VC 0, the arbiter serves short requests first, so a load waits at most for the
rest of the block message already leaving and for VC 1 flits, which go first.

The node map is single-ported. In priority order its users are the init walk,
a re-read for the bridge, AHB table accesses, block-engine lookups and the
bridge. A higher user takes a cycle from cycle 1 and the bridge request waits.
Cycle 4 can stall, and cycles 1 to 3 then hold their results in two hold
registers behind it. An AHB read or a lookup does not wait for a stalled
pipeline. When it would overwrite the macro output that a held request still
needs, the mapper reads that request's entry again (the re-read) before the
request moves on.

A request that fails the check (entry not valid, or offset outside the window)
still passes down the pipeline in order. A failed load or fetch-and-op takes a
tag that is complete at once with an error, so the bridge gets its error in
issue order. A failed store is dropped. A fence fails only on an invalid
entry, and then ends at once.

Timing structures
~~~~~~~~~~~~~~~~~

Cycle 4 decides a store's hit or allocation in one cycle, and every handshake
between units in it starts from flops, so that no path chains deep logic
across units. The units carry these registers for it.

- The mapper registers the walk flags inside, so its walk ends one cycle after
  ``init_walk`` falls. Bridge inputs reach their flops through one multiplexer,
  and the window add is a carry lookahead over groups of four bits, whose
  group terms and carries synthesis keeps.
- ``map_compare`` holds four register copies of the compare fields (route,
  key, block address, word one-hot and the request kind), one for each group
  of eight coalescer slots. Each copy has its own clock gate, so that
  synthesis does not merge them.
- ``map_short`` is a flop that marks a load or fetch-and-op in cycle 4 that
  passed the node-map check. The coalescer drives ``short_soon`` from it and
  one flop of its own, and the network interface keeps the next VC 0 packet
  boundary for the short request while ``short_soon`` is high. The block
  readies then depend on flops only. The network interface leaves
  ``short_soon`` out of ``block_ready`` and marks the boundary on
  ``vc0_boundary`` instead, and the coalescer applies ``short_soon`` to its
  own output register, so that the signal does not travel to the east edge
  and back. When the short request does not go after all (RAW hit, no tag, no
  credit), that boundary cycle is lost. A short request that has waited drops
  ``short_soon`` for one cycle after its wait ends, so that a block write it
  waits for can take the boundary first.
- The coalescer keeps its own copy of the tag ring's tail, since it issues
  every tag request, and puts that tag in the header. The remote load path
  takes the request through a register and moves its ring on the next edge,
  and ``tag_available`` is one flop that already counts the request of the
  current cycle.
- ``block_valid``, ``block_flit`` and ``block_tail`` leave an output register
  of the coalescer, and ``bte_flit`` and ``bte_tail`` one of the block engine,
  so the injection arbiter's choice between them is shallow.

Store coalescer
~~~~~~~~~~~~~~~

The coalescer has ``OPEN_BLOCKS`` slots, 32 by default. Each slot has a 42-bit
tag (route 8, key 8 and block address 26 bits), 8 word-valid bits and a state,
all in flops. The key is part of the tag because the node map cannot be read by
route when the block is flushed. The block data sits in the two
``sram_2p_256x32``, at row ``slot * 8 + word``. With fewer than 32 slots, the
rows of the missing slots stay unused. A store's data is written into the
macros two edges after cycle 4, and a flush reads the block no earlier than two
edges after its last write, so the read never meets the write.

A store's tag is compared against every slot that is open or flushing, 32 x 42
bits. To let back-to-back stores to one block merge, hit or allocate is decided
in one cycle, from the compare to the tag write. The next free slot is chosen a
cycle ahead from all free slots and held one-hot in a register, so the miss
path is the compare, an AND reduction per slot, and one AND into the tag
enables. Each of the four ``map_compare`` copies drives the compare of its
eight slots, 336 bits.

=========  ==============================================  ======================================
state      entered when                                    left when
=========  ==============================================  ======================================
free       after reset, or when a flushing slot's header   a missing store allocates it (only a
           has been injected and its eighth word read      free slot is ever allocated)
open       a missing store allocates it                    a flush starts
flushing   a flush starts                                  the header has been injected and the
                                                           eighth word read out
=========  ==============================================  ======================================

A flush starts on any of these events:

- the block is full (all 8 words valid)
- fewer than two slots are spare, for the oldest open block (a spare slot is
  free or flushing)
- no store to the block for an idle time set by ``FLUSH_IDLE`` (0 disables
  this)
- a fence, for the open blocks of its node, or all of them for a global fence
- a RAW hit by a load or fetch-and-op.

A flushing slot keeps its tag in the compare until it is free again. A store,
load or fetch-and-op that matches a flushing slot waits until the slot is free.
The store then allocates as a miss, and the load or fetch-and-op goes on as
usual. A load or fetch-and-op that matches an open slot flushes it and waits in
the same way, so it leaves on VC 0 behind the block write that holds the stored
words. A store that misses while no slot is free stalls cycle 4.

A flushed block leaves as one block write. Its mask is the word-valid bits, the
8 data flits follow the header with word 0 first, and a word that is not valid
is sent as zero. The slot to flush next is picked a cycle ahead into a
register, and the header is formed from that registered slot in the cycle after
the flush starts, then passes the output register. A flush for crowding acts
one cycle after the shortage.

The oldest open block is the head of a list of slots in allocation order, with
a 5-bit forward link per slot. A slot is appended in the cycle after its
allocation. One slot leaves the list per cycle: a slot released in the cycle
before, wherever it stands, or else the head once it is no longer open. The
slot before a released slot is found by comparing every linked slot's link
with it. A released slot thus leaves the list before it can be allocated
again, so the order of the releases never keeps a free slot from use.

The idle flush uses one timer for all slots. It ticks every
ceil(``FLUSH_IDLE`` / 4) cycles, each open slot counts the ticks since its last
store, and a slot is flushed on the fifth. A block therefore stays open at
least ``FLUSH_IDLE`` cycles after its last store, with a 3-bit age per slot in
place of a 16-bit counter. The coalescer takes ``FLUSH_IDLE`` through two
registers and derives the tick period from it in a third, so the registers
stay off the timer's paths. A new period restarts the timer and clears the age
of every slot on the third edge after the configuration register takes the
write. A block open at that time has either started its flush under the old
setting or stays open at least the new ``FLUSH_IDLE`` cycles after its last
store, and its idle bound counts from the restart. A block could otherwise be
held to both bounds from its last store only with an age in cycles per slot.

Count table
~~~~~~~~~~~

The issue and completion tables are one ``sram_2p_256x16`` each, with one row
per route. The global counts are two 16-bit registers. An issue is counted
when a VC 0 header is injected, from the network interface's registered issue
event. A completion is counted when the remote load path has accepted a VC 1
header (a reply whose tag is outstanding, or an ack). Its event pulses three
edges after the header is on ``ej_rsp_*``, because the remote load path
registers the flits first and checks a reply over two cycles. Each table
therefore takes at most one increment per cycle. Replies that are dropped are
not counted.

Each increment is a read, an add and a write on the two-port macro, with the
address from a flop, the read data captured in a flop and the sum registered.

=====  =======================================================================
edge   step
=====  =======================================================================
e      read address sampled by the macro (port B)
e+1    read data captured
e+2    incremented value registered
e+3    write sampled by the macro (port A)
=====  =======================================================================

Three increments can be in flight. A new increment compares its route with all
three and takes the newest matching value in place of the macro's data. When a
matching write is sampled on the same edge as the read, the read is not relied
on, since the macros give undefined data in that case. A sequence of headers to
routes 7, 9, 9, 7 in consecutive cycles must end with both counts two higher.

The forwarding selects are registered a cycle ahead from the routes in flight,
so the read data meets only a two-way choice. The table walk after reset writes
zero into both tables through port A, and its flags are registered inside the
count table, so its walk ends one cycle after ``init_walk`` falls.

An AHB read, a fence sample or a fence correction takes port B ahead of an
increment. The increment that it displaces is owed in one deferred register,
which holds its route. While it is owed, the table holds its source back. For
the issue table the owed flag goes straight to the D input of the request
mapper's ``pb_req_ready`` flop, so no request is accepted from the next cycle
on, and the requests already accepted keep their 5 cycles to the injection
port. For the completion table the network interface keeps back the VC 1
ejection credits, so the router stops sending VC 1 flits once its credit is
spent. The first cycle without an increment pays the owed route. A read or
sample of the owed route pays it as well, by adding one and writing the sum
back, and a correction overwrites it. A request waits only for an increment
that arrives while another route is owed, and no increment is lost. A read or
sample includes every increment counted before the cycle in which it takes the
port, and a node fence adds its route's owed completion to the value that it
compares. An AHB read passes the adder stage, so it includes the increments in flight,
and it ends about 6 cycles after it is requested.

We bound a request's wait on the issue table from cycle o, the first in which
an increment is owed:

- ``pb_req_ready`` is low from cycle o + 1, so the only issue events still to
  come are those of requests accepted by cycle o. They are the flit sent in
  cycle o and at most seven requests in the mapper (input register, skid
  buffer, cycles 2 and 3, two hold registers and the output register).
- Only a load is a whole VC 0 packet in one flit. A block write header, from
  the coalescer or the block engine, is followed by eight data flits and a
  fetch-and-op header by its operand, so each is followed by a cycle without
  an issue event. A run of issue events in consecutive cycles is therefore
  loads, with at most one header at its end, and from cycle o + 1 it is at
  most nine long.
- Cycle o + 10 at the latest has no issue event, and a request waiting in it
  takes the port. A request thus waits at most 10 cycles, and 7 with the
  pipeline moving, where four requests are in the mapper.
- A fence sample is taken while its fence holds cycle 4, when no load leaves,
  so it waits at most one cycle.

With the 10 wait states of a row read of an idle table, a count-row read
therefore ends within 20 wait states on the issue side.

Fence
~~~~~

A fence is a request like any other and passes cycles 1 to 3 in order. A node
fence takes its route from the node map, and a node fence to an invalid entry
ends at once and sets ``ERROR.map``. A global fence ignores its address and
never fails the map check. A valid fence goes through these steps:

#. In cycle 4 it starts the flush of the open blocks of its node (every open
   block, for a global fence) and holds cycle 4. Every request accepted after
   the fence, including one in the skid buffer, waits behind it.
#. It waits until no slot of its node (any slot, for a global fence) is open or
   flushing and the packet on the coalescer's output has left. The network
   interface buffers no VC 0 flit, so every earlier header has then left the
   injection register, and the fence starts the count table's service. This
   is the point at which a marker placed in the VC 0 queue behind every
   earlier request would reach the head.
#. A node fence samples its node's issue count in the next cycle, or in the
   one after when the issue bank first pays an owed increment, through the
   forwarding path, so the sample includes every issue up to the start cycle.
   It then waits until the completion count minus the sample, as a signed
   16-bit difference, is zero or more. The signed compare stops a spurious
   completion from holding the bridge for a whole wrap of the count.
#. A global fence waits until the global completion count reaches the live
   global issue count, which also covers a block header that passed just before
   the hold. It keeps the issue count of its start cycle as its sample.
#. The fence ends and cycle 4 is released. A fence takes at least 5 cycles
   from its start.

A node fence is sound because replies and acks from one node come back in the
order of the requests. The target serves its VC 0 requests in arrival order and
the router keeps the order of each source and destination pair, so when the
completions reach the sample, every request issued before the sample has
completed. Sampling, rather than waiting for the counts to be equal, keeps a
running block transfer to the same node from starving the fence.

Completions from different nodes can return out of order, so a global fence
that compared against a sample could count an ack for a later block in place of
an earlier one. The block engine therefore injects no new block header while
``fence_global_hold`` is high, and the fence compares against the live count.
The hold is one coalescer flop. It rises on the edge that brings a global fence
to cycle 4, before the fence drains the open blocks, and falls on the edge
after the fence ends. In the block engine it gates only the valid of a header
leaving the output register, one gate. The bridge and the coalescer issue
nothing in that time, because cycle 4 is held and every open block has been
flushed.

A fence that waits ``TIMEOUT`` cycles after its sample also ends, unless
``TIMEOUT`` is 0, which turns the timeout off. Its completion count (the node's
row, or the global count) is set to the sample, and ``ERROR.fence_timeout`` is
set. Section `Reset and initialization`_ gives
the reason and the bound on ``TIMEOUT``.

Remote load path
~~~~~~~~~~~~~~~~

Tags are issued in order from a 256-entry ring, one per load or fetch-and-op
that leaves cycle 4, and a request waits in cycle 4 while all 256 are
outstanding. The reorder buffer (two ``sram_2p_256x32``) is indexed by tag, and
each tag has an arrived bit and an error bit in flops. Allocation clears both
bits a cycle after the tag is issued, which no reply can beat.

VC 1 flits from ``ej_rsp_*`` are registered first, with the tag decoded
one-hot by group and lane. A reply is accepted only if its tag is outstanding
and has not yet arrived, and the check takes two cycles. The header cycle
tests the tag against the ring and picks the tag's lane out of every group of
arrived bits, and the next cycle picks the group and decides. Its completion
is counted once it is accepted, its data flit is written into the reorder
buffer, and the tag is marked. The flags are written for a reply to an
outstanding tag without waiting for the arrived check, so the wide write
enable comes from flops. A repeated reply to an arrived tag finds its bit set
and leaves both bits, the reorder buffer, the completion count and ``ERROR``
as they are. Any other reply is dropped, with no completion and no error.

The head of the ring is returned to the bridge once it has arrived, and its
tag is retired as it moves into the read-ahead queue. The head's arrived and
error bits are looked up a cycle ahead for the head and the tag after it, so
only a two-way select waits for the retire. A run of arrived entries returns
one per cycle through the four-entry queue, the output register and its skid
buffer, and the first response is on ``pb_rsp_*`` 6 cycles after its reply's
data flit is on ``ej_rsp_*``. Up to six answered responses can wait in the
queue beyond the 256 tags.

When the head has waited ``TIMEOUT`` cycles without its reply, counted from the
cycle it became the head, it is answered with ``pb_rsp_error`` and its tag is
retired. A reply that arrives for it later is no longer outstanding and is
dropped. ``ERROR.load_timeout`` is set. A ``TIMEOUT`` of 0 turns this off. The
timer stops while the head's accepted reply waits for its data flit. A reply
header to the head stops it for one cycle even when the reply is then
dropped, since the claim is made before the checks.

Target service
~~~~~~~~~~~~~~

Incoming VC 0 packets are staged in the receive staging buffer (two
``sram_2p_256x32``, room for several packets) and served one at a time in
arrival order. Their memory requests go to the memory port in the same order.
The staging hands its head flit over from a register, with the header type and
the key check already decoded, and the request registers load whenever their
slot is free, so that only their valid flags wait for the service decision.
The staging's ready keeps two rows of margin.

Every request must carry the local key (``NODE.key``), as it stands when the
header reaches the head register. A request with another
key touches no memory, is answered with the error bit set (a reply with zero
data, or an ack) and sets ``ERROR.target_key``. A packet of a response type
that arrives on VC 0 is consumed up to its tail and discarded.

- A load reads the word and sends a reply with the tag of the request.
- A fetch-and-op waits until every earlier target read has returned, reads the
  word with the memory port's lock set, computes the new value (add, and, or,
  swap) in four 16-bit steps, writes it, and replies with the old value.
- A block write has its valid words written to memory in order. The ack is
  sent once the memory controller has taken every write of the block. The
  memory port reports each target write that the controller takes
  (``tgt_mem_taken``), because the port's own two-entry output stage accepts
  writes before the controller does.

Replies and acks go out on VC 1 with the request's source as their
destination and the request's destination as their source. Taking the source
from the request, rather than from ``NODE.route``, keeps completions counted
against the right row at the requester even before software has written
``NODE``. Up to 4 replies and acks can be waiting for injection at once.

Memory port
~~~~~~~~~~~

The memory port puts the block engine's reads and the target service's reads
and writes onto ``mc_req_*`` through a two-entry output stage, in order for
each requester and round robin between the two when both request. At most 16
reads are in flight in the controller. Read data returns from the controller
in request order, and the port hands it to the requester of each read in the
same order. ``mc_rd_ready`` comes from a flop, low in reset and high after it.

Each requester's ready (``bte_mem_ready``, ``tgt_mem_ready``) is a flop. It is
low while that requester's skid register holds a request that the arbiter
passed over, and the arbiter serves the skid first, so the order per requester
stays as it was offered. Each requester's read valid also leaves a flop of its
own, with the owner of the next read looked up a read ahead. No grant or
return therefore reaches combinationally into the block engine or the target
service.

A fetch-and-op's read carries a lock. From the grant of that read until the
grant of the target's next write, the port grants only the target, so the
block engine's reads wait. With the target issuing nothing else in between and
the controller keeping the order of requests to one address, the fetch-and-op
is atomic against every remote access, and a block write and a fetch-and-op to
the same word take effect in arrival order.

Block engine
~~~~~~~~~~~~

A write to ``TRANSFER`` starts a descriptor when the engine is idle and open
(init walk and quiet time over). Otherwise it is ignored. The engine reads the
descriptor and looks the node up through the node-map port. It copies the entry
in the cycle after the lookup ends and registers the window compare. The
transfer fails, with ``ERROR.descriptor`` set, when the entry is not valid or
when ``remote + 8 * length - 1`` is not below the window size. A failed
descriptor drops busy one cycle after its error. Otherwise the engine
reads ``length`` blocks from local memory through the memory port, stages them
in the send staging buffer (two ``sram_2p_256x32``, several blocks deep), and
sends each as a block write with mask ``0xFF``, the entry's route and key, and
a remote address from the window base and the descriptor's offset. The
transfer ends when its last block write has been injected. The engine then
updates ``TRANSFER_DONE``, sets ``IRQ_STATUS.done`` if the descriptor asks for
an interrupt, and starts ``next`` if the chain bit is set. A failed descriptor
changes neither ``TRANSFER_DONE`` nor ``IRQ_STATUS`` and ends its chain. A
descriptor of length 0 ends at once in the usual way.

The engine and the AHB window share the descriptor port and its capture
register. An AHB access goes ahead of a fetch that waits for the port. The
capture register is held from the cycle in which a fetch completes until the
transfer has been loaded from it, and an AHB access waits only for that hold,
so it waits at most for one fetch and one node-map lookup.

The send staging leaves through an output register, so ``bte_flit`` and
``bte_tail`` come from flops. ``bte_valid`` is that register's valid, gated for
a header by ``fence_global_hold``. The read requests judge the staging's room
from its registered count and stop at 255 reserved rows.

The address generators drive ``mc_req_addr`` from a flop and compute the next
address one cycle ahead.

Stride gather and scatter
~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision adds gather and scatter as the `Gaur-BTE interface`_ defines
them in its section Descriptors. The logic sits in the address generators
beside the memory port and in the two header paths, and the base is what
remains when every part of it is removed.

- The block engine takes S (entry bits [111:96]) and k (entry bits [114:112])
  from the descriptor's capture register with the other fields. The descriptor
  store is unchanged, since it already stores and returns word 3.
- The read address generator loads a step register with S, or with 1 when S is
  0, and its first address with ``local``, or with ``local`` and bits [2:0]
  cleared when S is 0. On every accepted read ``next_address`` adds the step.
  The 29-bit adder with its 16-bit step runs from flops into ``next_address``,
  and ``bte_mem_addr`` is copied from that flop, so no adder lies between the
  handshake and the memory port. The engine forms ``local + S`` in the check
  states while the entry is held, so the load copies flops only.
- The window check shifts ``8 * length - 1`` left by k into a register before
  the split add, and compares the end word
  ``remote + (8 * length - 1) * 2^k + 1`` with the window size. For k = 0 this
  is the base's block end times 8. The shifted span is registered as the
  descriptor arrives, so the check keeps the base's states and latency.
- The send staging steps its header's block address by 2^k per block, an
  increment at bit k of 26 bits, and puts k into header bits [2:0].
- The receive staging decodes k into its head register beside the header type,
  and only for a block write, because bits [2:0] of a load or fetch-and-op
  header are word-address bits.
- The target service holds the address of the next word of a block write in a
  register, loaded with ``block * 8`` at the header and stepped by 2^k after
  each word, written or masked off. The issue address comes from that
  register, where the base forms it from the block address and the word count.
- The configuration registers return the final revision's ``ID``.

The memory port is unchanged. Its round robin, its lock and its in-order return
already give the outcomes that the interface lists for strided reads and
writes. Every new register of the engine and the target's sequence is reset
with the others, so a transfer cut by a reset leaves no stride behind, and it
is not resumed. The stride code in the receive staging's head register is not
reset, like the rest of that register, and is read only with a valid head.

Network interface
~~~~~~~~~~~~~~~~~

Injection has one output register set (``rt_inj_valid``, ``rt_inj_flit``,
``rt_inj_vc``, ``rt_inj_tail``) and one credit counter per VC. A flit leaves
only with a credit of its VC. The counters are 8 bits wide, reset to zero and
count the router's credit pulses. VC 1 (replies and acks) goes first when it
has credit, except in the cycle after a VC 1 flit that left a VC 0 flit waiting
with credit, so VC 0 is never starved. On VC 0 the arbiter chooses at packet
boundaries. It gives short requests priority, announced from flops by
``short_soon``, and otherwise alternates between the coalescer and the block
engine. The VC 0 credit flag and the VC 1 precedence are decided a cycle ahead
into flops, so ``short_ready`` and ``reply_ready`` depend only on flops and
``reply_valid``, and the flit select starts from registers. Flits of the two
VCs may interleave, and the flits of one packet stay contiguous on their VC.
Each VC 0 header that leaves produces one issue event for the count table, from
a register, in the cycle in which the header is on ``rt_inj_flit``. No VC 0
flit is buffered between a source and the injection register.

Ejection data is registered once at the east edge. VC 0 flits go into a buffer
of ``EJECT_DEPTH`` (8) flits, and a credit pulse returns when a flit leaves it.
VC 1 flits are sunk every cycle, so they go straight to the response register
and return their credit there, and the 8 credits of VC 1 need no buffer. While
the completion table owes an increment, the VC 1 credits are kept back and
returned one a cycle once it has been paid.
Separate registers feed the three consumers (receive staging, reorder buffer,
target service), so the edge register drives only three loads. A VC 1 packet
whose header arrives during the quiet time is dropped whole, with its credit
returned.

Configuration
~~~~~~~~~~~~~

AHB writes to words 0 to 2 of a node-map entry or a descriptor fill a 128-bit
holding register, and the write to word 3 commits the whole entry in one cycle.
The request pipeline holds for that cycle, so a lookup sees either the old
entry or the new one, never a mix. Every AHB access takes at least one wait
state, because the address phase is registered before it is decoded. A transfer
start is one AND of ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` into its
own decode flop. Only ``ahb_hreadyout`` falls on the start edge itself, two
gates from the pins, so that the wait state is given. Registers are decoded
by their word index. Table accesses take more wait states while their table's
port is busy, and wait for the init walk.

Ordering
--------

The outcomes for requests that meet on one address or resource are listed in
the `Gaur-BTE interface`_, section Ordering. They rest on these mechanisms:

=================================  ============================================
meeting                            mechanism
=================================  ============================================
store, then load or fetch-and-op   RAW check in cycle 4, flush, wait until the
to the same block                  slot is free, in-order VC 0 delivery
two stores to one word             merge in order within a slot, in-order
                                   delivery and service between slots
fetch-and-op and another access    memory-port lock from read grant to write
to the same word at the target     grant, arrival-order service
AHB commit and a lookup            one-cycle commit with the pipeline held
increments to one count row        three-deep forwarding by route
fence and later requests           cycle 4 held until the fence ends
global fence and block transfer    no new block header from start to end,
                                   compare against the live issue count
block-engine read and an incoming  none, the memory port serves the block
write to one local word            engine and the target round robin
fetch-and-op and a gather read     memory-port lock from read grant to write
                                   grant
two transfers of one engine to     one descriptor at a time, blocks injected
one word                           in order, in-order delivery and
                                   arrival-order service
responses to the bridge            tag ring and reorder buffer in issue order
=================================  ============================================

Reset and initialization
------------------------

``rst_n`` resets the engine alone while the other nodes run. The flops are
reset asynchronously, and the release passes through a two-stage synchronizer
(``reset_sync``) whose second stage is the internal reset of every other flop.
No flop leaves reset before that stage, so the engine starts as one on the edge
after it, and ``ahb_hreadyout`` and ``mc_rd_ready``, reset low, rise on that
first working edge. The `Gaur-BTE interface`_ numbers these edges in its
section Reset. The SRAMs are not reset. The router port, the memory controller
and the processor bridge are reset with ``rst_n``, as required in the `Gaur-BTE
integration notes`_. Their reset drops a partial packet, zeroes the credit that
the router holds for this port, empties the controller's queue and cancels the
bridge's outstanding loads and fetch-and-ops. The AHB fabric keeps ``ahb_hsel``
low during reset. While ``rst_n`` is low every valid, ready and credit output
is low, so no port accepts a transfer.

The minimum length of ``rst_n`` is 16 cycles of a running ``clk``. The engine
itself needs only the two synchronizer edges. The rest covers the neighbours
that are reset with it, each of which must finish its own reset within those
16 cycles.

After the release:

#. For 256 cycles the block walks the node map and both count tables, writing
   zero into word 0 of each node-map entry (which clears its valid bit) and
   into both counts of each row. Register accesses on AHB work at once, and
   table accesses wait for the walk.
#. When the walk ends, the engine returns its full ejection credit, eight
   pulses on each VC. Incoming requests on VC 0 are served from then on.
#. Until the quiet time of 4,096 cycles from the end of the reset has passed,
   VC 1 packets are dropped and their credit returned, because they answer
   requests issued before the reset.
#. When the walk and the quiet time are both over, the engine opens.
   ``pb_req_ready`` rises and descriptors can be started.

Descriptors are not cleared by the walk, and software writes a descriptor
again before starting it after a reset.

Quiet time and the round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We call the network round trip the longest time from the injection of a
request header to the ejection of the last flit of its reply or ack. It
includes both crossings of the network, the wait at the target behind earlier
requests, and the target's memory latency.

Tags are issued from zero again after a reset. A reply to a request issued
before the reset could otherwise fill a new tag with old data, and a stale ack
would raise a completion count above its issue count and let a later fence end
early. The engine injects nothing while ``rst_n`` is low, so every such
response arrives within one round trip of the assertion. The quiet time
covers it when the round trip is below the reset length plus 4,096 cycles. With
a reset of the minimum length, the round trip must therefore stay below 4,096
cycles (29.3 us). Any reply whose tag is not outstanding is dropped at any
time, which catches a stray reply at a free tag but not one at a reused tag.

Request timeout and the round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a peer node is reset, its pending replies and acks are lost, and the
requester would wait for them forever. The ``TIMEOUT`` register (reset value
0x10000, that is 65,536 cycles or 468 us) bounds the wait of a load or
fetch-and-op at the head of the response order and the wait of a fence.

``TIMEOUT`` must be above the network round trip. A load then times out only
when its reply can no longer arrive, so retiring its tag is safe. A fence that
times out sets its completion count to the sample, and a late ack would raise
the count above the issue count, which is the case that a bound above the
round trip rules out. The reset value is 16 times the quiet time, and a value
of 0 turns both timeouts off.

Clocks and modes
----------------

One clock serves the core and the fabric side, so ``rst_n`` is the only signal
that crosses into the clock domain.

======  =======  =============  ===========  ==============================================
mode    ``clk``  ``test_mode``  ``scan_en``  notes
======  =======  =============  ===========  ==============================================
func    7.14 ns  0              0            setup at slow (1.08 V, 125 C), hold also at fast
shift   40 ns    1              toggles      shift and capture, reset straight from ``rst_n``
======  =======  =============  ===========  ==============================================

Setup uncertainty is 210 ps and hold uncertainty 50 ps in both modes. With
``test_mode`` set, the internal reset comes straight from ``rst_n`` and the
synchronizer is bypassed.

Clock tree
~~~~~~~~~~

The tree has two branches from the ``clk`` port:

- the flop branch, which feeds the clock gates and the flops, balanced among
  its sinks
- the macro branch, which feeds the 26 macro clock pins (one on each of the 6
  single-port macros, two on each of the 10 two-port macros) and is tapped
  about 0.6 ns ahead of the flop branch at the slow corner.

Every buffer in the tree drives at most 8 sinks. Each clock gate is cloned
before the tree is built, one clone for each group of up to 8 neighbouring
sinks, so that the gate's clock pin is not early by a subtree of its own.
The groups are strips of the sinks taken west to east and cut into runs of
8 south to north, and a group that spreads over 400 um is cut at its widest
gap, so that no leaf reaches far flops. A tree buffer whose branch point
falls on a macro is legalized to the macro's edge, away from its sinks;
every tree buffer that lies more than 50 um outside the central half of its
sinks' box moves into it, deepest first, so that its own wire stays short
and its parent's wire carries the distance. No leaf is copied: copies on
their parents' nets loaded those parents and made the node-map port
registers late (run15). A leaf whose routed wire leaves a clock pin over
the slew that sign-off allows is moved to its sinks on the routed
database, by the ECO (a gated subtree's root stays beside its gate and is
listed). The clock pin lies on the
north edge between the count tables and the descriptors. The macro branch
clusters the macro clock pins that lie within 150 um of each other (at most 8
to a leaf buffer) and reaches each cluster by a repeater chain of its own.
The columns put the pins of one group up to 700 um apart, so there are more
than 8 clusters, and the branch root drives one group buffer for each run of
up to 8 clusters, taken west to east, from which the chains start.

Timing
------

Port budgets
~~~~~~~~~~~~

Every port is registered inside the block. Outputs come straight from a flop,
inputs reach a flop through at most one gate level, and every ready output
comes from a skid buffer. The time left inside the block is the period less
the external delay and the setup uncertainty.

=================================  =====  ==============  ===================
interface                          edge   external (ns)   left inside (ns)
=================================  =====  ==============  ===================
router (``rt_*``)                  east   2.9             4.03
memory controller (``mc_*``)       south  3.2             3.73
AHB-Lite, interrupts               north  3.6             3.33
processor bridge (``pb_*``)        west   3.9             3.03
=================================  =====  ==============  ===================

Clock, reset and test ports take the tightest budget, 3.9 ns, in ``func``. In
``shift`` every port has a quarter of the 40 ns period.

Macro read path
~~~~~~~~~~~~~~~

The read path from a macro's clock to the capture flop is the tightest in the
design. Clock-to-output of the four macro types is 5.1 to 5.4 ns at the slow
corner (slow library models, not estimates).

==========================================  ========
item                                        ns
==========================================  ========
period                                      7.14
worst clock-to-output at slow               -5.40
5% derate on it                             -0.27
setup uncertainty                           -0.21
capture setup and clock derate (estimate)   about -0.25
left for the wire to the capture flop       about 1.0
macro clock 0.6 ns early                    +0.6
left with the early macro clock             about 1.6
==========================================  ========

Every macro output therefore goes straight into a flop placed at the macro's
pins, with no logic between. Addresses, write data and enables come straight
from flops as well.

Macro input hold
~~~~~~~~~~~~~~~~

The macros sample their inputs late. Address and data hold is 0.85 to 1.03 ns
at the slow corner and about 0.4 ns at fast, and setup is negative. A flop's
clock-to-output of about 0.35 ns at slow misses that hold by 0.5 to 0.7 ns,
plus the 50 ps hold uncertainty, on every driven macro input.

We clock the macros about 0.6 ns early at slow on their own branch. That moves
the data edge later relative to the macro clock by the same amount, removes
most of the shortfall, and adds 0.6 ns to the read path above. The address and
write paths lose the same 0.6 ns, which they can afford because they run
straight from a flop. At the fast corner the lead shrinks with the tree's
delay, and hold there is checked in the first routed run. Delay cells in the
macro channels repair the rest. We planned for about one on each driven macro
input, but the early clock leaves far fewer to repair (see
`Measured figures`_).

Other paths
~~~~~~~~~~~

- The coalescer's hit or allocate path is about 13 gate levels (fan-out tree,
  compare, reduction, hit OR, enable) against a budget of about 25 between
  flops at slow.
- The fetch-and-op computes its new value in four 16-bit steps after the old
  word returns, with the operand part registered ahead. Fetch-and-ops are not
  throughput-critical, so the extra cycles cost no figure, and the
  constraints carry no multicycle path for them.
- Ejection data is registered once at the east edge and then fans out through
  separate registers to the receive staging, the reorder buffer and the target
  service.
- The stride adder of the final revision lands before the ``mc_req_addr`` flop,
  which is computed one cycle ahead. The scatter's address steps in the send
  staging and the target service also run between flops.

Floorplan
---------

Area
~~~~

We define utilization as the standard-cell area of the scan-inserted netlist
at placement, before the clock tree and repair, over the core area less the
macros and the keep-out. Our own utilization script reports this figure beside
the sign-off tool's, which counts the macros and reads much higher. After the
tree and repair our figure rises by another 15 to 20%.

=========================================  ==========
item                                       area (mm2)
=========================================  ==========
core, 2,049.12 x 1,462.86 um (387 rows)    2.998
macros                                     1.184
keep-out, 120 x 120 um                     0.014
free for standard cells                    1.800
standard cells, frozen base at placement   0.882
=========================================  ==========

The base fills 49% of the free area. The outline was fixed at RTL freeze from
the base's measured cell area and holds for both revisions: die 2,055.84 x
1,470.42 um, with the core one margin inside it (3.36 um across, one row up
and down). The final revision may fill at most 56%.

Columns
~~~~~~~

The SRAMs block Metal1 to Metal4 over their whole outline, and Metal5, which
runs east-west, is the only signal layer over them. A macro therefore stops
every north-south signal across its width, while east-west signals cross it
on Metal5. The first floorplan put the macros in east-west rows of facing
pairs, up to five deep, and its global routes kept 3,074 to 6,510 tracks of
overflow, 95% of it on vertical edges inside macros (see the fourth route's
record in runs/).

The macros now stand as north-south columns, turned R90 (pins on the east
edge) or R270 (pins on the west edge), which the SRAMs' LEF allows. A column
costs north-south capacity only over its width and leaves its Metal5 tracks to
the east-west wires across it. No macro row lies between two pieces of logic
that exchange signals.

================  ======================  =============  ========================
master            turned size (um)        column         per column
================  ======================  =============  ========================
2P_256x32         136.97 x 702.83         2 stacked      1,411 um, nearly the core
1P_256x32         118.78 x 416.64         2 stacked      838 um, against the north edge
2P_256x16         136.97 x 419.95         2 stacked      845 um, against the north edge
1P_64x64          64.36 x 784.48          1              784 um, against the north edge
================  ======================  =============  ========================

Arrangement
~~~~~~~~~~~

Columns follow the data flow from west to east. Positions are die
coordinates in um on the adopted floorplan (candidate A in the floorplan
record in runs/, which has its placed picture).

==========================  ====================  ==========  ======================================
group                       x (um)                pins face   reason
==========================  ====================  ==========  ======================================
node map 0 and 1            8.6 to 127.4,         east        read by the request pipeline in the
                            y 623 to 1,461                    channel between them; the west column
node map 2 and 3            262.6 to 381.3,       west        stands against the die edge
                            y 623 to 1,461
reorder buffer              386.4 to 523.4        east        written from ejection, read to the
                                                              bridge by the remote load path
coalescer data              698.4 to 835.4        east        written and flushed by the coalescer
                                                              east of it
count tables                1,050.7 to 1,187.7,   east        under the configuration logic and the
                            y 616 to 1,461                    AHB pins
descriptors                 1,342.6 to 1,476.5,   west, east  back to back, read by the block engine
                            y 677 to 1,461                    on both sides; each holds a whole
                                                              TopMetal1 strap pair
receive and send staging    1,517.3 to 1,654.3    east, west  face each other across the staging
                            and 1,774.1 to                    channel, receive below send
                            1,911.1
==========================  ====================  ==========  ======================================

Every macro stands at least 5 um from the next and from the core edge. The
reorder buffer and coalescer columns are centred in the height and leave
about 26 um at each end. The staging columns start 45 um above the core's
bottom and end 6.9 um below its top, so north-south wires pass them only at
their south end. The east staging column ends 25 um west of the keep-out, so that the rows
between them are long enough to keep their supply rails joined to the grid.

The logic regions are the request mapper's channel between the node-map
columns (135 um), the bridge region under the node map, the remote load path
between the reorder buffer and the coalescer data (175 um), the coalescer's
tags and flush logic east of the coalescer data, the configuration logic and
the fence under the AHB pins between the count tables and the descriptors,
the block engine and target service around the descriptors and the stride
reserve, the staging channel (120 um) and the network interface's port
registers between the east staging column and the router pins.

Crossings
~~~~~~~~~

East-west nets whose pins lie on both sides of a column and within its height
must cross it on Metal5. The floorplan check counts them on the placed netlist
and holds each column under half of the Metal5 tracks left by its straps.

==========================  ======  ========  =====
column                      tracks  crossing  share
==========================  ======  ========  =====
node map 0 and 1            1,880   0         0%
node map 2 and 3            1,880   273       15%
reorder buffer              3,186   588       18%
coalescer data              3,186   1,198     38%
count tables                1,908   367       19%
descriptor high             1,746   398       23%
descriptor low              1,746   370       21%
staging west                3,186   942       30%
staging east                3,186   745       23%
==========================  ======  ========  =====

The counts are those of candidate A's first placement, before the grid's
macro straps were set from the stripes, which now leave more tracks.

Pin access
~~~~~~~~~~

Turned, every signal pin of a macro lies in one vertical line on its pin
edge, a 0.26 um Metal2 square every 0.51 um or more. A Metal2 wire cannot
leave a pin in its own direction without meeting the next pin, and the Metal3
tracks (0.42 um) pass over only some pins. Each turned macro is lifted by the
fraction of a track that puts the most pins within 0.07 um of a Metal3 track
(140 of 368 pins on a 2P_256x32); the others are reached by off-track vias or
short Metal2 jogs, in the strip along the pin edge that the rows leave free
(3 um). A detailed-route trial of one column of two 2P_256x32 with its
capture flops, delay cells and ties (see the floorplan record) sized that
strip.

Pins and keep-out
~~~~~~~~~~~~~~~~~

================================  =====  ======  ===============================
pins                              edge   count   span of pin centres (um)
================================  =====  ======  ===============================
processor bridge (``pb_*``)       west   176     y 25 to 601, under the node map
router (``rt_*``)                 east   138     y 135 to 1,452
memory controller (``mc_*``)      south  162     x 857 to 1,505
AHB, interrupts, clock, reset,    north  112     x 1,192 to 1,338, between the
test                                             count tables and the descriptors
================================  =====  ======  ===============================

Pins may move along their edges until the base is signed off, and are then
frozen for the final revision. The keep-out is 120 x 120 um at the south-east
corner of the die and holds no cells, wires or grid. It is reserved for the
chip's process and temperature monitor, which sits beside the router
crossbar.

Stride region
~~~~~~~~~~~~~

The memory port and the address generators lie along the south edge over the
memory controller's pins, between the coalescer data and the receive staging.
In the base a partial placement blockage (20% density) of 400 x 310 um over
that region, 100 um east of the first memory pin, keeps about 0.1 mm2 free for
the final revision's stride logic, which drops the blockage.

The floorplan, macro placement, pin placement and power grid are scripts that
find macros by master and instance name. The same pin script places both
revisions, so their pins match exactly.

Power grid
----------

The grid uses Metal1 rails, Metal5 straps running east-west and TopMetal1
straps running north-south. The TopMetal1 straps are the block's supply pins,
which the top joins from TopMetal2. The SRAMs' supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) are Metal4 stripes 4.42 um wide on a 17.68 um pitch
for each net, which run east-west in a turned macro. Over each turned macro
the grid lays 2 um Metal5 straps exactly on chosen stripes, one VDD and one
VSS strap for every 100 um of macro length, joins them to the stripes along
their length and to the TopMetal1 straps where they cross. They take about 5%
of the Metal5 tracks over a macro. OpenROAD's own analysis of the grid on
its first floorplan (bb82fa8, a scratch placement, typical Liberty, every
TopMetal1 node fed) gave a static drop of 1.14% on VDD and 1.19% on VSS
against 3% per rail; sign-off's IR check on the routed base is the figure
of record.

Test
----

The block has full scan with 8 chains of about equal length, stitched after
placement, on ``scan_in[7:0]`` and ``scan_out[7:0]``. The stitching deals the
flops west to east into eight strips of equal count, one chain a strip, and
each chain snakes through its strip in bands of four rows from the north edge,
where the scan ports are, to the south. Consecutive flops of a chain therefore
lie close together, and the scan links add little to the north-south demand.
The stitching removes the tie cell and buffers that hold each ``scan_out``
low in the RTL, once the chain drives the port. No chain ends on a
synchronizer's first stage. The clock gates open on ``scan_en``. The macros are
not in the chains.

Revisions
---------

=========  ==================================================================
revision   content
=========  ==================================================================
base       everything above, no stride, stride region blocked, utilization
           about 49%
final      local-stride gather and scatter in the address generators, about
           8% more logic, same floorplan scripts, outline, keep-out and pins,
           utilization about 53% and at most 56%
=========  ==================================================================

The descriptor format reserves the stride fields in the base, since the
descriptor SRAM width is fixed. The final revision's sign-off configuration
adds a ``[frozen]`` table on pins, pin order and outline against the base's
final database, and the hand-off records that die area and pin locations match
the base exactly.

A strided block write is one block write with one ack, so the stride changes
no message type, VC, count or ack, and the protocol model covers the final
revision as it stands.

Revision define
~~~~~~~~~~~~~~~

Both revisions are built from one set of sources. The stride logic of every
unit stands between ```ifdef STRIDE_GATHER_SCATTER`` and its ```endif``, with
```else`` where a base line is replaced, and only the final revision defines
that name.

- ``design.json`` describes the base and defines nothing.
- ``design_final.json`` is the same file with ``"defines":
  ["STRIDE_GATHER_SCATTER"]`` at its top level and in its bench, and the final
  revision's sign-off configuration names it. A bench holds twelve runs at
  most, so the final one runs ``+test=stride`` in place of the stress run with
  seed 9.
- ``make VARIANT=final`` takes the file list and the defines from
  ``design_final.json``, passes the defines to synthesis (``read_slang -D``)
  and builds into ``build/final``. The base reads ``design.json`` and builds
  into ``build/base``. Sign-off, the bench and synthesis therefore take the
  define from one place.

We chose a define over a parameter or a second set of files. With the name
undefined, the preprocessor removes every stride line before elaboration, so
the tools see the frozen RTL in function and synthesis has no constant stride
register to sweep away. A parameter would leave those registers and their
multiplexers to constant propagation, which can change register names and
structure against the frozen netlist. Second copies of the six changed modules
would have to be kept in step by hand. The bench uses the same define to choose
the final revision's expectations (``ID``, strided block writes at the target)
and its stride run.

The base build is shown unchanged by an equivalence check of its synthesized
netlist against the netlist that the same scripts make from the frozen RTL
(db5ccea). ``make equiv-base`` builds a Yosys miter of the two, with the cells'
Liberty functions, the clock gate's latch and the SRAMs cut out, and ABC
(``dprove``) must find the networks equivalent. An undecided proof fails.
``make equiv-base-fail`` runs the same check on the final build, which must
fail, and so shows that it can.

Stride verification
~~~~~~~~~~~~~~~~~~~

The final bench runs every base test with the define set. There every
descriptor has S and k at zero and every incoming block write has code 0, and
the results must be the base's, ``ID`` aside. The reference model's transfer
and block write take S and k. The stride run covers these cases, each checked
against the model and the `Gaur-BTE interface`_.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Case
     - Stimulus
     - Expected
   * - Unit stride against a plain transfer
     - One descriptor of length 4 with k = 0 and ``local`` block aligned, run
       with S = 0 and then S = 1. Then S = 1 and S = 0 with ``local`` bits
       [2:0] at 5. Then a chain of a plain, a strided and a plain descriptor.
     - The first two give the same ``mc_req_addr`` sequence and the same
       block writes, bit for bit, in the same number of cycles. With bits
       [2:0] at 5, S = 1 reads from ``local`` and S = 0 from ``local`` with
       bits [2:0] cleared. Each descriptor of the chain follows its own S and
       k.
   * - Largest stride
     - S = 65,535 and k = 7, length 2, with ``remote`` chosen so that the last
       word is the last of the window.
     - Reads at ``local + j * 65,535``. The headers carry code 7 and block
       addresses 128 apart. The check passes.
   * - Stride across the wrap
     - S = 5, length 1, ``local`` 0x1FFFFFF0. At the target, a block write
       with code 2 and block address 0x3FFFFFF.
     - Reads at 0x1FFFFFF0, 0x1FFFFFF5, 0x1FFFFFFA, 0x1FFFFFFF, 0x4, 0x9, 0xE
       and 0x13, with no error. The target writes 0x1FFFFFF8 and 0x1FFFFFFC,
       then 0x0 to 0x14 in steps of 4.
   * - Scatter and gather in flight together
     - A descriptor with S = 3 and k = 2, length 16, while the bench network
       sends block writes with codes 0 to 7 and random masks to the target and
       the memory controller stalls at random.
     - Every block write sent matches the model. Every target word lands at
       its strided address, no other word changes, and each block write gets
       one ack. Both finish.
   * - Strided read and a fetch-and-op on one word
     - A gather with S = 9 that covers word W, while the bench sends a
       fetch-add to W, its arrival swept over the transfer's reads.
     - The block carries W's old or new value, and both are seen over the
       sweep. The reply holds the old value, and W ends at the new one.
   * - Error descriptor
     - k = 3 with ``remote + (8 * length - 1) * 8`` equal to the window size,
       then the same with the window one word larger, then the first with
       k = 0.
     - The first fails. ``ERROR.descriptor`` is set, ``irq_error`` is high
       with ``IRQ_ENABLE.error``, no memory read or block write is seen,
       ``TRANSFER_DONE`` and ``IRQ_STATUS`` are unchanged and the chain ends.
       The other two pass.
   * - Reset in a strided transfer
     - ``rst_n`` at its minimum length in a random cycle of a transfer with
       S = 7 and k = 3, and again while the target writes a block with code 4.
       A ``TRANSFER`` write in the first cycle after each reset ends, and
       another after the quiet time, both for a plain transfer.
     - No request or flit of the old transfer leaves after the release. Each
       target word holds its old or new value and no other word is written.
       The first write is ignored. The second transfer reads consecutive
       words, with no stride left over.

The base bench sends a block write with code 5 to the target in
``+test=target`` and expects it written contiguously and acknowledged, and the
final bench expects it strided.

The stride run is ``+test=stride`` (``tb/gaur_bte_tb_stride.svh``). It takes
its expectations from the bench's rules for the gather address, the scatter
header, the target's placement and the window check. Every run first compares
these rules with the vectors that ``model/gaur_bte_model.py --write
tests/cases`` writes for both revisions, and the model asserts the worked
values of the table above before it writes them. Built without the define, the
same run expects the base revision, which ignores S and k and writes every
block contiguously, so it also runs on the base RTL. The base bench's twelve
runs do not include it.

The run logs every request that the memory controller takes and every block
write of the engine, and checks the following beyond the expected outcomes
above.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - What the run checks
   * - Unit stride against a plain transfer
     - The memory controller takes a read every cycle at a fixed latency of 3
       cycles, so every read and every header must fall in the same cycle,
       counted from the ``TRANSFER`` write. The block writes are compared in
       all 576 bits. The chain's reads are its three descriptors' reads in
       turn, and ``TRANSFER_DONE`` names the last. The last descriptor has the
       reserved bits [31:19] of word 3 set, which must change nothing. Every
       descriptor reads back as written, word 3 included. An 8-block gather
       and scatter (S = 3, k = 2) may take no more cycles from its first to its
       last header than a plain transfer of 8 blocks.
   * - Largest stride
     - Node-map entry 24 has a window of 0x10001 words and ``remote`` is
       0xF880. The two headers must be 128 blocks apart with code 7.
   * - Stride across the wrap
     - The reads and the target's writes are compared in order with the lists
       in the table above.
   * - Error descriptor
     - Node-map entry 25 has a window of 0x178 words, and the descriptor has
       ``remote`` 0x100, length 2, its interrupt bit and a chain to a valid
       descriptor. On the failure, ``irq_done`` must stay low, no VC 0 flit may
       leave and clearing ``ERROR.descriptor`` must drop ``irq_error``. When it
       passes, both descriptors run, ``TRANSFER_DONE`` counts two and
       ``IRQ_STATUS.done`` is set. A further descriptor (``remote``
       0x1FFFFFF8, length 2, k = 7, window 0x20000010 words) must fail,
       because its end word lies past the window although its low 29 bits do
       not.
   * - Strided read and a fetch-and-op on one word
     - 24 transfers of one block, with the fetch-add offered from 16 cycles
       before the ``TRANSFER`` write to 30 cycles after it in steps of 2. The
       gather's other reads must leave in order.
   * - Two reads of one gather at one word (an ordering row of the
       `Gaur-BTE interface`_)
     - A gather of 2,049 blocks at S = 0x8000 reads its first word again as
       word 16,384. A fetch-add to that word arrives 2,000 cycles after the
       start, between the two reads, so block 0 must carry the old value and
       block 2,048 the new one. In the final revision the word must be read
       exactly three times, the fetch-add's read included, and in the base
       twice.
   * - Scatter and gather in flight together
     - The descriptor is chained to a second gather and scatter of 4 blocks to
       the engine's own route, so the target also places the engine's own
       strided blocks, which must be written in order at a 4-word stride.
       Beside it, 80 requests arrive from four nodes (loads, fetch-and-ops, and
       block writes with codes 0 to 7 and random masks, 5% with a wrong key).
       The memory controller is ready half the time, with 2 to 10 cycles of
       latency and 5% long reads, and credits and ejection stall at random.
       After a global fence, every local word must match the arrival order,
       and no word may have been written that no request placed.
   * - Reset in a strided transfer
     - Two resets fall 0 to 119 cycles into a 12-block gather and scatter, and
       one after 1 to 6 of the 8 writes of a block write with code 4, each at
       16 cycles with the ``TRANSFER`` write's address phase waiting from the
       first cycle after release. From the release until the transfer after
       the quiet time, neither ``mc_req_valid`` nor ``rt_inj_valid`` may rise.
       The target's writes before the reset must have gone to the strided
       addresses in order. The transfer after the quiet time is written again
       and must send code 0 headers for consecutive blocks.
   * - Base format in the final revision
     - Every other run uses S = 0 and k = 0 only and must give the base's
       results, and every coalescer block write in every run must carry code
       0. ``+test=config`` and ``+test=reset`` expect the revision's ``ID``.

Each check has been seen to fail once, on the base RTL built with the define
or on a bench input changed for the purpose. On the base RTL, the twelve base
runs pass in the sign-off bench check (``make bench``), and ``+test=stride
+seed=9`` built without the define passes in 44,464 cycles (0.5 s). Built with
the define, on the base RTL, the runs ``+test=config`` and ``+test=reset`` (``ID``),
``+test=target`` (the code 5 block write) and ``+test=stride`` fail until the
final RTL is in place. In the stride run only the comparison of S = 0 and
S = 1 from a block-aligned address and the checks after a reset in a transfer
pass there, since the base ignores S and k.

Size
----

The block is flat. At its size it routes on one machine, and a partition
would add abstracts, flat timing and a shared IR budget without a gain.

=============================================  ===============
unit                                           cells (estimate)
=============================================  ===============
store coalescer (about 250 a block)            9,000
network interface                              4,500
block engine                                   4,000
remote load path and reorder control           3,500
AHB and configuration                          2,500
request mapper                                 2,500
count table and fence                          2,000
target service                                 1,500
wrappers and macro pipelines                   1,500
total                                          31,000
=============================================  ===============

These are the planning estimates, with about 7,000 flops. The synthesized
counts are under `Measured figures`_. ``OPEN_BLOCKS`` moves only the
coalescer's count.

Models
------

Two Murphi models are checked with ``make model``:

- the remote memory protocol with two nodes (VC use, acks, fences and counts,
  RAW ordering through the coalescer), in which a message that a state does
  not expect is an error
- the count table's read-increment-write pipeline with its three-deep
  forwarding.

Both pass at their sizes, and each of six faults switched into them is
caught. The `Protocol and count-table models`_ give their sizes, what they
leave out, their figures and the decisions they needed. Their failing traces
became bench tests in ``+test=fence``, ``+test=coalesce`` and
``+test=target``. The count-table model leaves out the AHB and fence reads of
a row with their deferred register, which the bench alone checks.

Measured figures
----------------

Each figure names the run that gave it. Every run used the RTL of its time,
so the earlier runs predate the timing rounds. Timing is at the slow corner
with placement parasitics. The CI run on 233ec95 is the latest, made with
``make ci`` on that commit.

.. list-table::
   :header-rows: 1
   :widths: 32 40 28

   * - Figure
     - Measured
     - Run
   * - Cells, ``OPEN_BLOCKS`` 32, before scan
     - 28,268 cells, 8,625 flops, 625,665 um2
     - first synthesis
   * - Cells, ``OPEN_BLOCKS`` 20, before scan
     - 24,822 cells, 7,833 flops, 560,936 um2
     - first synthesis
   * - Cells after the timing rounds, before scan
     - 31,085 cells, 10,031 flops, 714,487 um2
     - CI run on the RTL of 233ec95
   * - Standard-cell area, scan-inserted netlist at placement
     - 868,537 um2, then 881,757 um2 for the frozen RTL
     - CI run on the RTL of 233ec95, then run2 and run3 (RTL f9580ce)
   * - Die and core at RTL freeze, both revisions
     - die 2,055.84 x 1,470.42 um, core 2,049.12 x 1,462.86 um (387 rows),
       48.9% by our definition and 68.9% as sign-off counts it
     - trial pA of the fourth route pass
   * - Die and core, first outline
     - die 1,968.00 x 1,409.94 um (1.396:1), core 1,961.28 x 1,402.38 um
     - ci-placement
   * - Utilization, base
     - 49.2% by our definition and 70.8% as the sign-off tool counts it,
       then 56.0% and 74.6%
     - ci-placement, then the CI run on the RTL of 233ec95
   * - Density by region after global placement
     - open regions 52.1%, channels 52.7%, memory-port region 28.5% with a
       reserve of 0.107 mm2, then 59.8%, 59.8% and 32.8% with the same
       reserve
     - first placement, then the CI run on the RTL of 233ec95
   * - Global-route demand, old scan order, with the clock tree
     - 105% of capacity (Metal4 123%), overflow 259,246, 9.42 m of wire
     - first global route
   * - Global-route demand, chains by strips, trial before the tree
     - 53% to 74% by layer, 5.86 m of wire, overflow 41,500 after three
       iterations (an upper bound)
     - scan-strips
   * - Macro clock lead
     - 0.57 ns at slow and 0.34 ns at fast, then 0.62 ns and 0.39 ns with
       the final scripts
     - two clock tree trials, on earlier placements
   * - Hold delay cells after the tree
     - 857 with 158 at macro inputs, then 932 with 142 at macro inputs, all
       of those in the channels
     - clock tree trials, as above
   * - Placed setup WNS at slow, after setup repair
     - -5.06 ns, then -2.35 ns, then -1.01 ns (TNS -42.6 ns)
     - ci-placement, scan-strips, then the CI run on the RTL of 233ec95
   * - Scan chains
     - 8 chains of 1,253 to 1,254 flops
     - CI run on the RTL of 233ec95
   * - ``request_interval_cycles``, ``block_interval_cycles``
     - 1.0 and 9.0
     - bench, ``+test=workload``
   * - Remote load from acceptance to ``rt_inj_flit``
     - 5 cycles
     - bench, ``+test=workload``
   * - Bench coverage
     - 99.65% of lines, 99.03% of branches
     - sign-off's coverage check on the RTL of c556a7b
   * - Mutants caught by the bench
     - 30 of 30 (one proved equivalent, two set aside by rule), control
       20 of 20
     - sign-off's mutants check on the RTL of c556a7b
   * - Mutants caught by the bench, later draw
     - 29 caught, one proved equivalent, two set aside by rule, and one
       survivor (bit 3 of the coalescer's allocation-order link of slot 12
       stuck at 0), control 20 of 20, which the check passes
     - CI run on the RTL of 233ec95

The timing rounds added about 1,400 flops, and in the first outline the base
filled the core to the final revision's limit of 56% by our definition, where
the plan put it at 49%. The CI run's floorplan check failed on that figure.
The outline was then sized again from that area for 49%, with a core of
2,039.52 x 1,459.08 um and a die of 2,046.24 x 1,466.64 um (commit c9312a4),
where the frozen RTL placed 881,757 um2 of cells (49.6%). At RTL freeze the
outline was sized from that figure and fixed for both revisions: core
2,049.12 x 1,462.86 um (387 rows), die 2,055.84 x 1,470.42 um (fe954e7). The
first placement in it (trial pA of the fourth route pass) read 880,131 um2,
48.9% by our definition and 68.9% as sign-off counts it.

Not yet measured:

- cells, utilization and the stride region's density of the final revision
- read-path slack from the macros with a propagated clock
- static IR drop per rail
- global-route overflow with the clock tree on a placement stitched by strips
- the macro lead, hold at slow and fast, and the clock checks on a routed
  design
- DRC and LVS of a full-design GDS.
