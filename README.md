# Gaur-BTE

Gaur-BTE is the block transfer engine and remote-word path of the router chip
of a radiation-tolerant multiprocessor. It turns the processor's uncached
loads, word stores, fetch-and-ops and fences into network messages, serves the
same requests arriving from other nodes against local memory, and moves
descriptor-driven 64-byte blocks between local memory and the network. It is
one flat block, `gaur_bte`, in IHP SG13G2 on one clock of 140 MHz, with about
31,000 cells and 16 SRAM macros.

![Routed base revision (run14) with its clock tree](runs/clock_run14_base.png)

The picture is the routed base revision after its ECO stage (run
`run14`, drawn by `flow/images.py clock` from `build/base/eco/eco.def`):
SRAMs in grey, standard cells in pale blue, the tree's buffers and clock
gates in red, and the routed nets of the tree above its leaves in dark red,
which cross the columns on Metal5. Every SRAM is turned into a north-south
column, in data-flow order from the processor bridge on the west edge to
the router on the east edge. The empty corner at the south-east is the
keep-out of the chip's process and temperature monitor, and the box above
the south edge that holds fewer cells is the reserve for the final
revision's stride logic. The final revision in the same outline, from the
same run:

![Routed final revision (run14) with its clock tree](runs/clock_run14_final.png)

## Targets and results

