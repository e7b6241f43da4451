Clock tree with an early macro branch
=====================================

We built the clock tree on the placed database of the full design
(``OPEN_BLOCKS`` 32) with ``flow/cts.tcl`` and ``flow/shift_hold.tcl``, at
4 threads, both corners loaded (slow with capacitance 12% up, fast 12% down).
The development runs took a copy of ``build/base/place/placed.odb`` from
00:52 into ``build/backend/``. The placement was 12 to 14 ns short of setup
at that point, so these runs settle the tree, not the timing.

The placed design that the tree starts from is pictured in
``placed_base.png`` (``make images``, drawn by ``flow/images.py placed``).

Flop branch
-----------

The first tree used the tool's defaults for buffer choice with a 100 um
buffer distance. The tree builder put the 125 clock gates on a "macro" tree
of their own and balanced it against the registers:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 124 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2814 sinks.
   [INFO CTS-0098] Clock net "clk_regs"
   [INFO CTS-0101]  Average sink wire length 2099.57 um
   [INFO CTS-0102]  Path depth 15 - 16
   Total number of Buffers Inserted: 3040.
     sg13g2_buf_16: 3171

Fifteen levels of ``sg13g2_buf_16`` every 100 um gave a latency of 2.38 to
3.38 ns at slow. We limited the buffers to ``sg13g2_buf_4`` and
``sg13g2_buf_8`` (root ``sg13g2_buf_16``) and set the distance to 250 um,
with clusters of 8 (the library's fanout limit) at most 100 um across.

===========================  ================  ================
figure (slow corner)         defaults, 100 um  buf_4/8, 250 um
===========================  ================  ================
clock buffers inserted       3,040             2,169
latency, min to max (ns)     2.38 to 3.38      2.03 to 2.95
skew (ns)                    1.00              0.92
===========================  ================  ================

The spread comes from the gated branches. Flops behind one gate lie up to
650 um apart (send staging slots, receive prefetch entries), and each gate
adds its own delay. The port registers stay close to the mean all the same:
measured with a scratch script after repair, the worst of the 889 registers
next to a port sits 0.225 ns from the mean at slow and 0.129 ns at fast. We
have not run sign-off's clock checks on it yet.

With the upper half of the tree on a double-width rule, global routing spent
most of its time taking the rule off again, one batch of nets at a time (271
lines of ``GRT-0273 Disabled NDR (to reduce congestion)``). The tree now puts
the rule on its root nets only, and on the macro branch's repeater chains.

Macro branch
------------

The plan clocks the 26 macro clock pins about 0.6 ns ahead of the flops at
slow (review finding R7). We first detached the pins, built the flop tree,
and asked the tree builder for a second tree on a net of its own with
``-clk_nets``. It stopped:

::

   [ERROR CTS-0065] Normalized values in the LUT should be in the range [1, 1023

We now build the branch ourselves. The pins are clustered by channel (8
clusters of 2 to 4 pins). A root buffer on the clock port net drives, for
each cluster, a chain of ``sg13g2_buf_8`` repeaters every 300 um to a leaf
buffer at the cluster's centre. Buffers after the root then bring the latest
cluster to 0.6 ns before the flops' mean arrival, and ``sg13g2_buf_4`` trim
buffers at the start of each chain bring the others there, measured each
time at the macro pins. Two earlier versions missed: one that counted the
trim from an assumed 90 ps per buffer overshot to a lead of 0.32 ns, and one
that measured at the leaf inputs, not at the pins, reached only 0.41 ns.

======================================  ========  ========
figure                                  slow      fast
======================================  ========  ========
flops' mean arrival (ns)                2.400     1.086
cluster arrivals at the pins (ns)       1.76 to 1.85
macro lead (ns)                         0.570     0.336
delay and trim buffers                  1 and 37
======================================  ========  ========

As the plan expects, the lead shrinks at fast with the tree's delay.

Repair and hold cells
---------------------

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets follow it. Setup repair ran at both corners, then
hold repair with a 0.03 ns margin, then a second session repaired hold under
the shift constraints, where ``scan_en`` is free.

=========================  ===========  ===========
figure                     before       after
=========================  ===========  ===========
setup WNS, slow (ns)       -14.53       -6.906
setup TNS, slow (ns)       -15,428.7    -2,892.8
setup WNS, fast (ns)                    1.474
hold WNS, slow (ns)        -0.39        0.030
hold WNS, fast (ns)                     0.030
hold in shift, both (ns)   0.01         0.03 after 2 cells
=========================  ===========  ===========

Setup repair stopped with ``RSZ-0062 Unable to repair all setup
violations``: the worst path runs from ``u_request_mapper/map_key`` through
the coalescer's hit logic into ``u_remote_load_path``, and its RTL needs more
pipelining than repair can give. Hold repair inserted 857
``sg13g2_dlygate4sd3_1``, of which 158 drive a macro input, all within the
60 um channel of their macro (159 with the shift repair). The plan expected
about 800 at the macro inputs. The early macro clock removes most of that
need, and the rest of the delay cells sit on flop-to-flop paths that the
1 ns skew of the gated branches opens.

The tree and repair took 18 min 38 s, nearly all of it setup repair.

Second run
----------

We repeated the stage with the final scripts (tree rule on the root nets
only, shift hold in its own session) on the placement of 01:08:

=====================================  ==========  ==========
figure                                 slow        fast
=====================================  ==========  ==========
scan chains                            8 of 1,078 to 1,079 flops
flops' mean arrival (ns)               2.494
macro lead (ns)                        0.621       0.387
setup WNS after repair (ns)            -4.502      1.204
setup TNS after repair (ns)            -5,136.85   0
hold WNS, func (ns)                    0.031       0.028
hold WNS, shift (ns)                   0.031       0.030
hold delay cells                       932, 142 at macro inputs, all in channels
shift hold cells                       8
=====================================  ==========  ==========

Clock latency at slow ran from 1.67 ns (macro pins) to 2.97 ns. The stage
took 59 min on the shared machine, again nearly all in setup repair, which
stopped with ``RSZ-0062`` at -4.5 ns.

Not checked yet
---------------

- Sign-off's clock checks (clock-pin slew at typical, port registers against
  the mean) and hold with extracted parasitics, since no routed database
  exists yet.
- The lead after detailed routing.
