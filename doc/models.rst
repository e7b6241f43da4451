Protocol and count-table models
===============================

We model-check two parts of the engine in Murphi before their RTL is
written. The first is the message protocol between engines: both virtual
channels, block writes and acks, loads and fetch-and-ops with their tags,
fences with their counts, the coalescer's read-after-write rule and the block
engine. The second is the count table's read-increment-write pipeline, cycle
by cycle, on its two-port macro. Both are in ``models/`` and run with
``make model``, which is not part of CI.

Running the models
------------------

``make model`` generates a verifier from each model with rumur (Debian
package ``rumur``), compiles it with ``-O2 -mcx16`` and runs it on four
threads with stuck-state deadlock detection. A model passes only when its
verifier reports no error within five minutes. The same command then builds
six copies of the models with one rule of the design switched off, and each
of these must stop on the check that the missing rule protects. The
verifiers, their logs and traces are written to ``build/model/``.

Message protocol
----------------

``models/protocol.m`` has two nodes. Each node has a processor bridge, a
coalescer, tags with their in-order return, count rows per destination and a
global pair, a block engine and a target service, and both nodes can send to
either node, themselves included.

* The bridge issues two requests, each freely chosen among store, load,
  fetch-and-op, node fence and global fence, to either node.
* The coalescer has two slots, each free, open or flushing. An open slot may
  start its flush at any time, which stands for a full block, the idle
  timer and the free-slot rule. A fence and a load that hits an open block
  start the flush themselves.
* A load or fetch-and-op that hits an open or flushing block waits until the
  block's header has been injected. A store that hits a flushing block waits
  until the slot is free. Loads and fetch-and-ops take one of two tags and
  return to the bridge in issue order.
* On VC 0 a short request wins over the coalescer and the block engine at
  every packet boundary.
* A fence flushes the blocks it covers and waits until they have been
  injected, then samples the issue count of its row (or the global count),
  and ends when the signed difference of completion and sample is at least
  zero. While a global fence waits after its sample, the block engine
  injects no new header.
* The block engine runs one descriptor of one block to either node, started
  at any time.
* The network keeps one in-order link per source, destination and VC. A
  source has two VC 0 credits and one VC 1 credit, returned when the
  destination takes the packet. The target serves VC 0 requests in arrival
  order and takes a request only when the response has a VC 1 credit.
  Responses are always sunk.

Word values are the program-order numbers of the writes that produced them.
Each node's bridge owns one word at every node, and the block engine writes a
block that the bridges do not use.

.. list-table:: Checks of the protocol model
   :header-rows: 1

   * - property
     - check
   * - ownership
     - A block write or fetch-and-op lands on a word only after every earlier
       write to that word from its owner, so the word holds its owner's latest
       write in program order.
   * - data
     - A load or fetch-and-op returns the latest store to its word that
       precedes it in program order.
   * - order
     - When a fence ends, every request that it covers and that was issued
       before its sample has been performed at its target.
   * - deadlock
     - Some rule is enabled in every state. The state in which every request
       has ended has a rule of its own.
   * - messages
     - A target receiving anything but a request on VC 0, or a node receiving
       a request on VC 1 or a reply to a tag that is not outstanding, is an
       error.
   * - counts
     - The difference of the issue and completion counts of every row equals
       the requests and responses of that row still in the network.

Count-table pipeline
--------------------

``models/count_table.m`` takes one table of three rows (routes 7, 9 and 12)
on a two-port macro with no conflict handling. Each rule is one clock edge,
and at every edge an increment to any row may arrive, or none. The stages
are those of the RTL:

============  ==============================================================
edge          step
============  ==============================================================
e             read address from the request flop sampled by the macro
e+1           read data captured
e+2           sum registered
e+3           sum written on the write port
============  ==============================================================

Every forward comes from the sum register, by row, at three points. At edge
e the read is suppressed when the write on the same edge is to the same row,
and the sum being written is kept instead. At e+1 the captured count is
replaced by the sum then in the write stage, and at e+2 the sum is formed
from the sum then in the write stage. The model adds no stall and no other
bypass.

The checks are that a read never meets a write to the same row on one edge,
that every written sum equals the number of increments to its row up to and
including its own, and that a row with nothing in flight holds exactly its
number of increments.

