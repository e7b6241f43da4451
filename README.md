# Gaur-BTE

Gaur-BTE is the block transfer engine and remote-word path of the router chip
of a radiation-tolerant multiprocessor. It turns the processor's uncached
loads, word stores, fetch-and-ops and fences into network messages, serves the
same requests arriving from other nodes against local memory, and moves
descriptor-driven 64-byte blocks between local memory and the network. It is
one flat block, `gaur_bte`, in IHP SG13G2 on one clock of 140 MHz, with about
31,000 cells and 16 SRAM macros.

![Placed base revision](runs/placed_base.png)

The picture is the placed base revision (run `run2`, in the outline before
freeze): SRAMs in grey, logic
in blue, buffers in orange. The empty corner at the south-east is the
keep-out of the chip's process and temperature monitor, and the lighter area
above it is the reserve for the final revision's stride logic.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| request interval, 256-load burst | 1.0 cycle | 1.0 | bench `test=workload` (`ci-0a4c7ef`) |
| block interval, sustained full-block stores | 9.0 cycles | 9.0 | bench `test=workload` (`ci-0a4c7ef`) |
| remote load to injection port | at most 5 cycles | 5 | bench `test=workload` (`ci-0a4c7ef`) |
| cells (planned 31,000, limit 62,000) | about 31,000 | 30,971 at `OPEN_BLOCKS` 32, 10,206 flops | `run2`, RTL of f9580ce |
| utilization, base | 49% | 48.9% by our definition, 68.9% as sign-off counts it at placement | trial `pA`, `run5` |
| outline | 1.4:1 with 120 x 120 um keep-out | die 2,055.84 x 1,470.42 um (1.398:1), core 2,049.12 x 1,462.86 um, fixed at RTL freeze | `run5` |
| setup at the slow corner, placed | WNS no worse than -0.36 ns | 0.000 ns, TNS 0.00 ns | `run6` |
| setup and hold after the clock tree | met at slow and fast | setup -0.376 ns slow, +1.803 ns fast; hold +0.025 and +0.029 ns | `run6` |
| global route | no overflow | 3,074 tracks after the stage's repairs (run6: 6,510) | `run5` |
| detailed route | no violations | 11,170 after nine iterations | `run5` |
| timing at sign-off, slow corner | setup and hold met | setup -4.27 ns, hold -1.00 ns, recovery -0.86 ns | sign-off run on `run5` |
| DRC, LVS, antennas | clean | DRC 958 markers; LVS 28 shorts, no opens; 235 antenna nets | sign-off run on `run5` |
| static IR drop | at most 3% per rail | 0.15% (1.79 mV) at typical | sign-off run on `run5` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN: 22 checks pass, routing, antenna, drc, lvs, slack, clocks and electrical open, every miss in `signoff/pending` | sign-off runs on `run5` |

Every figure comes from the runs recorded in [runs/](runs/runs.rst). Run
`ci-0a4c7ef` is `make ci` on commit 0a4c7ef in a clean worktree (6 min 1 s), where every check passed,
as it did on commits 161dadd (6 min 34 s), c7193ec and 8b65fb8 (14 min 18 s
beside a sign-off run; 48.9% by our definition). Runs `run5` and `run6`
are `make signoff` from clean checkouts of 4e9af7d and c7193ec
([runs/fourth_route.rst](runs/fourth_route.rst)); run6 was stopped before
detailed routing.

## Status

The RTL is frozen at f9580ce. From here an RTL change needs a reason from a
report, a review or a failing test, written in its commit. At freeze the
scan-inserted netlist has 881,757 um2 of standard cells at placement, so 49%
by our definition at 1.4:1 with the keep-out is a core of 2,049.12 x
1,462.86 um (387 rows) in a die of 2,055.84 x 1,470.42 um, which the flow
draws from fe954e7 on.

Closed: the specification, models, RTL, bench, constraints and the flow
through placement, with the placed timing target met, and `make signoff`
from a clean checkout through detailed routing, GDS, a whole sign-off run
and the project's own checks (run5,
[runs/fourth_route.rst](runs/fourth_route.rst)). Its misses are listed in
`signoff/pending`.

Open: the base revision is not yet routed clean or timed. The global
router runs nets straight through the macro rows where the legal way is a
detour of 200 to 400 um to a corridor; run5 kept 3,074 tracks of such
overflow, and its detailed route stopped after nine iterations at 11,170
markers, most of them shorts inside macro outlines. The route made again
after the global-route stage's repairs gives repaired nets and clock wires
new detours, so setup and hold lost there are not recovered. The ECO stage
repairs hold on the routed database: on a copy of run5's (run `eco1`) it met
hold at both corners on the extracted parasitics before its reroute, but the
reroute left hold at -0.16 ns (slow) and -0.23 ns (fast) and setup at
-13.20 ns, since touched long nets took the same detours round the macros
([runs/first_eco.rst](runs/first_eco.rst)). The placement must keep the
channels to the logic that belongs there, or the flow must route the
crossing nets first; both are the next step. Run5 passed
`DROUTE_ITERATIONS=8 ANTENNA_ROUNDS=0` to bound its run time.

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
(64) and `ANTENNA_ROUNDS` (1) bound the detailed router, `THREADS` (4) sets
the threads of every OpenROAD stage and is part of each stage's inputs, so
that a run repeats exactly.

The ECO stage (`make eco`) works on the routed database and writes
`build/$(VARIANT)/eco/`, which the GDS, the sign-off run and the project's
own checks read. It repairs hold under the shift constraints first, in a
session of its own, then hold, slew and setup under the functional
constraints on the extracted parasitics, places only the new and resized
cells, and reroutes the nets that they touch. `ECO_HOLD_MARGIN` (0.03 ns),
`ECO_SETUP_SECONDS` (600), `ECO_MEND_ROUNDS` (3), `ECO_DROUTE_ITERATIONS` and
`ECO_ANTENNA_ROUNDS` (as for the route stage) bound it. Its `timing.txt`
gives the figures before the ECO, after its repair (with the touched nets
estimated from placement) and after its route, and the cells that it added.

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
