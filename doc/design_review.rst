Gaur-BTE design review
======================

The architecture was reviewed before design work began, against the statement
of work only, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across boundaries and corners, the clock and
power plans, and the design's own hazards. Only faults shown with a failing
case were kept. Each was fixed in the architecture, and no requirement was
eased. A second review of the architecture found five more cases (S1 to S5),
which were fixed the same way.

Bench tests are named by their ``+test=`` argument to the testbench. Flow
results are recorded under ``runs/``, and runs are named as there. A result
says what has run and what it gave, and "to be run" for the part that has not
run yet. The bench results are those of the sign-off bench in the CI run on the
RTL of 233ec95, where all twelve runs pass. The model results are those given
in the `Protocol and count-table models`_, where a fault is a design rule
switched off in the model.

.. _Protocol and count-table models: models.rst

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 18 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - Node 5 has issue and completion counts of 40 and an open block of three
       stores to node 5. A fence that sampled 40 before flushing saw the counts
       equal and released the bridge while the block write was still in the
       network. A load waiting for VC 0 credit escaped the same way.
     - serious
     - The fence flushes first and waits until every earlier VC 0 header has
       been injected and counted. Only then does it sample the issue count,
       through the forwarding path, and it compares by signed 16-bit
       difference.
     - ``+test=fence`` (stores to node 5, fence, flag store to node 6, node 5
       delayed by the network model, and a load waiting for VC 0 credit),
       protocol model
     - ``+test=fence`` passes. The protocol model passes its order check.
   * - R2
     - With address, read capture and sum registered, a read at edge e writes
       at e+3. Headers to nodes 7, 9, 9, 7 in consecutive cycles make the
       second increment of node 7 read on the edge of the first one's write,
       and the macros have no conflict handling. Issue(7) ends one low and
       every later fence on node 7 hangs.
     - serious
     - All three increments in flight are forwarded by route, and a read never
       relies on a same-row write on the same edge.
     - ``+test=fence`` (headers, then replies and acks, from routes 7, 9, 9, 7
       in consecutive cycles), count-table pipeline model
     - ``+test=fence`` passes, with increments of one route 1 to 4 cycles apart
       on issue and on completion. The count-table model passes, and
       catches the fault of two-deep forwarding (route 7 ends one low).
   * - R3
     - With 32 blocks open, store 33 misses and its word is written into the
       victim's rows before the victim's message has read them, so wrong data
       goes out. A store hitting a block whose header had left was lost, and a
       load to a block being flushed could overtake it.
     - serious
     - Slots are free, open or flushing, and only free slots are allocated.
       Flushing starts when fewer than two are free or flushing. A request
       matching a flushing slot waits until it is free, which is after its
       eighth word is read. A store with no free slot stalls.
     - ``+test=coalesce`` (scatter over more than 32 blocks under injection
       stalls, a store and a load to the evicted block)
     - ``+test=coalesce`` passes. The protocol model passes, and catches the
       fault of a store that passes a flushing block.
   * - R4
     - The tag held the route and block address only. The node map cannot be
       read by route at flush time, so the block write went out with a wrong
       key.
     - serious
     - The tag holds route, key and block address (42 bits), all compared.
     - ``+test=coalesce`` (two node-map entries to one node with different
       keys, checked by the target's key check)
     - ``+test=coalesce`` passes.
   * - R5
     - A swap on a lock word reads 1. During the controller's read latency the
       receive staging writes the releasing 0 from another node, the swap then
       writes 1, and the release is lost.
     - serious
     - Between a fetch-and-op's read grant and its write grant, the memory
       port grants no write from any requester.
     - ``+test=target`` (a fetch-and-op and a block write to one word, reads
       stalled long by the controller model)
     - ``+test=target`` passes at seeds 4 and 12.
   * - R6
     - A reset of the engine alone lost the credit of flits arriving during
       it, left a partial packet in the router, let a reply from before the
       reset fill a reissued tag, let a stale ack lift completion above issue,
       and took read data from before the reset as the first read after it.
     - serious
     - The router port and the memory controller are reset with ``rst_n`` and
       the AHB fabric keeps ``ahb_hsel`` low. After release the block walks its
       tables, returns full credit, drops VC 1 flits for a 4,096-cycle quiet
       time and any reply whose tag is not outstanding, and keeps
       ``pb_req_ready`` low until both end.
     - ``+test=reset`` (alone and in mid-traffic, at 16 cycles, from a random
       state, stale replies after release, an access on every port in the
       first cycle after release)
     - ``+test=reset`` passes at seed 6 from a random start state and at
       seed 10. Credit pulses on the edge that ends the reset are ignored.
   * - R7
     - SRAM address and data hold is 0.85 to 1.03 ns at slow. A flop's 0.35 ns
       clock-to-output misses it by 0.4 to 0.8 ns on every driven macro input,
       about 800 pins.
     - serious
     - The 26 macro clock pins are clocked about 0.6 ns early at slow on their
       own branch, which also helps the read path. Delay cells in the channels
       repair the rest.
     - hold slack at slow and fast in the first routed sign-off run, delay
       cell count in its run record
     - Trial on an earlier placement. The tree led the macros by 0.57 ns at
       slow and 0.34 ns at fast, and hold repair put 158 delay cells at macro
       inputs, all in the channels (0.62 ns, 0.39 ns and 142 cells in a second
       trial). In run3 the tree led the macros by 0.530 ns at slow and
       0.286 ns at fast, and hold repair put 339 delay cells at macro
       inputs, 338 of them in the channels. On run3's routed database
       (extracted at the route stage, no repair after global routing) the
       worst hold at a macro input is -0.61 ns at slow and -0.36 ns at fast,
       both at the coalescer's read address (``B_ADDR[0]``). The sign-off
       run's worst hold, -4.66 ns at slow, lies elsewhere, at the
       send-staging slot registers behind their clock gates. In run5
       (``runs/fourth_route.rst``) the tree led the macros by 0.533 ns at
       slow and 0.279 ns at fast, hold repair put 356 delay cells at macro
       inputs, 354 of them in the channels, and on the routed database the
       worst hold at a macro input is -0.19 ns at slow and -0.14 ns at fast
       (the reorder buffer's ``A_ADDR[3]``), with the macros 0.369 ns and
       0.205 ns ahead of the flops after routing. Not met. On the column
       floorplan run7's tree led by 0.560 ns at slow and 0.261 ns at fast
       with 774 delay cells, and the sign-off run on its route (before the
       ECO stage) found the worst hold at a macro input at -0.156 ns slow
       and -0.108 ns fast (``u_data_high`` A_DIN[19]), 7 and 18 endpoints in
       all (``runs/fifth_route.rst``). Run9's base tree led by 0.576 ns at
       slow and 0.286 ns at fast; its hold repair added 710 delay cells,
       none at a macro input, and its ECO's repair met hold at both corners
       on its estimate with 18 more (``runs/sixth_route.rst``). In run10e's
       sign-off runs (``runs/seventh_route.rst``) hold is met at every
       corner in both modes: at slow the worst macro input is the
       coalescer's ``A_DIN[29]`` at +0.080 ns in the base and the reorder
       buffer's ``A_DIN[11]`` at +0.131 ns in the final revision, with the
       macros 0.712 and 0.600 ns ahead of the flops. The delay cells at
       macro inputs were not counted in that run. Counted on run10e's ECO
       databases, 0 of the base's 1,506 delay cells and 1 of the final
       revision's 1,213 drive a macro pin. In run11's base
       (``runs/eighth_route.rst``) hold is met at every corner in both
       modes (worst +0.020 ns at fast), the macros lead by 0.732 ns at
       slow, and 0 of its 1,506 delay cells drive a macro pin. In run15's
       sign-off runs (``runs/eleventh_route.rst``) hold is met at every
       macro input at every corner in both modes and both revisions: the
       base's one hold miss (-0.038 ns at fast) is a flop's D from an input
       port, and the final revision meets hold everywhere (+0.063 ns); the
       macros lead by 0.642 ns (base) and 0.641 ns (final) at slow, and the
       tree stage's hold repair put 13 and 8 delay cells at macro inputs,
       all in the channels. In run16 (``runs/twelfth_route.rst``) the
       base's first diode pass left the coalescer's data-memory input
       ``A_ADDR[0]`` at -0.248 ns at slow; the second pass's functional
       hold step put a delay cell at it, and sign-off's pre-check and whole
       runs read hold met at every corner in both modes and both revisions
       (+0.052 and +0.059 ns at worst), the macros 0.619 and 0.650 ns ahead
       at slow. In run18 (``runs/thirteenth_route.rst``) the whole
       sign-off runs read hold met at every corner in both modes and both
       revisions (+0.048 and +0.069 ns at worst), the macros 0.711 and
       0.635 ns ahead at slow. Met for hold at the macros; neither revision
       is signed off.
   * - R8
     - Channels of 70 to 100 um took 26% of the free area but held only
       capture flops, which left the open regions at 64% before the tree and
       repair and about 75% after, above what routes on five layers.
     - serious
     - Channels are 60 um and hold the macro-side registers and delay cells,
       about 115,000 um2 in 290,000 um2. The open regions are left at about
       51%.
     - density by region at first placement and global-route overflow, in
       ``runs/``
     - At first placement the open regions are at 52.1% and the channels at
       52.7%, not the planned 40%, and both at 59.8% in the CI run on 233ec95.
       The first global route overflowed (see R15). In run2 the open regions
       are at 52.9% and the channels at 53.2% at placement, and the tree put
       1,720 hold cells in, 352 of them at macro inputs, all in the channels.
       Its global route still overflows (see R15).
   * - R9
     - A load between two 32-bit AHB writes of a node-map entry got the new
       route with the old base.
     - minor
     - A 128-bit holding register commits the entry in one cycle while the
       request pipeline holds.
     - ``+test=config`` (an entry rewritten under a stream of loads, with
       words 0 to 2 alone and then the commit)
     - ``+test=config`` passes.
   * - R10
     - Sequential stores fill a block every 8 cycles but injection drains one
       every 9, so sustained stores run at 8 per 9 cycles, and acks and
       staging writes share the ports. The throughput figures held only under
       unstated conditions.
     - minor
     - The figures are defined as a 256-load burst (1.0 cycle) and a
       sustained full-block store stream with VC 1 idle (9.0 cycles).
     - ``+test=workload``, which prints both figures
     - ``+test=workload`` passes and prints 1.0 and 9.0 cycles, and a load
       reaches ``rt_inj_flit`` in 5 cycles.
   * - R11
     - The clock plan counted 30 macro clock pins where the macros have 26,
       and the floorplan gave the descriptor macro a slot narrower than its
       784.48 um LEF width.
     - minor
     - Both corrected. Every slot is its macro's LEF width plus at least 5 um.
     - floorplan check in CI
     - The floorplan check's macro tests pass in the CI run on 233ec95 (every
       macro group in its planned place, pins facing channels of 60 to 63
       um). The check as a whole fails there on utilization (see R14).
   * - R12
     - Stacked pairs met back to back. Metal2 of the two macros came 0.06 um
       apart (rule 0.21 um) at over 1,000 places, and Metal4 supply stripes of
       neighbouring macros touched, VDD to VSS.
     - serious
     - Every macro edge stands at least 5 um from the next on both axes.
     - DRC and LVS in the first full sign-off run, floorplan check in CI
     - The closest macro edges stand 6.67 um apart in the CI run on 233ec95.
       In the sign-off run on run3's GDS the macro check passed (19 of 19,
       each macro on the grid and overlapping nothing). DRC gave 4,461
       markers, 4,263 of them metal width and spacing rules that follow the
       unfinished detailed route (3,314 M2.b), 2 off-grid, and 188 NW.b1 and 8 TV1.a
       not yet traced. LVS gave 1,397 shorts and three wires touching a
       macro's inner Metal2 or Metal3 at its edge; the shorts have not been
       sorted by place, so whether any lies between two macros is not yet
       known (``runs/third_route.rst``). In the sign-off run on run5 the
       macro check passed again (19 of 19), LVS compared 100,656 instances,
       48,211 nets and 590 ports with no open and 28 shorts, all from the
       router's shorts, with no fault at any macro's edge, and DRC gave 958
       markers: metal spacing rules from the unfinished route and 264 NW.b1
       above the node map's upper macros, from rows that stopped 2 um short
       of them (now 3 um). TV1.a is gone. Not met. On the column
       floorplan the sign-off run on run7's route found no DRC marker
       and no LVS short, with every macro turned; its one LVS open is the
       low descriptor's supply, cut off where a TopMetal1 strap pair ended
       over its edge, which the floorplan avoids from df70bb3 on. Run10e
       (c13cc77 through the route, the ECO at c9f2850) has DRC without a
       marker and LVS without a short or an open in both revisions, every
       macro turned and its edges included (``runs/seventh_route.rst``).
       Run11's base (the ECO of cb9eaf3 on run10's routes) has DRC
       without a marker and LVS without a short or an open (97,783
       instances, 50,345 nets, no fault at any macro's edge;
       ``runs/eighth_route.rst``). Both revisions of run15, from one clean
       checkout, have DRC without a marker and LVS clean, every macro
       turned and its edges included (``runs/eleventh_route.rst``), and so
       do both revisions of run16 (``runs/twelfth_route.rst``) and of
       run18 (``runs/thirteenth_route.rst``). Met in those runs; neither
       revision is signed off.
   * - R13
     - The memory-port region held the port, arbiter and base address
       generators. The final revision's 8% of logic (about 0.057 mm2) took it
       to 68% locally before the tree, in an outline the final may not change.
     - serious
     - The region grows to y 460, and the base keeps about 0.1 mm2 of it free
       with a partial placement blockage that the final removes.
     - region density at base placement, then the final's placement in the
       same outline, in ``runs/``
     - The memory-port region is at 28.5% at first placement and 32.8% in the
       CI run on 233ec95, with a 0.107 mm2 reserve, and at 27.5% in run2,
       whose reserve is 0.115 mm2 after the staging row grew east by 45 um
       for a corridor. The final revision's placement: to be run.
   * - R14
     - The sign-off tool's utilization counts the macros and reads far above
       the 49% of our definition, which itself rises by 15 to 20% after the
       tree and repair.
     - minor
     - Our definition and its point of measurement (scan-inserted netlist at
       placement) are coded in the project's utilization script, which prints
       the tool's figure beside it.
     - utilization script in CI
     - The script reports 49.2% by our definition and 70.8% as the sign-off
       tool counts it in run ci-placement, and 56.0% and 74.6% in the CI run
       on 233ec95, where the check fails its 49% target. The outline has
       since been sized again for 49%: run2 reads 49.6% by our definition
       and 69.4% as the sign-off tool counts it.
   * - R15
     - The listed north-south corridors were closed by the staging row, the
       count tables and the descriptors.
     - minor
     - The specification describes the jogging path, and the clock trunk and
       global nets follow it.
     - congestion map of the first global route, in ``runs/``
     - The first global route asked for 105% of capacity, with Metal4 at 123%
       over the corridors. Scan chains stitched by strips brought the trial
       route to 53% on Metal4 and 5.86 m of wire (run scan-strips). The
       finding stands: with the tree, the overflow that the router could not
       remove lies almost all inside macro outlines, as north-south wires
       across the staging row, the node map, the descriptors and the
       coalescer (``runs/global_route_corridors.rst``). Corridors of 55 um
       through the two rows of pairs did not remove it: 25,469 tracks on the
       old floorplan's tree database, 28,123 on run2's, with 5 iterations
       against 10. Run2 did not reach detailed routing
       (``runs/second_route.rst``). The cause was the router's view of the
       macros: it gave a block instance no room on any layer, so it never
       used Metal5 over the SRAMs. Routed as core cells with their outlines
       obstructed from Metal1 to Metal4, run2's placement left 1,044 tracks
       before the tree instead of 13,048 (trial grM), and run3's tree
       database 3,082, at the macros' pin edges and across a few rows
       (``runs/global_route_corridors.rst``, ``runs/third_route.rst``).
       Run3's detailed route of two iterations left 16,040 violations.
       In run5 the map shows the same places: 3,074 tracks after the
       stage's repairs, 95% of them on vertical edges inside the staging
       row, the coalescer and reorder-buffer stack and the descriptors, where
       nets cross a macro row instead of taking a corridor 200 to 400 um
       away; nine detailed-route iterations left 11,170 markers, 9,494 of
       them shorts inside macro outlines (``runs/fourth_route.rst``,
       ``runs/run5_congestion.png``). The column floorplan answers it:
       both candidates routed before the tree with no overflow, and run7
       kept 9 tracks after the tree (``runs/floorplan_columns.rst``,
       ``runs/fifth_route.rst``); run8's 2,228 tracks after its tree are
       open.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 18 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - A global fence samples the global issue count while a block transfer
       runs. Acks from different nodes return out of order, so an ack for a
       block sent after the sample can stand in for one sent before it, and
       the fence ends early.
     - serious
     - From a global fence's start until its end, the block engine injects no
       new block header, and the fence waits for the live global issue count,
       which also covers a header that passed just before the hold. Node
       fences need no change, because one source and
       destination pair on one VC stays in order and targets serve in arrival
       order.
     - ``+test=fence`` (a global fence while a transfer to a fast node runs
       and acks from a slow node are out), protocol model
     - ``+test=fence`` passes, with a transfer started while a global fence
       waits on a slow node. A fence start in the same cycle as a block
       header is exercised only by chance. The protocol model passes, and
       catches the fault of a missing hold.
   * - S2
     - After an engine reset the bridge still waits for loads issued before
       it, and pairs the first new responses with them.
     - serious
     - The bridge resets its request and response state with ``rst_n``, which
       cancels its outstanding loads and fetch-and-ops.
     - ``+test=reset``, whose bridge model drops its outstanding requests on
       reset and checks that no response appears for them
     - ``+test=reset`` passes.
   * - S3
     - A node that is reset never answers the requests it had received, so
       loads and fences on its peers wait forever.
     - serious
     - The ``TIMEOUT`` register (reset 0x10000 cycles) ends such a wait. A load
       or fetch-and-op at the head of the response order returns an error and
       its tag is retired. A fence ends with its completion count set to the
       sample. Both set an ``ERROR`` bit. ``TIMEOUT`` must exceed the network
       round trip.
     - ``+test=timeout`` (a lost reply, a reply after the timeout, a lost ack
       under a node fence and then a global fence)
     - ``+test=timeout`` passes.
   * - S4
     - A transfer started during the quiet time gets its acks dropped, so its
       completions never arrive and a later fence hangs.
     - serious
     - No descriptor starts until the walk and the quiet time have ended.
       AHB table writes are accepted once the walk has ended.
     - ``+test=timeout`` (a transfer started inside the quiet time is
       ignored)
     - ``+test=timeout`` passes.
   * - S5
     - A request accepted in the cycle after a fence, waiting in the skid
       buffer, could pass the fence while it waits for its counts.
     - serious
     - The fence holds cycle 4, and so every request accepted after it, until
       it ends.
     - ``+test=fence`` (a swap right behind a node fence, a load right behind
       a global fence)
     - ``+test=fence`` passes.

