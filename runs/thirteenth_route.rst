Thirteenth route pass (run17 and run18)
=======================================

The RTL was frozen again for four interface mends, and both revisions are
laid out anew in the same outline, keep-out and pins. The flow is run16's
(03cba4e's stages) throughout:

- the store coalescer reuses a slot freed out of order: a released slot
  leaves the allocation-order list wherever it is linked, so every free
  slot can be allocated and a spare slot is one that is free or flushing;
- a new ``FLUSH_IDLE`` period restarts the coalescer's idle timer and
  clears every slot's age;
- the block engine holds its descriptor capture register only from a
  fetch's completion until the transfer is loaded, so an AHB descriptor
  access no longer waits for a chain of length-0 descriptors;
- a count-row read, fence sample or fence correction takes the count
  bank's port ahead of every increment. In the first freeze (c818243) a
  displaced increment was owed in one of eight route registers a bank. The
  review of the mends (``doc/design_review.rst``, M2 and M3) showed a read
  waiting 103 wait states once increments to more than eight routes
  filled them, and a node fence ending 127 cycles after its last
  completion. The second freeze (db5ccea) owes one increment a bank, and
  while it is owed the issue bank holds ``pb_req_ready`` low and the
  completion bank keeps VC 1 credits back, so a cycle without an increment
  pays it within 10 cycles.

Run17 was laid out from the first freeze and stopped in its route stage
when the second was made. Run18 is the second freeze's run.

Synthesis and utilization
-------------------------

=======================  ==================  ==================  ==================
figure                   run16 (f9580ce)     run17 (c818243)     run18 (db5ccea)
=======================  ==================  ==================  ==================
base cells, synthesized  30,971 (10,206      34,239 (10,470      32,743 (10,278
                         flops), 718,145     flops), 761,125     flops), 740,539
                         um2                 um2                 um2
final cells,             31,776, 729,922     35,260, 776,004     33,566, 750,989
synthesized              um2                 um2
count table              1,942 cells,        3,961 cells,        2,194 cells,
                         38,216 um2          66,491 um2          40,837 um2 (the
                                                                 run18's
                                                                 synthesis)
store coalescer          10,775 cells        12,015 cells,       12,299 cells,
                                             244,729 um2         249,882 um2
base utilization, the    48.8%               51.4%               50.1%
plan's definition
final utilization        49.6%               52.3%               50.8%
=======================  ==================  ==================  ==================

The base's 51.4% was over the floorplan check's 49 +/- 1.5 points, so the
check failed on run17's placement, and ``signoff/pending`` listed the miss
as ``floorplan-utilization-base``. The second freeze's count bank gave back
26,000 um2, and the CI run of 53b113e placed the base at 50.1% and the
final revision at 50.8%, so the row was removed.

Run17
-----

One clean checkout of 9cb4040 with an empty build folder, both revisions
side by side at 7 threads each (``make gds ROUTE_GATE=report``), from
23:31 on 2026-12-27. The machine also ran CI runs and RTL and bench work
of up to 12 more threads during its tree stages, so their wall-time bound
on setup rounds was reached under load. It was stopped by hand at 00:44,
both revisions in detailed routing.

======================  ==========================  ==========================
stage                   base                        final revision
======================  ==========================  ==========================
placement               -0.31 ns before the last    -0.11 ns
                        repair, 0.00 after
tree                    -1.840 ns at slow (run16    -0.663 ns (run16 -1.232)
                        -1.769), hold -0.053 ns at
                        fast
global route            overflow of 21 tracks in    no overflow; -0.675 ns
                        19 cells; -1.494 ns (run16  (run16 -1.088)
                        -3.428)
======================  ==========================  ==========================

Setup at slow after the tree and the global route came out better than
run16's in the final revision by about 0.5 ns, and after the global route
in the base by 1.9 ns. The coalescer's decision path itself is unchanged
by the mend, which registers the order list's append flag apart from
``allocated_any`` and so takes a load off it; synthesis of that path
varies by several tenths of a nanosecond from run to run (the RTL
engineers saw 2.2 to 2.9 ns of slack on equivalent forms without wires).

The base's overflow lies in one row of global-route cells at y = 619 to
626 um, x = 302 to 400 um, all vertical with a capacity of 0 (``congestion.rpt``:
``capacity:0 usage:1 overflow:1`` on nets of the configuration registers,
the remote load path and the request mapper). Its cause was not traced
before the run was stopped.

Run18
-----

One clean checkout of 072423a with an empty build folder, both revisions
side by side at 7 threads each, from 00:44 on 2026-12-28; a CI run shared
the machine until its placement stages ended.

======================  ==========================  ==========================
stage                   base                        final revision
======================  ==========================  ==========================
placement               -0.30 ns before the last    -0.06 ns before the last
                        repair, -0.07 after         repair, +0.06 after
tree                    -1.246 ns at slow (run16    -0.799 ns (run16 -1.232,
                        -1.769, run17 -1.840);      run17 -0.663); one setup
                        8 setup rounds in 841 s;    round, which outlasted
                        hold -0.164 ns at slow      the 900 s bound (1,261 s)
                        before the ECO
global route            overflow of 5 tracks in 5   overflow of 1 track;
                        cells; -0.706 ns (run16     -0.761 ns (run16 -1.088,
                        -3.428, run17 -1.494)       run17 -0.675)
detailed route          0 violations at 05:26       0 violations at 02:48;
                        (its second start);         extracted -1.601 ns at
                        extracted -1.651 ns at      slow (run16 -3.024), hold
                        slow (run16 -4.899), hold   -0.322 ns at slow and
                        -0.076 ns at fast before    -0.134 ns at fast before
                        the ECO                     the ECO
======================  ==========================  ==========================

Both global routes overflow in the same row of cells as run17's base, at
y = 619 to 626 um between x = 300 and 410 um, where the vertical capacity
is 0 (``capacity:0 usage:1 overflow:1`` on request-mapper nets). The route
stage went on to detailed routing, as ``ROUTE_GATE=report`` lets it. On
run18's base global route, node map 2's SRAM
(``u_request_mapper/g_node_map[2].u_node_map.u_macro``, R270) spans x =
262.56 to 381.34 um with its lower edge at y = 622.61 um, inside the
global-route cell row of 619.2 to 626.4 um, and the reorder buffer's upper
SRAM column starts at x = 386.4 um. The overflowing cells lie on that row,
under node map 2's lower edge and over the reorder buffer's column beside
it, so a macro edge placed on a cell boundary may cure part of it. Neither
cause nor cure was tried further.

The tree stages ran with the RTL and bench runs of other work (up to 12
threads) beside them. The base's placement, 902,151 um2 of cells, is not
byte for byte the CI run's of the same RTL (53b113e, 901,679 um2, also at 7
threads); the cause was not traced.

