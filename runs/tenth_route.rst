Tenth route pass (run14)
========================

Run14 is both revisions of ``make signoff-revision`` from one clean
checkout with an empty build folder, 7 threads each, the base first as
``make signoff`` orders them, then ``make views`` for each. Changes went in
before the stages that read them, each judged first on run13's databases:
the tree stage moves tree buffers that stand away from their sinks, the
ECO sizes the reset tree on the extracted parasitics before anything is
touched, the nets that the ECO's last reroute takes over a slew or
capacitance limit are buffered in the diode session, and the ECO runs one
round by default. Trial t14 ran the ECO of 04741d8 (box guides for nets
without a global route and for the input nets of rebuffer chains, the
routed-miss buffer at the driver's pin) on run13's routed databases. The
base's RTL is the frozen f9580ce throughout.

Commits and restarts
--------------------

============================  ==============================================
time (UTC, 2026-12-26)        what
============================  ==============================================
14:58                         clean checkout of 04741d8, empty build; trial
                              t14 started on run13's routed databases (4
                              threads each)
15:01, 15:02, 15:06           worktree moved to c48c0e1, 4802713 (both
                              ``flow/cts.tcl`` only: tree buffers moved to
                              their sinks) and f939240 (``flow/eco.tcl``
                              only: the reset-tree step first), all during
                              the placement stage
15:58                         make stopped during the detailed route, the
                              two route sessions left to finish: a running
                              make keeps the recipes that it read at its
                              start, and ``flow/backend.mk`` was to change
                              (one ECO round by default)
17:27, 17:30                  make started again at 5fbf2f8 for the final
                              revision and, once its route session had
                              ended, for the base
17:32                         both ECO sessions stopped at their first
                              ``obstruct_macros``: the new
                              ``flow/routed_misses.tcl`` defined a
                              ``pin_box`` of its own, which overrode the
                              macro procedure of that name; 7f01d62 renames
                              it
17:53                         make started again at 7f01d62; the final
                              revision's ECO stopped with GRT-0703 in its
                              second setup round (the resizer's buffer
                              removal under the open incremental route),
                              and the base's was stopped by hand
18:01                         make started again at 8b5d605 (the ECO's
                              repair without buffer removal)
18:05                         worktree moved to 4a11a89 during the ECO
                              rounds, before the diode session
                              (``flow/eco_antenna.tcl`` only: nets left
                              without a wire counted, not routed again);
                              the ECO's input stamp holds 8b5d605's copy
                              of that file
============================  ==============================================

Every stage's inputs at the time it ran equal 4a11a89's in content, but
for the ECO's input stamp, which was written at 8b5d605. A later ``make``
in that build therefore made the ECO stage again, and removed its database
first:

============================  ==============================================
time (UTC, 2026-12-26)        what
============================  ==============================================
19:02                         the final revision's ``make
                              signoff-revision``, started after the base's
                              GDS, made its ECO stage again (the same
                              inputs as its first ECO, at 7 threads)
19:45                         a ``make views VARIANT=base`` started by hand
                              after the base's sign-off removed the base's
                              ECO database before it was stopped; the
                              base's own layout-figures check, which ran
                              next, failed for want of it; ``make eco
                              VARIANT=base`` started to make the stage
                              again with the same inputs
============================  ==============================================

The base's sign-off below read the ECO database of its first ECO stage.
The remade stages gave the same timing figures after their reroutes
(base -3.129 ns, TNS -899.41 ns, hold -0.044 ns; final revision as
below), but the base's rerouted 1,978 nets against 1,976 and gave 312
nets their box against 303, and its diode session found 43 antenna nets
against 42, took 5 rounds and left one (the first: 2 rounds, none left),
ending at -3.421 ns against -3.138 ns; so the base's remade database is
not the one that its sign-off read. The base's layout-figures check, run
again on the remade database, passed (utilization by the plan's
definition 48.8%, port registers within 413 ps of their mean at slow). Its setup repair runs in rounds bounded by
``ECO_SETUP_SECONDS`` of wall time, which the machine's load can change;
here the rounds ended on their gain rule in both.

Tree buffers away from their sinks
----------------------------------

Run13f's sign-off read a clock-pin slew of 343.62 ps at typical (at most
150) on the register tree's leaf ``clknet_7_38__leaf_clk_regs``: its
``sg13g2_buf_16`` stood at (533, 1000) um and drove four sinks at x 356 to
633 and y 142 to 444 um, 959 um from the farthest. A probe of run13's
final tree database found many such leaves at x 533 to 536 um, the edge of
an SRAM column: the tree builder's branch points fall on macros, and
legalization puts the buffers on the macro's edge. The register tree's
sinks are few and far apart, mostly clock gates. Run13's base sign-off
(296.18 ps) had the same cause: ``clknet_7_37__leaf_clk_regs``'s buffer
at (557, 903) um, its sinks at y 419 to 899 um.

