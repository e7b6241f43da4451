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
