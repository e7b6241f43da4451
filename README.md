# Gaur-BTE

Gaur-BTE is the block transfer engine and remote-word path of the router chip
of a radiation-tolerant multiprocessor. It turns the processor's uncached
loads, word stores, fetch-and-ops and fences into network messages, serves the
same requests arriving from other nodes against local memory, and moves
descriptor-driven 64-byte blocks between local memory and the network. It is
one flat block, `gaur_bte`, in IHP SG13G2 on one clock of 140 MHz, with about
31,000 cells and 16 SRAM macros.

![Placed base revision](runs/placed_base.png)

The picture is the placed base revision (run `run2`): SRAMs in grey, logic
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
| utilization, base | 49% | 49.6% by our definition, 69.4% as sign-off counts it | `ci-0a4c7ef`, `run2` |
| outline | 1.4:1 with 120 x 120 um keep-out | die 2,046.24 x 1,466.64 um (1.395:1), core 2,039.52 x 1,459.08 um | `run2` |
| setup at the slow corner, placed | WNS no worse than -0.36 ns | 0.000 ns, TNS 0.00 ns | `ci-0a4c7ef`, `run2` |
| setup and hold after the clock tree | met at slow and fast | setup -0.558 ns slow, +1.508 ns fast; hold -0.022 and +0.022 ns | `run3` |
| global route | no overflow | 3,082 tracks in 2,828 cells after the tree (1,044 before it, trial `grM`) | `run3` (3e) |
| detailed route | no violations | 16,040 after two iterations | `run3` (3e) |
| timing at sign-off, slow corner | setup and hold met | setup -9.41 ns, hold -4.66 ns, recovery -6.37 ns | sign-off run on `run3` |
| DRC, LVS, antennas | clean | DRC 4,461 markers; LVS 1,397 shorts; 243 antenna nets | sign-off run on `run3` |
| static IR drop | at most 3% per rail | 0.25% (2.96 mV) at typical | sign-off run on `run3` |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN (23 checks pass, 7 open), every miss in `signoff/pending` | sign-off run on `run3` |

Every figure comes from the runs recorded in [runs/](runs/runs.rst). Run
`ci-0a4c7ef` is `make ci` on commit 0a4c7ef in a clean worktree (6 min 1 s), where every check passed,
as it did on commit 161dadd (6 min 34 s).

## Status

The RTL is frozen at f9580ce. From here an RTL change needs a reason from a
report, a review or a failing test, written in its commit. At freeze the
scan-inserted netlist has 881,757 um2 of standard cells at placement, so 49%
by our definition at 1.4:1 with the keep-out is a core of 2,049.12 x
1,462.86 um (387 rows) in a die of 2,055.84 x 1,470.42 um; the flow still
draws the outline of the table above until the outline joins the limits.

Closed: the specification, models, RTL, bench, constraints and the flow
through placement, with the placed timing target met, and a first pass of
the base revision through detailed routing, GDS and a whole sign-off run
(run3, [runs/third_route.rst](runs/third_route.rst)). Its misses are listed
in `signoff/pending`.

Open: the base revision is not yet routed clean or timed. The global router
gave the SRAMs no room on any layer, which was the cause of every earlier
overflow; routed as core cells with Metal1 to Metal4 obstructed it uses
Metal5 over them and leaves about 3,000 tracks at their pin edges
([runs/global_route_corridors.rst](runs/global_route_corridors.rst)). Run3
then routed in two detailed-route iterations without timing repair, so its
sign-off timing, electrical, clock, routing, DRC, LVS and antenna checks
fail. Placement and the clock tree still see wires across the macros as
short, so the reset fan-out, the injection registers and the send-staging
gated clocks lose their timing at global route. The flow's gate keeps
detailed routing from starting above `ROUTE_MAX_OVERFLOW` (0) and below
`ROUTE_MIN_SLACK` (-0.3 ns), so `make signoff` stops at the route stage
today; run3 passed `ROUTE_MAX_OVERFLOW=5000 ROUTE_MIN_SLACK=-5
DROUTE_ITERATIONS=2 ANTENNA_ROUNDS=0`, and its placement carried an
uncommitted option (see the run record).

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
| `make cts global-route route gds` | the stages after placement |
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks (scan shift, four-state reset, layout figures) |
| `make own-checks-fail` | each of the project's own checks run on bad copies of its inputs, which it must fail |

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
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, integration notes, models and review table |
| `runs/` | the runs table, run records and layout pictures |
