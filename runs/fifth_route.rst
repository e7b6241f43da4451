Fifth route pass (runs 7 and 8)
===============================

This pass took the column floorplan (:doc:`floorplan_columns`) through the
tree and the route. The RTL is the frozen f9580ce throughout.

Run7: the first route of the columns
------------------------------------

Run7 is the adopted floorplan in a kept worktree, 4 threads: the placement
of the commit that moves the capture flops beside their pins (276 flops of
single-load outputs), and the tree, global route and route of 7da02ef.

================================  ==========================================
stage                             result
================================  ==========================================
placement, global-route           setup -0.20 ns after the third repair pass
parasitics                        and a new route (-0.544 ns before it)
tree                              811 clock-gate clones; macro lead 0.560 ns
                                  slow, 0.261 ns fast; 774 delay cells;
                                  setup -1.607 ns, hold -0.021 ns slow,
                                  -0.096 ns fast
global route after the tree       9 tracks of overflow in 9 cells; setup
                                  -1.761 ns on the route's parasitics
detailed route                    42,117, 19,172, 18,181, 1,838, 707 ... 94,
                                  8, 6, 1, 0 violations in 19 iterations,
                                  98 minutes at 4 threads
antennas after the route          350 nets (382 pins)
first antenna round               20,316 and then 3,658 violations in the
                                  reroute's first two passes; stopped there
================================  ==========================================

The column floorplan routes: from a global route with 9 tracks of overflow
the detailed router reached no violation, where run5's row floorplan stopped
at 11,170. At its fifth iteration 510 remained, 365 of them Metal5 shorts on
two north-south lines inside the coalescer-data column (x 772 and 822 um)
and a few inside the reorder-buffer column, where nets that the global route
took north-south over the macro had only Metal5 against its direction. The
global route lays 215 Metal2 guides of two cells or more inside the
coalescer column although Metal2 is obstructed there, and obstructing the
pin strip as well left the count unchanged (trial grS), so the cause lies
in the global router's layer assignment and was not pursued further; the
detailed router removed them by its 19th iteration.

Run7's route was then made again from its global route in the same
worktree, with the route script of ea9b38e's stage (one antenna round) at 12
threads, since the machine was free: the same 19 iterations to no violation
(the counts repeat exactly), then one antenna round, in 54 minutes.

================================  ==========================================
after the route                   result
================================  ==========================================
router violations                 0 after the antenna round's reroute (20,316,
                                  3,658, 3,160 ... 1, 0)
antenna nets                      350 before the round, 34 after it
extracted timing, slow            setup -2.871 ns (TNS -695.13 ns), hold
                                  -0.201 ns
extracted timing, fast            setup +1.878 ns, hold -0.136 ns
================================  ==========================================

Each round of antenna repair costs a whole detailed route (20,316
violations in the first pass after the diodes), so three rounds would have
taken as long as the route. Run7 was stopped in its first round to free the
machine for run8, and the route stage now makes one round, with three passes
of the repair and a 10% margin on the ratio (dd588a8); the ECO stage repairs
again after its own route.

Timing
------

The worst setup paths after the tree are the coalescer's hit-or-allocate
decision: from the request mapper's compare registers (``map_compare``)
through the 32-tag compare to the coalescer's slot gates and the injection
arbiter, which the plan puts in one cycle. 73 of 226 failing endpoints on
run7's tree were clock-gate enables, whose gate stood above its subtree and
was clocked 1.5 ns before the launching flop. Cloning every gate for each
group of up to 8 sinks (811 clones) brought the gate to 0.77 ns before the
launching flop, and the worst path to -1.58 ns on the route's parasitics.
The rest of the gap is wire: the compare registers sit in the request
mapper's channel at the west, the coalescer's tags in the middle and the
injection arbiter beside the router pins in the east.

Run8: the adopted floorplan from a clean checkout
-------------------------------------------------

