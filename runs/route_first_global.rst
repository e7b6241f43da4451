First global route
==================

We ran the global router on the clock-tree databases of the full design
(placement of 00:52, see :doc:`cts_macro_branch`) to check overflow before
any detailed routing, as review finding R15 asks. Detailed routing has not
been started on the full design.

Overflow
--------

With the layer adjustments of ``flow/global_route.tcl`` (0.65 on Metal2, 0.5
on Metal3, 0.15 on Metal4 and Metal5) the router reported:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          129034        147019          113.94%             2 / 11 / 37593
   Metal3          232025        230046           99.15%             9 /  2 / 28424
   Metal4          308835        381211          123.44%             3 / 14 / 126434
   Metal5          365989        328554           89.77%            16 /  2 / 66795
   Total          1035883       1086830          104.92%            30 / 29 / 259246
   [INFO GRT-0018] Total wirelength: 9416044 um

The demand exceeds the capacity of the whole block, so no setting of the
router can remove it. With adjustments of 0.3 on Metal2 and Metal3 the total
falls to 87.9% of the capacity and the overflow to 183,048, still with
Metal4 at 100.0%:

==================  ==================  ==================
figure              0.65, 0.5, 0.15     0.3, 0.3, 0.15
==================  ==================  ==================
Metal2 usage        113.9%              88.5%
Metal3 usage        99.2%               88.6%
Metal4 usage        123.4%              100.0%
Metal5 usage        89.8%               76.5%
total overflow      259,246             183,048
wirelength          9.42 m              9.43 m
==================  ==================  ==================

Both runs took the tree's non-default rule off every net first. With the
rule left on the upper half of the tree, the router spent over 25 minutes
removing it batch by batch (``GRT-0273``) and was stopped. The tree now keeps
the rule on its root nets only, but the tree builder counts the root of every
gated subtree as one, about 130 nets. On the second clock-tree run (placement
of 01:08) ``flow/global_route.tcl`` was again still taking the rule off after
21 minutes (45 nets, 62 extra iterations) and was stopped without a
congestion report. The next step is to build the tree without the rule and
put it on the few trunk nets from the clock port by name, as is done for the
macro branch.

.. image:: route_first_global_congestion.png

The map (``flow/images.py congestion`` from the router's report, which lists
the first 20,000 overflowing cells) shows overflow over the whole block. It
is worst in the centre, over the reorder buffer and coalescer stacks, where
Metal5 is the only signal layer, and north of the count tables. Metal4 is
the most overloaded layer: north-south traffic has only Metal2 and Metal4,
both blocked over the macros, so it crowds into the corridors between the
macro groups, as R15 feared.

Diagnosis and what follows
--------------------------

About 40,000 nets need 9.4 m of wire in a 2.7 mm2 block, 236 um a net. The
router cannot fix that, so the remedy lies in placement and the netlist:
fewer and shorter north-south buses through the corridors, logic kept beside
the macros it serves, and the setup repair, which also adds wire, done on a
netlist that is nearer closure. We asked for this in the placement owner's
list of changes. Until the overflow is gone the route stage stops after
global routing, and no routed database, GDS or sign-off run exists for the
full design.

The route and GDS scripts themselves were run end to end on a throwaway
design of one count table (one ``RM_IHPSG13_2P_256x16_c2_bm_bist`` and about
500 cells, not kept). Global routing had no overflow, detailed routing ended
with no violations in 64 iterations, and the kit's KLayout DRC (main rules,
no density) found no marker in the streamed GDS.
