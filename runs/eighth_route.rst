Eighth route pass (run11 and run12)
===================================

Run11 is the ECO stage made again on run10's routed databases of both
revisions (the clean checkout of c13cc77, :doc:`seventh_route`), with the
ECO's script and make rules of 79eac24, which are those of 9f4a62f, over
31a0271 (whose earlier stages equal c13cc77's in content), and each
revision's whole sign-off run after it. Trials ``expA`` and ``expB`` judged
two placement changes on the base's frozen netlist at placement, after the
tree and at the global route. Run12 is both revisions from a clean
checkout of 9f4a62f, which adds a placement blockage of one site along the
keep-out's west edge. The base's RTL is the frozen f9580ce throughout.
All runs use 7 threads but the trials, which use 4.

Commits and restarts
--------------------

============================  ==============================================
time (UTC, 2026-12-26)        what
============================  ==============================================
00:10                         run11 at 0bbc769: a copy of run10's stages up
                              to the route (their inputs unchanged in
                              content), then the ECO and ``make
                              signoff-revision`` for both revisions
00:11                         the base's ECO stopped in its new clock-leaf
                              step (a group round the centre of two pins
                              1,100 um apart came out empty); fixed in
                              62977e9, the base started again
00:40                         the final revision's ECO of 0bbc769 (trial
                              ``run11t``) stopped in its detailed route
                              (below); detours over an SRAM keep their
                              global route from 31a0271; both ECO stages
                              started again at 31a0271 (run ``run11u``)
00:50                         a clean checkout of de6d058 (density 0.70 and
                              the keep-out's strip) started and stopped
                              again in its tree stage, once trial expB's
                              global route had refuted the density (below)
01:14                         run11u's final ECO done: hold at fast -0.293
                              ns after the reroute; 79eac24 took the
                              reset-tree step out for it and made the detour
                              test on the pins' box; the density back to
                              0.60 (9f4a62f)
01:19                         run12 started from a clean checkout of
                              9f4a62f; run11u stopped (the base in its
                              detailed route) and both ECO stages started
                              again with the ECO files of 79eac24
01:29                         the hold misses traced to the clock-leaf
                              step, not the reset tree (cb9eaf3: the
                              reset-tree step back, the clock-leaf step
                              out); run11 (ECO files of cb9eaf3 over
                              31a0271, both revisions) and run12 (clean
                              checkout of cb9eaf3, both revisions) started
                              again
02:27                         run12's worktree moved to 01c4533 during its
                              route stage (the ECO's script only: rebuffer
                              chains taken out)
03:45                         run12's worktree moved to df96473 during its
                              route stage (the diode session's script only:
                              a stopped round undone)
03:57                         run12's ECO stopped in both revisions in the
                              rebuffer-chain step (below); taken out again
                              in 45efbd6
04:10                         run11's base signed off as far as it goes
                              (below); the final revision's sign-off run
                              was killed for memory (the machine ran two
                              sign-off runs, two ECO stages and two
                              scratch diode sessions at once)
04:23                         trials ant1 and ant2 traced the final
                              revision's diode stop to the box guides
                              (658ec27 takes them off after the route)
04:51                         run11's final revision: the ECO made again
                              with the ECO files of 45efbd6, then its
                              sign-off run alone
============================  ==============================================

The ECO's changes
-----------------

Three changes to ``flow/eco.tcl`` were tried, each at a cause that run10e's
sign-off runs showed; two stay (cb9eaf3).

1. Detours. The incremental global route lays the changed nets last, in
   the room that the unchanged ones leave. In run10e's base a net of
   170 um inside the channel west of the coalescer's data column came out
   with 96 guides reaching 700 um east, and setup went from -2.275 ns on
   the ECO's estimate to -9.282 ns after the reroute; in the final revision
   from -1.114 to -2.552 ns. A changed net whose guides reach more than 3
   global-route cells (21.6 um) beyond the box of its pins now gets that
   box, one cell wider all round, as its guide on Metal2 to Metal5, and its
   pins' cells on Metal1; the detailed router lays it within the box. A
   net whose pins' box reaches over an SRAM keeps its global route, since
   over a column only Metal5 is open and there the room is taken (trial
   ``run11t`` below). In 31a0271 the test took the box with its margin, so
   that a net running beside a column kept its detour: in run11u's final
   revision the worst net, ``u_store_coalescer/_03771_`` (a nor2_2 to one
   load 544 um south, pins at x 1,044 um beside the count tables' column at
   x 1,050 um), came out of the incremental route with 95 guides reaching
   x 1,519 um where the route stage had 7, and drove 0.31 pF. Since 79eac24
   the pins' box alone decides.
2. Reset tree. In run10e's final revision the synchronizer's reset reached
   the send staging's flops through eight ``sg13g2_buf_1`` in a row (5.7
   ns, up to 1.19 ns of slew), and recovery failed by 0.075 ns at slow; the
   ECO's setup rounds take the worst endpoints first and did not reach it.
   Every buffer of drive 1 or 2 on a recovery path with less than 0.15 ns
   of slack at slow now becomes an ``sg13g2_buf_4``. In run11u's final
   revision it changed 9 buffers; after the reroute recovery read +0.26 ns
   at slow and removal at least +0.63 ns at fast.
