Fourth route pass (runs 4 to 6)
===============================

This pass looked for the causes of run3's global-route overflow and of the
timing it lost between the clock tree and the route (:doc:`third_route`),
put the fixes it could justify into the flow, and took the base revision
from a clean checkout through ``make signoff`` twice. The RTL is the frozen
f9580ce throughout.

Trials on run3's tree database
------------------------------

Each trial is the global-route stage of b3b017a on run3's tree database
(``build/base/cts/cts.odb`` of :doc:`third_route`), without repair, with one
change. Overflow is in tracks summed over the congested cells; timing is at
the slow corner on the route's parasitics.

====  ================================================  ==========  ============  ===========
try   change                                            overflow    setup (ns)    hold (ns)
====  ================================================  ==========  ============  ===========
3e    none (run3's route)                               3,082       -3.624        -2.878
e2    50 extra iterations, trunk rule off from the      2,753       not read      not read
      start (16 minutes of routing instead of 4)
e3    no layer adjustment on Metal2 and Metal4 in the   5,787       not read      not read
      corridors between macros
e4    trunk rule off, clock arrivals written            3,077       -3.633        -2.920
====  ================================================  ==========  ============  ===========

- 95% of 3e's overflow is on vertical edges inside macro outlines, where the
  router has no vertical capacity: 2,700 of 2,828 cells hold one or two
  wires with a capacity of 0. They are nets between the staging channel and
  the logic north of the receive row, or between the east region and the
  first row of the channel, whose two-dimensional route crosses the macro
  instead of turning in a corridor. More iterations (e2) removed a tenth.
- e3's region adjustment of 0 made the router count more tracks than the
  corridors hold (its resource table read -433% reduction on Metal2 and
  Metal4), so the route overused them and the overflow grew. The command is
  not used.
- e4 wrote every flop's clock arrival at global route beside its arrival on
  the tree's placement parasitics. At the tree the arrivals spread from 2.12
  to 3.50 ns (median 2.70); at global route to 6.88 ns (median 2.87, 99th
  percentile 5.82). All 25 leaf nets that lost most (3.1 to 3.7 ns each) are
  the send-staging slot subtrees. Tracing one slot back at the tree: the
  slot's gate (``sg13g2_slgcp_1``) drives its subtree's root buffer 289 um
  away, 0.47 ns with placement parasitics; the route takes that wire round
  the receive row.

Floorplan and outline
---------------------

Placement trials in the frozen outline (core 2,049.12 x 1,462.86 um) on the
netlist of f9580ce, each with a global route before the tree:

=======  =========================================  ==========  ===========
trial    floorplan                                  overflow    DRT-0418
=======  =========================================  ==========  ===========
grM2     run2's outline and placement (earlier)     1,052       166
pA       frozen outline, fe954e7's floorplan        703         0
pB       pA with a 110 um corridor between the      934         0
         staging pairs instead of 55
=======  =========================================  ==========  ===========

pA placed 880,131 um2 of cells, 48.9% by our definition and 68.9% as
sign-off counts it, with region densities of 52.2% (open), 52.8% (channels)
and 27.1% (memory port). The wider corridor (pB) did not lower the
overflow, so the corridors are not what limits the route, and the
floorplan keeps 55 um.

Three faults of the floorplan were found in run3's reports and fixed
(fe954e7, 0eb14cf):

- **Pin access on mirrored macros.** The SRAMs' signal pins are 0.26 um
  squares on their south edge. Mirrored, they lie at the top of the
  outline, at a height that the rows do not fix; on the node map's lower
  pair no pin met a Metal3 track, and the router reported 166 pins with no
  access on its grid (DRT-0418). A mirrored macro now stands a fraction of a
  track above its row, so that its pins' centres lie on the tracks: 0 such
  pins on pA.
- **NW.b1.** All 188 markers lay on the west side of a macro, where the
  last row stopped 2 um from the outline and left 1.76 um of P-well between
  the cells' N-well and the macro's (the rule asks 1.80). Rows now stop
  3 um beside a macro.
- **TV1.a.** At 8 places where a Metal5 strap ends beside a macro's grid,
  pdngen narrows its TopVia1 array to 1.63 um, which then stands 0.185 um
  off the centre of the rail stack's array at the same crossing; the cuts
  merged into 0.42 x 0.605 um shapes. The grid script removes the rail
  stack's array at such crossings (6 in the frozen outline, none left).

Clock gates
-----------

2735e59 moves each gated subtree's root buffer beside its clock gate, so
that a ``sg13g2_buf_16`` and not the gate drives the long wire. On pA's
placement, with the tree built by the old script (run4's tree) and by the
new one (trial ctsA), the global route before repair read:

============================  ==========  ==========
figure                        run4 tree   ctsA
============================  ==========  ==========
overflow (tracks)             2,480       2,420
setup WNS at slow (ns)        -3.910      -3.127
hold WNS at slow (ns)         -2.360      -0.883
latest flop clock (ns)        6.44        4.47
99th percentile (ns)          4.20        3.96
============================  ==========  ==========

At the tree itself (placement parasitics) the moved roots cost setup:
-0.977 ns against -0.613 ns, with hold met at both corners.

Slew target
-----------

On run5's tree database the worst setup path ended at
``rt_inj_flit[49]``: two ``a22oi_1`` stages into 0.19 and 0.16 pF, 2.46 and
1.79 ns of slew, 4.3 ns of the 7.14 ns cycle. The library allows 2.5 ns on
most cells, so electrical repair left them alone. With the SDC-free setting
``repair_design -slew_margin 60`` (40% of each limit, 1.0 ns for most
cells) on that database, 1,028 nets were repaired (706 cells resized, 537
buffers), 17 pins stayed over 1.0 ns, and setup at slow went from -1.09 to
-0.45 ns. A clock-specific ``set_max_transition -data_path`` was counted by
the timer (4,085 pins over) but not repaired by ``repair_design``, so the
target lives in the flow (``flow/slew.tcl``, c7193ec) and not in the SDC.

Runs from a clean checkout
--------------------------

Each run is ``make signoff`` in a fresh worktree with an empty build folder,
``DROUTE_ITERATIONS=20 ANTENNA_ROUNDS=1`` on the command line (the
defaults, 64 and 3, would take the detailed route past the time set for
the pass) and the
thread count shown. Run5's detailed route took 9 minutes an iteration at 7
threads (54,205 markers after the first, 28,698 after the second), so it
was stopped and ``make signoff THREADS=7 DROUTE_ITERATIONS=8
ANTENNA_ROUNDS=0`` started again in the same worktree; make redid only the
route stage and what follows, since the others' inputs were unchanged.

==================================  ==============  ================  ================
figure                              run4            run5              run6
==================================  ==============  ================  ================
commit                              fe954e7         4e9af7d           c7193ec
threads                             8               7                 8
placed setup WNS / TNS (ns)         0.00 / 0.00     -0.12 / -0.24     0.00 / 0.00
tree setup WNS at slow (ns)         -0.613          -1.091            -0.376
tree hold WNS slow / fast (ns)      0.009 / 0.019   0.028 / 0.014     0.025 / 0.029
hold cells after the tree           1,452           1,541             1,643
at macro inputs, in channels        356, 354        356, 354          280, 280
macro lead slow / fast (ns)         0.537 / 0.278   0.533 / 0.279     0.564 / 0.293
first global route (tracks)         2,344           2,193             2,737
after repair and reroute (tracks)   stopped         3,074             6,510
global setup WNS at slow (ns)       stopped         -2.383            -1.666
global hold WNS slow / fast (ns)    stopped         -0.968 / -0.948   -0.990 / -1.022
==================================  ==============  ================  ================

- Run4 was stopped in the global-route stage's hold repair (1,477
  endpoints, over 20 minutes) to free its cores for run6, which carries
  every fix of this pass.
- In run5 and run6 the setup repair on the first route's parasitics
  reached -0.422 and -0.208 ns; the route made again after the repairs gave
  new detours and took them to -2.383 and -1.666 ns. In run5 the worst is a
  ``sg13g2_buf_1`` into 0.40 pF and an ``or2_1`` into 0.41 pF, wires that
  run round the reorder buffer's stack (run5 has no slew target yet).
- Run6's overflow doubled at the repair. Two trials of its stage on run6's
  tree database without the hold repair (v1 with the slew target, v2
  without) ended at 3,030 and 2,878 tracks, setup -0.885 and -0.586 ns,
  hold -1.228 and -1.196 ns at slow (hold TNS -107 and -108 ns against
  -11.6 ns in run6). So the 1,508 endpoints' delay cells, not the slew
  target, double the overflow, and the reroute after them leaves hold as
  bad as without them. The stage keeps its hold repair until hold can be
  repaired on the routed database.
- Run6's overflow lies as before inside macro outlines (5,678 of 6,510
  tracks on vertical edges). An example is ``block_flit[1]``, from the
  coalescer (339.8, 510.3) to ``u_network_interface/_1432_`` in the staging
  channel (440.2, 196.6): its route runs west of the coalescer stack and then
  straight down through the receive row, where the legal way is 200 um
  further west or through the corridor at x 743.

