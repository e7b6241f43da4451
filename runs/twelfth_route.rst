Twelfth route pass (run16)
==========================

Run16 is both revisions from one clean checkout of cc2090d with an empty
build folder, 7 threads each, the base first as ``make signoff`` orders
them, then ``make views`` for each. Its worktree moved to d473107 and
03cba4e during the route stage, before either ECO stage started (below).
It brings these changes:

- the tree stage splits no leaf (cc2090d): its code is run14's again.
  Run15's copies on the parents' nets loaded them and put the node-map
  port registers 0.53 ns late (port skew 0.892 ns at slow against run14's
  0.381; :doc:`eleventh_route`);
- CLOCK LEAVES (``flow/clock_leaves.tcl``, d473107): the ECO's first round,
  before any repair, moves each tree buffer that drives a clock pin over
  ``ECO_CLOCK_SLEW`` (0.16 ns at slow on the extraction) to the central
  half of its sinks' box, with the tree builder's dummy loads beside it,
  legalizes them alone and reroutes their nets with the round's other
  changed nets. Sign-off's 150 ps at typical was 0.19 ns at slow on run14's
  and run15's bases (262.58 ps against 0.338 ns, 160.29 against 0.201);
- a functional hold step in the diode session's later passes (d473107,
  03cba4e): each endpoint with less than ``ECO_PASS_HOLD_MARGIN`` (0.02 ns)
  of functional hold slack at slow or fast gets a delay cell at its pin,
  where setup at slow has ``ECO_PASS_SETUP_ROOM`` (0.6 ns) to spare and
  keeps 0.1 ns after the cell; each endpoint and what was done is listed in
  ``pass_hold_N.txt``;
- every ECO session reads the SPEF before the SDC and again after it
  (d473107), as sign-off reads its extraction before the SDC. The port
  budgets count from the register nearest the mean clock arrival
  (``at_mean_arrival``), which is chosen as the SDC is read; read before
  the SPEF, it was chosen on clock nets without wires.

The base's RTL is the frozen f9580ce throughout.

SDC before SPEF
---------------

The same database, run15's base after its diode passes, read both ways
with the flow's extraction (03cba4e's ``flow/eco_shift.tcl`` for the shift
mode, trial e16c; a session of its own for the functional mode):

=============================  =====================  =====================
figure                         SDC first (run15's     SPEF first
                               own reports)
=============================  =====================  =====================
shift hold at fast             -0.009 ns              -0.075 ns
shift setup at slow            18.727 ns              19.420 ns
functional hold at fast,       not listed under       -0.075 ns
pb_req_valid to the node-map   0.02 ns
read flop's D pin
worst functional hold at       -0.009 ns at the       the read flop's path
fast                           router output ports    above
                               ``rt_inj_flit[60]``
                               and ``[16]``
=============================  =====================  =====================

Sign-off read -0.038 ns at fast on the read flop's path in both modes, and
no miss at the router ports: the flow's view with the SPEF first names the
endpoint that sign-off names.

Trials
------

