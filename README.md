# Gaur-BTE

Gaur-BTE is the block transfer engine and remote-word path of the router chip
of a radiation-tolerant multiprocessor. It turns the processor's uncached
loads, word stores, fetch-and-ops and fences into network messages, serves the
same requests arriving from other nodes against local memory, and moves
descriptor-driven 64-byte blocks between local memory and the network. It is
one flat block, `gaur_bte`, in IHP SG13G2 on one clock of 140 MHz, with about
31,000 cells and 16 SRAM macros.

![Routed base revision (run16) with its clock tree](runs/clock_run16_base.png)

The picture is the routed base revision after its ECO stage (run
`run16`, of the RTL frozen at f9580ce before the present freeze, drawn by `flow/images.py clock` from `build/base/eco/eco.def`):
SRAMs in grey, standard cells in pale blue, the tree's buffers and clock
gates in red, and the routed nets of the tree above its leaves in dark red,
which cross the columns on Metal5. Every SRAM is turned into a north-south
column, in data-flow order from the processor bridge on the west edge to
the router on the east edge. The empty corner at the south-east is the
keep-out of the chip's process and temperature monitor, and the box above
the south edge that holds fewer cells is the reserve for the final
revision's stride logic. The final revision in the same outline, from the
same run:

![Routed final revision (run16) with its clock tree](runs/clock_run16_final.png)

## Targets and results

The RTL is frozen at db5ccea, with four mends of its behaviour at the
ports (below). Its layout, run18, was in its route stage (the base) and its ECO stage
(the final revision) at this commit, so the table for the frozen RTL ends
there:

