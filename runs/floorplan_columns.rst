Column floorplan
================

Runs 5 and 6 showed that the row floorplan could not route: over an SRAM
only Metal5, which runs east-west, is open to signals, so each east-west
macro row stopped every north-south signal across its width, and 95% of the
overflow lay on vertical edges inside macros (:doc:`fourth_route`). We
designed two floorplans in the same outline that turn the macros, and judged
them on the frozen netlist at global route before the clock tree.

Candidates
----------

Both candidates turn macros R90 (pins on the east edge) or R270 (pins on the
west edge). Each turned macro is lifted by the fraction of a Metal3 track
that puts the most pins within 0.07 um of a track (140 of 368 pins on a
2P_256x32, 67 of 184 on a 1P_256x32).

- A, the column floorplan (be76633, now ``flow/macros.tcl``): every macro in
  a north-south column, west to east by the data flow. The node map in two
  columns of two against the north edge, facing each other across the
  request mapper's channel; the reorder buffer and the coalescer data in
  full-height columns with their pins to the east; the count tables and the
  descriptors in short columns against the north edge, with the AHB pins
  between them; the staging pairs facing each other across a 120 um channel,
  send above receive, west of the keep-out.
- B, edges first (924e12c, ``runs/floorplan_candidate_b.patch`` against the
  main line of that time): the two largest pairs stand in rows against the
  north edge (coalescer data, R0) and the south edge (reorder buffer, MX),
  with nothing behind them; the node map, count tables and descriptors are
  turned as in A; send and receive stand in full-height columns east of the
  rows, facing each other.

Each was placed by the flow's placement stage (timing-driven, electrical and
setup repair on placement parasitics) and then globally routed with the
global-route stage's macro handling and layer adjustments, 10 extra
iterations, no repair. Timing is at slow on the route's parasitics with ideal
clocks.

=============================  ==============  ==============
figure                         A               B
=============================  ==============  ==============
placed setup WNS (placement)   0.00 ns         0.00 ns
overflow                       0               0
setup WNS, global route        -0.986 ns       -0.735 ns
setup TNS, global route        -112.7 ns       -69.7 ns
wirelength                     6.16 m          5.87 m
Metal2 / 3 / 4 / 5 usage       62 / 48 / 38 /  59 / 50 / 35 /
                               24%             20%
widest column crossing         38% of its      31% of its
                               Metal5 tracks   Metal5 tracks
memory controller pins span    652 um          86 um
north pins span                142 um          86 um
=============================  ==============  ==============

Neither route had an overflowing cell, so neither has a congestion map; the
usage column is the router's own table. The placed pictures are
``floorplan_a_placed.png`` and ``floorplan_b_placed.png``.

The worst paths at global route were the same in both: the request
mapper's compare registers through the coalescer's 32-tag compare to the
injection arbiter, with weak fanout buffers (``buf_1``) that placement
repair had sized on placement parasitics. That is a repair fault rather
than a floorplan one, and it is fixed in the flow (below).

Pin-access trial
----------------

Turned, the signal pins of a macro stand in one vertical line of 0.26 um
Metal2 squares at 0.51 um or more, which a global route without overflow
does not prove reachable. ``make pin-trial`` takes the tree's database,
keeps one column of two 2P_256x32 (the reorder buffer) with every cell on
its signal nets and one buffer or delay cell further back, routes them alone,
and checks that a wire end or via of each net lands on its pin; the kit's
deck then runs flat on a window along the pin edge (x 515 to 640 um: the
last 8 um of the macros and 117 um in front of them). The run below is on
the adopted floorplan's tree (commit 7da02ef's tree stage, with clock-gate
clones), in a scratch folder before the target existed.

===================================  ======================================
item                                 result
===================================  ======================================
cells kept                           583: 2 macros, 199 flops, 28 delay
                                     cells (dlygate4sd3), 132 ties, 222
                                     buffers and gates
detailed route                       40, 12, 7, then 0 violations
pins reached by their net's route    503 of 503 connected (233 unused or
                                     tied inside the netlist)
kit's deck on the window             no marker away from the window's
                                     clipped edges (1,965 there, from shapes
                                     cut by the clip)
Metal4-Metal5 via arrays per macro   13 on VDD (7 VDD!, 6 VDDARRAY!), 7 on
                                     VSS
===================================  ======================================

The pin check was seen to fail on a pin moved 5 um off its route, and the
marker count on a marker placed inside the window. The strip that the rows
leave along each pin edge (3 um, the rows' halo) is therefore enough: every
pin found an access, on its track or off it, with the capture flops, delay
cells and ties at their placed spots. Only this column was tried; the other
masters (1P_256x32, 2P_256x16, 1P_64x64) have the same pin pitch and were
routed in the full runs.

Adopted: A
----------

Both route without overflow and place within 5% of the period. We adopted A:

- B leaves the memory controller's 165 pins and the 107 north pins (AHB,
  interrupts, clock, reset, test) 86 um each, between the end of the macro
  rows and the send column, so every memory-port path and the whole AHB
  and configuration logic funnel through that gap; its stride reserve
  overlapped the send column.
- A keeps the memory port and the stride reserve beside 652 um of memory
  pins along the south edge, and follows the plan's west-to-east order.
- B's shorter wires (5%) and 0.25 ns better global-route slack come from
  the same funnel that it closes off for the final revision's stride logic.

After adoption the descriptors were moved 60 um west of the send column,
because the floorplan check found the low descriptor's pins 6.7 um from the
send column; and the west column was moved onto the first site 5 um inside
the core (it stood 4.8 um inside).

Flow changes with it
--------------------

- Placement repairs setup a third time on the parasitics of a global route
  (``route_for_parasitics`` in ``flow/macro_routes.tcl``): on A's adopted
  placement the route read -0.544 ns before this pass and -0.12 ns after it
  and a new route.
- The tree stage repairs on a global route's parasitics too.
- The global-route stage only routes and reports. Hold is repaired on the
  routed database.
- The grid puts Metal5 straps exactly on the turned macros' Metal4 stripes
  (one VDD and one VSS strap for every 100 um), which removed all 139
  PDN-0110 warnings and took the straps from 13% to 5% of the Metal5 tracks
  over the macros. Static drop on the floorplan, every TopMetal1 node fed:
  1.14% on VDD and 1.19% on VSS.
- The macro clock branch takes more than 8 clusters of macro clock pins
  through group buffers (11 clusters on A).

Not done here
-------------

The candidates were judged on one placement each, at one thread count (4),
and B was not tried with its pins moved.
