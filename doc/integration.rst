Gaur-BTE integration notes
==========================

.. _Gaur-BTE interface: interface.rst
.. _Gaur-BTE specification: specification.rst

Gaur-BTE is delivered to the chip as one hard block, ``gaur_bte``, with GDS,
LEF, Liberty, netlist, SPEF and SDC views for each of its two revisions. It
sits beside the router crossbar, with the router on its east edge, the memory
controller on its south edge, the processor bridge on its west edge, and AHB-Lite
and the interrupts on its north edge. These notes say what the chip around the
block must provide. The behaviour at the ports is specified in the
`Gaur-BTE interface`_.

Outline and pins
----------------

The outline is a 1.4:1 rectangle. Its size is fixed at RTL freeze from the
measured area of the base revision, and the final revision keeps the same
outline, keep-out and pin locations exactly, so the chip floorplan does not
change between the two drops.

The 120 x 120 um keep-out at the south-east corner holds no cells, wires or
grid of the block. The chip places its process and temperature monitor there,
beside the router crossbar.

The die is 2,055.84 x 1,470.42 um and the core 2,049.12 x 1,462.86 um, one
margin inside it. Pins sit on the die edge, Metal3 on the west and east edges
and Metal2 on the north and south edges, 0.3 x 0.8 um, on the routing
tracks. The pin script places every port at a computed spot in a fixed
order, so both revisions have the same pins.

================================  =====  ======  ===============================
pins                              edge   count   span of pin centres (um)
================================  =====  ======  ===============================
processor bridge (``pb_*``)       west   176     y 25 to 601
router (``rt_*``)                 east   138     y 135 to 1,452
memory controller (``mc_*``)      south  162     x 857 to 1,505
AHB, interrupts, clock, reset,    north  112     x 1,192 to 1,338
test
================================  =====  ======  ===============================

The exact location of every pin is in the LEF view (``make views``). The
spans come from the floorplan, derived in the `Gaur-BTE specification`_,
section Floorplan. Signals use Metal1 to Metal5 inside the block, and its
pins are on those layers. The power grid uses Metal5 and TopMetal1.
TopMetal2 belongs to the chip and is left free.

Power
-----

The supply pins are the block's north-south TopMetal1 straps, 4 um wide in
VDD and VSS pairs 8 um apart (edge to edge 4 um) on a 75.6 um pitch, across
the whole core, and the chip joins them from TopMetal2. Inside the block
Metal1 rails reach them through via stacks, Metal5 straps run east-west
under them, and over each SRAM 2 um Metal5 straps lie on its Metal4 supply
stripes (``VDD!``, ``VDDARRAY!`` and ``VSS!`` all join VDD or VSS). The
keep-out holds no grid.

The block keeps its static IR drop within 3% per rail measured from its
TopMetal1 pins fed everywhere, which is how sign-off feeds them. The drop
in the chip's TopMetal2 grid adds to it, so the chip must keep its own
share of the total separately. Sign-off's static analysis of the routed
layouts, fed over every TopMetal1 pin shape, gives 0.095% on VDD and
0.120% on VSS in the base revision and 0.125% and 0.199% in the final
revision, both of run18 (``runs/thirteenth_route.rst``), 2.38 mV at
most, so the block takes about a fifteenth of a 3% budget and leaves the rest to the
chip's TopMetal2 grid and its bumps. Sign-off's power check, on the
activity of the bench's workload at typical, gives 65.77 mW for the base
and 65.72 mW for the final revision, of which the clock network takes
59% in the final revision.

Clocks
------

One clock, ``clk``, serves the engine and its AHB-Lite fabric side at 140 MHz
(7.14 ns). Every port is synchronous to it except ``rst_n``, so the block has
no clock-domain crossing at its boundary. In scan shift the same pin runs at
25 MHz (40 ns). The block's Liberty view gives the clock insertion delay to
its port registers. The tree reaches every register from the clock pin on
the north edge; the 26 SRAM clock pins are clocked ahead of the flops,
which the macros' late input sampling needs.

Measured on the routed layouts with their extracted parasitics (the
project's layout-figures check; insertion delay from the clock pin, mean
over the registers), both revisions of run18:

=========  ======================  ======================
corner     base                    final
=========  ======================  ======================
slow       2.800 ns (2.462 to      2.727 ns (2.233 to
           3.463), macros 0.711    3.446), macros 0.635
           ns ahead                ns ahead
typical    1.748 ns, macros 0.473  1.696 ns, macros 0.418
           ns ahead                ns ahead
fast       1.157 ns, macros 0.325  1.117 ns, macros 0.282
           ns ahead                ns ahead
=========  ======================  ======================

In the final revision the port registers' clock arrivals lie within
0.303 ns of their mean at slow (sign-off's port-skew check, at most
0.5 ns). In the base revision two node-map address registers arrive
0.615 ns after the mean at slow, which sign-off fails (section Known
limits). The port budgets below count from the mean. The Liberty views
give the insertion delay that the chip's tree must balance (final
revision: 1.44 to 2.94 ns at slow, 0.92 to 1.85 ns at typical, 0.62 to
1.22 ns at fast; base 1.44 to 2.93, 0.93 to 1.91 and 0.62 to 1.32 ns;
from ``check.txt`` of ``make views``).

