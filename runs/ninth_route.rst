Ninth route pass (run13)
========================

Run13 is both revisions of ``make signoff-revision`` from one clean checkout
with an empty build folder, 7 threads each, the base first as ``make
signoff`` orders them, then ``make views`` for each. It is the first run
since run10 that goes from synthesis to sign-off in one checkout, and it
carries the keep-out's strip of 9f4a62f, which run11 did not have. Three
changes judged on earlier databases went in before their stages ran: the
tree stage takes out rebuffer chains and cuts wide clock-gate clone groups,
and the ECO runs in two rounds with a step for routed nets over their
limits. Two trials on run11's and run12's databases judged them first. The
base's RTL is the frozen f9580ce throughout.

Commits and restarts
--------------------

============================  ==============================================
time (UTC, 2026-12-26)        what
============================  ==============================================
07:13                         clean checkout of ca06fc8 (rebuffer chains
                              taken out in the tree stage), empty build
07:16                         worktree moved to f179301 during the
                              placement stage (``flow/cts.tcl`` only: wide
                              clone groups cut)
07:14 to 08:41                trial ``r2base`` (below)
08:43                         make stopped during the detailed route, the
                              two route sessions left to finish; worktree
                              moved to 787d131 (``flow/eco.tcl`` and
                              ``flow/backend.mk`` only), since a running
                              make keeps the recipes that it read at its
                              start
09:47                         the route sessions ended (both with no router
                              violation); make started again at 787d131
                              and went on with the ECO stage
10:45                         the final revision's second ECO round ended
                              at -6.869 ns after its reroute, on a chain of
                              44 rebuffer cells that its own repair had
                              built (below); 338af50 takes chains out after
                              each round's repair as well
11:00                         run13f started: a worktree of 338af50 with
                              run13's final revision copied up to its
                              route, and its ECO stage made again
11:46                         run13's final revision stopped before its
                              sign-off run, which run13f's takes over; the
                              base's make went on at 787d131
============================  ==============================================

Every stage's inputs at the time it ran equal 787d131's in content, so the
run stands for 787d131. Run13f's stages up to the route equal 338af50's in
content (only ``flow/eco.tcl`` differs), so it stands for 338af50.

Rebuffer chains in the tree stage
---------------------------------

The setup repair strings ``rebuffer`` cells one behind the other and
leaves them there. On run12's databases the placement stage left a chain of
12 ``sg13g2_buf_1`` in the final revision, the tree stage chains of 8 in the
base and of 33 and 14 in the final revision, and run11's ECO databases
held chains of 31 (base) and 20 (final revision). The chain of 33 was 6 ns
of the final revision's worst path. 01c4533 took such chains out inside
the ECO, where ``remove_buffers`` stopped the incremental global route with
GRT-0703 (run12's ECO), and 45efbd6 took that step out again.

The tree stage now takes out every chain of four or more rebuffer cells,
each driving only the next, after its setup rounds and before its hold
repair, where no incremental route is open, and runs ``repair_design`` on
the nets again. Trial ``chaintest`` ran that step on run12's final tree
database (3 threads): setup on the global route's parasitics went from
-2.92 ns to -1.62 ns once the chains of 33 and 14 were out, and to
-1.18 ns (TNS -153 ns) after legalization and a new global route, with 5
capacitance pins left at SRAM outputs. The ECO takes chains out too, at the
start of each round, before its incremental route opens.

Wide clock-gate clone groups
----------------------------

Run11's base missed the clock-pin slew limit on 9 pins (192.65 ps at
typical), on the leaf of ``u_request_mapper/u_skid_gate.u_cell_clone_14``,
whose four flops lay at x 56 to 1,195 um: the clone groups are strips of the
sinks cut into runs of 8, and a strip can hold a few flops far from the
rest. On run12's placement 60 of 952 groups in the base and 45 in the final
revision spread over 400 um (23 and 19 over 500 um). The tree stage now
cuts a group that spreads over 400 um at its widest gap along its longer
side, until each part is within that: 1,012 groups in the base and 1,000
in the final revision on the same placement, none over 400 um, against the
1,400 that halving every group over 200 um gave in 4dc2b39 (which cost
setup, :doc:`sixth_route`). Run13 cloned 871 and 859 gates.

