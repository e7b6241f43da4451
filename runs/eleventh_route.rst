Eleventh route pass (run15)
===========================

Run15 is both revisions of ``make signoff-revision`` from one clean
checkout of 83a2a40 with an empty build folder, 7 threads each, the base
first as ``make signoff`` orders them, then ``make views`` for each. It
brings two changes, each tried first on run14's databases:

- the tree stage copies a leaf buffer whose sinks spread over 400 um, one
  copy on the same input for each part of its sinks cut at their widest
  gaps (``flow/cts.tcl``, LEAVES OVER 400 UM); run14's base read 262.58 ps
  of clock-pin slew at typical on a leaf whose sinks spread over 480 um,
  one of them west of the remote-load buffer column;
- the ECO's diode session runs in up to ``ECO_PASSES`` (3) passes
  (``flow/eco_antenna.tcl``, ``flow/backend.mk``); after the first, each
  pass buffers the nets that the pass before left over a slew or
  capacitance limit in either mode (the shift check now writes the shift
  mode's violators, ``shift_electrical.txt``), routes every net left
  without a wire within its pins' box, places diodes where needed, and is
  followed by the shift check. A pass with nothing to mend writes nothing
  and ends the passes.

The base's RTL is the frozen f9580ce throughout. 09b9af4 (README and
specification only) followed the checkout; no stage of run15 reads those
files.

Trials on run14's databases
---------------------------