3. Clock leaves (0bbc769 to 79eac24, taken out in cb9eaf3). Some leaf nets
   of the tree reach flops far apart (one leaf of the final revision drove
   flops at y 314 and 1,013 um; one of the base has pins 1,100 um apart),
   and sign-off's 150 ps at typical failed on 8 and 3 clock pins. Those
   pins read 0.24 to 0.27 ns at slow on the extracted database, 1.22 times
   sign-off's typical value on the worst one. The step gave each register
   clock pin over 0.16 ns at slow, with the pins of its net over 0.128 ns
   within 100 um, an ``sg13g2_buf_8`` beside it. In run11u's final revision
   it placed 4 buffers, and after the reroute hold at fast failed by
   0.293 and 0.18 ns at ``u_remote_load_path/store_data[24]`` and by
   0.02 ns at ``u_request_mapper/fetch_node[2]``, flops behind those
   buffers, where every hold check had been met: the hold repair worked on
   the ECO's estimate of the rerouted clock nets, which put their later
   clock short. 79eac24 first took these misses for removal misses of the
   reset-tree step and took that step out; the report's removal paths were
   met. The clock leaves belong to the tree stage, whose clone groups
   reach these far flops, and are left for the next run.

Run11: the ECO of cb9eaf3 on run10's routed databases
-----------------------------------------------------

==============================  ====================  ====================
figure                          base                  final (first try)
==============================  ====================  ====================
hold cells, buffers, resized    322, 438, 230         278, 349, 163
cells kept at their old size    28                    24
nets rerouted (trunk nets)      2,042 (18)            1,684 (22)
reset-tree buffers sized up     13                    9
detoured nets given their box   299 (229 over an      61 (138 over an
                                SRAM kept)            SRAM kept)
setup on its estimate           -2.275 ns             -1.114 ns
after the reroute               setup -3.339 ns,      setup -2.445 ns,
                                hold +0.042 / -0.026  hold +0.074 / +0.011
                                ns (slow / fast)      ns (slow / fast)
run10e after its reroute        -9.282 ns             -2.552 ns
router violations               3 (the keep-out       0
                                spacing, after 2
                                reroute rounds)
antenna nets and diode rounds   52, 3 rounds, 3 left  43; the second round's
                                                      route stopped (below)
after the diodes                setup -3.347 ns,      not reached: the ECO's
                                hold +0.057 / -0.020  own database stands
                                ns                    with 43 antenna nets
delay cells driving a macro     0 of 1,506            1 of 1,213
pin (R7)
==============================  ====================  ====================

The detour guides took the base's setup after the reroute from -9.282 ns
(run10e) to -3.339 ns, better than the route stage's own -3.832 ns; its
worst paths are now the coalescer's decision as before the ECO. The final
revision gained 0.1 ns. In both the reroute still loses about 1.1 to
1.3 ns against the ECO's estimate, which takes touched nets from
placement.

The final revision's diode session stopped in the detailed route of its
second round with ``vector<bool>::_M_fill_insert``, after the first round
had taken 43 nets to 3, and the make recipe kept the ECO's own database
without diodes, as it is written to do. Its sign-off run was then killed
for memory. Since df96473 a round that stops so is undone and the earlier
rounds stand, and since 658ec27 the box guides come off once their nets
are routed (trials ``ant1`` and ``ant2`` below), which was the cause.

