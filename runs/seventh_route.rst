Seventh route pass (run10 to sign-off)
======================================

Run10 is both revisions from one clean checkout of c13cc77, 7 threads each
(:doc:`sixth_route` gives its start through the global route after the
tree). This record gives its detailed route, its ECO stage and its sign-off
runs, the faults that the sign-off runs found in the ECO stage, and their
fixes. The base's RTL is the frozen f9580ce throughout.

Commits and restarts
--------------------

============================  ==============================================
time (UTC, 2026-12-25)        what
============================  ==============================================
16:40                         clean checkout of c13cc77; both revisions
                              through the global route after the tree
17:43                         both detailed routes started again from the
                              global route (the session that started them
                              had ended); nothing before the route stage
                              ran again, since no input's content had
                              changed
18:41, 19:00                  final, then base, routed; both ECO stages
                              started
19:30, 19:52                  the final revision's, then the base's ECO
                              database written; both diode sessions stopped
                              in their detailed route (below), which
                              stopped both makes
20:02                         worktree moved to bf33a56 (the ECO recipe
                              only: a stopped diode session leaves the
                              ECO's database); the recipe's last step, the
                              shift check, run by hand for both revisions,
                              then ``make signoff-revision`` for both and
                              ``make views`` for both (run ``run10d``)
20:44                         worktree moved to c9f2850 (three ECO fixes,
                              below); the ECO stage of both revisions made
                              again, then ``make signoff-revision`` and
                              ``make views`` for both (run ``run10e``)
============================  ==============================================

Detailed route
--------------

==========================  ====================  ====================
figure                      base                  final
==========================  ====================  ====================
router violations           2 after 64            0 after 22
                            iterations            iterations
antenna round               348 nets, 568         323 nets, 459
                            diodes, 32 left       diodes, 18 left
violations after it         2                     0
setup, slow, extracted      -3.832 ns (TNS        -2.124 ns (TNS
                            -1,047.90 ns)         -582.70 ns)
hold, slow / fast           +0.007 / -0.146 ns    -0.223 / -0.140 ns
==========================  ====================  ====================

The base's two violations are one Metal1 spacing between the keep-out's
routing obstruction and the pin access of ``u_target_service/_2005_``, a
mux4 whose outline ends on the keep-out's west edge (x 1,935.84 um). The
keep-out's placement blockage and its routing obstructions share one
outline, so a cell may stand flush against the obstruction, and the
router's access to a pin on the cell's edge then breaks the spacing to it.
The ECO's two reroute rounds for leftover violations kept it. It needs a
placement halo of a site or so round the keep-out's inner edges; that
changes the floorplan stage, and is left for the next run.

First ECO and sign-off (run10d)
-------------------------------

The ECO stage of c13cc77 ran on both routed databases:

==============================  ====================  ====================
figure                          base                  final
==============================  ====================  ====================
hold cells, buffers, resized    322, 438, 223         278, 349, 157
cells kept at their old size    24                    22
nets rerouted                   2,016                 1,656
setup on its estimate           -2.275 ns             -1.114 ns
setup after the reroute, slow   -9.857 ns             -2.335 ns
hold after it, slow / fast      -0.164 / -0.122 ns    -0.040 / -0.045 ns
diode session                   stopped, DRT-0206     stopped, segfault
==============================  ====================  ====================

Both sign-off runs (``make signoff-revision``) ended SIGNOFF FAIL, the base
with 18 checks passed and the final revision with 22; the final revision's
``frozen`` check passed (its outline and pins equal the base's), and so did
its ``grid`` and ``ir`` (VDD and VSS whole, the low descriptor's open of
run7 fixed). The views (``make views``) failed their read-back on both,
since the SPEF left the open nets out. Reading the failures gave three
faults of the ECO stage, each seen at sign-off:

1. Open trunk nets. Sign-off's routing check found 9 signal nets open on
   the base and 10 on the final revision, all of them the tree's trunk nets
   (``clk``, ``clknet_0_clk``, ``clknet_1_*``), which carry the
   ``clock_trunk`` rule of double width and spacing; LVS found the same
   opens, the parasitics check the same nets without whole parasitics, and
   the deck's minimum-area markers (M2.d to M5.d, 16 on the base and 17 on
   the final revision) lie on their leftover pieces. The ECO changed none
   of them. The diode sessions stopped on the same nets ("pin not
   visited", then a crash in the router's connectivity check). Scratch
   trials on the final revision's routed database: a detailed route in a
   fresh session with no change found 145 violations where the route stage
   had left none; an ECO-like incremental reroute with one net changed left 4
   trunk nets partly without parasitics after its extraction even with the
   rule taken off first, while the routed database itself had none. A
   detailed route that reads the trunk's double-width wires from a
   database breaks them.
2. Flipped cells. The base's LVS found a VDD-to-VSS short at
   ``input21586`` and the grid check 14 supply pins and shapes cut off
   from VDD and VSS (which also stopped the IR check). Three resized cells
   (``fanout25151``, ``u_store_coalescer/fanout25511``,
   ``rebuffer31079``) stood in R0 rows as MX: the ECO restores a resized
   cell that finds no room to its old size and place, but it kept the
   orientation of the row that the failed legalization had tried.
3. Detours. The base's extracted setup went from -3.832 ns before the ECO
   to -9.857 ns after it, against -2.275 ns on the ECO's estimate. The
   worst path runs through ``u_store_coalescer/_11818_``, a nand4_1 whose
   output net of 170 um between two cells of the coalescer's column came
   out of the incremental global route with 95 guides and 0.42 pF (8 guides
   before the ECO). The incremental route lays every net again to learn the
   usage and routes the changed nets last; with the global-route stage's
   layer adjustments (0.3 on Metal2 and Metal3) the coalescer's column,
   where that stage had overflowed by 2 tracks, had no room left for them.

Fixes (c9f2850): the restore sets the orientation with the size and place,
and the ECO checks every cell against its row (``flow/checks/orientation.tcl``:
it finds the 3 cells on run10d's base database and none on its routed
database or on the final revision's); the trunk nets lose their rule and
are routed again inside the ECO's own session, so that every later session
reads ordinary wires; the ECO's incremental route takes adjustments of 0.05
on Metal2 to Metal5. The diode session is unchanged: its stop followed from
the open trunk nets. The recipe (bf33a56) removes ``eco.odb`` when a step
fails, since make otherwise took a stage whose later sessions had failed as
done.

Second ECO and sign-off (run10e)
--------------------------------

The ECO stage of c9f2850 ran again on the same routed databases. The
orientation check found no flipped cell in either revision, and the
diode sessions ran through:

==============================  ====================  ====================
figure                          base                  final
==============================  ====================  ====================
hold cells, buffers, resized    322, 438, 224         278, 349, 157
cells kept at their old size    23                    22
nets rerouted (trunk nets)      2,035 (18)            1,678 (22)
setup on its estimate           -2.275 ns             -1.114 ns
after the reroute               setup -9.282 ns,      setup -2.552 ns,
                                hold +0.036 / +0.001  hold +0.070 / +0.030
                                ns (slow / fast)      ns (slow / fast)
router violations               3 (the keep-out       0
                                spacing, in 3
                                reports of one
                                place)
antenna nets and diode rounds   42, 3 rounds, 5 left  41, 2 rounds, none
                                                      left
after the diodes                setup -9.076 ns,      setup -2.538 ns,
                                hold +0.026 / -0.006  hold +0.077 / +0.028
                                ns                    ns
==============================  ====================  ====================

Sign-off (``make signoff-revision``, the base first; the final revision's
run started once the base's GDS was written):

====================  ===============================  ===============================
check                 base                             final
====================  ===============================  ===============================
verdict               SIGNOFF FAIL, 20 passed          SIGNOFF FAIL, 27 passed
routing               1 Metal1 spacing at the          pass
                      keep-out (above)
parasitics            pass (the trunk nets whole)      pass
DRC, LVS              pass, pass                       pass, pass
grid, IR              pass; VDD 0.121%, VSS 0.097%     pass; VDD 0.147%, VSS 0.105%
antenna               5 nets, worst ratio 219.46       pass
slack                 setup -8.962 ns slow, -2.419     setup -2.412 ns slow; recovery
                      ns typical; hold, recovery and   -0.075 ns slow on 8 reset pins;
                      removal met everywhere           hold met everywhere
clocks                slew 190 ps on 8 pins at         slew 218 ps on 3 pins at
                      typical; port skew 0.344 ns      typical; port skew 0.217 ns
                      slow (at most 0.5)               slow
electrical            41 slew, 32 capacitance pins     22 capacitance pins at slow
                      at slow
frozen                not applicable                   pass: pins, pin order and
                                                       outline unchanged
record                against run5's figures           no row yet
own checks            scan shift, four-state reset     the same
                      and layout figures pass
views                 built and read back              built and read back
====================  ===============================  ===============================

The base's grid, IR, LVS and macros checks failed only on their pending
rows, under which nothing failed any more; the rows are removed.

What the second ECO did not mend: the lowered layer adjustments did not
remove the base's detour. The same net of ``u_store_coalescer/_11818_``
came out of the incremental route with 96 guides spanning x 554 to
1,288 um (the two cells stand at x 580 um, 170 um apart in y), across the
coalescer's data column at x 698 to 835 um, and again with 0.42 pF. The
changed nets are routed after all the others, in what the first pass of
the incremental route leaves; in the column between the reorder buffer's
and the coalescer's SRAMs no vertical room is left, so the router goes
round the next column on Metal5. The route stage, which routes all nets
together, gave the same net 8 guides. The next ECO should route its
changed nets on guides no larger than their own box plus a margin, and
leave the local crowding to the detailed router; that remains to be
tried.

Rerouting the trunk without its rule cost clock insertion: at slow the
base's mean insertion at the flops went from 2.311 ns (run10d) to
2.856 ns, and the macro lead from 0.464 to 0.712 ns. The trunk is common
to every register, so skew and port skew held (0.344 ns); the rule can
come back once the ECO stops breaking it.

The figures of record (``runs/signoff.csv``) were written after these runs
by ``signoff run --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
on the same databases, one revision in each of two checkouts of c9f2850.

Setup: where the misses are
---------------------------

On run10's base, with the global-route stage's database and placement
parasitics at slow, 540 endpoints miss. By kind and unit (worst slack,
count): the request mapper's clock-gate enables -2.16 ns (88), the store
coalescer's gate enables -1.70 ns (229) and its flops -1.57 ns (115), the
network interface's gate enables -1.55 ns (9), the target service's gate
enables -1.25 ns (17), and the rest above -1.0 ns. The port paths meet
their budgets once the SDC's reference pin is in place. Carrying the gates
as enables would take the gate lead (about 1 ns) off the first four
groups, but leaves the coalescer's own flops at -1.57 ns, so the
hit-or-allocate decision itself has to be shorter for setup to close.
