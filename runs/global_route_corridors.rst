Global route: corridors through the macro rows
==============================================

The first route pass stopped in global routing with overflow after 81 extra
iterations and without a report (:doc:`first_route`). We capped the extra
iterations at 10 and let the router end with overflow, so that every global
route leaves its report and map, and then routed the same databases again to
find where the overflow lies and why.

Runs
----

All runs are global routes only (pin access, then the router), in a scratch
folder, at 4 threads. ``cts-route2`` is the tree database of run route-2 of
:doc:`first_route` (RTL of 96ed53b). ``place-fp2`` is the placed database of
commit fd6de4c's scripts with the corridors below, before the tree;
``place-fp5`` the same with the pins turned (below); ``cts-run2`` the tree
database of run2 (:doc:`second_route`).

========  ===========  ==========================  ==========  ===========  ========
run       database     layer adjustments M2-M5     iterations  overflow     usage
========  ===========  ==========================  ==========  ===========  ========
gr1       cts-route2   0.65, 0.5, 0.15, 0.15       10          40,592       60.5%
gr2       cts-route2   0.3, 0.3, 0.15, 0.15        10          25,469       50.5%
gr3       cts-route2   0.65, 0.5, 0.15, 0.15 (1)   CUGR        25,623 (2)   none
gr4       place-fp2    0.3, 0.3, 0.15, 0.15        10          9,567        42.8%
gr5       place-fp2    0.3, 0.3, 0.15, 0.15        40          13,963       46.7%
gr6       place-fp2    0.3, 0.3, 0.15, 0.15 (1)    CUGR        11,296 (2)   none
gr7       place-fp5    0.3, 0.3, 0.15, 0.15        10          13,620       44.4%
gr8       cts-run2     0.3, 0.3, 0.15, 0.15        5           28,123       48.5%
gr9       place-fp6    0.3, 0.3, 0.15, 0.15        10          12,849       44.5%
========  ===========  ==========================  ==========  ===========  ========

(1) The router's ``-use_cugr`` mode. (2) Its own figure, total wire
overflow, which it reports instead of the congestion table; it writes no
congestion report.

Where the overflow lies
-----------------------

The report names the congested cells. In gr1, 16,926 of the 20,000 cells it
lists have no capacity at all, and all but 260 of those lie inside a macro.
The rest is thin. By overflow in tracks:

================================  ==========  ==========
gr1 overflow                      vertical    horizontal
================================  ==========  ==========
inside macro outlines             15,256      10,910
outside                           583         4,453
================================  ==========  ==========

The macros block Metal2 to Metal4, so a vertical wire inside a macro outline
has nowhere to go: these are north-south connections that the router could
not take round a macro row. By macro, the most were over the receive
staging row (5,052), the node map (3,756), the descriptors (2,087), the
reorder buffer (2,084) and the coalescer (1,701). The nets are those of the
channels' registers: receive-staging write data and the target service's
packet registers, the node map's read data, the descriptor entry read into
the block engine. A channel opens only at its two ends, and a row of two
pairs had 10 um between its pairs.

The horizontal overflow inside macros comes from the router's model, not from
the layout: Metal5 is free over the macros apart from the grid's straps, but
the router does not use it there. We showed this on the tree database with
every signal net removed and one two-pin net added, from a buffer west of the
coalescer stack to one east of it at y 620 um, the middle of the lower
coalescer macro:

- with signal layers Metal2 to Metal5 the route leaves the macro's height
  and runs on Metal3 in the 6.7 um gap above it, 130 um longer;
- the same with all layer adjustments at 0, with the grid's wires removed,
  with every obstruction of the macro's LEF removed, or with the macro
  placed rather than fixed;
- with Metal3 to Metal5, the same detour;
- with the macro removed, or with ``-use_cugr``, the route runs straight at
  y 620 um, on Metal5 with CUGR.

So the default router gives a gcell inside a macro no horizontal capacity
once Metal3 is a routing layer. CUGR routes over the macros, but its overflow
was no lower (gr3, gr6), since the vertical crossings remain.

Fix
---