The final revision's ECO was made again with the ECO files of 45efbd6
(cb9eaf3's, with those two changes). Its own session came out as before
(setup -2.445 ns after the reroute, hold +0.074 / +0.011 ns); its diode
session then ran three rounds, 43 antenna nets to 4, 1 and none, with no
router violation, and left setup at -2.450 ns and hold at +0.083 /
+0.013 ns (slow / fast).

Run11's sign-off
----------------

``make signoff-revision`` on run11's ECO databases: the base's of
cb9eaf3, the final revision's of 45efbd6 (its run alone, after the base's).

====================  ==================================================
check                 final revision
====================  ==================================================
verdict               SIGNOFF OPEN, 28 passed (run10e: FAIL, 27);
                      open only on its pending rows
routing, antenna      pass, pass
DRC, LVS              pass, pass (109,371 instances, 50,705 nets)
grid, IR              pass; VDD 0.147%, VSS 0.105%
slack                 setup -2.312 ns at slow on 503 endpoints (run10e
                      -2.412 ns), +1.275 ns at typical, met at fast;
                      hold met everywhere (worst +0.038 ns, fast);
                      recovery +0.077 ns at slow (run10e -0.075 ns)
clocks                slew 221.15 ps at typical on 3 pins; port skew
                      0.213 ns at slow
electrical            19 capacitance pins at slow (worst 362.9 fF
                      against 300; a node-map SRAM's output 80.1 fF
                      against its 64)