The block assumes these delays outside its ports in functional mode, and chip
timing must meet them:

=================================  =====  ============================
interface                          edge   input and output delay (ns)
=================================  =====  ============================
router (``rt_*``)                  east   2.9
memory controller (``mc_*``)       south  3.2
AHB-Lite and interrupts            north  3.6
processor bridge (``pb_*``)        west   3.9
clock, reset and test              north  3.9
=================================  =====  ============================

Every port is registered inside the block. Outputs come straight from a flop,
and inputs reach a flop through at most one gate level.

Router port
-----------

The router port is credit-based on two virtual channels, VC 0 for requests and
VC 1 for responses. Neither direction has a ready signal, and the router must:

- give the two VCs independent buffers and credit, so that a blocked VC 0
  never holds a VC 1 flit
- send a flit to the engine on a VC only while it holds a credit for that VC
  (the engine returns eight per VC after its reset)
- deliver the packets from one source to one destination on one VC in the
  order in which they were sent
- keep the flits of one packet contiguous on their VC (flits of different VCs
  may interleave, in either direction)
- reset its port to the engine with ``rst_n``, which drops a partial packet in
  either direction and zeroes the credit it holds for this port
- return its buffer depth for each VC, at most 255 flits, as credit pulses on
  ``rt_inj_credit`` once the engine's reset has ended, and send neither
  credit nor flits before then (the edges are given in the
  `Gaur-BTE interface`_, section Reset).

Only the port to this engine is reset with ``rst_n``. The crossbar keeps
carrying other nodes' traffic.

To take one flit every cycle, the credit loops must fit the buffers. On
ejection, the loop from a flit's arrival at ``rt_ej_flit``, through its credit
pulse, to the arrival of the flit that this credit releases must be 8 cycles
or less. VC 1 still pauses while the engine holds its credit back after a
count-row read or fence meets a completion (at most 15 cycles, interface's
router section). On injection, the router's buffer for each VC must hold at least as
many flits as the cycles from a flit leaving ``rt_inj_flit`` to its credit
pulse arriving on ``rt_inj_credit``.

The network's round trip, from the injection of a request to the ejection of
the last flit of its reply or ack, must stay below 4,096 cycles of ``clk`` at
any load. It includes the wait at a busy target and the target's memory
latency. The section on reset below explains why.

Memory controller
-----------------

The memory controller port is a 64-bit valid/ready request channel with a
29-bit word address, and a valid/ready read-data channel. The controller must:

- return read data in the order of the read requests
- complete the requests to one address in the order in which it took them
- reset its queue for this port with ``rst_n``, so that no read data for a
  request taken before the reset is returned after it.

The second requirement keeps fetch-and-ops atomic. The engine grants no other
write between a fetch-and-op's read and its write of a word, and the controller
must keep that order at the word.

The engine keeps at most 16 reads in flight, so the controller never holds
more than 16 of its reads.

AHB-Lite fabric
---------------

The configuration slave is AHB-Lite on ``clk``, with a 64 KB window
(``ahb_haddr[15:0]``). The fabric must:

- keep ``ahb_hsel`` low while ``rst_n`` is low, and, if HREADY comes from
  another slave, select the engine only once ``ahb_hreadyout`` has risen
  after a reset (it is low in reset and until the engine's first working
  edge)
- make only 32-bit accesses (any other size gets an ERROR response)
- accept wait states, at least one on every access, and more on node-map,
  descriptor and count-table accesses and, after a reset, until the table walk
  has ended.

``irq_done`` and ``irq_error`` are level outputs from flops and stay high until
software clears their cause.

Processor bridge
----------------

The bridge port is a 64-bit valid/ready request channel and a valid/ready
response channel. Responses come back in the order of the requests. The bridge
must:

- reset its request and response state with ``rst_n``, cancelling its
  outstanding loads and fetch-and-ops (the engine sends no response for them)
- tolerate ``pb_req_ready`` low for long stretches, during a fence (up to the
  round trip, or ``TIMEOUT``) and for 4,096 cycles after a reset.

A load or fetch-and-op whose reply does not arrive returns an error after
``TIMEOUT`` cycles at the head of the response order, so the bridge never waits
forever for a node that has been reset.

Reset
-----

``rst_n`` is asserted low asynchronously and released through a synchronizer
inside the block. It resets the engine alone while the other nodes run, and
the chip must:

- hold ``rst_n`` low for at least 16 cycles of a running ``clk``
- reset the router port, the memory controller's queue for this port and the
  processor bridge with it, each of which must finish its own reset within
  those 16 cycles
- keep ``ahb_hsel`` low during it
- keep the network round trip below 4,096 cycles
- keep ``TIMEOUT`` above the network round trip.

