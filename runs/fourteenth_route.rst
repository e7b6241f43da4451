Fourteenth route pass (run19)
=============================

The kit's antenna deck, changed to count a driver or diode only from the
metal that joins it (``make antenna-gds``), found four nets at SRAM pins
over the limit of 200 in the GDS of a clean run of 8a60b74 (run18's flow
and RTL), which sign-off's antenna check passes, since ``check_antennas``
sees of an SRAM only what its LEF states:

=======  ==============================================================  ==================
variant  pin (net)                                                       ratio
=======  ==============================================================  ==================
final    ``u_store_coalescer/u_data_high.u_macro/A_ADDR[4]``             235 on Metal4
         (``u_store_coalescer/net24925``)
final    ``u_count_table/u_completion.u_table.u_macro/A_BIST_ADDR[2]``   226 on Metal3
         (``u_count_table/_3256__138_net``)
base     ``u_store_coalescer/u_data_high.u_macro/A_ADDR[6]``             234 on Metal4
         (``u_store_coalescer/net25482``)
base     ``u_store_coalescer/u_data_high.u_macro/B_ADDR[0]``             233 on Metal4
         (``u_store_coalescer/net28836``)
=======  ==============================================================  ==================

Run19 is run18's RTL (db5ccea) with the diodes at the SRAMs
(``flow/macro_diodes.tcl``): the placement stage puts an
``sg13g2_antennanp`` beside every SRAM input and every gate that an SRAM
output drives, each SRAM pin's diode on the nearest free site at the end of
a row facing the pin's edge, and each ECO round and each pass of its diode
session gives a diode to any such pin that a new cell cut off from its own.
``make antenna-gds`` runs in ``make signoff-revision`` after sign-off.

One clean checkout of bc3f0e5 with an empty build folder, both revisions
side by side at 7 threads each (``make signoff-revision``), from 14:27 on
2026-12-29. From 17:50 the machine also ran single-thread analysis
sessions on the run's databases, a trial of the tree stage at 2 threads
(18:05 to 18:44, below) and, from 18:31, the antenna check of the final
revision's GDS. A start of the same flow (fb122a0) on another machine
earlier that day ended with that machine, before its ECO; its base
figures up to the global route equal this run's, and its final
revision's tree stage came out 0.04 ns better (the tree's setup rounds
are bounded in wall time).

Placement and route
-------------------

======================  ==========================  ==========================
stage                   base                        final revision
======================  ==========================  ==========================
diodes after placement  4,694, of them 3,970 at     4,716, of them 3,970 at
                        SRAM pin edges; 39 pins     SRAM pin edges; 5 pins
                        (all loads of SRAM          (loads) without one within
                        outputs) without one of     25 um; farthest 24.71 um
                        their own within 25 um;
                        farthest 24.47 um
placement, with the      -0.06 ns at slow (run18     +0.06 ns (run18 +0.06)
diodes                  -0.07)
tree                    -0.827 ns at slow (run18    -0.686 ns (run18 -0.799);
                        -1.246); hold -0.076 ns at  hold -0.025 ns at fast
                        fast
global route            overflow of 6 tracks in 6   overflow of 3 tracks in 3
                        cells; -1.344 ns (run18     cells; -0.631 ns (run18
                        -0.706)                     -0.761)
detailed route          0 violations; extracted     0 violations; extracted
                        -2.558 ns at slow (run18    -2.882 ns at slow (run18
                        -1.651), hold -0.138 ns at  -1.601), hold -0.146 ns at
                        fast                        fast
======================  ==========================  ==========================

The base's overflow lies in the store coalescer's rows at y = 792 to
814 um (five cells of vertical capacity 22 with a usage of 23, on
coalescer slot and request-mapper compare nets) and in one cell at
x = 828 um of vertical capacity 0 (a clock leaf net); the final
revision's three cells of capacity 0 lie at y = 612 to 619 um, x = 1,051
to 1,087 um. run18's overflow row under node map 2's edge does not
overflow in either revision. The causes were not traced.

Both routed databases are about 1 ns worse at slow than run18's. In the
final revision the worst path is the count table's fence-completion
count (``u_count_table/global_completion[13]`` to ``[3]``), whose cells
lie 200 um apart (x = 1,501 to 1,701 um); ``_1596_`` (``sg13g2_inv_1``)
drives 0.13 pF and the count's next-state logic 0.07 pF nets, 11.99 ns
of arrival against 9.10 required. Whether the diodes at the count
table's SRAM pushed these cells apart was not traced.

ECO
---

=============================  ===================  ===================
setup at slow (flow's figure)  base                 final revision
=============================  ===================  ===================
routed, before the ECO         -2.558 ns            -2.882 ns
round 1, repair's estimate     -1.147 ns            -1.091 ns
round 1, after its reroute     -4.280 ns            -4.914 ns
round 2, repair's estimate     not run              -1.004 ns
round 2, after its reroute     not run              -3.597 ns
=============================  ===================  ===================

As in run18, each round's reroute gave back more than its repair had won
on its estimate, and more than in run18 (which lost 1.6 to 1.7 ns in its
first rounds). After the rounds the worst path of each revision lies in
the count table: the base's ``issue_result_value[0]`` to ``[15]``, where
an ``sg13g2_nand3_1`` (``_1968_``) drives 0.18 pF in 2.13 ns, and the
final revision's ``global_completion[13]`` to ``[3]``. The count table's
logic, between its two SRAMs, is spread over about 200 um; the cause of
the lost slack was not traced further.

Each round gave diodes to the pins that had none of their own within
25 um: 2,727 in the base's round, 2,114 and 2,027 in the final revision's
two. That many were missing because the tree stage had moved the diodes
away from their pins (below), and the ECO places its new diodes with the
other cells held where they stand, so that they too land where the rows
have room, often beyond 25 um: after the final revision's first round,
1,993 pins (clock pins included) still had none within 25 um.

The diodes move in the tree stage
---------------------------------

Counts of SRAM inputs and gates driven by SRAM outputs without a diode of
their own within 25 um, in the final revision's databases (the same
script, ``diode_distances`` of ``flow/macro_diodes.tcl``, on each; the
clock pins, which get their diodes in the ECO, left out):