The tree stage now moves every tree buffer of level 2 or deeper that lies
more than 50 um outside the central half of its sinks' box into that
half, deepest first. On run13's final tree database, legalized and
estimated from placement at slow: the worst clock-pin slew went from
0.401 ns to 0.241 ns with a rule of "outside the box" (120 buffers moved),
and to 0.164 ns with the central half (192 moved). Run14's tree stage
moved 210 buffers in the base and 193 in the final revision, and the
farthest sink of any clock net went from 907 um (run13's base) and
1,102 um (run13's final revision) to 672 and 599 um.

Reset tree on the extracted parasitics
--------------------------------------

Run13's base missed recovery by 0.660 ns at sign-off on 205 endpoints.
The path: the synchronizer's mux, an ``sg13g2_buf_4`` driving 0.64 pF
across 900 um, then six ``sg13g2_buf_1``. The ECO's reset-tree step had
read +0.322 ns there in its second round, after the setup repair; the
same database read -0.769 ns in a session that read its extraction and
touched nothing. The electrical repair before the step touches the reset
nets, which are then estimated from placement. The step now runs before
any repair, on the extracted parasitics: on that database (trial
resettest) it sized up 94 buffers and read +0.164 ns. In run14's ECO it
read -0.320 ns (base) and -0.365 ns (final revision) at the start, sized
up 23 and 68 buffers, and read +0.267 and +0.272 ns.

Routed nets over their limits after the last round
--------------------------------------------------

Each ECO round buffers the nets over a slew or capacitance limit on the
extraction it starts from; those that its own reroute takes over a limit
stay there. Run13's base ended with ``u_block_engine/entry[31]`` at
0.54 pF against 0.30, SRAM outputs over their 64 fF and 10 slew pins, all
made by its second round. The diode session now buffers such nets first,
on the last round's extraction, legalizes the buffers alone (50, 150,
then 300 um of reach) and routes their nets before the diodes. Trials on
run13's base ECO database (3 or 4 threads each, ``anttest``):

====================================  ======================================
variant                               result
====================================  ======================================
legalized within 50 um                3 of 6 buffers found no site; taken
                                      out again
both nets of each buffer given their  one buffer's output net over an SRAM
pins' box                             column still in 34 shorts after 10
                                      iterations; stopped
the net over an SRAM keeps the old    routed to no violation; 4 flops' D
net's global route, joined by the     pins still at 2.58 ns of slew against
other net's box                       2.51 (their driver within its limits)
a net whose loads alone miss gets     the joining box taken from the longer
its buffer among those loads          net: 113 shorts after 12 iterations;
                                      stopped
the shorter net by its box gets that  routed to no violation in 8
box, the longer keeps the old route   iterations; no slew or capacitance
where its box reaches over an SRAM    pin left; setup -3.124 ns at slow
                                      (-3.139 before)
====================================  ======================================

The last variant is the committed one (5fbf2f8). OpenROAD's own report
still lists three fanout pins after it (one a clock-gate clone's leaf, 9
against 8), which sign-off did not fail on run13's base.

Nets left without a wire
------------------------

Trial t14's ECO rounds and their sign-off checks (``signoff run --only``
with its own ``--out``):

==================  ===============  =================  ==================
                    base             final revision     sign-off check
==================  ===============  =================  ==================
round 1, after the  -4.753 ns        -2.811 ns          final revision:
reroute (slow                                           routing and
setup)                                                  parasitics pass
round 2, after the  -3.239 ns        -2.666 ns          final revision,
reroute                                                 after its diodes:
                                                        11 nets open
                                                        (parasitics);
                                                        electrical passes
==================  ===============  =================  ==================

