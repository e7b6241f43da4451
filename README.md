# Gaur-BTE

Gaur-BTE is the block transfer engine and remote-word path of the router chip
of a radiation-tolerant multiprocessor. It turns the processor's uncached
loads, word stores, fetch-and-ops and fences into network messages, serves the
same requests arriving from other nodes against local memory, and moves
descriptor-driven 64-byte blocks between local memory and the network. It is
one flat block, `gaur_bte`, in IHP SG13G2 on one clock of 140 MHz, with about
31,000 cells and 16 SRAM macros.

![Routed base revision (run10e) with its clock tree](runs/clock_run10_base.png)

The picture is the routed base revision after its ECO stage (run
`run10e`, drawn by `flow/images.py clock` from `build/base/eco/eco.def`):
SRAMs in grey, standard cells in pale blue, the tree's buffers and clock
gates in red, and the routed nets of the tree above its leaves in dark red,
which cross the columns on Metal5. Every SRAM is turned into a north-south
column, in data-flow order from the processor bridge on the west edge to
the router on the east edge. The empty corner at the south-east is the
keep-out of the chip's process and temperature monitor, and the box above
the south edge that holds fewer cells is the reserve for the final
revision's stride logic. Run11 below keeps run10's placement and routes,
so the picture stands for it as well. The final revision in the same
outline, from the same run:

![Routed final revision (run10e) with its clock tree](runs/clock_run10_final.png)

## Targets and results