frozen, record        pass, pass (within run10e's recorded figures)
own checks            pass; utilization 49.6% by the plan's definition,
                      macro lead 0.605 ns at slow
====================  ==================================================

The base:

====================  ==================================================
check                 base
====================  ==================================================
verdict               SIGNOFF FAIL, 24 passed (run10e: 20)
routing               1 Metal1 spacing at the keep-out (run10's
                      placement has no strip along its edge)
DRC, LVS              pass, pass (97,783 instances, 50,345 nets)
grid, IR              pass; VDD 0.120%, VSS 0.097%
antenna               3 nets, worst ratio 214.43 (run10e: 5, 219.46)
slack                 setup -3.258 ns at slow on 587 endpoints (run10e
                      -8.962 ns), +0.601 ns at typical (run10e -2.419
                      ns), met at fast; hold met everywhere (worst
                      +0.020 ns, fast); recovery and removal met
clocks                slew 192.65 ps at typical on 9 pins; port skew
                      0.324 ns at slow (at most 0.5)
electrical            41 slew pins at slow (worst the clock gates' test
                      enables of slot 24, 3.36 ns), 22 capacitance pins
                      (worst 743.8 fF against 600)
record                fails only because setup and wire length improved
                      beyond the tolerance of run10e's recorded figures
own checks            scan shift, four-state reset and layout figures
                      pass; utilization 48.8% by the plan's definition
views                 built and read back
====================  ==================================================

Trials of the diode session
---------------------------

``ant1`` and ``ant2`` ran the diode session of 31a0271 on copies of
run11's final ECO database (of cb9eaf3), 4 threads each: ``ant1`` as it
was, ``ant2`` with the guides of the nets that had got their pins' box
removed first (54 of the 61 names found). Both first rounds took 43
antenna nets to 3. ``ant1``'s second round stopped again with
``vector<bool>::_M_fill_insert``; ``ant2``'s routed, and its third round
began with 1 net. The box guides, left in the database, stop the router of
a later session; 658ec27 takes them off once their nets are routed.

Run12
-----

A clean checkout of cb9eaf3 (the keep-out's strip, density 0.60), both
revisions, 7 threads each; the worktree moved to 01c4533 and then to
df96473 during the route stage, which changed only the ECO's scripts.

==========================  ====================  ====================
figure                      base                  final
==========================  ====================  ====================
placement, setup at slow    -0.30 ns              -0.24 ns
tree stage, setup at slow   -2.108 ns             -3.108 ns
global route overflow       9 tracks              1 track
global route, setup         -2.566 ns             -2.791 ns
detailed route violations   0                     0
routed, extracted setup     -5.258 ns             -3.466 ns
routed, hold slow / fast    -0.263 / -0.161 ns    -0.098 / -0.048 ns
==========================  ====================  ====================

The strip along the keep-out's edge did what it was for: the base routed
without a violation, where run10 and run11 keep the one at the keep-out.
The placement itself came out worse for setup than run10's: the final
revision's tree stage read -3.108 ns, 6 ns of whose worst path were a
chain of 33 ``sg13g2_buf_1`` rebuffer cells that the tree stage's setup
repair had strung on one net (a second chain had 14; run10's final
revision had one of 20, the base's none). The ECO of 01c4533 took such
chains out first, and on the final revision's tree database that moved
setup on placement parasitics from -2.697 to -1.575 ns; but inside the
ECO, after the incremental global route has begun, ``remove_buffers``
stopped both sessions with GRT-0703 (no routed segment at a pin), and
45efbd6 takes the step out. The chains belong to the tree stage, which
makes them, before its global route; that is for the next run. Run12 was
not made whole.

Trials
------

Guides of the pins' box (scratch, 7 threads). On run10's routed base, two
nets of the coalescer lost their wires and guides and got the box of their
pins as guide on Metal2 to Metal5 and their pins' cells on Metal1, and a
control session kept their global-route guides. Both sessions' detailed
routes (667 and 683 s) routed both nets, ended with the same one violation
(the keep-out spacing of run10) and total wire lengths within 6 um of each
other. The router takes such guides.

``run11t``: the final revision's ECO of 0bbc769, which gave the box to
every detoured net. It chose 208 nets; its detailed route went from 28,177
violations to 3,612 after 7 iterations (run10e's: 14,853 to 153 after 9)
and was stopped. Of the 3,778 violations of its fifth iteration, 3,573 were
shorts and 3,417 on Metal5, and 3,482 touched one of those nets: over an
SRAM column only Metal5 is open, and there the room is taken, so a net
whose box spans a column has to go round it. Since 31a0271 such nets keep
their global route; the base's ECO then gave the box to 212 nets and kept
325, the final revision's to 42 and kept 166.

Placement (base, frozen netlist, 4 threads, from the floorplan with the
keep-out's strip). ``expB`` placed at a target density of 0.70 against
run10's 0.60:

======================  ==============  ==============
figure                  run10 (0.60)    expB (0.70)
======================  ==============  ==============
placement, last global  -0.04 ns        -0.09 ns
route, setup at slow
tree stage, setup       -1.870 ns       -0.980 ns
rounds at slow
tree stage, after its   -2.434 ns       -1.828 ns
hold repair, slow
tree stage, hold        -0.024 /        -0.195 /
slow / fast             -0.030 ns       -0.219 ns
macro lead at slow      0.560 ns        0.653 ns
global route after the  2 tracks in     20 tracks in
tree, overflow          2 cells         20 cells
global route, setup at  -2.131 ns       -2.267 ns
slow                    (TNS -423.79)   (TNS -479.32)
======================  ==============  ==============

The tree stage's figures are on a global route's parasitics, as are the
global-route stage's. At 0.70 the tree stage gained 0.6 ns, but the
global-route stage lost it again and overflowed by 20 tracks: its worst
path runs from the mapper's compare registers through ``sg13g2_buf_1``
fan-out buffers (0.76 ns into 0.12 pF) and the coalescer's compare to the
mapper's ``u_map_gate`` clones, and the denser placement gave the router
less room. The density stays at 0.60 (9f4a62f); a clean checkout of
de6d058, which had it at 0.70, was stopped in its tree stage.

``expA`` kept 0.60 and gave the placement's and the tree stage's electrical
repair a longest wire of 300 um (``repair_design -max_wire_length``), to
buffer the long wires behind weak gates that the worst paths show. The
placement's electrical repair then inserted 13,213 buffers in 3,709 nets
against run10's 8,117 in 2,179, and the tree stage's first setup round
took 1,406 s (run10's: 119 s) and read -1.894 ns against run10's
-1.971 ns. It was stopped there, to free the cores for run12, and the flow does not take it. The floorplan
check (``flow/checks/floorplan.py``) passes on expB's placement with the
keep-out's strip. The hold misses left after the tree stage's own repair
are the ECO's to mend, as in every run since run5.