Floorplan revision
------------------

The row floorplan failed at routing (R15), and the floorplan was redesigned
as columns. R16 comes from the routed runs and R17 from the review of the
new floorplan section; C1 to C6 come from a review of the adopted column
floorplan that had no part in its design and worked only from the statement
of work and the specification's new floorplan section, on that floorplan's
first placement.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 18 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R16
     - Over an SRAM only Metal5, which runs east-west, is open to signals, so
       each east-west macro row stopped every north-south signal across its
       width. With rows up to five deep the global routes of runs 5 and 6
       kept 3,074 and 6,510 tracks of overflow, 95% on vertical edges inside
       macros, and sign-off setup fell from 0.000 ns placed to -4.27 ns
       routed.
     - serious
     - No macro row between logic that exchanges signals: the macros stand
       in north-south columns in data-flow order with their pins facing
       their logic, and the east-west nets across each column stay under
       half of its Metal5 tracks. Two designed floorplans were compared at
       global route.
     - the candidates' global routes before the tree, the routed base's
       DRC, LVS and timing in its sign-off run, this review
     - Both candidates routed before the tree with no overflow
       (``runs/floorplan_columns.rst``); the widest crossing takes 38% of a
       column's Metal5 tracks. After the tree run7's global route kept 9
       tracks and its detailed route reached no violation in 19 iterations,
       where run5 stopped at 11,170; run8, from a clean checkout, kept 2,228
       tracks after its tree and was stopped (``runs/fifth_route.rst``).
       Run9's base, from a clean checkout, kept 7 tracks after its tree and
       routed to no violation in 27 iterations (``runs/sixth_route.rst``).
       Run10's base kept 2 tracks after its tree and routed to 2
       violations, one place at the keep-out's edge, and its final revision
       to none; DRC and LVS are clean in run10e (see R12). Setup stays open
       (``runs/seventh_route.rst``). Run12, from a clean checkout with a
       site kept free along the keep-out's edge, routed both revisions to
       no violation; its global routes kept 9 and 1 tracks after the tree
       (``runs/eighth_route.rst``). Run15 routed both revisions without
       overflow after the tree and to no violation and no open net after
       its ECO (sign-off's routing check passes in both;
       ``runs/eleventh_route.rst``). Run16's base global route kept 1 track
       of overflow after a tree stage that ran one setup round fewer under
       load; detailed routing ended with no violation and no open net in
       both revisions (``runs/twelfth_route.rst``).
   * - R17
     - Turned, every signal pin lies on one vertical line, a 0.26 um Metal2
       square every 0.51 um or more, so a Metal2 wire cannot leave a pin in
       its own direction, and pins and the 0.42 um Metal3 tracks come back
       into step only every 14 pins. A global route without overflow does
       not show whether every pin can be reached.
     - serious
     - Each turned macro is lifted to put the most pins under a Metal3
       track, and a strip along each pin edge is kept free of cells for
       jogs and off-track vias, sized by a detailed-route trial.
     - detailed route and DRC of one turned column of two 2P_256x32 with its
       capture flops, delay cells and ties, before adoption
     - ``make pin-trial`` on the adopted floorplan's tree (7da02ef): the
       reorder-buffer column with 583 cells on its nets routed to no
       violation, every one of its 503 connected pins was reached by its
       net's route, the kit's deck found no marker along the pin edge away
       from the window's cut, and each macro had 13 VDD and 7 VSS
       Metal4-Metal5 via arrays (``runs/floorplan_columns.rst``). Met for
       that column; the other masters were only routed in the full runs.
   * - C1
     - The low descriptor, turned R90, had its 784 um pin edge 6.68 um from
       the send column, with no row between them for its capture flops,
       delay cells or ties.
     - serious
     - The descriptors are placed from the send column, 60 um west of it.
     - floorplan check in CI (pins face 40 um of open core)
     - Fixed before run7; the check passes in CI on df70bb3, where the
       descriptors also each hold a whole TopMetal1 strap pair (a pair over
       the low descriptor's edge had left its VDD! open, which the supply
       check in CI caught on 525751f).
   * - C2
     - The west node-map column stood 4.80 um from the core edge, under the
       5 um the plan requires, because positions were rounded to the
       nearest site.
     - minor
     - Positions round up to the next site.
     - floorplan check in CI
     - Fixed; the check passes.
   * - C3
     - The placer put the flops that capture the macro outputs a median 330
       to 830 um from their pins, beyond the length at which a macro output
       meets its 0.064 pF limit, so repair would buffer the read path that
       the plan takes straight into a flop.
     - minor
     - After global placement each capture flop is moved beside its output
       pin, outside the strip along the pin edge, and legalized with the
       rest.
     - placement log (flops moved), macro read-path slack and capacitance at
       the macro outputs in the sign-off run
     - Run7 moved the 276 flops of single-load outputs, run8 the 1,272 of
       outputs with up to four flops. Run8's global route after the tree
       overflowed (2,228 tracks) and the four-flop pull is one of its
       suspects (``runs/fifth_route.rst``), so d2aace4 went back to
       single-load outputs: run9 moved 276 flops in each revision and its
       base routed after the tree with 7 tracks of overflow
       (``runs/sixth_route.rst``). The capacitance at the macro outputs in
       a sign-off run of record is still to be read. Open.
   * - C4
     - Three clock gates whose enables come from ports
       (``u_ej_in_gate``, ``u_output_gate``, ``u_read_gate``) are clocked
       0.55 to 0.74 ns ahead of the mean register arrival of 2.68 ns at
       slow, because a gate stands above its own subtree. If sign-off counts
       them as port registers, they miss its 0.5 ns window.
     - serious if counted
     - None yet: the sign-off run shows whether the gates are counted. If
       they are, those register banks take enable flops in place of the
       gates, which leaves the function unchanged.
     - sign-off clocks check (port skew) in ``func``
     - The sign-off run on run7's route (a scratch configuration, not a run
       of record) passed port skew in both modes at every corner, at most
       0.390 ns in ``func`` and 0.464 ns in ``shift``
       (``runs/fifth_route.rst``). Met there; to be confirmed in a run of
       record.
   * - C5
     - The specification gave 26 um at each end of every 2P_256x32 column,
       but the staging columns stand 45 um above the core's bottom and 6.9
       um below its top, so nothing passes at their north end.
     - minor
     - The specification gives each column's end gaps.
     - specification
     - Corrected.
   * - C6
     - The grid's static drop was quoted without the run that made it.
     - minor
     - The figure names its run and says how it was made.
     - specification; IR in the sign-off run
     - Corrected; the sign-off figure: to be run.