The engine's reset ends a synchronizer delay after ``rst_n`` rises, at the
edge that the `Gaur-BTE interface`_ gives in its section Reset, and
``mc_rd_ready`` and ``ahb_hreadyout`` mark its first working edge. After
release the engine clears its node map and count tables
in 256 cycles,
returns its ejection credit, and then ignores VC 1 traffic until 4,096 cycles
after its reset has ended (the quiet time). Responses to requests made before
the reset arrive within one round trip, so the quiet time removes them only if
the round trip is below 4,096 cycles. A reply that got through would fill a
reused tag with old data, and a stale ack would let a later fence end early.

``TIMEOUT`` (reset value 65,536 cycles) ends the wait of a load or fence for a
node that has been reset. A value below the round trip would answer live
requests with an error, and a fence that timed out would then count the late
ack and end a later fence early.

Software brings the engine up after a reset in this order:

#. Wait for the walk-done bit of ``STATUS``.
#. Write ``NODE`` with the node's own route and key.
#. Write the node-map entries and, before starting them, the descriptors
   (descriptors are not cleared by reset).
#. Start transfers once the quiet-done bit of ``STATUS`` is set. A write to
   ``TRANSFER`` before then is ignored. Requests from the bridge need no such
   care, because ``pb_req_ready`` stays low until then.

Scan test
---------

=================  =====  ===============================================
port               dir    use
=================  =====  ===============================================
``scan_en``        in     1 to shift, 0 to capture, 0 in functional mode
``test_mode``      in     1 throughout scan test, 0 in functional mode
``scan_in[7:0]``   in     chain inputs
``scan_out[7:0]``  out    chain outputs
=================  =====  ===============================================

The block has 8 scan chains of about equal length. In ``shift`` mode
``test_mode`` is 1, ``scan_en`` toggles between shift and capture, and ``clk``
runs at 40 ns. With ``test_mode`` set the internal reset comes straight from
``rst_n``, so the tester holds ``rst_n`` high while it shifts. The clock gates
open on ``scan_en``. The SRAM macros are not in the chains, and their BIST
ports are tied off inside the block.

Revisions
---------

Two revisions are delivered from one source, and their layouts share the
floorplan, macro and pin scripts, outline, keep-out and pins:

=========  ==================================================================
revision   difference
=========  ==================================================================
base       no stride gather and scatter; the descriptor's stride fields are
           reserved and ignored; a partial placement blockage keeps about
           0.1 mm2 free beside the memory port; ``ID`` reads 0x47420001
final      local-stride gather and scatter in the block engine's address
           generators (``STRIDE_GATHER_SCATTER``, set by
           ``design_final.json``); no blockage; ``ID`` reads 0x47420002
=========  ==================================================================

A final-revision engine sends the scatter stride code in bits [2:0] of a
block write's header. A base-revision target ignores them and writes the
block contiguously, so software must scatter only to final-revision nodes
(the `Gaur-BTE interface`_ gives the details). The final revision's
sign-off configuration compares its pins, pin order and outline with the
base's final database.

Hand-off views
--------------

``make views VARIANT=base`` (or ``final``) builds, from the revision's final
database, into ``build/<revision>/views/``: the GDS, an abstract LEF (pins,
obstructions on Metal1 to Metal5, the TopMetal1 supply pins, TopMetal2
free), Liberty models at slow, typical and fast (functional mode), the
logical and physical netlists, SPEF at the three corners and the SDC of
each mode. ``check.txt`` beside them gives the models' insertion delays and
port timing. The models take their earliest clock-to-output from the latest
paths, so hold at the block's outputs is judged from the netlist and SPEF
or with the margin that ``check.txt`` gives.

Known limits
------------

- Neither revision is signed off (run18, ``runs/thirteenth_route.rst``).
  Setup at slow misses on the coalescer's one-cycle decision: -2.039 ns
  in the base and -1.593 ns in the final revision; both meet typical and
  fast. The base also misses recovery at slow by 0.485 ns on 40 reset
  pins, the port registers' skew at slow (0.615 ns on 2 node-map
  registers) and the antenna rule on 2 nets. Hold, clock-pin slew and the
  electrical limits are met in both, and routing, DRC and LVS pass in
  both. ``signoff/pending`` and the README list every open item with its
  figure and cause.
- Antennas at the SRAMs: sign-off's antenna check does not see an SRAM's
  own metal and gates. The kit's antenna deck on the GDS of run18's flow,
  counting them, puts two SRAM address nets a revision over the limit of
  200 (234 and 233 in the base, 235 and 226 in the final revision). The
  flow that places a diode beside every SRAM pin (run19) has not yet made
  a complete layout (``runs/fourteenth_route.rst``).

- The final revision's pins, pin order and outline equal the base's:
  sign-off's ``frozen`` check passes against the base's ECO database
  (run18).
- A scatter to a base-revision node is not detected.
- The chip must meet the reset and round-trip requirements above; the
  block cannot check them.
