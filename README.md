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
| setup and hold after the clock tree | met at slow and fast | setup -0.852 ns slow, +1.654 ns fast; hold -0.004 and -0.016 ns | `run2` |
| scan | 8 chains of equal length | 8 chains of 1,275 to 1,276 flops | `ci-0a4c7ef` |
| bench coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.66% lines, 98.95% branches; 30 of 30, 20 of 20 | sign-off coverage and mutants in `ci-0a4c7ef` |
| global route | no overflow | 27,470 tracks in 17,513 cells, mostly north-south wires across macros | `run2` |
| detailed route, DRC, LVS, IR drop, sign-off | met at sign-off | not reached | `run2` |

Every figure comes from the runs recorded in [runs/](runs/runs.rst). Run
`ci-0a4c7ef` is `make ci` on commit 0a4c7ef in a clean worktree (6 min 1 s), where every check passed.

## Status

Closed: the specification, models, RTL, bench, constraints and the flow
through placement, with the placed timing target met. Open: the base
revision does not route. Its global route leaves overflow where north-south
wires must cross the macro rows, which block Metal2 to Metal4, and a trial
detailed route of such a placement stalls at about 11,400 violations (see
[runs/second_route.rst](runs/second_route.rst) and
[runs/global_route_corridors.rst](runs/global_route_corridors.rst)). So
there is no routed database, no GDS and no whole sign-off run yet, and
`signoff/pending` does not exist. The RTL is not frozen: freeze follows the
first whole sign-off run. The flow's rule keeps detailed routing from
starting on overflow (`ROUTE_MAX_OVERFLOW`, 0), so `make signoff` stops at
the route stage today.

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
| `make signoff` | everything from a clean checkout to GDS, then `signoff run` and the project's own checks |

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