More iterations made it worse (gr5 against gr4), so the remedy is room, not
effort. ``flow/macros.tcl`` now leaves a 55 um north-south corridor between
the two pairs of the node map and of the staging rows, where there were 10
um, and 55 um east of the descriptors, where there were 25. Each of these
channels now opens in its middle or at both ends. The staging row's east end
moves from x 1,456 to 1,501 um, into the memory-port region, whose stride
reserve shrinks from 0.125 to 0.115 mm2 (the floorplan's log). The node
map's west pair moves from x 100 to 50 um.

The layer adjustments go down to 0.3 on Metal2 and Metal3 (gr2 against gr1),
since the overflow is short of north-south room and Metal2 is one of the two
vertical layers.

With the corridors (gr4) the overflow was 9,567 tracks before the tree. On
run2's tree database, with the same corridors and 5 iterations (gr8, as
gr2 otherwise), it was 28,123 tracks against gr2's 25,469 on the old
floorplan, so the corridors did not remove the overflow once the tree and
its 1,720 hold cells were in.
It is still mostly vertical crossings inside macros (6,531), now over the
east receive-staging macro (2,113), the lower descriptor macro (1,308), the
lower coalescer macro (753) and the node map's south-west macro (747).

We also tried to keep the channels to the macro-side registers, as the plan
intends, with a partial placement blockage over each channel. At a density
of 40% and of 50% the legalizer after the electrical repair failed on 205 and
224 cells (``DPL-0036``), mostly send-staging slot flops and tie cells placed
at the centre of their macro pins, so the blockage was left out.

A third trial turned pins away from shared channels where open logic lay
beside a row: both staging rows with their pins north (the coalescer stack
moved up to leave the receive row a channel), the node map and the
descriptors with their pins south, the count tables moved down to leave the
lower descriptor a channel. Placed (run place-fp5) it passed the floorplan
check at 49.6%, but its global route (gr7, as gr4) left 13,620 tracks of
overflow, 10,252 of them vertical inside macros, now over both receive
macros (4,208), the lower coalescer macro (1,433) and the node map's lower
row (2,293). The placer still puts logic on both sides of a row that the
row's own channel feeds, so the arrangement went back to facing pairs.

Routability-driven global placement (``-routability_driven``, run
place-fp6 on run2's netlist and floorplan) met timing at placement too, but
its model saw a weighted congestion of only 1.04 and inflated the cells by
0.64%, and its global route before the tree (gr9, as gr4) left 12,849
tracks, no better than gr4's 9,567 on the older placement. It was not
adopted.

The router's view of the macros
-------------------------------

The horizontal overflow inside macros pointed at the router, and a guide
file showed how: in run3's route (:doc:`third_route`) the net
``u_target_service/head_flit[48]`` runs 1.3 mm along the staging channel,
whose 65 um carry about 220 horizontal tracks, and its guide climbs on
Metal4 into the receive macro above, since the router had no Metal5 over the
macro to use. In every congestion report, a gcell inside a macro had a
horizontal capacity of 0 (4,994 such cells in run2's report), where a gcell
outside has 19 to 25.

The router treats a block instance as blocked on every layer, whatever its
LEF obstructs. In trial grM the SRAM masters were marked as core cells for
the route, so that the router read their obstructions as it does a standard
cell's, and each macro's outline was obstructed from Metal1 to Metal4 but
for 2 um along its pin edge, which is what the layout allows (Metal4 over
the SRAMs is a comb of supply stripes with no full-height gap). On run2's
placed database, as grC otherwise:

==========================  ==========  ==========  ==========
figure                      grC         grM
==========================  ==========  ==========  ==========
Metal5 capacity (tracks)    436,120     696,687
overflow (tracks)           13,048      1,044
overflow in cells           9,192       996
==========================  ==========  ==========  ==========

The overflow left in grM lies at the macros' edges (pin access, in the
gcells that the edge cuts), not across them. ``flow/global_route.tcl``
now routes this way and makes the SRAMs blocks again for legalization and
before it writes the database. The corridor and band trials above and in
:doc:`floorplan_bands` were all routed with the old view, so their
comparisons of floorplans hold only for it.

Not settled here
----------------

The overflow left is not zero, so by the flow's rule detailed routing does
not start (``ROUTE_MAX_OVERFLOW``, 0 by default). What the full pass on the
corridor floorplan reached is in :doc:`second_route`.