All 11 open nets of the second round were nets that the first round had
routed within their pins' box; the round takes those box guides off once
the nets are routed, because left in the database they stopped a later
detailed route (run11's final revision). A later detailed route that rips
such a net up to make room has no guide to lay it again, and leaves it
without a wire. The nets that the second round itself left without a
global route (9) were given their box and routed. So the open nets of
run13's and run13f's sign-offs (18 and 24) have this cause, apart from the
ten that 2491f87 mended.

A diode session that gave such nets their boxes and routed again held the
router's third iteration for over 20 minutes at 15 GB on run13's base (18
nets) and was stopped. The diode session now counts the nets left without
a wire and lists them in ``unwired.txt``. With one ECO round the only
detailed route after the round's own is the diode session's.

Run14's ECO
-----------

One round, then the diode session (figures at slow and fast on the
stage's own extraction, as ``eco/timing.txt`` gives them; the final
revision's from its first ECO stage):

=====================================  ======================  ======================
                                       base                    final revision
=====================================  ======================  ======================
routed, before the ECO                 -4.214 ns, hold -0.107  -3.024 ns, hold -0.015
reset tree (recovery at slow)          -0.320 to +0.267 ns,    -0.365 to +0.272 ns,
                                       23 buffers              68 buffers
after the repair (estimate)            -1.905 ns               -1.913 ns
after the reroute (extracted)          -3.129 ns, hold -0.044  -4.263 ns, hold +0.005
rebuffer chains taken out              none                    2 (4 and 8 cells)
routed-miss buffers after the round    12 (12 along the old    12 (7 along the old
                                       route)                  route)
antenna nets, diode rounds             42, 2 rounds to none    27, 2 rounds to none
nets left without a wire               1                       1
after the diodes                       -3.138 ns, hold -0.073  -2.301 ns, hold +0.002
=====================================  ======================  ======================

The reroute lost 1.2 and 2.4 ns against the repair's estimate; in the
final revision the routed-miss buffers won back 2 ns of it. Each revision
had one net left without a wire, a net that the round had given its pins'
box (``u_store_coalescer/data_write_row[1]`` in the base,
``u_request_mapper/net32330`` in the final revision).

Run14's base sign-off
---------------------

``make signoff-revision VARIANT=base`` (the whole ``signoff run``, then
the project's own checks):

====================  ==================================================
check                 run14, base
====================  ==================================================
verdict               SIGNOFF FAIL, 23 passed; failed: LVS, parasitics,
                      record; open: routing, slack, clocks, electrical
routing               no router violation, no spacing or short; one open
                      net, ``u_store_coalescer/data_write_row[1]``
LVS, parasitics       the same net (in 4 pieces; no parasitics)
slack                 setup -3.004 ns at slow on 550 endpoints (run11
                      -3.258 ns, run13 -2.98 ns), +0.919 ns at typical;
                      hold met but on the open net (-0.026 ns at slow,
                      into an SRAM's A_ADDR[1]); recovery and removal met
clocks                slew 262.58 ps at typical on 2 pins
                      (``u_remote_load_path/allocated_error``, leaf
                      ``clknet_7_37__leaf_clk_regs``, sinks over y 419 to
                      899 um); port skew passes in both modes
electrical            1 slew pin at slow and typical (ANTENNA_240/A,
                      3.06 ns against 2.51), 1 capacitance pin in shift
                      (fanout34232, 604.8 fF against 600)
antenna, DRC          pass (no antenna net), pass (0 violations)
grid, IR              pass; 0.167%
power                 65.07 mW
record                fails on setup (-3.004 ns, recorded -3.258) and
                      excepted endpoints (8,060, recorded 8,094)
own checks            scan shift and four-state reset pass; layout
                      figures failed (the ECO database had been removed,
                      above), and passed on the remade database
====================  ==================================================

The clock-pin slew miss moved from run13's 5 pins to 2: the leaf's buffer
now stands at (528, 790) um among its sinks, which spread over 480 um in
y, one of them a tree-builder load cell. The slew pin is a diode that the
diode session put on a long net after that net's routed-miss step; the
capacitance pin is a buffer that only the shift mode's constants leave
loaded.

Run14's final-revision sign-off
-------------------------------

``make signoff-revision VARIANT=final`` after its ECO stage was made again
(same figures as its first). Its sign-off run was held at its start
(SIGSTOP from 20:12 to 21:34) until the base's remade ECO database had
been written, since the ``frozen`` check starts from it.

====================  ==================================================
check                 run14, final revision
====================  ==================================================
verdict               SIGNOFF FAIL, 24 passed; failed: routing, LVS,
                      parasitics, clocks, record; open: slack,
                      electrical
routing, LVS,         one open net, ``u_request_mapper/net32330`` (in 3
parasitics            pieces); no router violation, no spacing or short
slack                 setup -2.174 ns at slow on 478 endpoints (run11
                      -2.312 ns), +1.141 ns at typical; hold (+0.038 ns
                      worst), recovery and removal met
clocks                every clock check passes (worst clock-pin slew
                      94.96 ps at typical; run11 221.15 ps); the check
                      fails only on its pending row, which no longer
                      had anything to hold, and the row is taken out
electrical            1 capacitance pin at every corner, a node-map SRAM's
                      A_DOUT[6] at 90.94 fF against 64 at slow
frozen                pass (pins, pin order and outline equal the
                      base's)
antenna, DRC          pass, pass (0 violations)
IR                    0.136%
power                 65.50 mW
record                fails on power (65.50 mW, recorded 64.12) and
                      excepted endpoints (8,254, recorded 8,256)
====================  ==================================================

The final revision's own checks then passed: scan shift, four-state
reset and layout figures (utilization by the plan's definition 49.6%).
Both revisions' hand-off views had not ended when this was written.

Trial unw1
----------

The open net given its pins' box and one detailed route of the whole
design in a session of its own (4 threads, at most 20 iterations). On a
copy of run14's base ECO database (box 170 x 454 um, over no SRAM) it was
stopped without a result when that database was removed (above). On the
final revision's ECO database (``u_request_mapper/net32330``, box 27 x
387 um) the route ended with no violation and the net wired; run14's own
databases were not changed.

Next
----

- A net routed within its pins' box needs a guide that a later detailed
  route can use: the box kept as a guide after it is routed, or the
  net's own routed shapes written as its guides, or every net without a
  wire routed in a session of its own after the diodes, as trial unw1
  did for one net (18 such nets given their boxes in the diode session
  itself held the router at 15 GB).
- A hold repair on the diode session's extraction, as a scripted step.
- Leaves whose sinks spread over 400 um split into two buffers.