Leaf split (the tree stage of 83a2a40 on run14's placement inputs, 4
threads each, stopped after the tree was built, since the placement that it
made again at 4 threads is not run14's): 10 leaves split in the base and 4
in the final revision, each with one copy; no leaf was left whole for its
parent's fanout. Run15's own tree stage split the same counts.

Mend pass (trial m14: the shift check and pass 2 of 83a2a40 on copies of
run14's ECO databases, 4 threads each):

====================  ==========================  ==========================
item                  base (the remade ECO        final revision
                      database)
====================  ==========================  ==========================
nets over a limit     none in either mode         1 (a node-map SRAM's
at the pass's start                               A_DOUT[6], 90.94 fF
                                                  against 64 at slow)
buffers               none                        1, placed 155.8 um from
                                                  the pin (no site within
                                                  50 um); routed along the
                                                  old net's global route
nets without a wire   1 (``u_count_table/         1 (``u_request_mapper/
                      u_completion.capture_       net32330``), wired
                      data[5]``), wired
antenna nets          1 at the start, none after  none
                      one diode round
router violations     0                           0
after the pass        -3.421 ns setup at slow,    -2.301 ns at slow; the
                      unchanged; the ECO's        flow's report lists no
                      report lists no slew or     slew or capacitance pin
                      capacitance pin
====================  ==========================  ==========================

The base's remade ECO database also holds a shift-mode hold miss of
-0.019 ns at slow on a scan path between two coalescer slots
(``g_slot[2].block[11]`` to ``g_slot[0].block[16]``, SCD, 0.65 ns of clock
skew) from before the pass; no pass repairs shift hold, so such a miss
would stay.

Shift hold at scan inputs (trial m14h: the shift check and pass 3 of
the diode session of aea58eb on a copy of trial m14's base result): the shift
check listed one hold miss, the scan input above; pass 3 put one
``sg13g2_dlygate4sd1_1`` at it and routed it with no violation and no net
left without a wire; shift hold went from -0.019 to +0.059 ns at slow and
from -0.002 to +0.023 ns at fast, and setup at slow stayed -3.421 ns.
This change went into run15 before its ECO stage (below).

Run15: commits and holds
------------------------

============================  ==============================================
time (UTC)                    what
============================  ==============================================
2026-12-26 22:41              clean checkout of 83a2a40, empty build; both
                              revisions started (``run15.sh``: the base's
                              ``make signoff-revision``, the final
                              revision's ``make gds``, then its
                              ``make signoff-revision`` once the base's GDS
                              exists, then ``make views`` for each)
2026-12-27 00:28              worktree moved to aea58eb during the route
                              stage, before either ECO stage started
                              (``flow/eco_antenna.tcl`` and
                              ``flow/eco_shift.tcl``: shift hold delay cells
                              at scan inputs; README, specification and
                              records); ``flow/backend.mk`` unchanged, so
                              the running makes' recipes are the commit's
02:21                         the final revision's shell stopped (SIGSTOP)
                              after its GDS (01:58), before its sign-off
03:31                         the base's make stopped at its GDS stage,
                              after its ECO
03:36                         worktree moved to e7727f5 (``signoff/pending``
                              and records only: the rows that run15's ECO
                              reports showed closed taken out), both
                              continued; the sign-off runs start here, and
                              ``signoff run --only placement,routing,power,
                              slack,constrained,exceptions --record`` for
                              each revision beside them, with its own
                              ``--out``
============================  ==============================================

Every stage's inputs at the time it ran equal e7727f5's in content.

Run15: stages
-------------

======================  ========================  ========================
stage                   base                      final revision
======================  ========================  ========================
tree                    -1.923 ns at slow; 10     -1.583 ns; 4 leaves
                        leaves split (run14       split (run14 -1.232)
                        -1.740)
global route            no overflow; -2.343 ns    no overflow; -1.028 ns
detailed route          0 violations; extracted   0 violations; -2.292 ns
                        -4.518 ns (run14 -4.214)  (run14 -3.024)
ECO round               -0.975 ns after its       -1.617 ns after its
                        repair, -3.054 ns after   repair, -2.188 ns after
                        its reroute; 2,807 nets   its reroute; 1,358 nets
                        rerouted, 360 given their rerouted, 58 given
                        box                       their box
diode pass 1            7 routed-miss buffers;    3 routed-miss buffers;
                        57 antenna nets to 0 in   30 antenna nets to 0 in
                        3 rounds; 6 nets left     2 rounds; no net
                        without a wire            without a wire
diode pass 2            the 6 nets routed within  nothing to mend
                        their boxes (all wired),
                        4 buffers and delay cells
                        (2 at scan inputs), 0
                        violations
diode pass 3            nothing to mend           not run
after the ECO           -3.065 ns at slow; hold   -2.176 ns at slow; hold
                        -0.009 ns at fast on two  +0.036 ns at fast
                        router output ports
                        (rt_inj_flit[60], [16])
                        and one coalescer flop
======================  ========================  ========================

Before its sign-off, the base's clock-pin slew at typical was estimated on
the routed database with the flow's slow extraction (capacitance 12% up)
and the typical libraries: 148 ps at worst, on 2 pins (the same estimate
read 304 ps on run14's base, where sign-off read 262.58 ps); the final
revision had no pin over 120 ps.

Run15's sign-off
----------------

Both revisions' whole sign-off runs started at 03:36 from the worktree at
e7727f5, side by side, with the ``--record`` runs beside them (which
ended first, so that both runs' ``record`` check compared with the
figures written from the same databases). The worktree moved to b4c86ef
and dc8c2e0 (``signoff/pending`` only: the base's clocks row) while both
runs were in their DRC and LVS checks; the base's clocks check had already
failed without a pending row, so its sign-off run was made again at
dc8c2e0 (``make signoff-run VARIANT=base``; the first run's report is kept
beside it).

====================  ==========================  ==========================
check                 base (first run)            final revision
====================  ==========================  ==========================
verdict               SIGNOFF FAIL, 28 passed;    SIGNOFF OPEN, 30 passed;
                      failed: clocks; open:       open: slack
                      slack
routing               pass: 0 violations, 0 of    pass
                      50,678 signal nets open
LVS, DRC, antenna     pass, pass, pass            pass, pass, pass
slack                 setup -2.928 ns at slow on  setup -2.031 ns at slow on
                      562 endpoints (run14        549 endpoints (run14
                      -3.004); hold -0.038 ns at  -2.174); hold +0.063 ns;
                      fast on one input path      recovery and removal met
                      (``pb_req_valid`` to a
                      node-map read flop), both
                      modes; recovery and
                      removal met
clocks                slew 160.29 ps at typical   pass: slew 107.89 ps, port
                      on 2 pins; port skew        skew 0.343 ns at slow
                      0.892 ns at slow and 0.568
                      at typical on 10 node-map
                      port registers (run14
                      0.381)
electrical            pass (run14: 2 pins)        pass (run14: 1 pin)
frozen                not applicable              pass
IR                    0.115% VDD, 0.164% VSS      0.096% VDD, 0.130% VSS
power                 65.37 mW                    65.57 mW
record                pass                        pass
own checks            scan shift, four-state      scan shift, four-state
                      reset and layout figures    reset and layout figures
                      pass (utilization 48.8%)    pass (49.6%)
views                 ``make views``: every view  the same
                      read back (``check.txt``)
====================  ==========================  ==========================

The port skew that passed in run14 fails in run15's base. The latest port
register, ``u_request_mapper/g_node_map[0].u_node_map.addr[5]``, takes its
clock 3.22 ns after the clock port at slow on run14's database and
3.75 ns on run15's (the flow's extraction). Along its path
``clknet_6_18_0_clk_regs`` carries 0.39 pF against 0.11 (the extra load
is the copy of ``clkbuf_7_37__f_clk_regs``, 370 um away, which drives
only the tree builder's dummy load ``clkload17``) and
``clknet_3_2_0_clk_regs`` 0.19 pF against 0.11. The split treats a buffer
whose loads are tree buffers and a dummy load as a leaf (the dummy load's
name matches no tree-buffer pattern), cuts a dummy load off into a part of
its own, and puts every copy on its parent's net without counting the
parent's wire. Of the 10 copies in the base, 8 drive only tree buffers or
dummy loads (2 of them a dummy load alone); 2 drive a clock gate.

The base's clock-pin slew estimate before sign-off (148 ps, above) was
below sign-off's 160.29 ps, where on run14 the same estimate had been
above sign-off's figure; it does not bound sign-off's figure.

The base's second sign-off run (``make signoff-run VARIANT=base`` at
dc8c2e0, 04:23 to 05:00) ended SIGNOFF OPEN with 28 checks passed, open:
slack and clocks (both on their pending rows); its setup, hold, power,
clock-slew, port-skew and wire-length figures equal the first run's.

Trial t15
---------

The tree stage of run15's base made again on its placement (7 threads,
worktree ``/work/t15``, not committed) with two changes to
``flow/cts.tcl``: the box of BUFFERS AWAY FROM THEIR SINKS leaves out the
tree builder's dummy loads (``clkload*``), and LEAVES OVER 400 UM groups
only the sinks that are neither tree buffers nor dummy loads, which stay
with the original buffer (``runs/t15_cts.patch``, against 2307c91). It
split 2 leaves (run15 10), both clock-gate leaves; ``clkbuf_7_37__f_clk_regs``
kept its four loads and moved to (545, 567) um among its three other
sinks (run14 (528, 790), where the dummy load at y 899 held it), and its
parent ``clkbuf_6_18_0_clk_regs`` drives two loads as in run14. The stage
ended at -2.206 ns setup at slow and -0.339 ns hold (run15's tree stage
-1.923 and -0.135, run14's -1.740 and -0.040). On the tree stage's
placement estimate the latest node-map port register's clock arrives at
2.907 ns (run15 2.915, run14 2.845) and ``allocated_error``'s clock-pin
slew is 84 ps (run15 60, run14 124); that estimate did not show run15's
routed 0.53 ns, so the trial is not judged by it. It was not routed, and
the patch is not in the flow.

Next
----

- Leaf split: only buffers that drive registers or clock gates, dummy
  loads kept with the original buffer, and the parent's added wire and
  load judged before a copy is made (or the copy hung one level lower).
- A functional hold step after the diodes, on the pass's extraction, for
  endpoints with setup room (the base's one input path at fast).
- Setup at slow stays the coalescer's one-cycle decision (five attempts
  in the pending row).
