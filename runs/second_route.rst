Second route pass (run2)
========================

Run2 took the committed design towards a routed database in a clean worktree,
at 8 threads: RTL of f9580ce, placement script of 56e1aa8 (test controls held
low during repair), tree script with the fanout split, and the floorplan with
the corridors of 13da7a2 (:doc:`global_route_corridors`). It reached global
routing. It did not reach detailed routing, so there is no routed database,
no GDS and no whole sign-off run of the base revision yet.

Placement and clock tree
------------------------

================================  ===========  ===========
figure                            placement    clock tree
================================  ===========  ===========
setup WNS at slow (ns)            0.000        -0.852
setup TNS at slow (ns)            0.00         -16.86
setup WNS at fast (ns)                         +1.654
hold WNS slow / fast (ns)                      -0.004 / -0.016
hold WNS in shift, slow / fast                 +0.033 / +0.030
standard cells (um2)              881,757
utilization, ours / sign-off's    49.6% / 69.4%
================================  ===========  ===========

The placed setup target of -0.36 ns is met. Hold repair after the tree added
1,720 delay cells, 352 of them at macro inputs, all 352 in the channels; two
paths keep -4 ps and -16 ps of hold. The macro lead is 0.480 ns at slow and
0.253 ns at fast. Shift mode took 13 more hold cells. The fanout split put 54 buffers under the roots of small
gated subtrees, and no clock buffer is over the fanout limit.

After the tree the worst setup paths are recovery checks of the reset: the
reset bypass multiplexer drives the synchronizer's output through a fan-out
tree of ``sg13g2_buf_1`` stages of 0.4 to 1.2 ns each, which the electrical
repair built (-0.11 ns at ``u_network_interface/issue_route``), and the
injection register ``rt_inj_flit`` on the east edge (-0.84 ns), fed by an
``a22oi_1`` that drives about 1 mm of wire.

Global route
------------

The stage's log is written in blocks of 32 kB, and its last block ends in
the router's extra iterations, which is all the log showed for the first
two attempts (with the trunk's rule, and without it but with the
constraints read first). We stopped both after 20 and 45 minutes, and
commits f085342 and 745f182 blame the router for the time. That reading is
wrong: the third attempt, with ``GROUTE_TRUNK_RULE=0 GROUTE_ITERATIONS=5``
and the constraints read after routing, wrote its overflow 3 minutes after
pin access, and then spent the rest in the stage's repair, as the first two
probably did too. The last three minutes of the third attempt's route:

::

   global route: overflow 27470 tracks in 17513 cells

The overflow lies where the corridor trials put it, as north-south wires
inside macro outlines (15,199 tracks; 3,496 over the east receive-staging
macro, 1,859 over the lower coalescer macro, 1,796 over the west receive
macro, 1,747 over the node map's south-west macro, 1,340 over the lower
reorder-buffer macro), plus the horizontal cells inside macros that the
router does not count on Metal5 (8,582) and 3,689 outside.

.. image:: run2_congestion.png

The stage's repair at global-route parasitics then ran for over an hour
without writing its database (its setup loop is bounded at 10 minutes, the
hold repair, legalization, incremental route and antenna repair are not),
and was stopped for this landing, so there is no global-route timing for
run2. The stage should flush its log at each step (``-log`` buffers), so
that the next pass shows which step takes the time.

A detailed route of such overflow
---------------------------------

A trial detailed route of the corridor placement before the tree (run
place-fp2, global route gr4, 9,567 tracks of overflow, 8 threads) ended its
iterations as follows:

=========  ==========
iteration  violations
=========  ==========
0          57,188
1          24,476
3          13,174
5          11,929
8          11,409
=========  ==========

Each iteration took about 7 minutes. After iteration 5 the report held 9,488
shorts and 2,441 spacing violations, 8,863 of the shorts on Metal4, between
signal wires and the SRAMs' Metal4 supply pins, all but 117 inside macro
outlines: the detailed router follows the global route across the macros.
The trial was stopped after iteration 8.

What follows
------------

The overflow is the placement's: logic on both sides of a macro row that the
row's channel feeds. Neither corridors nor turned pins removed it, and more
router iterations made it worse. The next pass has to keep each unit's logic
on the side of its macros' channel that the channel opens to, for example
with a region for each of the target service, the block engine's send side
and the request mapper's node-map side, or place the macro rows along the
core's edges so that every channel opens into the core, and judge that by
global route before the tree.