| target | specification | base | final |
|---|---|---|---|
| request interval, 256-load burst | 1.0 cycle | 1.0 | 1.0 |
| block interval, sustained full-block stores | 9.0 cycles | 9.0 | 9.0 |
| remote load to injection port | at most 5 cycles | 5 | 5 |
| cells (planned 31,000; sign-off's size check passes up to 46,500 synthesized) | about 31,000 | 32,743 after synthesis (10,278 flops) | 33,566 after synthesis (10,369 flops) |
| utilization by the plan's definition | base 49%; final about 53%, at most 56% | 50.1% | 50.8% |
| setup at slow after the tree (not a sign-off figure) | met | -1.246 ns (run18's tree stage; run16 -1.769) | -0.799 ns (run16 -1.232) |
| global route after the tree | no overflow | 5 tracks (run18; run16 1) | 1 track (run18; run16 0) |
| setup at slow after the global route (not a sign-off figure) | met | -0.706 ns (run16 -3.428) | -0.761 ns (run16 -1.088) |
| detailed route | no violations | run18 under way | 0 violations (run18) |
| setup at slow, extracted after the route, before the ECO (not a sign-off figure) | met | run18 under way | -1.601 ns (run16 -3.024) |
| everything after the route stage | see below | run18 under way | run18 under way |

The bench figures are sign-off's bench on the RTL of 4ee6911, the cell
counts run18's synthesis, the utilization the floorplan check on run18's
placement (the CI run of 53b113e gave the same), and the tree figures
run18's tree and route stages. The table below is run16's, of the RTL
frozen at f9580ce before the mends, the last layout of both revisions to
reach sign-off. The mends added 3% of cell area and changed the
coalescer's allocation logic, which lies on the path that misses setup, so
its layout figures are not those of the RTL as it stands. Run16 was one
clean checkout of cc2090d with an empty build folder, its worktree moved to
d473107 and 03cba4e during the route stage; the base's third and the final
revision's second sign-off runs are its runs of record
([runs/twelfth_route.rst](runs/twelfth_route.rst) gives every step).

| target | specification | base (run16) | final (run16) |
|---|---|---|---|
| request interval, 256-load burst | 1.0 cycle | 1.0 | 1.0 |
| block interval, sustained full-block stores | 9.0 cycles | 9.0 | 9.0 |
| remote load to injection port | at most 5 cycles | 5 | 5 |
| cells (planned 31,000; sign-off's size check passes up to 46,500 synthesized) | about 31,000 | 30,971 after synthesis (10,206 flops) | 31,776 after synthesis (10,297 flops), 50,341 placed in the routed database |
| utilization by the plan's definition | base 49%; final about 53%, at most 56% | 48.8% (run16's layout figures; the definition counts the cells before repair) | 49.6% (run16's layout figures; the stride logic is 1.6% of the area, not the 8% planned) |
| outline | 1.4:1 with 120 x 120 um keep-out | die 2,055.84 x 1,470.42 um | the same; sign-off's `frozen` check passes (pins, pin order and outline unchanged) |
| global route after the tree | no overflow | 1 track (open; run15 and run14 0; the tree stage ran one setup round fewer under load, [runs/twelfth_route.rst](runs/twelfth_route.rst)) | 0 |
| detailed route | no violations | 0 violations, no open net (sign-off's routing check passes) | 0 violations, no open net (passes) |
| setup at slow, extracted | met | -3.468 ns on 549 endpoints (open; run15 -2.928) | -2.189 ns on 479 endpoints (open; run15 -2.031) |
| setup at typical and fast | met | met | met |
| hold at slow, typical and fast, both modes | met | met (+0.052 ns at fast; run15 -0.038) | met (+0.059 ns) |
| recovery and removal | met | recovery -0.723 ns at slow on 100 reset pins (open; run15 met); removal met | met |
| DRC and LVS | clean, no waiver | clean, clean | clean, clean |
| antennas | none | 2 reset nets, Metal2 ratio 228.51 and 205.40 against 200 (open; run15 none) | none |
| static IR drop | at most 3% per rail | 0.109% VDD, 0.171% VSS | 0.092% VDD, 0.135% VSS |
| clock-pin slew at typical | at most 150 ps | 133.82 ps (met; run15 160.29, run14 262.58) | 94.91 ps (met) |
| port registers' skew | within 0.5 ns of the mean | 0.659 ns at slow on 9 port registers (open; run15 0.892, run14 0.381) | met (0.336 ns at slow) |
| electrical | slew, capacitance, fanout within limits | met | one SRAM output at 64.57 fF against 64 at slow (open; run15 met) |
| power (sign-off's power check on the bench's workload activity) | none set | 65.10 mW | 65.49 mW |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, open: antenna, slack, clocks (third run; the second was SIGNOFF FAIL on its record check alone, with the same figures) | SIGNOFF OPEN, 29 checks passed, open: slack, electrical (second run; the first was SIGNOFF FAIL on its record check alone, with the same figures) |

The bench figures are sign-off's bench runs in the same runs. Every
figure comes from the runs recorded in [runs/](runs/runs.rst). The CI runs
are `make ci` from clean worktrees with an empty HOME.

## Status

The RTL of the base revision is frozen at db5ccea; the final revision adds
the stride logic under a define, and `make equiv-base` proves that the
base's netlist is unchanged. The outline is part of the locked limits.
The freeze mends four behaviours at the ports, each with bench tests that
failed on the RTL before it: an AHB descriptor access no longer waits for
a chain of length-0 descriptors (`descriptor_chain`), a new `FLUSH_IDLE`
restarts the idle time of the blocks already open (`flush_idle`), a
count-row read, fence sample or correction takes the count table's port
ahead of the increments and ends within 24 wait states however they come
(`count_read`, `count_issue_burst`, `count_completion_burst`,
`fence_row_read`, `count_stream`), and a coalescer slot freed out of
order is allocated again (`slot_reuse`). The review of the mends is in
`doc/design_review.rst` (M1 to M3).

Closed: the specification, models, RTL of both revisions, bench (the final
revision's stride cases included), constraints, the column floorplan
(adopted over a second candidate, reviewed, its pin access shown by a
trial), CI of both revisions (bench, coverage and mutants on each, and
each revision's placement with its checks), and, on the RTL before the
mends, the hand-off views (`make views`, each read back, run16) and the
final revision's frozen outline and pins (run11, run14, run15 and run16).

Neither revision of the frozen RTL has been laid out to the end: run18 was
in its route and ECO stages at this commit (after its global route, base
-0.706 ns with 5 tracks of overflow, final revision -0.761 ns with 1; the
final revision routed with no violation at -1.601 ns extracted, against
run16's -3.024), and run17, on the mends' first form
(c818243), was stopped in its route stage when the count table was mended
again ([runs/thirteenth_route.rst](runs/thirteenth_route.rst)). Run17's
final revision came out of its tree stage at -0.663 ns and of its global
route at -0.675 ns with no overflow (run16 -1.232 and -1.088), its base at
-1.840 and -1.494 ns with 21 tracks of overflow.

Neither revision is signed off. Open in run16, the last sign-off runs,
each in `signoff/pending` with its figure and cause
([runs/twelfth_route.rst](runs/twelfth_route.rst)):

- Setup at slow, both revisions. The coalescer's one-cycle hit-or-allocate
  decision runs from the request mapper's compare registers and the
  coalescer's slot keys through the 32-slot compare to the stage gates,
  most of its endpoints the clock gates' enables, whose clock comes a
  subtree earlier than their flops'. Five attempts (repair on a global
  route's parasitics, clock-gate clones, the ECO's repair on the extracted
  database, the ECO without its detours, and rebuffer chains taken out
  with routed-miss buffers after the last reroute) have not closed it:
  run16's base misses by 3.468 ns at slow on 549 endpoints (run15 2.928),
  its final revision by 2.189 ns on 479 (run15 2.031), and both meet
  typical and fast.
- Recovery at slow in the base: -0.723 ns on 100 reset pins. The ECO's
  reroute lengthened a reset net (`fanout24834`, an `sg13g2_buf_4`
  driving 0.63 pF, 1.78 ns to the next buffer) inside its slew and
  capacitance limits; the diode passes have no recovery step.
- Port skew in the base: 0.659 ns at slow on 9 node-map port registers.
  The ECO's clock-leaf step moved `clkbuf_7_37__f_clk_regs` 226 um to its
  sinks, and its parent net, which also drives the subtree of those
  registers, now carries the distance (0.23 pF against run14's 0.11). The
  step weighs the leaf's own sinks and not its siblings.
- Antennas in the base: 2 reset nets over the Metal2 cumulative ratio
  after five diode rounds in each of two passes; a later pass does not
  start for antennas alone.
- Electrical in the final revision: one SRAM output at 64.57 fF against
  64. The flow's extraction reads it over the limit too (64.95 fF), but
  the violator listing that the passes parse
  (`report_check_types -violators`) lists no pin on that database.
- The base's global route overflowed by 1 track (detailed routing then
  ended with no violation). The tree stage's and the ECO's setup rounds
  are bounded by wall time, so a loaded machine gives another tree: run16's
  base tree stage ran one round fewer than run14's on the same placement.

## Release 1.0

Release 1.0 has not been made. The statement of work makes it the commit
at which `make signoff` from a clean checkout signs off both revisions, or
at which what stays open is a miss with its best figure and cause. The
RTL has been frozen again since run16, so only a layout of db5ccea can be
the release. In run16 setup at slow was such a miss in both revisions,
but the base's recovery, port skew and antennas and the final revision's
one capacitance pin were misses of run16's own changes and tools with one
attempt each. The last sign-off runs, of the earlier RTL:

| revision | run | verdict | checks passed | failed or open |
|---|---|---|---|---|
| base | run16 (03cba4e's flow), third sign-off run | SIGNOFF OPEN | 27 | open: antenna, slack (setup, recovery), clocks (port skew) |
| final | run16 (03cba4e's flow), second sign-off run | SIGNOFF OPEN | 29 | open: slack (setup), electrical (one capacitance pin) |

`runs/signoff.csv` holds the figures of record that sign-off's `record`
check compares with, written by `signoff run --record` on run16's
databases (slack, routing, power, exceptions and constrained; the bench,
size and layout figures are unchanged). The hand-off views of both
revisions were built by `make views` from run16's databases.

## Using the repository

Required tools: the `signoff` command (the project's sign-off, version 1.6),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`. `make
model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration, for both revisions side by side: each revision's bench, coverage and mutants on the RTL under sign-off with its own configuration, then its synthesis, floorplan, scan and placement with their checks (utilization 49 +/- 1.5% for the base, at most 56% for the final revision) and the early sign-off run |
| `make bench` | the bench runs alone (`VARIANT=final` for the final revision's) |
| `make model` | the two Murphi models (outside CI, about 6 minutes) |
| `make synth floorplan place` | the flow stage by stage into `build/$(VARIANT)/` |
| `make cts global-route route eco gds` | the stages after placement |
| `make signoff` | both revisions, the base first, each from a clean checkout to GDS, then `signoff run` with its own configuration (`signoff/gaur_bte.toml`, `signoff/gaur_bte_final.toml`), the placement checks of `make ci` and the project's own checks (scan shift, four-state reset, layout figures); it routes past the route stage's start condition (`ROUTE_GATE=report`) so that a dirty design still reaches a whole sign-off run; `make signoff-revision VARIANT=base` does one revision |
| `make pin-trial` | the pin-access trial of one turned 2P_256x32 column on the tree's database: its route, a check that every pin is reached, and the kit's deck on a window along the pin edge |
| `make views` | the hand-off views of the final database into `build/$(VARIANT)/views/`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF at the three corners and the SDC of each mode, each read back, with the figures for integration in `check.txt` |
| `make own-checks-fail` | each of the project's own checks run on bad copies of its inputs, which it must fail |
| `make synth VARIANT=final` | the final revision's synthesis, with the stride define from `design_final.json`, into `build/final/` |
| `make equiv-base` | proves the base netlist equivalent to the frozen RTL's (db5ccea); `make equiv-base-fail` shows that the proof rejects the final netlist |

The route stage starts detailed routing only from a global route without
overflow (`ROUTE_MAX_OVERFLOW`, 0) and with setup at slow no worse than
`ROUTE_MIN_SLACK` (-0.3 ns); `make route` stops there, `make signoff` goes on
and writes the miss to `build/$(VARIANT)/route/gate.txt`. `DROUTE_ITERATIONS`
(64) and `ANTENNA_ROUNDS` (1) bound the detailed router, `THREADS` (7) sets
the threads of every OpenROAD stage and is part of each stage's inputs; two
revisions at 7 threads each fill a 15-core machine side by side. The setup
rounds of the tree stage (900 s) and of the ECO (`ECO_SETUP_SECONDS`) are
bounded by wall time, so a run repeats exactly only on an equally loaded
machine: run16's base tree stage, with a CI run and two trials beside it,
passed the 900 s bound after two rounds where run14's ran a third, and
ended at -1.769 ns against -1.740 ns on the same placement; the final
revision's first round outlasted the bound in both runs, and its figures
repeated run14's exactly. OpenROAD reads a stage's script command
by command as it runs, so no flow file may change under a running stage: a
trial whose script was edited under it stopped with STA-0341 (incomplete
command at end of file).

The ECO stage (`make eco`) works on the routed database and writes
`build/$(VARIANT)/eco/`, which the GDS, the sign-off run and the project's
own checks read. It starts with hold repair under the shift constraints on
the extracted parasitics. The ECO itself then runs under the functional
constraints in `ECO_ROUNDS` rounds (1 for the base, 2 for the final revision), each later one on the previous
round's rerouted and extracted database. Every ECO session reads the
extracted SPEF before the SDC, as sign-off does, so that the port budgets
count from the same register nearest the mean clock arrival, and reads it
again after the SDC. The first round moves each tree buffer that drives a
clock pin over `ECO_CLOCK_SLEW` (0.16 ns at slow; sign-off's 150 ps at
typical is about 0.19 ns there) to the central half of its sinks' box,
with the tree builder's dummy loads beside it, and lists every such pin in
`clock_leaves.txt`; the moved cells' nets are rerouted with the round's
other changed nets. A round then sizes up the reset
tree's smallest buffers on recovery paths within `ECO_RECOVERY_MARGIN`
(0.15 ns) of failing, judged on the extracted parasitics before anything
is touched. It then repairs hold, slew and capacitance (to 80% of each
limit, with the test controls free) and setup, then capacitance again,
puts an `sg13g2_buf_16` beside the driver of each net that still breaks a
limit on its extracted parasitics, and repairs hold again; chains of four
or more rebuffer cells are taken out before its incremental route and
after its setup repair. It places only the new and resized cells (each
checked against its row's orientation) and reroutes the nets that they
touch and the clock trunk's nets (without their double-width rule, which a
later session's router cannot keep). A changed net whose global route
strays more than `ECO_DETOUR_GCELLS` (3) cells beyond its pins' box, and
whose box reaches over no SRAM, a changed net that the incremental route
leaves without a guide, and the input net of each chain taken out are
given their pins' box as guide, and the nets of any violation that the
reroute leaves are routed again (`detours.txt` lists the nets given their
box, whose box guides come off once they are routed). A later round that
stops leaves the previous round's database. A last session starts from the
ECO's database as the route stage does: it buffers the nets that the last
reroute took over a slew or capacitance limit (on the last extraction,
routed within their pins' box), then places diodes for the antennas that
the reroutes broke (a round whose route stops with an error after an
earlier round is undone; if the first stops, the ECO's own database
stands; `timing.txt` says which), and a check of shift hold follows,
which also writes the shift mode's slew and capacitance violators and
hold misses. That session runs again in up to `ECO_PASSES` (3) passes:
each later pass buffers the nets that the pass before left over a limit in
either mode (the scan enable's nets are constant in `func` and judged only
in `shift`), puts a delay cell at each scan input (SCD) that misses shift
hold and at each functional endpoint under `ECO_PASS_HOLD_MARGIN` (0.02 ns)
of hold slack at slow or fast where setup at slow has
`ECO_PASS_SETUP_ROOM` (0.6 ns) to spare and keeps 0.1 ns after the cell
(`pass_hold_N.txt` lists each endpoint and what was done), gives every net
left without a wire its pins' box as guide again and
routes them, places diodes where needed, and is followed by the shift
check; a pass that finds nothing to mend writes nothing and ends the
passes, and one whose session stops leaves the pass before's database.
A failed step removes `eco.odb`, so that make does not take the stage as
done.
`ECO_HOLD_MARGIN` (0.05 ns), `ECO_SETUP_SECONDS` (600 a round),
`ECO_MEND_ROUNDS` (3), `ECO_DROUTE_ITERATIONS` (64), `ECO_REROUTE_ROUNDS`
(2), `ECO_ANTENNA_ROUNDS` (5, each a pass of diodes and a reroute) and
`ECO_PASSES` bound it. Its `timing.txt` gives, for each round, the figures before it, after
its repair (with the touched nets estimated from placement) and after its
route, then those after the diodes, and the cells that it added.

The views come from `FINAL_ODB` (`flow/backend.mk`), the database that the
GDS is also made from. `gaur_bte.v` is the logical netlist, without fill cells
or supply pins, for simulation and timing, and `gaur_bte_physical.v` holds
every cell and supply connection for LVS and power. The Liberty models cover
the functional mode. Each is written in an OpenROAD session of its own, from
the functional SDC without its driving cells and output loads, which
`write_timing_model` would otherwise count into the arcs. Their earliest
clock-to-output comes from the latest paths, so hold at the block's outputs
is judged from the netlist and SPEF or with the margin that `check.txt`
gives.

`build/` may be a link to a folder elsewhere. Each stage depends on the content
of its inputs, so a fresh checkout over a kept build folder redoes only what
changed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gaur_bte.sv` is the top |
| `tb/`, `model/`, `tests/cases/` | the top-level bench, the Python reference model and the vectors it generates |
| `models/` | Murphi models of the message protocol and the count-table pipeline |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the make fragments and the checks |
| `signoff/` | the sign-off configurations of the two revisions and the locked limits |
| `doc/` | specification, interface, integration notes, models and review table |
| `runs/` | the runs table, run records and layout pictures |
