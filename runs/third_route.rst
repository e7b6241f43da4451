Third route pass (run3)
=======================

Run3 took the base revision through detailed routing to a GDS and a whole
sign-off run, dirty as it is, at 14 threads in a second worktree of the
repository: RTL of f9580ce, floorplan and tree scripts as in run2
(:doc:`second_route`), and the route stages as they stood at each attempt
below. Its placement differs from the committed script in one option: the
worktree still carried ``-routability_driven`` in ``flow/place.tcl`` from the
place-fp6 trial (:doc:`global_route_corridors`), uncommitted, and we found it
only after the run. A rebuild from the repository places without it.

Placement and clock tree
------------------------

================================  ===========  ===========
figure                            placement    clock tree
================================  ===========  ===========
setup WNS at slow (ns)            0.00         -0.558
setup TNS at slow (ns)            0.00         -5.49
setup WNS at fast (ns)                         +1.508
hold WNS slow / fast (ns)         -0.72 (1)    -0.022 / +0.022
standard cells (um2)              881,757
utilization, ours                 49.6%
================================  ===========  ===========

(1) Before the tree, with ideal clocks and no hold repair.

The tree led the macros by 0.530 ns at slow and 0.286 ns at fast. Hold
repair put in 1,894 delay cells, 339 of them at macro inputs, 338 of those
in the channels. Region densities at placement were 52.9% (open), 53.2%
(channels) and 27.5% (memory port).

Global route
------------

====  ==========  ================================================  ===========  ============  ============
try   scripts     change                                            overflow     setup (ns)    hold (ns)
====  ==========  ================================================  ===========  ============  ============
3a    318a9fa     repairs skipped on overflow                       24,436       -3.939        -0.609
3b    1390a39     SRAMs routed as core cells, Metal5 over them      3,109        -3.606        -2.516
3c    19bd53d     repair in the router's incremental mode           3,109        stopped       stopped
3d    f78fd50     repair on the route's parasitics, route again     4,503        -3.656        -2.139
3e    b3b017a     3b with pin access on the blocks, no repair       3,082        -3.624        -2.878
====  ==========  ================================================  ===========  ============  ============

Setup and hold are at the slow corner on the global routes' parasitics, as
the stage reports them. Overflow is in tracks summed over the congested
cells.

- 3a was the committed stage at the start of the session. Its incremental
  reroute for 285 antenna diodes ran single-threaded for over ten minutes,
  and the stage now leaves diodes to the detailed route.
- 3b found why every earlier route overflowed: the router gives a block
  instance no room on any layer, so it never used Metal5 over the SRAMs
  (see "The router's view of the macros" in
  :doc:`global_route_corridors`).
- In 3c the electrical repair in the router's incremental mode had not
  finished 3,100 nets in 17 minutes and was stopped. Without that mode it
  took 92 s for all nets on 3d's database.
- 3d repaired setup from -3.6 to -0.56 ns on the first route, but the route
  made again after legalization gave new long wires: the worst path then
  ended at ``rt_inj_flit[36]``, whose two ``a22oi_1`` drivers met 0.33 pF and
  0.15 pF of wire (3.0 and 3.5 ns). The stage now starts its repair with the
  electrical repair.
- The detailed route of 3d reached 17,079 violations after 8 iterations
  (61,241, 34,510, 31,547, 19,867, 18,714, 18,079, 17,561, 17,292 before),
  then crashed while writing its access points back to the database
  (``dbITerm::setAccessPoint``), after 43 minutes. The access points had been
  made while the SRAMs counted as core cells. At its fifth iteration 93% of
  the markers lay inside macro outlines: 7,118 Metal5 shorts between signal
  nets, 2,762 Metal4 shorts, most to the SRAMs' supply pins in the 2 um
  strip that 3b had left open on every layer, and 946 Metal4 spacing
  markers. The strip is now open on Metal2 alone.
- 3e is 3b's stage with pin access run on the blocks, and no repair, since
  the session had no time left for it.

Timing after the tree is lost at global route because placement and the
tree saw wires running straight across the macros. The worst setup paths
are the reset fan-out of ``sg13g2_buf_1`` stages and the injection
registers on the east edge, and the worst hold paths are flops behind the
send-staging slot clock gates, whose subtrees reach across the staging row
(a capture clock 3.5 ns later than the launch).

Detailed route, GDS and sign-off
--------------------------------

3e's global database went to detailed routing at 15 threads with
``DROUTE_ITERATIONS=2`` and ``ANTENNA_ROUNDS=0`` (53,355 markers after the
first iteration, 16,040 at the end, 12 minutes), then fill, the database, DEF,
netlist and parasitics. ``flow/gds.py`` streamed the GDS in 5 seconds with
all 590 ports labelled. The route stage's own extraction read:

::

   slow setup wns -9.548 tns -3036.51 hold wns -4.736 tns -955.31 ns
   fast setup wns 1.357 tns 0.00 hold wns -2.132 tns -565.24 ns
   router violations 16040

``signoff run signoff/gaur_bte.toml`` then ran every check on it three
times, about 23 minutes each, most of it in the decks. The first ended
SIGNOFF FAIL and failed ``record`` as well, since ``runs/signoff.csv`` had
no row yet. The second, with ``--record``, wrote that row (the file is the
command's own output). Both started before ``signoff/pending`` existed. The
third, with the list in place, ended:

::

   SIGNOFF OPEN gaur_bte-base (not signed off): 23 passed; open: routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults

In every run these checks passed: lock, design, bench, coverage (99.66% lines,
98.95% branches), mutants, gatesim on both netlists (24 of 24), size,
equivalence, rtl, structure, crossings, placement, macros, grid, power
(53.0 mW), IR drop (0.25%, 2.96 mV), parasitics, corners, sdc, constrained,
exceptions and goals, and in the third ``record`` as well. The misses, each listed in ``signoff/pending``:

=============  ==============================================================
check          run3
=============  ==============================================================
routing        15,673 router markers, 12,386 shorts
antenna        243 nets over the ratio
drc            4,461 markers in 12 rules, 3,314 of them M2.b
lvs            1,397 shorts, 3 wires touching a macro's inner metal
slack          setup -9.41 ns, hold -4.66 ns, recovery -6.37 ns at slow
clocks         port skew 0.94 ns (func) and 5.27 ns (shift), slew 1,026 ps
electrical     778 slew and 280 capacitance pins at slow, 101 unbuffered ports
=============  ==============================================================

Sign-off counts 76.5% utilization of the core with macros and the tree;
by our definition it is 49.6% before the tree. The project's own checks on
the routed netlist and layout (``make scan-sim xprop layout-figures``)
passed: eight chains of 1,275 to 1,276 flops shifted without an error, no
control output unknown after reset, and insertion delay at the flops of
2.42 / 3.08 / 8.61 ns (min / mean / max) at slow, with the macros 0.385 ns
early. The routed picture is ``routed_run3.png`` and the map of the global
route's overflow ``run3_congestion.png``.

What comes next
---------------

- Route with the stage's repair on (electrical, setup, hold) and its second
  route, which 3d showed is needed, and with pin access on the blocks.
- Let placement and the tree see the routes: a global route after placement
  and after the tree, with the repairs on its parasitics, so that the reset
  fan-out and the gated clock subtrees are built round the macros.
- Buffer the ports, and give antenna repair its rounds.
- Diagnose NW.b1 and TV1.a, which do not come from the unfinished route.