Interface mends review
----------------------

The interface mends changed three mechanisms of the plan: the coalescer's
slot reuse and idle-timer restart, the block engine's descriptor capture
hold, and the count bank's owed increments. We worked cases through each of
them against the specification and the interface, and ran the failing ones on
the RTL of 1ca64e2, M1 and M2 in a copy of the bench with cases of their own
and M3 at the count table's inputs.

- The descriptor capture hold held for an AHB read or commit racing a fetch or
  a chain step, a chain of length-0 descriptors, a length-0 descriptor chained
  to itself, a commit or a read during the hold and during a transfer, and a
  reset in each engine state, each giving the whole old or the whole new entry
  within the 24 wait states (about 15 at worst by our count).
- The coalescer's free-slot choice, allocation-order list and crowding flush
  held for a release at the head, the tail or inside the list in the cycle of
  an append or a pop, a list of one slot, a released slot allocated again,
  crowding at 30 to 32 open blocks with several slots flushing, a
  ``FLUSH_IDLE`` write to the same period or while a block is flushing or
  just allocated, and a reset, with the list acyclic, every free slot
  allocatable and the head the oldest open block.

.. list-table::
   :header-rows: 1
   :widths: 5 24 7 24 18 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - M1
     - ``FLUSH_IDLE`` is 64 (tick period 16) and a store opens a block in
       cycle s. ``FLUSH_IDLE`` is written to 60 (period 15) with its address
       phase in cycle s + 68, when the block has counted four ticks. The
       restart clears its age, and its header is on ``rt_inj_flit`` in cycle
       s + 155. The interface allows 5 x ceil(``FLUSH_IDLE`` / 4) + 12 cycles
       after the store, 87 under the new setting and 92 under the old, and
       says that the new setting applies to the blocks already open. With the
       write at s + 3 to s + 68 the header leaves 87 cycles after the write,
       beyond both bounds from s + 6 on. Writes of 60 and 64 in turn every 50 cycles kept
       a block open for 1,041 cycles, until they stopped.
     - minor
     - The interface and the plan give the bound for a block that is open
       when ceil(``FLUSH_IDLE`` / 4) changes: its header leaves within
       5 x ceil(``FLUSH_IDLE`` / 4) + 12 cycles of the later of its last
       store and the third edge after the configuration register takes the
       write, and each change of the period starts that time again. The
       3-bit ages cannot keep both the lower bound and the bound from the
       store.
     - ``+test=flush_idle`` (64 rewritten to 60 at s + 3 to s + 68, the
       header checked against the stated bound)
     - The interface and the plan give the bound from the later of the last
       store and the cycle in which the setting applies. The case of 64
       rewritten to 60 is not yet in ``+test=flush_idle``, whose cases hold
       the header to that bound.
   * - M2
     - Node-map entries 1 to 200 name routes 1 to 200, and the bridge offers
       one load to each node in turn, so the loads leave one per cycle and
       each cycle brings an issue increment of a new route. The AHB master
       reads a count row back to back. The first eight reads each displace an
       increment, so eight routes are owed and none of them recurs. The ninth
       read finds every register in use, yields to every increment, and takes
       103 wait states, against the interface's 24 and the plan's 6 cycles.
       The wait lasts as long as the run of increments to routes that are not
       owed. On the issue table that is a load burst on 256 tags refilled by
       replies, several hundred cycles, and on the completion table a run of
       acks from several nodes, which the engine does not bound.
     - serious
     - A request that has waited with every register in use must get a cycle
       without an increment within a bound. The issue table can ask the
       network interface to hold back the next VC 0 header for one cycle.
       Completion events cannot be held at the ejection port, so they need a
       short queue whose VC 1 credit returns as it drains. Otherwise the
       interface drops count rows from the 24-wait-state rule and states
       when they wait.
     - ``+test=count_issue_burst`` (two rounds of loads to 200 routes, one
       a cycle, with row reads back to back) and
       ``+test=count_completion_burst`` (acks from 200 routes in 200
       consecutive cycles, with row reads back to back)
     - Mended in db5ccea: one owed register a bank, and while it is in use
       the issue table holds ``pb_req_ready`` low and the completion table
       keeps VC 1 credits back, so a cycle without an increment comes within
       10 cycles on the issue side. The two tests failed on c818243 (108 and
       103 wait states) and pass on the mended RTL, the issue side at 10 and
       the completion side at 11 wait states.
   * - M3
     - A node fence on route 5 waits for one last completion. An AHB read of
       count row 9 takes the completion table's port in the cycle of that
       completion's increment, which is then owed. Acks from other nodes give
       a completion increment in every following cycle, so no cycle pays the
       owed route, and the fence sees route 5's count only when they stop.
       At the count table's inputs, with 120 cycles of other completions,
       ``fence_done`` came 127 cycles after the increment against 6 without
       the read. The interface puts a request held behind the fence on
       ``rt_inj_flit`` by cycle c + 32 after the last completion's header.
     - minor
     - The node fence adds its route's owed increment to the completion count
       that it compares, since the last value seen for the route lacks
       exactly that increment.
     - ``+test=fence_row_read`` (a node fence waiting for its last ack, a
       row read with its address phase in each cycle from c - 4 to c + 14,
       and acks from 48 other routes behind it)
     - Mended in 43e8e47: a node fence also ends when the one completion it
       lacks is its route's owed increment. The test failed on c818243 (the
       load behind the fence left in cycle c + 62) and passes on the mended
       RTL (c + 13 at most).