Clock leaves (the first ECO round of d473107 on run14's base routed
database, trial e16a, 2 threads): clock pins over 0.16 ns of slew at slow
were the two that sign-off had read at 262.58 ps, ``allocated_error``
(0.325 ns) and node-map 0's ``addr[0]`` (0.306 ns), both on
``clkbuf_7_37__f_clk_regs``. The step moved it 226 um, from (535, 792) to
the central half's nearest point (535, 566) um, and its dummy load
``clkload17`` beside it (a session that ran the step alone on the same
database legalized the buffer at (573, 612) um); the round rerouted 1,991 nets,
20 of them clock nets. Its repair ended at -1.905 ns at slow before the
reroute. The trial was stopped in its reroute (at 07:36, 23,753
violations after the router's first pass at 2 threads) to free the cores
for run16's ECO stages, which run the same step.

Functional hold step (pass 2 of d473107's diode session on a copy of
run15's base ECO database, trial e16b, 2 threads, the functional step
without scan inputs): 18 endpoints under 0.02 ns at slow or fast, 12 delay
cells (the read flop's D pin at -0.075 ns, nine request-mapper data flops
and two others, each with 1.8 ns or more of setup at slow), 6 scan inputs
left; the pass routed them with 0 violations. After the pass, at fast,
hold went from -0.075 to -0.007 ns in the functional mode, the read flop's
path to +0.033 ns (setup at slow 1.63 ns there), and setup at slow stayed
-3.065 ns. The six scan inputs stood between -0.007 and 0.000 ns at fast
in the functional mode, so 03cba4e takes scan inputs into the step.

A first start of trial e16b, with the SDC read before the SPEF, listed the
router ports and not the read flop, and stopped after its route with
"invalid command name }" at a line that an edit of the script beside it
had moved: OpenROAD reads a script command by command as it runs. Trials
e16a and e16b were then run from a worktree of their own (``/work/t16``,
not committed).

Run16: commits and holds
------------------------

============================  ==============================================
time (UTC)                    what
============================  ==============================================
2026-12-27 05:41              clean checkout of cc2090d, empty build; both
                              revisions started (``run16.sh``, as run15's)
06:31                         both makes stopped (SIGKILL to the makes and
                              their shells) in the route stage, both route
                              sessions left to finish; worktree moved to
                              d473107 (ECO files, README, specification;
                              ``flow/route.tcl``, ``flow/corners.tcl``,
                              ``flow/slew.tcl`` and the SDC unchanged)
06:42                         ``run16c.sh`` takes over before either make
                              started again: each revision's ``make gds``
                              once its route session ends, then a
                              pre-check ``signoff run --only
                              slack,clocks,electrical`` with its own
                              ``--out``, then the whole sign-off once
                              ``signoff/pending`` is set from it
07:03                         worktree moved to 03cba4e (the functional
                              hold step takes scan inputs; README)
08:03, 08:09                  the final revision's and the base's route
                              sessions ended; their makes started again at
                              03cba4e with the ECO stage
============================  ==============================================

The tree stages ran with the CI run of d473107 (06:08 to 06:30) and
trials e16a and e16b beside them. The tree stage's setup rounds are
bounded by 900 s of wall time: the base passed the bound after two rounds
where run14's ran a third, and ended at -1.769 ns against run14's -1.740
on the same placement; the final revision's first round outlasted the
bound in both runs, and its tree, global route and routed figures repeat
run14's exactly.

============================  ==============================================
time (UTC)                    what
============================  ==============================================
09:21                         the final revision's ECO and GDS done; its
                              pre-check (slack, clocks, electrical)
10:16                         worktree moved to 2e15157
                              (``signoff/pending``: the final revision's
                              rows from its pre-check) during the base's
                              ECO passes; ``run16.go`` made
10:44                         the base's ECO and GDS done; the final
                              revision's whole sign-off starts (it compares
                              with the base's finished ECO database); the
                              base's pre-check, and a pre-check of its
                              antenna and routing checks started by hand
10:48                         the base's whole sign-off starts
10:55                         worktree moved to 649015b
                              (``signoff/pending``: the base's rows from
                              its pre-checks) while both sign-off runs ran
10:58                         the base's first whole run stopped by hand
                              (its antenna check had failed before its row
                              was pending); ``make signoff-revision``
                              started again
11:14 to 11:27                ``--record`` runs (slack, routing, power for
                              the base; slack, then exceptions and
                              constrained, for the final revision;
                              exceptions and constrained for the base),
                              each with its own ``--out``
11:15                         the final revision's first whole run ended
                              (SIGNOFF FAIL on record only)
11:17                         ``make views`` for both revisions
11:24                         the final revision's second whole run
                              (``make signoff-run``)
11:27                         the base's second whole run ended (SIGNOFF
                              FAIL on record only)
11:28                         the base's third whole run (``make
                              signoff-run``)
12:02, 12:03                  both ended SIGNOFF OPEN
============================  ==============================================

Run16: stages
-------------

======================  ========================  ========================
stage                   base                      final revision
======================  ========================  ========================
tree                    -1.769 ns at slow (run14  -1.232 ns (run14's
                        -1.740 on the same        figures exactly)
                        placement; one setup
                        round fewer, above)
global route            overflow of 1 track;      no overflow; -1.088 ns
                        -3.428 ns (run14 -2.248)  (as run14)
detailed route          0 violations; extracted   0 violations; -3.024 ns
                        -4.899 ns (run14 -4.214,  (as run14)
                        run15 -4.518)
clock leaves            clkbuf_7_37__f_clk_regs   no clock pin over
                        (``allocated_error``      0.16 ns
                        0.321 ns, node-map 0's
                        ``addr[0]`` 0.308 ns)
                        moved 226 um with its
                        dummy load; one gated
                        leaf at 0.161 ns left,
                        already among its sinks
ECO round               -1.879 ns after its       -1.913 ns after its
                        repair, -4.204 ns after   repair, -4.258 ns after
                        its reroute; 2,446 nets   its reroute; 1,378 nets
                        rerouted (20 clock)       rerouted (19 clock)
