Sixth route pass (run9)
=======================

Run9 is ``make signoff-revision`` for both revisions side by side in one
clean checkout, 7 threads each, with ``build/`` empty at the start. The
base's RTL is the frozen f9580ce throughout. This record gives what each
stage decided, the restarts and why, and the sign-off runs.

Commits and restarts
--------------------

============================  ==============================================
time (UTC, 2026-12-25)        what
============================  ==============================================
10:40                         clean checkout of d2aace4 (capture flops pulled
                              only for a macro output with one load, as in
                              run7; the reset's port buffer at ``buf_4``)
10:52                         both revisions placed; stopped in their tree
                              stages and moved to 4dc2b39 (clock-gate groups
                              within 200 um, the ECO's antenna and shift
                              repairs); the placement's inputs did not change,
                              so make restarted at the tree
11:57                         the final revision's tree had stopped at 10:52
                              with DPL-0036 (below); moved to 6f80705, whose
                              tree makes a failed legalization again with a
                              reach of 600 um, and restarted at the tree
12:59                         the final revision's ``make gds`` stopped at the
                              route stage's start condition (setup -7.985 ns,
                              1,736 tracks of overflow); not routed
13:38                         the base, routed, restarted at d6c75a1 (the
                              ECO's obstructions, reroute of leftover
                              violations and diode session); make began its
                              tree again, since the tree script's content had
                              changed by 6f80705's fallback, and was stopped
13:44                         the tree scripts of 4dc2b39, which had built
                              the base's tree, put back in the worktree, and
                              the tree stage's stamp, which the aborted
                              restarts had rewritten with that same content,
                              dated back so that make kept the tree of 11:28
                              (the aborted restarts overwrote its log); the
                              ECO started
============================  ==============================================

Base revision
-------------

================================  ==========================================
stage                             result
================================  ==========================================
placement                         276 capture flops beside their pins; setup
                                  -0.04 ns on the last global route, +0.02
                                  ns on placement parasitics
tree                              1,398 clones of 113 gates, 1,374 roots
                                  beside their gates; macro lead 0.576 ns
                                  slow, 0.286 ns fast; 710 delay cells, 463
                                  more for shift; setup -2.528 ns, hold
                                  -0.060 ns slow, -0.049 ns fast
global route after the tree       7 tracks of overflow in 7 cells (run7: 9);
                                  setup -2.711 ns, hold -0.136 ns slow
detailed route                    51,003, 23,115, 22,725, 2,907, 1,003 ...
                                  30, 2, 1 ... 1, 0 violations in 27
                                  iterations (started although the gate
                                  was missed, as ``make signoff`` does)
antennas after the route          398 nets; 552 diodes; reroute 31,214 ...
                                  6, 2, 0 in 10 iterations; 36 nets left
extracted timing after the route  setup -4.466 ns (TNS -2,322.37 ns), hold
                                  -0.240 ns at slow; hold -0.082 ns at fast
ECO: shift session                259 delay cells on shift paths; shift
                                  hold -0.240 to +0.069 ns slow, -0.074 ns
                                  fast on its estimate
ECO: repair                       18 delay cells for functional hold; 379
                                  buffers on 435 nets from the electrical
                                  repair with the test controls free; setup
                                  repair in four rounds (-2.030, -1.815,
                                  -1.803, -1.803 ns, 1,134 s); on the
                                  estimate setup -1.803 ns slow, hold
                                  +0.053 ns slow, +0.050 ns fast
ECO: first attempt                267 resized cells found no room within
                                  20 um and kept their old size; 2 cells
                                  then overlapped and the stage stopped
                                  (DPL-0033, 14:06)
ECO: second attempt (b690da3)     the same repair (three rounds in 600 s,
                                  -1.803 ns); the overlap legalized with
                                  every cell but flops and clock cells free
                                  (19 cells moved, up to 69 um); 2,614 nets
                                  to reroute; the incremental route ended
                                  congested (GRT-0115) and left one changed
                                  net without a guide, and the stage stopped
                                  (14:53)
ECO: third attempt (bda018f)      the same repair and legalization (20
                                  cells moved, up to 77 um); the second
                                  incremental route left the same net
                                  without a guide, and the stage stopped
                                  (15:39)
ECO: fourth attempt (89129bd)     stopped at once (15:43): its script calls
                                  the procedures that aa02c90 put in
                                  corners.tcl, which the worktree keeps at
                                  d6c75a1 because its content is in every
                                  earlier stage's stamp
ECO: fifth attempt                bda018f's script with 89129bd's change
                                  alone (the net without a guide is named
                                  and left to the detailed router), started
                                  15:57; not finished when this record was
                                  written