Run8 is ``make signoff-revision VARIANT=base`` from a clean checkout of
df70bb3, 6 threads, restarted at ea9b38e after its tree stage so that the
route and ECO stages would run with one antenna round and the ECO fixes
(the earlier stages' inputs were the same at both commits). Its placement
moves up to four capture flops of each macro output beside the pin (1,272
flops), and its descriptors stand 20 um further east than run7's, each over
a whole TopMetal1 strap pair.

================================  ==========================================
stage                             result
================================  ==========================================
placement                         setup -0.15 ns on the last global route,
                                  +0.01 ns on placement parasitics
tree                              811 clones; macro lead 0.669 ns slow,
                                  0.356 ns fast; 1,084 delay cells; setup
                                  -5.112 ns, hold -0.001 ns slow, -0.135 ns
                                  fast; the stage took 95 minutes, most of
                                  it in the global routes for its parasitics,
                                  which took the trunk's rule off net by net
global route after the tree       six rounds of taking the trunk's rule off
                                  a net and ten more iterations in 25
                                  minutes; stopped and run again with the
                                  rule off from the start
                                  (``GROUTE_TRUNK_RULE=0``): 2,228 tracks of
                                  overflow in 2,014 cells, setup -9.695 ns
                                  and hold -0.215 ns at slow
================================  ==========================================

Run8 was stopped there: from 2,228 tracks the detailed route would not have
ended within the session. Its worst path is the send staging's header
counter, whose gates lie between the staging channel (x 1,685 um) and the
network interface's strip east of the staging (x 1,938 um), with 0.16 to
0.26 pF on single ``nor2_1`` and ``nand3_1`` outputs (3.4 ns of slew). The
overflow lies in a band from y 700 to 900 um across the west half, where
the stacked columns meet and the node map and count tables end. Against
run7 (9 tracks), run8 differs in the four-flop capture pull, the
descriptors' place, its tree (1,084 against 774 delay cells) and its
global route without the trunk rule; which of them caused the overflow was
not separated.

Sign-off on run7's route
------------------------

A whole ``signoff run`` on run7's routed database and its GDS, before any
ECO (a scratch configuration, equal to ``signoff/gaur_bte.toml`` but for
``[files]`` naming ``route/final.odb`` and the GDS streamed from its DEF),
in the kept worktree. It is not a sign-off of record: run7 is not a clean
checkout, its descriptors still had the strap-pair fault that df70bb3
fixed, and hold is not yet repaired.

==========  ===============  ===============================================
check       result           figure
==========  ===============  ===============================================
routing     pass             6 of 6 (run5: 12,494 router markers)
drc         pass             3 of 3, the kit's deck on the GDS, density not
                             checked (run5: 958 markers)
lvs         fail             no short; 1 open, the low descriptor's VDD!
                             and VDDARRAY!, cut off from the grid (fixed in
                             df70bb3) (run5: 28 shorts)
grid,       fail             the same open
macros
ir          fail             VDD not in one piece (the same open); VSS
                             0.115% (1.38 mV) against 3%
clocks      fail             clock-pin slew 226 ps at typical on 9 of 10,206
                             pins (run5: 1,378 ps on 280); port skew passes
                             in both modes at every corner (run5: 0.89 ns
                             func, 2.00 ns shift)
slack       fail             setup -2.775 ns at slow on 588 endpoints;
                             hold -0.156 ns slow, -0.108 ns fast on 7 and 18
                             endpoints; recovery -0.013 ns from ``rst_n``
                             to the synchronizer
electrical  fail             519 slew pins at slow, worst the clock-gate
                             clones' ``SCE`` at 6.77 ns: ``scan_en`` now
                             reaches 952 gates and the tree stage's repair
                             sees it held at 0; 24 capacitance pins, worst a
                             reorder-buffer output at 155 fF
antenna     fail             34 nets after one round (350 before)
record      fail             its figures against run5's row (not recorded,
                             since run7 is no run of record)
passes      pass             lock, design, size, placement, structure,
                             crossings, equiv, parasitics, corners,
                             constrained, exceptions, sdc, bench, coverage,
                             gatesim, rtl, power, mutants
==========  ===============  ===============================================

The run ended SIGNOFF FAIL with 21 checks passed (run5: 22, with routing,
DRC, LVS and clocks failing). Power was 63.90 mW, 38.02 of it in the clock
tree, whose 4,200 buffers (3,160 of them ``buf_16``, the roots of the
clock-gate clones' subtrees) cost more than the clones gained; the clock
latency was 2.51 ns at slow and the port registers' skew 0.464 ns.

The column floorplan has removed the routing, DRC, LVS-short and clock-skew
misses of the row floorplan. What is left follows from the timing of the
coalescer's one-cycle decision across the die, from ``scan_en`` left
unbuffered after the clock-gate clones, from hold not yet repaired on the
routed database, and from one antenna round.

The final revision at placement
-------------------------------

``make place VARIANT=final`` at ea9b38e, 4 threads, in the same floorplan,
pins and outline as the base, without the stride reserve:

==================================  ========================================
figure                              result
==================================  ========================================
cell area at placement              891,790 um2 against the base's 878,679
utilization, our definition         49.6% (at most 56%); 69.3% as sign-off
                                    counts it
memory-port region density          50.8% (base 37.0% with the reserve)
setup at slow                       -0.35 ns on the last global route,
                                    -0.07 ns on placement parasitics
stride paths                        block engine's end index +0.278 ns,
                                    target service's stepped word address
                                    +0.335 ns, on placement parasitics
==================================  ========================================

The stride logic came to 1.6% of the cell area, not the 8% that the plan
allowed, so the final revision stays near the base's utilization. Its tree
was started and stopped to free the machine for the base's route; the final
revision has not been routed.

ECO on run7's route
-------------------

The ECO stage of a025241's scripts was run on run7's routed database in the
kept worktree (8 threads). Its repairs on the extracted parasitics met hold
at both corners and took setup from -2.871 to -1.927 ns at slow (the
touched nets estimated from placement); its incremental route then stopped:

::

   [WARNING GRT-0115] Global routing finished with congestion.
   [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
   [ERROR DRT-0352] Input route guides are congested.

==========================  =========================  =========================
figure                      before                     after the ECO's repairs
==========================  =========================  =========================
setup, slow                 -2.871 ns, TNS -695.13     -1.927 ns, TNS -410.42
hold, slow                  -0.201 ns                  +0.052 ns
hold, fast                  -0.136 ns                  +0.030 ns
delay cells                 none                       174 (shift) + 7
==========================  =========================  =========================

The incremental global route around the ECO's new cells left congested
guides, which the detailed router refused, so the ECO stage does not yet
complete on the column floorplan. Not investigated further in this pass.