diode pass 1            13 routed-miss buffers;   12 routed-miss buffers;
                        43 antenna nets to 2 in   28 antenna nets to 0 in
                        5 rounds; 2 nets left     2 rounds; 1 net left
                        without a wire; -3.578    without a wire; -2.315
                        ns, hold -0.248 ns at     ns, hold +0.006 ns at
                        slow (an SRAM address     fast
                        input, A_ADDR[0] of the
                        coalescer's data memory)
diode pass 2            12 delay cells at scan    1 buffer (an SRAM output
                        inputs (shift), 37 at     at 0.09 pF), 3 delay
                        functional endpoints      cells at scan inputs
                        (the SRAM input at        (functional step); the
                        -0.248 ns among them),    net without a wire
                        the 2 nets without a      routed; hold +0.024 ns
                        wire routed; 3 antenna    at fast
                        nets to 2 in 5 rounds;
                        hold +0.058 ns at slow,
                        +0.020 at fast
diode pass 3            nothing to mend (the 2    nothing to mend
                        antenna nets are not a
                        pass's cause to run)
after the ECO           -3.578 ns at slow; 0      -2.315 ns at slow; 0
                        router violations; 2      router violations; no
                        antenna nets (reset       antenna net
                        pins, cumulative ratio
                        228.5 and 205.4 against
                        200 on Metal2)
======================  ========================  ========================

After the ECO round's reroute both revisions read a recovery miss at slow
(base -0.74 ns, final -0.47 ns) on reset buffers whose input nets the
reroute had lengthened (the final's ``fanout23956``, an ``sg13g2_buf_4``,
drove 0.75 pF); the first diode pass buffered those nets among its
routed misses, and the final revision's recovery then read +0.72 ns at
slow on the flow's extraction (+0.069 ns at sign-off's pre-check, on the
input ``rst_n`` to the synchronizer).


Run16's sign-off
----------------

Pre-checks (``signoff run --only``, each with its own ``--out``, on the
databases that the whole runs read):

====================  ==========================  ==========================
check                 base                        final revision
====================  ==========================  ==========================
slack                 setup -3.468 ns at slow on  setup -2.189 ns at slow on
                      549 endpoints; recovery     479 endpoints; hold
                      -0.723 ns at slow on 100    +0.059 ns; recovery and
                      reset pins; hold +0.052 ns  removal met
                      at fast (met in both
                      modes); removal met
clocks                clock-pin slew passes       pass: slew 94.91 ps, port
                      (133.82 ps at typical);     skew 0.336 ns at slow
                      port skew 0.659 ns at slow
                      on 9 of 692 port registers
electrical            pass                        1 pin: an SRAM output
                                                  (node map 2, A_DOUT[9])
                                                  at 64.57 fF against 64
antenna               2 nets (Metal2 cumulative   not run
                      ratio 228.51 and 205.40
                      against 200, both at a
                      reset pin)
routing               pass (0 violations, no      not run
                      open net)
====================  ==========================  ==========================

Causes, as traced on the ECO databases with the flow's extraction:

- Base recovery: the reset path from the synchronizer runs through
  ``fanout24834`` (an ``sg13g2_buf_4``) driving 0.63 pF, 1.78 ns to the
  next buffer at slow; the ECO's reroute lengthened the reset nets (the
  flow read -0.74 ns after it), every net stays inside its slew and
  capacitance limits, so no pass buffered it, and the passes have no
  recovery step.
