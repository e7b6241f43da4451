# Gaur-BTE

Gaur-BTE is the block transfer engine and remote-word path of the router chip
of a radiation-tolerant multiprocessor. It turns the processor's uncached
loads, word stores, fetch-and-ops and fences into network messages, serves the
same requests arriving from other nodes against local memory, and moves
descriptor-driven 64-byte blocks between local memory and the network. It is
one flat block, `gaur_bte`, in IHP SG13G2 on one clock of 140 MHz, with about
31,000 cells and 16 SRAM macros.

![Routed base revision on the column floorplan with its clock tree](runs/clock_run7.png)

The picture is the routed base revision on the column floorplan (run
`run7`): SRAMs in grey, standard cells in pale blue, the tree's buffers and
clock gates in red, and the routed nets of the tree above its leaves in dark
red, which cross the columns on Metal5. Every SRAM is turned into a north-south
column, in data-flow order from the processor bridge on the west edge to
the router on the east edge. The empty corner at the south-east is the
keep-out of the chip's process and temperature monitor, and the empty box
above the south edge is the reserve for the final revision's stride logic.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| request interval, 256-load burst | 1.0 cycle | 1.0 | bench `test=workload` (CI on ea9b38e) |
| block interval, sustained full-block stores | 9.0 cycles | 9.0 | bench `test=workload` (CI on ea9b38e) |
| remote load to injection port | at most 5 cycles | 5 | bench `test=workload` (`ci-0a4c7ef`) |
| cells (planned 31,000, limit 62,000) | about 31,000 | base 30,971 (10,206 flops), final 31,776 (10,297 flops) | synthesis at ea8c71c |
| utilization, base | 49% | 48.8% by our definition at placement, 68.8% as sign-off counts it | `run7` placement |
| utilization, final | about 53%, at most 56% | 49.6% (the stride logic is 1.6% of the area, not the 8% planned) | final placement at ea9b38e |
| outline | 1.4:1 with 120 x 120 um keep-out | die 2,055.84 x 1,470.42 um (1.398:1), core 2,049.12 x 1,462.86 um, fixed at RTL freeze | every run since fe954e7 |
| global route before the tree | no overflow | 0 tracks on both floorplan candidates | `cand-A`, `cand-B` |
| setup at the slow corner, placed | within about 5% of the period | base -0.04 ns on a global route's parasitics; final -0.37 ns | `run9` |
| global route after the tree | no overflow | base 2 tracks in 2 cells (run9 with the clone cap: 7); final 0 (run9 with the cap: 1,736) | `run10`, `run9` |
| detailed route | no violations | base 0 after 27 iterations, and 0 after the antenna round's reroute; final without the cap 0 after 22 iterations (a scratch trial) | `run9`, trial `finspan` |
| setup and hold after the clock tree | met at slow and fast | base setup -2.434 ns slow (run9 with the cap: -2.528, run7: -1.607), hold -0.024 ns slow, -0.030 ns fast; final setup -1.140 ns, hold +0.026 ns slow, -0.076 ns fast | `run10`, `run9` |
| pin access of turned SRAMs | every pin reached | 503 of 503 on the reorder-buffer column, no deck marker along its pin edge | `make pin-trial` on run7's tree |
| timing at sign-off, slow corner | setup and hold met | setup -2.775 ns, hold -0.156 ns slow and -0.108 ns fast before any ECO (run5: -4.27 and -1.00 ns); run9's base: -4.466 ns after its route, -1.803 ns and hold met on the ECO's estimate | sign-off on `run7`'s route; `run9` |
| DRC, LVS, antennas | clean | DRC clean; LVS no short, 1 open (a descriptor's VDD, fixed in df70bb3); 34 antenna nets (run5: 958 DRC, 28 shorts, 235 nets); run9's base: 0 router violations, 36 antenna nets after the route stage | sign-off on `run7`'s route; `run9` |
| static IR drop | at most 3% per rail | VSS 0.115%; VDD not computed while split by that open (run5: 0.15%) | sign-off on `run7`'s route; `run9` |
| clocks | 150 ps slew at typical; port registers within 0.5 ns | 226 ps on 9 of 10,206 pins; port skew 0.464 ns, passes (run5: 1,378 ps, 0.89 ns) | sign-off on `run7`'s route; `run9` |
| sign-off | SIGNOFF PASS | not signed off; on `run7`'s route SIGNOFF FAIL with 21 checks passed (a scratch configuration and a kept worktree); run9 has not reached its sign-off run | sign-off on `run7`'s route; `run9` |

Every figure comes from the runs recorded in [runs/](runs/runs.rst). The
CI runs are `make ci` from clean worktrees with an empty HOME: every check
passed on 6f80705 (25 min 49 s, beside the layout runs). Run `run9` is
both revisions from one clean checkout
([runs/sixth_route.rst](runs/sixth_route.rst)), runs `run7` and `run8` the
column floorplan's first routes
([runs/fifth_route.rst](runs/fifth_route.rst)), the candidates those of
[runs/floorplan_columns.rst](runs/floorplan_columns.rst).

## Status

The RTL of the base revision is frozen at f9580ce; the final revision adds
the stride logic under a define, and `make equiv-base` proves that the
base's netlist is unchanged. The outline is part of the locked limits.

Closed: the specification, models, RTL of both revisions, bench (the final
revision's stride cases included), constraints, the flow through
placement with its checks in CI, the column floorplan (adopted over a
second candidate, reviewed, its pin access shown by a trial), and a
detailed route of the base without violations.

Open: neither revision is signed off. Run9 took both revisions from one
clean checkout of d2aace4, moved forward between stages as fixes landed
([runs/sixth_route.rst](runs/sixth_route.rst) lists each step). The base
routed with no violation after a global route with 7 tracks of overflow;
its ECO stage stopped twice on faults that its scripts now handle (an
overlap after restoring resized cells, one changed net without a guide)
and was running again when this was written, so run9 has not reached its
sign-off run. The last whole sign-off run is on run7's route, in a kept
worktree: routing, DRC and port skew passed, no LVS short; its misses are
listed in `signoff/pending`. Setup at slow misses by more than a third of
the period on the coalescer's one-cycle hit-or-allocate decision, which
runs from the request mapper's compare registers and the coalescer's slot
keys through the 32-slot compare to the mapper's stage gates; three
attempts (repair on a global route's parasitics, clock-gate clones, the
ECO's repair on the extracted database) have not closed it, and the
record says what is left to try. The final revision's tree with the clone
cap of 4dc2b39 filled the strip east of the staging columns and its global
route overflowed by 1,736 tracks; the cap is out again (58d577d), and
without it the same placement ended its tree at -1.140 ns, routed
globally without overflow and in detail to no violation (trial `finspan`).
Run10, both revisions from one clean checkout of c13cc77, repeated those
figures for the final revision and was in detailed routing at the end of
the session. `signoff/pending` lists every miss with its figure.

Release 1.0 has not been made: no run of record has yet taken both
revisions from one clean checkout through a whole sign-off run. Setup has
had the three attempts that the statement of work asks before a miss
stands; the other classes still wait for their reading on such a run.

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
own checks read. It runs four OpenROAD sessions: hold repair under the
shift constraints on the extracted parasitics; hold, slew (with the test
controls free) and setup repair under the functional constraints, placing
only the new and resized cells and rerouting the nets that they touch,
then routing again the nets of any violation that the reroute leaves;
diodes for the antennas that the reroute broke, in a session that starts
from the ECO's database as the route stage does; and a check of shift hold.
`ECO_HOLD_MARGIN` (0.05 ns), `ECO_SETUP_SECONDS` (600), `ECO_MEND_ROUNDS`
(3), `ECO_DROUTE_ITERATIONS` (64), `ECO_REROUTE_ROUNDS` (2) and
`ECO_ANTENNA_ROUNDS` (3, each a pass of diodes and a reroute) bound it. Its
`timing.txt` gives the figures before the ECO, after its repair (with the
touched nets estimated from placement), after its route and after the
diodes, and the cells that it added.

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