================================  ==========================================

The route stage took from 11:35 to 13:37 with the machine oversubscribed
(the final revision's tree, the ECO trials and a CI run beside it).

Final revision
--------------

================================  ==========================================
stage                             result
================================  ==========================================
placement                         276 capture flops beside their pins; setup
                                  -0.37 ns on the last global route, -0.19
                                  ns on placement parasitics
tree                              1,476 clones of 110 gates; the
                                  legalization fallback three times (below);
                                  macro lead 0.640 ns slow, 0.314 ns fast;
                                  891 delay cells; setup -8.749 ns, hold
                                  -0.699 ns slow, -0.322 ns fast
global route after the tree       1,736 tracks of overflow in 1,312 cells,
                                  in the south-east corner around the
                                  receive staging and the network interface;
                                  setup -7.985 ns
route                             not started: ``make gds`` stops at the
                                  route stage's start condition, and the
                                  final revision was not routed this pass
================================  ==========================================

The final revision's tree
~~~~~~~~~~~~~~~~~~~~~~~~~

In the final revision the tree stage stopped at its first legalization after
the gated subtrees' roots moved beside their gates: the legalizer found no
site for 7 receive-staging flops (DPL-0034, DPL-0036). They stand in the
strip between the east staging column (x 1,911 um) and the east core edge
(x 2,052 um), just north of the monitor keep-out, where the network
interface, the receive staging's capture flops and, after the tree, 74
clock-gate clones and root buffers pushed over the core edge share 138 um of
row. The legalizer's default reach (500 sites, 100 rows) ends inside the
same full region. With the reach at 600 um it placed them, moving a few cells
up to 517 um; the tree stage needed the fallback three times (after the
roots, after setup repair, after hold repair), and the moved cells' paths
took setup from -1.689 ns after the repair rounds to -8.749 ns at the end of
the stage. The base, with 2.6% fewer cells and the stride reserve keeping
cells out of the memory-port region, legalized within the default reach.

Trial finspan: the final revision without the group cap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree and global-route stages were run again on run9's final placement
with the clone groups as strips of 8 and no cap on their spread (the tree
script of 6f80705 with the cap set beyond the die), 6 threads:

==============================  ===================  =====================
figure                          run9 final (cap)     trial finspan
==============================  ===================  =====================
clock-gate clones               1,476 of 110 gates   811 of 109 gates
legalization fallback           3 times              not needed
tree stage, setup at slow       -8.749 ns            -1.140 ns
tree stage, hold slow / fast    -0.699 / -0.322 ns   +0.026 / -0.076 ns
delay cells                     891                  716
global route after the tree     1,736 tracks         0 tracks
setup on the global route       -7.985 ns            -1.007 ns
detailed route                  not started          0 violations in 22
                                                     iterations (39,609 at
                                                     the first)
antennas after one round        not reached          18 nets
extracted setup, slow           not reached          -2.124 ns
extracted hold, slow / fast     not reached          -0.223 / -0.140 ns
==============================  ===================  =====================

The cap is therefore taken out again (58d577d). The 9 clock pins over the
slew limit on run7's route, which it was meant to mend, stay open. The
trial's route stage ran with the route script of 14:19, and its report
section stopped (STA-0341, incomplete command) because the script was
edited on disk while the session read it; the extracted figures above were
read from its database and SPEF in a session of their own. The trial is a
scratch run, not a run of record: the final revision still needs a run
through ``make signoff`` at 58d577d or later.

Run10
-----

Run10 is both revisions from one clean checkout of c13cc77, the tree with
the clone groups as strips of 8 again, started at 16:40 while run9's ECO
ran (the final revision's layout by ``make gds`` with ``ROUTE_GATE=report``,
since its sign-off needs the base's ECO database first):

==================================  ======================  ==================
figure                              base                    final
==================================  ======================  ==================
placement, setup on the last        -0.04 ns                -0.37 ns
global route
clock-gate clones                   811 of 109 gates        811 of 109 gates
tree, setup at slow                 -2.434 ns (TNS -528.96  -1.140 ns
                                    ns; run9 -1,009.27 ns)
tree, hold slow / fast              -0.024 / -0.030 ns      +0.026 / -0.076 ns
delay cells                         942                     716
global route after the tree         2 tracks in 2 cells     0 tracks
setup / hold on the global route    -2.131 / -0.047 ns      -1.007 / +0.029 ns
==================================  ======================  ==================

The final revision's figures equal those of trial ``finspan`` to the last
digit, as a run at a fixed thread count should. The base's tree without the
cap halves run9's total negative slack, but its worst path stays at
-2.4 ns, where run7's tree had -1.607 ns: run7's placement had the
descriptors 20 um further west and its tree came from 7da02ef, so the
difference is not the cap alone. Both revisions were in detailed routing
at the end of the session.

ECO trials on run7's routed database
------------------------------------

The ECO stage was run on a copy of run7's routed database with the scripts
of 4dc2b39 (trial ``eco7``), to see the antenna fix before run9 reached it:

==================================  ========================================
step                                result
==================================  ========================================
hold repair                         4 delay cells; hold +0.063 ns slow,
                                    +0.050 ns fast on the estimate
electrical repair, test controls    572 buffers on 401 nets (304 on 326 with
free                                ``scan_en`` held at 0)
setup repair                        -2.871 to -1.927 ns in three rounds, the
                                    last gaining under 10 ps
legalization                        29 resized cells without room kept their
                                    old size
incremental global route            GRT-0115, congested
detailed route                      35,551 violations at the first
                                    iteration, 3 from the 18th to the 64th:
                                    Metal5 shorts at x 778.8 um, y 784.5 um,
                                    inside the coalescer-data column
antenna round                       48 nets, 74 diodes, then DRT-0352 at the
                                    reroute (as in the first ECO on run7)
==================================  ========================================

The congestion and the shorts inside a column have one cause: the ECO
stage kept its own copy of the macro obstructions from the row floorplan,
which leaves the Metal2 pin strip on the south or north edge, so that a
turned macro's real pin edge was obstructed and its strip lay across the
column. d6c75a1 takes the global-route stage's procedures instead; the
incremental route of 439 rerouted nets on run7's database then ended
without congestion (trial ``ecogr``). The same commit routes again, from
their guides, the nets that a reroute leaves in violation, and moves the
diodes to a session of their own that starts from the ECO's database, as
the route stage does. That session on run7's routed database (trial
``ant``): 34 antenna nets before, 3 after three rounds (647 diodes in the design), no
router violation after the last reroute, and no DRT-0352.

Setup
-----

Setup at slow misses by more than a third of the period in every run of the
column floorplan, and the cause is read off the paths of run7's route and
run9's tree:

- The store coalescer is 13,310 cells and 302,000 um2, 36% of the logic,
  placed from x 543 to 1,233 um and y 574 to 1,398 um (10th to 90th
  percentile, run9's placement), on both sides of the coalescer-data column
  (x 698 to 835 um) and up to the count-table column (x 1,051 um).
- The worst paths run from a slot's key register or the request mapper's
  compare registers through the 32-slot compare and its reduction, which on
  run7's route zigzag over 760 um of the channel west of the data column
  (y 1,111, 1,017, 896, 1,100, 1,274 um), cross the column, and then run
  530 um south to the mapper's stage registers and clock-gate enables.
- After the tree, a path that ends on a clock gate's enable loses the gate's
  lead over its flops, and one launched by a gated flop loses that flop's
  lag: on run9's tree the mapper's compare register is clocked at 2.86 ns and
  the mapper's first-stage gate at 1.86 ns (-2.528 ns on that path). 361 of
  634 failing endpoints on run7's route were gate enables.

Three attempts have been made on it, each with its figure:

=============================================  ==============================
attempt                                        best figure
=============================================  ==============================
setup repair on a global route's parasitics    -0.04 ns placed, -2.528 ns
at placement and after the tree (14121d8 on)   after the tree (run9), -1.607
                                               (run7)
clock-gate clones for groups of up to 8        gate enables 73 of 226 failing
sinks (7da02ef), within 200 um (4dc2b39)       endpoints before, worst path
                                               from -3.1 to -1.6 ns (run7's
                                               tree)
setup repair on the extracted routed           -2.871 to -1.927 ns, the last
database in the ECO stage                      round under 10 ps (trial
                                               ``eco7``); run9: -1.803 ns
                                               on the estimate
=============================================  ==============================

What is left to try, none of it done here: the netlist may carry the mapper's
and coalescer's clock gates as enables (sign-off proves clock gates as
enables), which takes the gate's lead off those endpoints; the coalescer's
compare and reduction may be kept in one region east of its data column;
and the one-cycle hit-or-allocate decision is the plan's, which a change
to the frozen base RTL would reopen.

Clock tree
----------

The tree stage moves each gated subtree's root buffer beside its gate, and
legalizes after. On run7's tree 185 of 949 roots stood more than 30 um from
their gate, up to 233 um, and the gate then drives that wire alone (up to
0.45 ns of slew at slow on the gate's output). Moving them again on the
tree's database and legalizing left 49 more than 30 um away, up to 61 um:
the legalizer moves them off when the place beside the gate is full.
Noticed, not fixed in run9.