Both revisions come from run11: run10's stages up to the detailed route
(one clean checkout of c13cc77), then the ECO stage made again and a whole
sign-off run of each revision, in a worktree of 31a0271 (whose earlier
stages equal c13cc77's in content) with the ECO files of cb9eaf3 for the
base and of 45efbd6 for the final revision, which add to cb9eaf3's only
what follows the detailed route (the box guides taken off again, a stopped
diode round undone). [runs/eighth_route.rst](runs/eighth_route.rst) gives
every step; [runs/seventh_route.rst](runs/seventh_route.rst) gives run10.
The flow at the head of the repository adds a placement blockage of one
site along the keep-out's west edge, which run11 does not have (below).

| target | specification | base (run11) | final (run11) |
|---|---|---|---|
| request interval, 256-load burst | 1.0 cycle | 1.0 | 1.0 |
| block interval, sustained full-block stores | 9.0 cycles | 9.0 | 9.0 |
| remote load to injection port | at most 5 cycles | 5 | 5 |
| cells (planned 31,000, limit 62,000) | about 31,000 | 30,971 after synthesis (10,206 flops), 49,867 placed | 31,776 (10,297 flops), 50,088 placed |
| utilization by the plan's definition | base 49%; final about 53%, at most 56% | 48.8% | 49.6% (the stride logic is 1.6% of the area, not the 8% planned) |
| outline | 1.4:1 with 120 x 120 um keep-out | die 2,055.84 x 1,470.42 um | the same; sign-off's `frozen` check passes (pins, pin order and outline unchanged) |
| global route after the tree | no overflow | 2 tracks in 2 cells (run10) | 0 (run10) |
| detailed route | no violations | 1 (Metal1 spacing to the keep-out's obstruction; open) | 0 |
| setup at slow, extracted | met | -3.258 ns (open; run10e -8.962) | -2.312 ns (open; run10e -2.412) |
| setup at typical and fast | met | met (+0.601 ns typical) | met |
| hold at slow, typical and fast, both modes | met | met (worst +0.020 ns, fast) | met (worst +0.038 ns, fast) |
| recovery and removal | met | met | met (run10e: recovery -0.075 ns) |
| DRC and LVS | clean, no waiver | clean | clean |
| antennas | none | 3 nets, worst ratio 214.43 (open) | none (43 after the ECO's reroute, 3 diode rounds) |
| static IR drop | at most 3% per rail | VDD 0.120%, VSS 0.097% | VDD 0.147%, VSS 0.105% |
| clock-pin slew at typical | at most 150 ps | 192.65 ps on 9 of 10,206 pins (open) | 221.15 ps on 3 of 10,297 pins (open) |
| port registers' skew | within 0.5 ns of the mean | 0.324 ns at slow | 0.213 ns at slow |
| electrical | slew, capacitance, fanout within limits | 41 slew and 22 capacitance pins at slow (open) | 19 capacitance pins at slow (open; worst 362.9 fF against 300, a node-map SRAM output 80.1 fF against 64) |
| power (sign-off's power check on the bench's workload activity) | none set | 64.7 mW | 64.1 mW |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks passed | SIGNOFF OPEN, 28 checks passed; open only on its pending rows (slack, clocks, electrical) |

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
trial), and for both revisions from one checkout in run11, whose ECO
stage is older than the head's: a detailed route, an
ECO stage that meets hold, recovery and removal at every corner in both
modes, DRC and LVS without a marker, the supply grid whole with an IR drop
under 0.15%, the port registers' skew, the final revision's frozen outline
and pins, and the hand-off views (`make views`, each read back).

Open, each in `signoff/pending` with its figure and cause:

- Setup at slow. The coalescer's one-cycle hit-or-allocate decision runs
  from the request mapper's compare registers and the coalescer's slot
  keys through the 32-slot compare to the stage gates. Four attempts
  (repair on a global route's parasitics, clock-gate clones, the ECO's
  repair on the extracted database, and in run11 the ECO without its
  detours) have not closed it: the base misses by 3.26 ns at slow and
  meets typical, the final revision by 2.31 ns at slow and meets
  typical. A placement at a target density of 0.70 (trial expB) lost at
  the global route what it gained after the tree, and a longest wire of
  300 um (trial expA) gained nothing after the tree.
- Run11's base had one router violation at the keep-out's edge (a cell
  flush against its obstruction) and 3 antenna nets; run13's base had
  neither at sign-off (the strip along that edge keeps such cells away).
  Open in both revisions: clock-pin
  slew on a few leaf nets that reach far flops
  (9 pins in the base, 3 in the final revision), and electrical pins at
  the clock gates' test enables and on a few long nets.
- Run13 is both revisions from one clean checkout of the flow that takes
  rebuffer chains out in the tree stage and cuts wide clock-gate clone
  groups ([runs/ninth_route.rst](runs/ninth_route.rst)). Both revisions
  routed globally without overflow and in detail without a violation, and
  setup after the detailed route was -3.076 ns in the base and -2.282 ns
  in the final revision (run12: -5.258 and -3.466 ns). Its ECO of 787d131
  left the final revision at -6.869 ns on a chain of 44 rebuffer cells
  that its own repair had built. 338af50 takes such chains out after each
  round's repair; the final revision's ECO made again with it (run13f)
  reached -1.890 ns after its diodes, and sign-off read -1.778 ns, but
  found 24 open nets (routing, LVS and parasitics fail): nets that the
  incremental route left without a guide after the chains came out, which
  the detailed router left open. Since 2491f87 and 5b1e639 such nets,
  and the input net of every chain taken out, get their pins' box as
  guide; with a8c097a (buffers for routed nets over their limits at the
  driver's pin) these have not yet run. Run13's base, whose ECO of
  787d131 took a chain out before its second round's route, read setup
  -2.98 ns at sign-off but also has open nets (18), and recovery missed
  by 0.660 ns. It routed with no spacing or short, so the keep-out's strip
  holds, and had no antenna net.

## Release 1.0

Release 1.0 has not been made. The statement of work makes it the commit
at which `make signoff` from a clean checkout signs off both revisions, or
at which what stays open is a miss with its best figure and cause. The
last whole sign-off runs with a whole layout are run11's, which are not
from one clean checkout of the head. Run13 is the first clean checkout
since run10 to reach the ECO stage in both revisions, but its final
revision's ECO left a rebuffer chain and, made again as run13f, open nets
(above), and the flow at the head has changes that no run has yet made.

| revision | run | verdict | checks passed | failed or open |
|---|---|---|---|---|
| base | run11 (ECO of cb9eaf3) | SIGNOFF FAIL | 24 | open: routing (1 keep-out spacing), antenna (3 nets), slack (setup at slow), clocks (slew on 9 pins), electrical; record fails only on figures better than run10e's |
| final | run11 (ECO of 45efbd6) | SIGNOFF OPEN | 28 | open: slack (setup at slow), clocks (slew on 3 pins), electrical (19 capacitance pins); antenna, routing, DRC, LVS, recovery, frozen and record pass |

`runs/signoff.csv` holds the figures of record that sign-off's `record`
check compares with (both revisions' from run11, written by `signoff run --record` on the checks that give them on run11's databases), so that the record check compares the next run with them.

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
stands; `timing.txt` says which), and last comes a check of shift hold.
A failed step removes `eco.odb`, so that make does not take the stage as
done.
`ECO_HOLD_MARGIN` (0.05 ns), `ECO_SETUP_SECONDS` (600 a round),
`ECO_MEND_ROUNDS` (3), `ECO_DROUTE_ITERATIONS` (64), `ECO_REROUTE_ROUNDS`
(2) and `ECO_ANTENNA_ROUNDS` (5, each a pass of diodes and a reroute) bound
it. Its `timing.txt` gives, for each round, the figures before it, after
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
