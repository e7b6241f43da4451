First placement
===============

We ran ``make place-check`` on the full RTL at ``OPEN_BLOCKS`` 32, from a
clean build folder, with 4 threads:

==============================  ========
stage                           time
==============================  ========
synthesis                       20 s
floorplan, scan cells, grid     3 s
global placement to placed.odb  116 s
checks and early sign-off       54 s
==============================  ========

A second run from a clean folder gave the same figures.

Outline and utilization
-----------------------

The scan-inserted netlist measured 751,013 um2 at the floorplan and
758,895 um2 after global placement, where the tie cells are split. We sized
the core from the second figure for 49% by the plan's definition at 1.4:1.

=====================================  ======================
figure                                 value
=====================================  ======================
die and core                           1,961.28 x 1,402.38 um
aspect                                 1.399
macros                                 1,184,110 um2
keep-out                               14,400 um2
free area                              1,551,953 um2
standard cells at global placement     758,895 um2
utilization, plan's definition         48.9%
utilisation_pct as sign-off counts it  70.6%
stride reserve (partial blockage)      0.107 mm2
scan chains                            8, 1,078 to 1,079 flops
=====================================  ======================

Region density
--------------

For review findings R8 and R13, the cell area after global placement, by
the region that holds each cell's centre (``build/base/place/regions.txt``):

============  ==========  ==========  =======
region        cells um2   free um2    density
============  ==========  ==========  =======
open          536,498     1,029,593   52.1%
channels      160,349     304,346     52.7%
memory port   62,047      218,015     28.5%
============  ==========  ==========  =======

The open regions sit at the plan's figure (51%). The channels are as full as
the open regions, not at the plan's 40%, because the placer spreads logic
into them at the same density. We expect to cap them with partial blockages
once the delay cells of the hold repair have to go there. The memory-port
region keeps its reserve for the stride logic.

Timing
------

WNS is -12.34 ns and TNS -11,805.9 ns. The worst path for each pair of units
(``build/base/place/worst_paths.txt``, leading lines):

=========  ===================  ===================  ==========================================
slack ns   start                end                  endpoint
=========  ===================  ===================  ==========================================
-12.335    request_mapper       remote_load_path     arrived[224], from map_addr[4]
-11.928    request_mapper       network_interface    rt_inj_flit[39], from map_addr[21]
-10.591    request_mapper       store_coalescer      queue_used[2]
-9.143     target_service       target_service       ej_req_ready, from the receive prefetch
-8.629     store_coalescer      store_coalescer      header[11], from reading_slot[1]
-8.266     request_mapper       request_mapper       first_valid
-7.737     request_mapper       block_engine         u_send_staging.slot_count[2]
-4.648     network_interface    remote_load_path     completion_valid
=========  ===================  ===================  ==========================================

The worst paths start at the mapper's cycle 3 registers and run through the
coalescer's hit decision in cycle 4 into the tag allocation of the remote
load path and the injection register, about 17 logic levels in all. Chains
of sg13g2_buf_1 that repair_design builds for the 32-slot compare and the
256-entry arrived bits add about half of the delay. Timing repair comes after
the clock tree, but these paths also need RTL work in the coalescer and the
remote load path.

Faults found on the way
-----------------------

- pdngen stopped with PDN-0179 when the Metal5 straps were in the core grid,
  because they run parallel to the rails. They now form a grid of their own,
  each strap over a rail of its own net, and the rails reach TopMetal1
  through via stacks.
- The supply check found 9,494 supply pins off VDD and VSS: repair_design's
  buffers joined no supply net. The place stage now runs global_connect.
- repair_tie_fanout gave every tied pin its own tie cell (+69,000 um2). The
  flow now splits each tie net into groups of 8 neighbouring loads after
  global placement (1,075 tie cells added).
- pdngen also made pins of the rail and strap ends at the die edge. The
  supply pins are now the TopMetal1 straps alone.

Not checked yet: global routing and its overflow, the clock tree, hold, IR
drop and DRC.