The ECO in two rounds
---------------------

Run11's reroute lost 1.1 to 1.3 ns of setup against the ECO's estimate and
left 70 slew and capacitance pins in the base's own report, most on nets
that it had laid round a macro column. The ECO now runs a second round on
the first round's rerouted and extracted database (``ECO_ROUNDS``, 2), so
that the repair sees the real wires; a second round that stops leaves the
first round's database. Three further changes serve both rounds:

- ``repair_design`` judges every net on a placement estimate, and passed
  nets whose routes were long: the slot-24 clock gates' test enable
  (``net30740``) had 0.31 pF after the route stage and 0.75 pF after
  run11's reroute, and 3.38 ns of slew against 2.51. Each signal net that
  still breaks a slew or capacitance limit on its extracted parasitics
  after the repair now gets an ``sg13g2_buf_16`` beside its driver.
- Capacitance is repaired to 80% of each limit, and again after the setup
  repair: on run11's final revision the setup repair sized up gates behind
  SRAM outputs that the electrical repair had passed, and 19 outputs ended
  over their 64 fF.
- Up to 5 diode rounds (3 before): run11's base went from 52 antenna nets
  to 9, 5 and 3 in its three rounds.

Trial ``r2base`` ran the second round alone (the ECO file of 42efed2, 3
threads) on run11's base ECO database and its extraction:

=============================  ================  ================
figure                         run11 (round 1)   r2base (round 2)
=============================  ================  ================
setup at slow, extracted       -3.347 ns         -2.749 ns
TNS at slow                    -939.4 ns         -623.7 ns
hold at slow / fast            +0.057 / -0.020   +0.073 / +0.027
setup on the repair's estimate -2.275 ns         -2.340 ns
rebuffer chains taken out      none              1 (31 cells)
cells added                    760               178 (74 delay)
nets rerouted                  2,042             501
detours given their box        299 (229 kept)    16 (57 kept)
router violations              3                 3 (the keep-out
                                                 spacing of run10's
                                                 placement)
slew and capacitance pins      70                26
=============================  ================  ================

The figures of both columns are the ECO's own extraction at slow and fast;
the antenna session did not run in the trial. The second round lost
0.4 ns to its reroute, against 1.1 ns in the first. The 26 pins left
include the slot-24 test enable, which ``repair_design`` had passed; the
step for routed nets over their limits (787d131) found 10 such nets on the
trial's database (trial ``r2test``, its own session on that database
without a reroute), and left none on the estimate once buffered.

Run13 to the detailed route
---------------------------

The placement stage's inputs are run12's, and its figures are the same. The
tree stage and everything after it differ by the two tree changes.

=================================  ===================  ===================
figure (slow, ``func``)            base                 final revision
=================================  ===================  ===================
placement, last global route       -0.30 ns             -0.24 ns
clock-gate clones (run12)          871 (811)            859 (811)
tree's setup rounds                -1.527 ns            -0.726 ns
rebuffer chains taken out          8 and 11 cells       16 cells
end of the tree stage (run12)      -1.798 ns (-2.108)   -1.133 ns (-3.108)
global route (run12)               -1.823 ns (-2.566)   -1.071 ns (-2.791)
global-route overflow (run12)      0 (9 tracks)         0 (1 track)
routed and extracted (run12)       -3.076 ns (-5.258)   -2.282 ns (-3.466)
TNS routed (run12)                 -828.6 ns            -661.8 ns
                                   (-1,817.4)           (-1,158.1)
hold routed, slow / fast           -0.351 / -0.196 ns   -0.158 / -0.061 ns
router violations                  0                    0
macro lead at slow                 0.545 ns             0.569 ns
=================================  ===================  ===================

Taking the final revision's chain out cost 0.5 ns on the spot (-0.726 to
-1.24 ns): the chain had stood in for a repeater on a long net, and
``repair_design`` buffers such a net for slew only. At the end of the
stage the revision was still 2 ns better than run12's, whose chains were
left in. Both revisions routed globally without overflow for the first
time since run10's final revision. The detailed route still loses about
1.2 ns against the global route's estimate in both revisions; the worst
routed paths are the coalescer's decision, with ``nor4`` and ``nand4``
gates of drive 1 and 2 into 0.05 to 0.14 pF at up to 1 ns of slew.

