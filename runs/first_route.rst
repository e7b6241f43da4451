First route of the full design
==============================

We took the committed design through placement, the clock tree and global
routing in a clean worktree, at 8 threads, to reach a routed database, a GDS
and a whole sign-off run for the first time. Setup was known to be short at
placement, so this pass accepts a design that misses timing. It settles the
flow's run times and the routing, not the timing.

Runs and commits
----------------

===========  ========  ======================================================
run          commit    what it reached
===========  ========  ======================================================
first        2765aa2   placement (RTL and scripts of c10e0d0), tree built,
                       setup repair stopped by hand after 12 minutes
second       d95ced1   RTL of 96ed53b with the re-sized outline, see below
===========  ========  ======================================================

The first run placed the design of c10e0d0 in 6 min 7 s (synthesis,
floorplan and placement together), with WNS -1.01 ns and TNS -42.6 ns at
slow after the placement's repair. The tree then put the double-width rule
on 21 trunk nets, reached a macro lead of 0.611 ns at slow and 0.333 ns at
fast, and left setup at -2.67 ns (TNS -542.4 ns) and hold at -0.45 ns before
repair. The first setup repair call worked on all 743 violating endpoints:

::

   [INFO RSZ-0099] Repairing 743 out of 743 (100.00%) violating endpoints...
          0* |  0 |  0 |  0 |  0 |  0 | +0.0% |  -2.666 | -2085.1 |  -529.3 |  743 | u_store_coalescer/slot_flushing\[7\]$_DFF_PN0_/D

It was still inside that one call after 12 minutes, so the bound between
rounds did not bound the stage. We stopped it, and each round now works on
the worst 5% of the violating endpoints (``-repair_tns 5``). By then main
held new RTL and a re-sized outline (c9312a4), so the second run took the
whole design again from synthesis.

Placement and clock tree
------------------------

The second run synthesized 30,830 cells (713,612 um2, 10,099 flops), and
after scan replacement the placed netlist held 860,372 um2 of standard cells,
48.4% of the new outline. Synthesis, floorplan, placement, the tree and its
repair took 16 min 12 s together. The trunk rule went on 21 nets, from the
clock port through the first two levels of the register and gate trees.

================================  ===========  ===========  ===========
figure (slow unless noted)        placement    tree, before after repair
                                               repair
================================  ===========  ===========  ===========
setup WNS (ns)                    -1.14        -3.08        -0.882
setup TNS (ns)                    -185.9       -811.1       -54.18
setup WNS at fast (ns)                                      1.488
hold WNS (ns)                     -0.72 ideal  -0.60        0.022
hold WNS at fast (ns)                                       0.019
hold WNS in shift, slow/fast (ns)                           0.037 / 0.030
================================  ===========  ===========  ===========

The setup repair rounds ran as follows, and the loop stopped when the fifth
round gained less than 1% of TNS:

::

   setup repair round: wns -1.029 ns, tns -190.5 ns, after 280 s
   setup repair round: wns -0.836 ns, tns -110.6 ns, after 393 s
   setup repair round: wns -0.833 ns, tns -57.5 ns, after 403 s
   setup repair round: wns -0.833 ns, tns -50.8 ns, after 468 s
   setup repair round: wns -0.832 ns, tns -45.4 ns, after 507 s
   setup repair round: wns -0.832 ns, tns -45.4 ns, after 547 s

The macro lead was 0.605 ns at slow and 0.340 ns at fast (2 delay and 44
trim buffers), and hold repair added 1,736 delay cells, 315 of them at macro
inputs, all in the channels, plus 6 for shift. Clock latency at slow ran
from 1.74 ns at the macro pins to 3.52 ns.

The tree leaves 22 clock buffers over the library's fanout limit of 8, which
sign-off holds on clocks too. They are the root buffers of small gated
subtrees (``clkbuf_0_u_network_interface/req_clk`` drives 16,
``clkbuf_0_u_block_engine/u_descriptor_store.capture_clock`` drives 32),
where the tree builder hangs the leaf clusters straight off the root. Three
send-staging macro inputs miss the slew limit (0.57 ns against 0.38 ns).

Global route
------------

``make global-route`` started at 05:04 on the clock-tree database. Pin
access took about 5 minutes. The router saw 3,095 clock nets and these
resources after the layer adjustments of ``flow/global_route.tcl``:

::

   Layer     Direction    Resources     Resources    Reduction (%)
   Metal2     Vertical       444990        149984          66.29%
   Metal3     Horizontal     577851        276361          52.17%
   Metal4     Vertical       460511        368302          20.02%
   Metal5     Horizontal     531496        436384          17.90%

The 30 extra iterations to remove overflow did not remove all of it. The
router then took the rule off four nets and began another 30 iterations,
and did the same again after those:

::

   [INFO GRT-0102] Start extra iteration 29/30
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_macro_0_4
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_macro_6_6
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_macro_3_3
   [INFO GRT-0102] Start extra iteration 1/30
   ...
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_macro_3_2
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_macro_3_1
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_macro_1_1
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_macro_0_3

Each batch of 30 iterations took 11 to 13 minutes. A third batch took the
rule off ``clk_macro_root``, ``clk_macro_0_1`` and ``clk_macro_2_3``. The
rule is gone from the 130 gated roots, as intended, but it still sits on 93
nets: the 21 trunk nets and 72 repeater nets of the macro branch, which the
tree stage puts on the rule by their ``clk_macro*`` names.

To see whether those chains cause the overflow, we took the rule off all 72
in a scratch copy of the tree database and ran the global router with 10
extra iterations and the same adjustments. The overflow stayed, and the
router began taking the rule off the trunk instead, one net per batch
(``clknet_1_0_0_clk``, ``clknet_0_clk``, ``clknet_1_0_1_clk_regs``,
``clknet_0_clk_regs``). The rule is therefore only the router's last
resort, and not the cause. We expect the overflow to lie in the signal
nets under the adjustments, where Metal2 keeps a third of its tracks and
Metal3 half, but have no map to show it. The design now also carries 1,736
hold delay cells, which the scan-strip trial route, before the tree and
with only 3 iterations, did not have.

We stopped both routes at 05:45, at the session's commit deadline, during
the third batch (stage time 41 minutes). The router writes its congestion
report only when it ends, so no overflow figure and no global-route timing
exist for this run.

Next steps
----------

- Cut the global route's extra iterations (about 10), so that a stage with
  overflow fails within minutes and leaves its report and map, which shows
  where the overflow lies.
- Try the kit's lighter adjustment (0.3 on Metal2 and Metal3), which the
  scan-strip trial route (53 to 74% usage per layer) suggests the block can
  carry.
- Keep the rule on the 21 trunk nets only, since the 72 chain nets of the
  macro branch are the router's first choice for removal anyway.
- Split the 22 gated subtree roots over the fanout limit, for example with
  ``-sink_clustering_levels`` or a buffer level of our own.

Not reached
-----------

Detailed routing, antenna repair on a routed database, the GDS, the routed
picture and ``signoff run signoff/gaur_bte.toml --out build/signoff/full``
were not run, so there is no DRC, LVS, routed timing or sign-off verdict,
and ``signoff/pending`` was not written from a whole run. Of the project's
own checks, ``make xprop`` passed on the RTL (six seconds of simulation) and
``make scan-sim CHECK_STAGE=place`` passed on the placed netlist of the first
run (eight chains of 1,253 to 1,254 flops, 257 bits compared each, none wrong
or unknown). ``make layout-figures`` needs the routed database and was not
run.