=====================================  =========
database                               pins
=====================================  =========
placement (``place/placed.odb``)       5
the tree built (``cts/tree.odb``)      1,622
after the tree's repairs               2,050
(``cts/functional.odb``)
tree stage's end (``cts/cts.odb``)     2,070
global route (``route/global.odb``)    2,070
=====================================  =========

The tree stage legalizes after cloning the clock gates (870 clones of 109
gates) and after building and repairing the tree, and its legalizations
moved cells up to 200 um; the placement stage had left the diodes at the
SRAM pin edges PLACED, so they moved with the rest. In the nets sampled,
the pin's diode then stood 30 to 300 um from its pin. A trial of the tree
stage on a copy of run19's final placement, with its 3,970 diodes at the
pin edges set FIRM, left 144 pins without a diode of their own within
25 um once the tree was built (against 1,622); it ran at 2 threads
beside the ECOs, was stopped after that point, and its timing is not
comparable, since the tree's setup rounds are bounded in wall time. The
placement stage now keeps those diodes FIRM through the tree and route
stages (``flow/place.tcl``); no layout has been made with it yet.

The ECO's diode session stopped
-------------------------------

After its rounds the ECO opens its diode session, which buffers the nets
that the last reroute took over a slew or capacitance limit, gives those
buffers' nets the diodes of any SRAM pin that they cut off, routes them
and any net left without a wire, and then places diodes for the antenna
rules (``flow/eco_antenna.tcl``). In both revisions that session's first
detailed route stopped with the router's error
``vector<bool>::_M_fill_insert`` (``Error: eco_antenna.tcl, 276``), which
the stage records as ``diode session stopped with status 1`` and passes
over, keeping the ECO's own database:

- final revision: the second round's reroute left 9 nets without any
  wire (among them ``net34315``, the enable of slot 22's tag clock-gate
  clones, whose pins span 400 um), and the 87 buffers of its routed
  misses and their diodes found no site within 300 um and were taken out
  again. The route stopped at 30% of its first iteration with 18.8 GB in
  use. Its second pass stopped the same way, and so did both passes of
  a replay of the session on the same database (started by hand from
  18:46, with the stage's own commands).
- base, first pass: no net was without a wire; of the pass's new cells 383 found no
  site within 50 um and 165 none within 150 um, and all were placed
  within 300 um. The route stopped in its 12th iteration, after 40
  minutes.

The base's second pass got past that route (its routed misses' 279
buffers, 0 violations) and ended at 21:04: 44 antenna nets at its start
(by ``check_antennas``), 4 after five rounds of diodes, 8,245 diodes in
the design, 2,592 pins without a diode of their own within 25 um, and 11
nets without a wire after its diodes, which its third pass, still
running when this was written, is to route. Its database was
streamed to a GDS beside the make (``flow/gds.py`` on
``build/base/eco/eco.def``) and judged by ``make antenna-gds`` (21:04 to
21:22): 48 markers over the limit at 8 gate shapes of two flops, and 64
standing within 1.1 times the limit. No SRAM gate is over 220; the
highest reads 216.41 (stands). The two flops are
``u_store_coalescer/store_data[50]``, 339.87 on Metal2 and above, whose
clock pin's net (``clknet_1_1__leaf_u_store_coalescer/u_store_gate.u_cell_clone_6_gclk``)
was one of run18's two antenna nets in sign-off too, and
``u_store_coalescer/data_write_row[1]``, 220.05; which of its pins
carries that ratio was not found.

Run18's diode sessions had completed in both revisions. Neither stop was
traced; the new diodes on the buffers' nets, placed up to 300 um away,
and the final revision's nets without a wire are the first suspects. So
neither revision of run19 has a complete database.

The final revision's make went on to its GDS and sign-off run. The run
judged the ECO's database without the diode session, and LVS and routing
failed on the 9 nets without a wire (9 opens); the run was stopped at
18:45, before its verdict, when the replay began. The antenna check on
that GDS (``make antenna-gds``, 18:31 to 18:49) found 478 markers over the
limit at 88 gate shapes, worst 745.23 against 200 at an
``sg13g2_dlygate4sd3_1``, which the diode session would have repaired in
part, and two SRAM address pins among them:

- ``u_store_coalescer/u_data_high.u_macro/A_ADDR[5]`` (net
  ``u_store_coalescer/net24924``): 325.42 on Metal3 and every layer
  above;
- ``u_remote_load_path/u_buffer_low.u_macro/B_ADDR[2]`` (net
  ``u_remote_load_path/net28839``): 229.80 on Metal3 and above.

The check names the gate's location, not its pin; the pins above are the
SRAM inputs nearest those locations (about 50 um away, inside the macro).
