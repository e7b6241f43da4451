First ECO on a routed database (eco1)
=====================================

The ECO stage (``flow/eco_shift.tcl``, ``flow/eco.tcl``) was written and
tried on run5's routed database (:doc:`fourth_route`), copied into a build
folder of its own. That database comes from the floorplan that is being
replaced, with 11,170 router markers and hold at -1.07 ns, so the trial was
to show that the stage runs from end to end and that its hold repair meets
hold on the extracted parasitics before the reroute. It was not expected to
end clean.

Run eco1 is commit c997a19, started as::

  make -o build/base/route/final.odb eco ECO_DROUTE_ITERATIONS=1 ECO_ANTENNA_ROUNDS=0 THREADS=4

``-o`` keeps make from rebuilding the copied route stage. One detailed-route
iteration and no antenna round were passed to bound the run time. The router
ran iterations 0 and 1 at that setting.

Figures
-------

Timing is from the stage's ``timing.txt`` and ``shift_timing.txt``, on
extracted parasitics with 5% derates. The middle column is the state after
the repair, before legalization, with every net that the repair touched
estimated from placement.

=============================  ==================  ==================  ==================
figure                         before (run5)       after the repair    after the reroute
=============================  ==================  ==================  ==================
func setup, slow (WNS / TNS)   -4.396 / -710.19    -0.899 / -106.79    -13.196 / -1,206.78
func hold, slow                -1.068 / -24.79     0.032 / 0.00        -0.159 / -0.79
func setup, fast               1.656 / 0.00        1.605 / 0.00        -0.115 / -0.12
func hold, fast                -0.728 / -54.02     0.030 / 0.00        -0.233 / -5.58
shift hold, slow               -1.068 / -24.79     0.032 / 0.00 (1)    -0.159 / -0.79
shift hold, fast               -0.728 / -54.46     -0.263 / -0.43 (1)  -0.517 / -7.33
router markers                 11,170              not run             13,324
antenna nets (check_antennas)  not read            not run             241
=============================  ==================  ==================  ==================

(1) After the shift session's own repair, before the functional session.

The stage added 961 delay cells (860 of them from the shift session) and
1,070 buffers, resized 522 cells and put 82 more back to their old size for
want of room, removed none, and moved 6 unchanged cells. It rerouted 4,778
nets, none of them clock nets, and no routed cell moved more than 34.7 um.
``make gds`` then streamed ``eco/eco.def`` in 6 s (590 ports).

======================================  ==========
step                                    time
======================================  ==========
shift session: extraction, repair       1 min
ECO session: SPEF, hold, electrical     6 min
and setup repair (setup 303 s)
legalization, incremental global route  1 min
detailed route: pin access              4 min 17 s
detailed route: iterations 0 and 1      17 min 18 s
fill, writing, extraction, reports      1 min
shift check session                     51 s
whole stage                             38 min 17 s
======================================  ==========

The shift check of eco1 stopped with an error after it had written its
figures (a top-level ``return``); it was run again alone on eco1's output
at 5e48db7 and ended cleanly with the same figures.

Findings on the way
-------------------

- ``repair_timing`` switches a routed design to the detailed-routing
  parasitics source, which rebuilds each touched net from global routes. A
  database read from disk holds none, so the repair stopped with RSZ-0074
  (``found route to 1 pins, expected 7``) and GRT-0232. The stage reports
  the design unrouted while it repairs: extracted nets keep their SPEF and
  touched nets are estimated from placement.
- Extraction rewrites the routed wires: on run5's database a DEF written
  after it had 599 RECT patches where the routed one had 97,512. The first
  extraction therefore runs in the shift session, which writes no database,
  and the last one after ``write_db`` as in the route stage.
- One session with both modes (``define_scene`` with ``read_sdc -mode``)
  crashed in ``Sdc::makeClock`` or timed one mode without constraints, so
  each mode has its own session, as after the clock tree.
- The shift mode times the functional paths too, against 40 ns. In trial
  eco-t3 (the working tree before 8d0a405, three router iterations, one
  antenna round, stopped in the second route) its repair added hold cells
  where functional setup was tight and moved functional TNS at slow from
  -710 to -861 ns. It now keeps the difference of the periods (32.86 ns)
  as setup margin, and in eco1 functional TNS moved to -714 ns, while the
  shift session left -0.26 ns (TNS -0.43 ns) of hold at fast.
- In trial eco-t4 (768e5ef, one router iteration) the repairs sized up 361
  flops, the legalizer carried them up to 523 um, and a rerouted
  ``reply_clk`` leaf went from 0.30 to 1.12 ns of wire delay at fast (hold
  -0.88 ns after the route). Flops now keep their size and cells on clock
  nets stay locked.
- Without fillers the densest regions of this placement are 100% used, so
  the legalizer carried new and resized cells up to 600 um. New cells are
  now placed first with their neighbours locked, and resized cells within
  20 um of their place or not at all.

- The leftover-hold step did not act in eco1, since no endpoint was left.
  It was tried alone on run5's database after a hold repair cut short by a
  buffer cap (``-max_buffer_percent 0.3``): three rounds took hold from
  -0.432 to -0.207 ns with 602 delay cells, setup unchanged, and 21
  endpoints barred by setup. That trial also found ``remove_buffers``
  stripping every buffer of the design when handed a list as one argument
  (fixed in 50852cd).

Misses and their causes
-----------------------

- Setup after the reroute is worse than before the ECO (-13.20 ns). The
  worst path runs through ``u_network_interface/_1295_`` (``sg13g2_a22oi_1``),
  which drives a buffer that electrical repair put 382 um away (Manhattan).
  The placement estimate saw a straight wire; the router took the net round
  the macros at 1.06 pF and 9.1 ns. The same detours that the global router
  misses through the macro rows (:doc:`fourth_route`) make every estimate of
  a touched long net optimistic, so the stage's repaired figures do not hold
  after its route on this floorplan.
- Hold after the reroute misses by 0.16 ns at slow and 0.23 ns at fast, on
  scan paths in the send staging that met before the reroute and carry no
  new cell. Between the two DEFs, 28 nets with clock names that the ECO did
  not touch came out of the router with other wires, and 44,529 of 47,506
  nets kept theirs exactly; moved clock wires are the likely cause, which
  was not traced further. No repair follows the final extraction, since
  extraction in the session would spoil the database before any further
  route.
- The router left 13,324 markers after two iterations, and no antenna round
  ran. Trial eco-t3 ended its three iterations at 36,739 markers and
  inserted 412 diodes before it was stopped.
- The setup rounds reached -101.3 ns of TNS in the first round and ended at
  -106.5 ns, since they stop on a small gain and not on a loss.

Not run: sign-off on eco1, a detailed route to its last iteration, and the
antenna rounds to their end.