Both revisions' figures come from run14: one clean checkout of 04741d8
with an empty build folder, its worktree moved forward to 4a11a89 before
the stages that read each change, and each revision's whole `make
signoff-revision` run, the base first
([runs/tenth_route.rst](runs/tenth_route.rst) gives every step and
restart).

| target | specification | base (run14) | final (run14) |
|---|---|---|---|
| request interval, 256-load burst | 1.0 cycle | 1.0 | 1.0 |
| block interval, sustained full-block stores | 9.0 cycles | 9.0 | 9.0 |
| remote load to injection port | at most 5 cycles | 5 | 5 |
| cells (planned 31,000, limit 62,000) | about 31,000 | 30,971 after synthesis (10,206 flops), 50,064 placed | 31,776 after synthesis (10,297 flops), 50,338 placed |
| utilization by the plan's definition | base 49%; final about 53%, at most 56% | 48.8% (run14's layout figures, on its remade ECO database; the definition counts the cells before repair) | 49.6% (run14's layout figures; the stride logic is 1.6% of the area, not the 8% planned) |
| outline | 1.4:1 with 120 x 120 um keep-out | die 2,055.84 x 1,470.42 um | the same; sign-off's `frozen` check passes (pins, pin order and outline unchanged) |
| global route after the tree | no overflow | 0 | 0 |
| detailed route | no violations | 0 router violations; 1 open net after the diode session (open) | 0 router violations; 1 open net after the diode session (fails) |
| setup at slow, extracted | met | -3.004 ns on 550 endpoints (open; run11 -3.258) | -2.174 ns on 478 endpoints (open; run11 -2.312) |
| setup at typical and fast | met | met (+0.919 ns typical) | met |
| hold at slow, typical and fast, both modes | met | met but on the open net (-0.026 ns at slow into an SRAM address pin) | met |
| recovery and removal | met | met (run13: recovery -0.660 ns) | met |
| DRC and LVS | clean, no waiver | DRC clean; LVS: the open net (fails) | DRC clean; LVS: the open net (fails) |
| antennas | none | none (42 after the ECO's reroute, 2 diode rounds) | none (27 after the ECO's reroute, 2 diode rounds) |
| static IR drop | at most 3% per rail | 0.167% | 0.136% |
| clock-pin slew at typical | at most 150 ps | 262.58 ps on 2 of 10,206 pins (open; run13 296.18 ps on 5) | met (run11: 221.15 ps on 3 pins) |
| port registers' skew | within 0.5 ns of the mean | passes in both modes | passes in both modes |
| electrical | slew, capacitance, fanout within limits | 1 slew pin (a diode's input, 3.06 ns against 2.51) and 1 capacitance pin in shift (604.8 fF against 600) (open; run13 10 and 5) | 1 capacitance pin, a node-map SRAM output at 90.94 fF against 64 (open; run11 19) |
| power (sign-off's power check on the bench's workload activity) | none set | 65.07 mW | 65.50 mW |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed; failed: LVS and parasitics (the open net), record (on setup and excepted endpoints, better than run11's); open: routing, slack, clocks, electrical | SIGNOFF FAIL, 24 checks passed, `frozen` among them; failed: routing, LVS and parasitics (the open net), clocks (only on its pending row, which passes and was then taken out: slew 94.96 ps at worst), record (power 65.50 mW against 64.12 recorded, excepted endpoints 8,254 against 8,256); open: slack (setup), electrical (1 pin) |

The bench figures are sign-off's bench runs in the same runs. Every
figure comes from the runs recorded in [runs/](runs/runs.rst). The CI runs
are `make ci` from clean worktrees with an empty HOME.

## Status

The RTL of the base revision is frozen at f9580ce; the final revision adds
the stride logic under a define, and `make equiv-base` proves that the
base's netlist is unchanged. The outline is part of the locked limits.

Closed: the specification, models, RTL of both revisions, bench (the final
revision's stride cases included), constraints, the column floorplan
(adopted over a second candidate, reviewed, its pin access shown by a
trial), the hand-off views (`make views`, each read back, run11), and the
final revision's frozen outline and pins (run11 and run14). In run14, both
revisions from one clean checkout of the head's flow: global and detailed
route without overflow or violation, DRC clean, no antenna, recovery and
removal met (the ECO now sizes the reset tree on the extracted
parasitics), hold met (in the base but on one net), the grid whole with
an IR drop under 0.17%; in the final revision every clock check passes
(worst clock-pin slew 94.96 ps at typical).

Open, each in `signoff/pending` with its figure and cause, or failing:

- Setup at slow. The coalescer's one-cycle hit-or-allocate decision runs
  from the request mapper's compare registers and the coalescer's slot
  keys through the 32-slot compare to the stage gates, most of its
  endpoints the clock gates' enables, whose clock comes a subtree earlier
  than their flops'. Five attempts (repair on a global route's parasitics,
  clock-gate clones, the ECO's repair on the extracted database, the ECO
  without its detours, and rebuffer chains taken out with routed-miss
  buffers after the last reroute) have not closed it: run14's base misses
  by 3.004 ns at slow on 550 endpoints, its final revision by 2.174 ns on
  478, and both meet typical and fast.
- One open net in each revision of run14
  (`u_store_coalescer/data_write_row[1]` in the base,
  `u_request_mapper/net32330` in the final revision), which fails LVS and
  parasitics (and routing, pending in the base) and gives the base's one
  hold miss. The
  ECO round routes a net that its incremental route sends round a detour
  within its pins' box, then takes that guide off; the diode session's
  detailed route ripped this net up and had no guide to lay it again
  ([runs/tenth_route.rst](runs/tenth_route.rst)). The fix (a guide that
  stays, or the net routed again in a session of its own) has not run.
- Clock-pin slew at typical: 262.58 ps on 2 pins in run14's base, on a
  leaf whose four sinks spread over 480 um; the tree stage now moves tree
  buffers that stood on an SRAM's edge to their sinks (run13: 296.18 ps
  on 5 pins).
- Electrical: in run14's base one diode's input at 3.06 ns of slew and,
  in shift, one buffer at 604.8 fF against 600 (run13: 10 slew and 5
  capacitance pins); in its final revision one node-map SRAM output at
  90.94 fF against 64.

## Release 1.0

Release 1.0 has not been made. The statement of work makes it the commit
at which `make signoff` from a clean checkout signs off both revisions, or
at which what stays open is a miss with its best figure and cause. Run14
is the first run of both revisions from one clean checkout through the
head's flow. Each revision failed on one open net besides its pending
rows; the final revision passed its `frozen` check and every clock check.

| revision | run | verdict | checks passed | failed or open |
|---|---|---|---|---|
| base | run14 (4a11a89) | SIGNOFF FAIL | 23 | failed: LVS and parasitics (one open net), record (setup -3.004 ns and excepted endpoints, better than run11's recorded figures); open: routing (the open net), slack (setup at slow; hold on the open net), clocks (slew on 2 pins), electrical (2 pins) |
| final | run14 (4a11a89) | SIGNOFF FAIL | 24 | failed: routing, LVS and parasitics (one open net), clocks (its pending row no longer failed), record (power +2.1%, excepted endpoints); open: slack (setup at slow), electrical (1 SRAM output pin); frozen, DRC, antenna, hold, recovery and removal pass |

`runs/signoff.csv` holds the figures of record that sign-off's `record`
check compares with (both revisions' from run11, written by `signoff run --record` on the checks that give them on run11's databases); run14
has not been recorded. The hand-off views of run14 were not built in this
session (the last built are run11's).

## Using the repository

Required tools: the `signoff` command (the project's sign-off, version 1.6),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`. `make
model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration: the bench on the RTL under sign-off, then synthesis, floorplan, scan and placement with their checks and the early sign-off run |
| `make bench` | the twelve bench runs alone |
| `make model` | the two Murphi models (outside CI, about 6 minutes) |
| `make synth floorplan place` | the flow stage by stage into `build/$(VARIANT)/` |
| `make cts global-route route eco gds` | the stages after placement |
| `make signoff` | both revisions, the base first, each from a clean checkout to GDS, then `signoff run` with its own configuration (`signoff/gaur_bte.toml`, `signoff/gaur_bte_final.toml`) and the project's own checks (scan shift, four-state reset, layout figures); it routes past the route stage's start condition (`ROUTE_GATE=report`) so that a dirty design still reaches a whole sign-off run; `make signoff-revision VARIANT=base` does one revision |
| `make pin-trial` | the pin-access trial of one turned 2P_256x32 column on the tree's database: its route, a check that every pin is reached, and the kit's deck on a window along the pin edge |
| `make views` | the hand-off views of the final database into `build/$(VARIANT)/views/`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF at the three corners and the SDC of each mode, each read back, with the figures for integration in `check.txt` |
| `make own-checks-fail` | each of the project's own checks run on bad copies of its inputs, which it must fail |
| `make synth VARIANT=final` | the final revision's synthesis, with the stride define from `design_final.json`, into `build/final/` |
| `make equiv-base` | proves the base netlist equivalent to the frozen RTL's (f9580ce), 12.6 minutes at 4db99ff; `make equiv-base-fail` shows that the proof rejects the final netlist |

The route stage starts detailed routing only from a global route without
overflow (`ROUTE_MAX_OVERFLOW`, 0) and with setup at slow no worse than
`ROUTE_MIN_SLACK` (-0.3 ns); `make route` stops there, `make signoff` goes on
and writes the miss to `build/$(VARIANT)/route/gate.txt`. `DROUTE_ITERATIONS`
(64) and `ANTENNA_ROUNDS` (1) bound the detailed router, `THREADS` (7) sets
the threads of every OpenROAD stage and is part of each stage's inputs, so
that a run repeats exactly; two revisions at 7 threads each fill a
15-core machine side by side.

The ECO stage (`make eco`) works on the routed database and writes
`build/$(VARIANT)/eco/`, which the GDS, the sign-off run and the project's
own checks read. It starts with hold repair under the shift constraints on
the extracted parasitics. The ECO itself then runs under the functional
constraints in `ECO_ROUNDS` (1) rounds, each later one on the previous
round's rerouted and extracted database. A round first sizes up the reset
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
hold, gives every net left without a wire its pins' box as guide again and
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