Sizes and what is left out
--------------------------

===================  =====================================================
model                size
===================  =====================================================
protocol             2 nodes, 2 requests per bridge, 2 coalescer slots,
                     2 tags, 1 descriptor of 1 block per node, VC 0
                     credits 2 and VC 1 credit 1 per source
count table          3 rows, counts modulo 8, one increment or none at
                     every edge
===================  =====================================================

With three requests per bridge the protocol model ran past five minutes
(stopped at the limit after 25 million states, with 12.7 million still
queued), so it is cut to two. Sequences of three requests from one bridge (for example a
store, a fence and a load behind it) are therefore not covered, although
each pair of them is. Further, the protocol model leaves out:

* reset, the quiet time, the request and fence timeouts, node-map errors and
  key errors;
* flits, so a packet moves whole and the interleaving of VCs within a packet
  is not modelled;
* the arithmetic of fetch-and-ops, which are modelled as atomic
  read-and-write operations, and the memory port's lock, which is taken as
  given because the target performs each request in one step;
* more than one word per block for one writer, and the wrap of the 16-bit
  counts. The model keeps each count as its difference from the completion
  count, which is all that the fence and the balance check compare.

The count-table model leaves out the fence's and AHB's reads of the rows,
with the deferred register that lets such a read take the read port ahead of
an increment and the holds on the increment sources, and also the global counts
in flops and the table walk after reset.

Results
-------

These are the figures of one ``make model`` run from an empty
``build/model/``, with four threads on a shared machine under load. It took
5 minutes 35 seconds in all, compilation included. The runs that must fail
stop at the first error that one of the four threads reaches, so their
figures and traces change from run to run, while the failing check does not.

================================  ==========  ===========  ========  =====================
run                               states      rules fired  time (s)  result
================================  ==========  ===========  ========  =====================
protocol                          10,513,564  52,578,859   163       no error
count table                       1,146,884   4,587,536    3         no error
protocol, no global-fence hold    39,907      109,493      1         order check fails
protocol, load passes open block  84,121      253,970      0         data check fails
protocol, store passes flush      984,762     3,719,384    12        ownership check fails
protocol, responses on VC 0       171,884     542,829      2         deadlock
count table, two-deep forwarding  128         128          0         read meets write
count table, 7, 9, 9, 7 two-deep  8           7            0         route 7 ends one low
================================  ==========  ===========  ========  =====================

The verifier of the protocol model needs about 1 GB of memory.

Findings
--------

The design as specified passes both models at these sizes. Each of the
following faults was put in by a switch and was caught, and each trace is
the pattern of a directed bench test.

* Without the global-fence hold, a global fence ends early. Node 1 sends a
  load to itself, a global fence samples a global issue count of one, the
  block engine then sends a block to node 0, and node 0's ack brings the
  global completion count up to the sample while the load is still in the
  network. With the hold the model passes.
* A load that does not wait for the open block holding an earlier store to
  its word overtakes the block write and returns the old value.
* A store that allocates a second slot while an earlier block to the same
  address is still flushing lets the two blocks leave in either order, and
  the older value is written last.
* With responses on VC 0, a node whose two VC 0 credits are taken by its
  own requests can no longer send a response, and the engine deadlocks.
* In the count table, forwarding only the two later stages leaves a read on
  the edge of a same-row write. With increments to routes 7, 9, 9 and 7 on
  consecutive edges, the second increment of route 7 writes 1 where 2 is due.
  The shortest failing pattern is two increments to one row three edges
  apart.

Decisions made for the models
-----------------------------

* A node-map entry may name the engine's own route, and the router then
  returns the packet on the ejection port. With two nodes, this is what gives
  a global fence two destinations, and the global-fence fault above needs it.
* A fence covers every earlier request to its node, or of the engine,
  including loads and fetch-and-ops, and a request counts as performed when
  the target has served it.
* A global fence samples once, when its marker reaches the head. A count
  table that instead compares against the live global issue count while the
  hold is high waits for at least as much, and ends because the hold stops
  new headers.
* The target takes a request out of the ejection buffer only when its
  response can be sent, which holds later requests back in the network and
  is the harder case for the credits.