Run5 to GDS and sign-off
------------------------

The route stage wrote ``gate.txt`` (setup -2.383 ns under -0.3 ns, overflow
3,074 tracks over 0) and routed anyway. Its nine iterations left 54,205,
28,698, 26,168, 14,869, 13,495, 12,928, 12,640, 12,481 and then 11,170
markers (1 h 10 min). Of the last, 9,494 are shorts inside macro outlines:
6,936 between signal wires on Metal5 and 2,369 between signal wires and the
SRAMs' Metal4 supply pins, where the global route had sent wires north and
south through the macros. The stage's own extraction read:

::

   slow setup wns -4.396 tns -710.19 hold wns -1.068 tns -24.79 ns
   fast setup wns 1.656 tns 0.00 hold wns -0.728 tns -54.02 ns
   router violations 11170

The GDS streamed with its 590 ports, and ``signoff run`` then ran every
check (about 23 minutes):

::

   SIGNOFF FAIL gaur_bte-base (not signed off): 22 passed; failed: record;
   open: routing, antenna, drc, lvs, slack, clocks, electrical; not
   applicable: frozen, rebuilt, levels, faults

``record`` failed because the main figures moved from run3's row of
``runs/signoff.csv`` (cell area 1.114 against 1.092 mm2, setup -4.27 against
-9.41 ns, hold -1.00 against -4.66 ns). A second whole run on the same
build, with ``--record`` and this pass's ``signoff/pending``, wrote run5's
figures to ``runs/signoff.csv`` (the command's own output) and ended:

::

   SIGNOFF OPEN gaur_bte-base (not signed off): 22 passed; open: routing,
   antenna, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   rebuilt, levels, faults, record

The misses, each in ``signoff/pending``:

=============  =================================  =================================
check          run3                               run5
=============  =================================  =================================
routing        15,673 markers, 12,386 shorts      12,494 markers (7,992 Metal5 and
                                                  3,191 Metal4 shorts)
antenna        243 nets                           235 nets (no antenna repair)
drc            4,461 markers                      958 markers (NW.b1 264, M4.b 283,
                                                  M2.b 145, M5.b 141, M4.e 113, 12
                                                  others); no TV1.a, no NW.b1 beside
                                                  macros
lvs            1,397 shorts                       28 shorts, 0 opens; 100,656
                                                  instances, 48,211 nets and 590
                                                  ports compared
slack (slow)   setup -9.41, hold -4.66,           setup -4.27, hold -1.00,
               recovery -6.37 ns                  recovery -0.86 ns
clocks         port skew 0.94 / 5.27 ns,          port skew 0.89 / 2.00 ns (func /
               slew 1,026 ps                      shift), slew 1,378 ps on 280 pins
electrical     778 slew, 280 capacitance,         314 slew, 172 capacitance at slow;
               101 unbuffered ports               every port buffered
=============  =================================  =================================

Passing as before: lock, design, bench, coverage (99.66% lines, 98.95%
branches), mutants, gatesim (24 of 24), size, equivalence, rtl, structure,
crossings, placement, macros, grid, power (52.96 mW), IR drop (0.15%,
1.79 mV), parasitics, corners, sdc, constrained, exceptions and goals.
Sign-off counts 76.7% utilization of the core with the macros and the tree.

The remaining NW.b1 markers lie 1.79 um above the node map's upper macros,
whose top edge stands 2.18 um below the next row boundary; rows now stop
3 um from a macro on every side (8b65fb8, not yet run).

The project's own checks on run5's final netlist and layout, run by ``make
signoff``: the scan shift passed (eight chains of 1,275 to 1,276 flops, no
wrong or unknown bit), the four-state reset passed, and layout-figures read
48.9% by our definition (880,131 um2 before repair) and 61.9% of the free
area with the final cells (1,113,936 um2), insertion delay at the flops of
2.696 / 3.226 / 5.324 ns (min / mean / max) at slow, 1.705 / 2.053 /
3.649 ns at typical and 1.150 / 1.399 / 2.664 ns at fast, the macros
0.369 ns (slow), 0.265 ns (typical) and 0.205 ns (fast) ahead of the flops,
and the port registers within 1,047 ps of their mean at slow.

Hold at the macro inputs (review finding R7), from run5's routed database
and the route stage's slow and fast parasitics with ``func.sdc``: worst
-0.19 ns at slow and -0.14 ns at fast, both at the reorder buffer's
``A_ADDR[3]`` (run3: -0.61 and -0.36 ns).

What the staging channel holds
------------------------------

On run6's tree database, the channel between the send and receive rows
(x 40 to 1,501 um, y 140.8 to 204.1 um) holds 2,539 cells. 479 of them
share a net with a cell north of the receive row, so that each such net
must cross the row or run to a corridor:

=============================  ======  ===========================
unit                           cells   with a net north of the row
=============================  ======  ===========================
target service, less staging   1,075   198
block engine, less staging     476     65
receive staging                279     68
send staging                   186     83
network interface              96      35
memory port                    55      16
buffers and delay cells        372     14
=============================  ======  ===========================

The plan's channel holds the macro-side registers and their delay cells;
here the staging units themselves are 465 of its cells, and most of the
rest is target-service and block-engine logic that placement drew in from
both sides.

A trial on 8b65fb8 (its change not committed) put a partial
placement blockage of 35% density over the channel. Global placement then
left 530 cells in it instead of 1,455 (both counted before legalization),
but the placement stage stopped in its first legalization after the
electrical repair (``DPL-0036``, receive-staging prefetch registers left
unplaced), so the trial reached no route. A blockage is not the way to keep
the channel to its own cells.

What comes next
---------------

- The global route must stop crossing macro rows. Its two-dimensional
  phase runs nets straight through a row where the legal way is a detour of
  200 to 400 um to a corridor, and more iterations do not find it (e2). The
  detailed router then fails where those routes lie. Either the placement
  keeps cells out of the staging and stack channels unless they belong
  there (the plan's channels hold macro-side registers and little else),
  or the flow routes such nets itself before the rest.
- Hold: the repair at global route costs as much overflow as it removes
  hold, since the route made after it gives new detours to clock and data.
  Hold belongs on the routed database, by an ECO stage that is not yet
  written.
- The clock nets that the route takes round the macros (slew 1,378 ps at
  typical) need buffering after the route; the tree builder sees straight
  wires.
- Antenna repair (ANTENNA_ROUNDS) once the route converges.