Run18 after the route
---------------------

Both makes stopped at 03:05, the base in its detailed route (iteration 20
of the first start) and the final revision at the start of its ECO. They
were started again at 03:52 from a checkout of 3d17fc7 on the same build
folder, at 7 threads each (the flow files, constraints and settings of
072423a, whose content stamps matched): the base redid its detailed route
from its global route, and the final revision its ECO from its routed
database.

The ECO's first round lost in its reroute what its repair had won, in
both revisions:

=============================  ===================  ===================
setup at slow (flow's figure)  base                 final revision
=============================  ===================  ===================
routed, before the ECO         -1.651 ns            -1.601 ns
round 1, repair's estimate     -0.463 ns            -0.596 ns
round 1, after its reroute     -2.151 ns            -2.205 ns
round 2, repair's estimate     not run              -0.780 ns
round 2, after its reroute     not run              -1.678 ns
after the diode passes         -2.138 ns            -1.715 ns
sign-off                       -2.039 ns (537       -1.593 ns (543
                               endpoints)           endpoints)
=============================  ===================  ===================

In the final revision the first round's worst path after the reroute ran
from ``u_network_interface/vc0_spent`` to the store coalescer's output
clock-gate clones, through ``u_store_coalescer/_14226_``, an
``sg13g2_inv_1`` that drives the gates' enable: that net's extracted
capacitance went from 0.072 pF before the ECO to 0.249 pF after it (the
repair had resized the buffer behind it, ``fanout31620``, from
``sg13g2_buf_2`` to ``sg13g2_buf_4``), 1.35 ns through the inverter::

     2    0.29    1.79    1.35    9.21 ^ u_store_coalescer/_14226_/Y (sg13g2_inv_1)
     8    0.49    0.72    0.92   10.12 ^ fanout31620/X (sg13g2_buf_4)
                  1.17    0.50   10.62 ^ u_store_coalescer/u_output_gate.u_cell_clone_7/GATE (sg13g2_slgcp_1)

Its first round's database, signed off for slack, clocks, electrical,
antenna and routing, read -2.045 ns on 586 endpoints at slow and passed
the rest. A second round on the first's extracted parasitics repaired the
net and 412 others and rerouted them in 25 minutes (06:01 to 06:26),
ending at -1.678 ns; this was run in a copy of the final revision's build
folder with ``ECO_ROUNDS=2`` from 05:38 (its first round repeated the
first run's figures exactly), and the final revision now takes two rounds
by default (9b71c37). The base's second round was not run. The second
round's lines in ``timing.txt`` carry no ``round 2`` header, because
``flow/eco.tcl`` reuses the round's variable in two loops; the stage folder
is now emptied before the stage, which a rerun in a kept folder needed
(the copy's ``timing.txt`` still began with the first run's lines).

The base's ECO (05:52 to 08:54) ran one round and three passes of its
diode session: 45 antenna nets after the round, 3 after the first pass's
five rounds of diodes, 2 after the second's; the third pass found nothing
else to mend and does not start for antennas alone.

Sign-off. Each revision had one run of the checks that read the layout
with ``--record`` (bench, size, placement, slack, clocks, electrical,
antenna, routing, power, exceptions and constrained), whose items set
``signoff/pending``, then ``make signoff-revision`` (the whole run, the
placement checks and the project's own checks) at the commit that holds
those rows:

=====================  ===========================  ===========================
check                  base (a053d45, 09:04 to      final revision (02a4be6,
                       09:40)                       08:12 to 08:52)
=====================  ===========================  ===========================
slack                  setup at slow -2.039 ns on   setup at slow -1.593 ns on
                       537 endpoints, recovery      543 endpoints (open); hold
                       -0.485 ns on 40 reset pins   +0.069 ns at fast
                       (open); hold +0.048 ns at
                       fast
clocks                 port skew 0.615 ns on 2      passes (port skew 0.303 ns
                       registers at slow (open);    at slow; slew 118.28 ps)
                       slew 117.58 ps
antenna                2 nets (open)                passes
electrical, routing    pass                         pass
ir                     0.095% VDD, 0.120% VSS       0.125% VDD, 0.199% VSS
drc, lvs               pass                         pass
power                  65.77 mW                     65.72 mW
verdict                SIGNOFF OPEN, 27 passed;     SIGNOFF OPEN, 30 passed;
                       open: antenna, slack,        open: slack
                       clocks
own checks             scan shift, four-state       the same pass
                       reset, layout figures and
                       placement checks pass
=====================  ===========================  ===========================

The final revision's whole run read the base's ECO database of the first
diode pass for its ``frozen`` check, since the base's later passes were
still running; ``signoff run --only frozen`` on the finished base database
passed too (pins, pin order and outline unchanged). ``make equiv-base``
passed on run18's base synthesis against db5ccea. ``make views`` built and
read back the views of both revisions.