- Base port skew: the latest port register, node map 0's ``addr[5]``,
  takes its clock through ``clknet_6_18_0_clk_regs`` and
  ``clkbuf_7_36__f_clk_regs``. The clock-leaf step moved that net's other
  load, ``clkbuf_7_37__f_clk_regs``, 226 um south to its sinks, and the
  parent net carries the distance (0.23 pF at slow, run14's 0.11), so the
  sibling's subtree comes later. The step weighed the leaf's own sinks and
  not its siblings on the parent net. The base's tree was not run14's
  either (one setup round fewer), and its clock to these registers came at
  3.289 ns against a mean of 2.631.
- Base antennas: two reset nets whose Metal2 ratio stayed over 200 after
  five diode rounds in each of the first two passes; the third pass found
  nothing of its own to mend (antennas alone do not start a pass's work).
- Final revision's electrical miss: the flow's extraction reads the SRAM
  output at 64.95 fF, over its 64 fF limit, but OpenROAD's
  ``report_check_types -max_slew -max_capacitance -violators``, whose
  listing the passes parse, lists no pin on that database; the same
  command with ``-verbose`` and without ``-violators`` shows the pin at
  -0.95 fF of slack. The passes missed it for that reason.

Whole runs. The final revision's first whole run (10:44 to 11:15,
``make signoff-revision``) ended SIGNOFF FAIL with 28 checks passed:
failed: record (its setup figure, -2.189 ns, against run15's recorded
-2.031 ns, and 8,254 excepted endpoints against 8,250; the ``--record``
run of its slack wrote ``runs/signoff.csv`` 17 s after the record check);
open: slack and electrical, both on their rows. Its other checks pass:
routing (0 violations, 0 of 50,731 signal nets open), DRC, LVS, antenna,
frozen (pins, pin order and outline unchanged), clocks, IR (0.092% VDD,
0.135% VSS), power (65.49 mW), and the project's own scan shift,
four-state reset and layout figures (utilization 49.6%). Its report is
kept as ``full-final-first``. The base's first whole run (from 10:48) was
stopped by hand after 11 minutes: its antenna check had failed at 70 s,
before the base's antenna row was in ``signoff/pending``.

``--record`` runs (``--only slack,routing,power`` for the base, ``--only
slack`` and then ``--only exceptions,constrained`` for the final revision,
``--only exceptions,constrained`` for the base; each with its own
``--out``) wrote run16's figures to ``runs/signoff.csv``. The base's
second whole run (``make signoff-revision`` at 649015b, from 10:58) and
the final revision's second (``make signoff-run`` at 649015b, from
11:24) follow.

The base's second whole run (10:58 to 11:27) ended SIGNOFF FAIL with 26
checks passed, failed only on record (8,054 excepted endpoints against
the recorded 8,064: the base's exceptions ``--record`` run wrote 5 s after
the check), open: antenna, slack and clocks; its own checks passed (scan
shift, four-state reset, layout figures with utilization 48.8%). Its
report is kept as ``full-base-second``. Both revisions' sign-off runs
were then made again with ``runs/signoff.csv`` complete:

====================  ==========================  ==========================
check                 base (third run, 11:28 to   final revision (second
                      12:03)                      run, 11:24 to 12:02)
====================  ==========================  ==========================
verdict               SIGNOFF OPEN, 27 passed;    SIGNOFF OPEN, 29 passed;
                      open: antenna, slack,       open: slack, electrical
                      clocks
routing               pass: 0 violations, 0 of    pass: 0 of 50,731 open
                      50,264 signal nets open
DRC, LVS              pass, pass                  pass, pass
antenna               2 nets (open, as the        pass
                      pre-check)
slack                 setup -3.468 ns at slow;    setup -2.189 ns at slow;
                      recovery -0.723 ns; hold    hold +0.059 ns; recovery
                      +0.052 ns                   and removal met
clocks                slew 133.82 ps (pass);      pass: 94.91 ps, 0.336 ns
                      port skew 0.659 ns at slow
electrical            pass                        1 pin, 64.57 fF (open)
frozen                not applicable              pass
IR                    0.109% VDD, 0.171% VSS      0.092% VDD, 0.135% VSS
power                 65.10 mW                    65.49 mW
record                pass                        pass
views                 ``make views`` (11:17 to    the same
                      11:23): every view read
                      back (``check.txt``)
====================  ==========================  ==========================

Both verdicts and all their figures equal the earlier runs' on the same
databases.

Next
----

- Clock leaves: weigh the siblings on the parent net before moving a leaf,
  or mend a leaf's slew where its sinks are (a buffer one level down, or
  the tree builder's dummy load kept out of the leaf's placement, as trial
  t15 did in the tree stage); run16's move fixed the slew (133.82 ps) and
  delayed the sibling subtree of the node-map port registers.
- Setup rounds bounded by a count of rounds, not by wall time, so that a
  run repeats on a loaded machine.
- The passes' electrical misses taken from each check's slack, not from
  the ``-violators`` listing.
- A recovery step in the later passes (the ECO round's reset-tree step on
  the pass's extraction), and a pass started by antenna nets left over.
- Setup at slow stays the coalescer's one-cycle decision (five attempts
  in the pending row).
- ``flow/clock_leaves.tcl`` repeats the nine lines of ``flow/cts.tcl``
  that find the nearest point of the central half of a buffer's sinks'
  box (the ``duplicates`` tool's one pair for this change). Sharing them
  changes the tree stage's inputs, so it waits for a run that makes the
  tree stage again.