Rebuffer chains in the ECO's own repair
---------------------------------------

The ECO of 787d131 takes chains out only at the start of a round. Its
own setup repair builds them again on a side branch of the coalescer's
decision, where each rebuffer cell isolates a load of a critical net and
the next rebuffer cell is put behind the last:

=================================  ===================  ===================
figure                             base, 787d131        final, 787d131
=================================  ===================  ===================
round 1 on the repair's estimate   -1.607 ns            -0.936 ns
round 1 after its reroute          -3.862 ns            -6.849 ns
                                   (TNS -1,175.5 ns)    (TNS -488.3 ns)
chains left by round 1             28 cells             40, 29, 11, 9 and
                                                        4 cells
round 2: chains taken out first    28 cells             93 cells
round 2 on the repair's estimate   -1.669 ns            -1.003 ns
round 2 after its reroute          -3.135 ns            -6.869 ns
                                   (TNS -700.3 ns)      (TNS -431.5 ns)
chains left by round 2             28 cells             44 and 11 cells
nets left without a global route   10                   10
router violations after round 2    5                    0
=================================  ===================  ===================

On the repair's estimate the 44 cells of ``rebuffer32952`` to
``rebuffer32991`` stood together beside their driver; legalized and
routed they took 9.9 ns from ``u_store_coalescer/_14757_`` to
``slot_open[17]``. Taking them out in the database with the incremental
route open (trial ``rmtest2``, run13's final ECO database and its
extraction) moved setup to -2.25 ns, and the incremental route ended
without error; ``remove_buffers`` there stops with GRT-0703 (trial
``rmtest``). Since 338af50 each round takes the chains out again after
its setup repair, before the electrical repair. Run13f is the final
revision's ECO of 338af50 on run13's routed database:

=================================  ===================
figure                             final, 338af50
=================================  ===================
round 1 setup rounds               -0.936 ns
chains taken out after them        29, 11, 4, 40 and 9
                                   cells
round 1 on the repair's estimate   -1.282 ns
round 1 after its reroute          -2.206 ns (TNS
                                   -456.5 ns), hold
                                   +0.084 / +0.041 ns
round 2: chains taken out first    none
round 2 setup rounds               -1.056 ns
chains taken out after them        46, 5, 9, 11 and 8
                                   cells
round 2 on the repair's estimate   -1.425 ns
routed nets buffered               11
round 2 after its reroute          -1.887 ns (TNS
                                   -475.2 ns), hold
                                   +0.104 / +0.040 ns
antenna nets and diode rounds      32, 2 rounds, none
                                   left
after the diodes                   -1.890 ns, hold
                                   +0.120 / +0.038 ns
router violations                  0
slew and capacitance pins          9 (SRAM outputs up
                                   to 0.23 pF)
=================================  ===================

The repair builds chains of 40 and more in every round, and taking them out
costs 0.35 to 0.37 ns on its estimate, but the reroute then loses 0.46 to
0.92 ns against 5.9 ns with them left in. The 9 capacitance pins
left are SRAM outputs whose new buffers stood 600 um from their pins: the
step placed each buffer at its driver's origin, which for an SRAM is the
macro's corner, so that the outputs of ``u_data_high`` ran to a buffer at
x 695 um, y 8 to 23 um from pins at x 835 um, y 553 to 659 um. a8c097a
places the buffer at the driver's pin; it has not yet run.

Run13f's sign-off
-----------------

``make signoff-revision VARIANT=final`` in run13f's worktree. The frozen
check's start was run13's base database after its detailed route, since
the base's ECO still ran; the ECO moves no pin and keeps the outline.

====================  ==================================================
check                 run13f, final revision
====================  ==================================================
verdict               SIGNOFF FAIL, 24 passed; failed: routing, LVS,
                      parasitics, record; open: slack, clocks,
                      electrical
routing, LVS,         24 open nets (``map_compare[69]``,
parasitics            ``u_store_coalescer/net32263``, ``_05276_``,
                      ``net32593``, ``g_slot[10].block[10]`` and 19
                      more); no spacing or short
slack                 setup -1.778 ns at slow on 529 endpoints (run11
                      -2.312 ns), hold met; recovery -0.077 ns on 15
                      endpoints (run11 +0.077 ns)
clocks                slew 343.62 ps at typical on 2 pins
                      (``u_remote_load_path/queue_write_index[1]``);
                      port skew passes
electrical            9 capacitance pins at slow, all SRAM outputs
                      (``u_data_high`` B_DOUT[26] 228.9 fF against 64)
antenna, DRC          pass, pass
grid, IR              pass; VDD 0.135%, VSS 0.120%
frozen                pass
power                 65.89 mW
record                fails on setup (better than recorded), power
                      (+2.8%) and excepted endpoints (8,254 against
                      8,256)
own checks            scan shift, four-state reset and layout figures
                      pass; utilization 49.6%
====================  ==================================================

Four of the five open nets that sign-off named are among the ten that the
ECO's second round named as left without a global route ("left to the
detailed router", which routed them only in part); the detailed router
reported no violation, since an unrouted pin is not one. The cause of
``map_compare[69]`` and ``net32263`` was not traced. The recovery miss is
the synchronizer's reset into ``far_arrived[13]``: both ECO rounds read
at least +0.48 ns on their estimate, and the reset-tree step sized no
buffer, so the loss is in the reroute of the reset nets. The worst
clock-slew pin hangs on the register tree's leaf
``clknet_7_38__leaf_clk_regs``, whose ``sg13g2_buf_16`` stands at (526,
997) um and drives four flops at x 347 to 630 um and y 139 to 442 um;
that is a leaf of the tree builder's own, not a clone group, and why its
buffer stands there was not traced.

Run13's base sign-off
---------------------

``make signoff-revision VARIANT=base`` of 787d131 on run13's base, whose
second ECO round took the round-1 chain of 28 cells out with
``remove_buffers`` before its incremental route, left 10 nets without a
global route, and built a new chain of 28. Its diode session took 39
antenna nets to 4 and none in two rounds, and left setup at -3.139 ns and
hold at +0.111 / +0.032 ns on the ECO's own extraction.

====================  ==================================================
check                 run13, base
====================  ==================================================
verdict               SIGNOFF FAIL, 22 passed; failed: antenna (the
                      pending row's), LVS, parasitics, record; open:
                      routing, slack, clocks, electrical
DRC, grid, IR, power  pass
record                fails on setup (better than recorded) and
                      excepted endpoints (8,058 against 8,094)
own checks            scan shift, four-state reset and layout figures
                      pass; utilization 48.8%
views                 built; the read-back fails, since the SPEF of
                      each corner leaves the 18 open nets out
routing               18 open nets (``map_compare[27]``, ``net30991``,
                      ``net30489``, ``u_store_coalescer/net33283``,
                      ``net33293`` and 13 more); no spacing or short, so
                      the keep-out's strip holds (run11: 1 spacing)
LVS, parasitics       18 open nets each
slack                 setup -2.98 ns at slow on 540 endpoints (run11
                      -3.258 ns); recovery -0.660 ns on 205 endpoints
                      (run11 met)
clocks                slew 296.18 ps at typical on 5 pins
                      (``u_remote_load_path/allocated_error``); port
                      skew passes
electrical            10 slew pins (worst 3.603 ns against 2.507) and 5
                      capacitance pins at slow (``entry[31]`` 543.7 fF
                      against 300, ``u_data_high`` B_DOUT[30] 200.7 fF
                      against 64)
antenna               no net over the ratio; the check fails only
                      because the pending row for the base's antenna
                      nets finds nothing to hold
====================  ==================================================

The base's antenna row is taken out of ``signoff/pending`` and its
routing row now names the open nets. The opens come with the same conditions as run13f's (a chain taken out
in the round, and nets left without a global route); they were not
traced one by one. The recovery miss is far larger than run11's, and its
paths were not traced.

Changes after run13 that no run has made
----------------------------------------

- a8c097a: the buffer for a routed net over its limits goes to its
  driver's pin, so that an SRAM output's buffer stands beside the macro's
  pin edge, not at its corner.
- 2491f87: a changed net that the incremental route leaves without any
  guide gets its pins' box as guide, over an SRAM too.
- 5b1e639: the input net of every rebuffer chain taken out gets the box as
  well.

The next run is the ECO stage of the head on run13's routed databases
(both revisions), then ``make signoff`` from a clean checkout.
