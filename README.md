# Gaur-BTE

Gaur-BTE is the block transfer engine and remote-word path of the router chip
of a radiation-tolerant multiprocessor. It turns the processor's uncached
loads, word stores, fetch-and-ops and fences into network messages, serves the
same requests arriving from other nodes against local memory, and moves
descriptor-driven 64-byte blocks between local memory and the network. It is
one flat block, `gaur_bte`, in IHP SG13G2 on one clock of 140 MHz, with about
31,000 cells and 16 SRAM macros.

![Placed base revision](runs/placed_base.png)

The picture is the placed base revision (run `ci-96d7217`): SRAMs in
grey, logic in blue, buffers in orange. The empty corner at the south-east is
the keep-out of the chip's process and temperature monitor, and the lighter
area above it is the reserve for the final revision's stride logic.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| request interval, 256-load burst | 1.0 cycle | 1.0 | bench `test=workload` |
| block interval, sustained full-block stores | 9.0 cycles | 9.0 | bench `test=workload` |
| remote load to injection port | at most 5 cycles | 5 | bench `test=workload` |
| cells (planned 31,000, limit 62,000) | about 31,000 | 31,085 at `OPEN_BLOCKS` 32, 10,031 flops | `ci-233ec95` |
| utilization, base | 49% | 49.4% by our definition, 69.0% as sign-off counts in `outline-2` | `ci-96d7217` |
| outline | 1.4:1 with 120 x 120 um keep-out | die 2,046.24 x 1,466.64 um (1.395:1), core 2,039.52 x 1,459.08 um | `outline-2` |
| setup at the slow corner, placed | WNS no worse than -0.36 ns | -1.12 ns | `ci-96d7217` |
| setup and hold after the clock tree | met at slow and fast | setup -0.88 ns slow, +1.49 ns fast; hold +0.022 and +0.019 ns | `route-2` |
| scan | 8 chains of equal length | 8 chains of 1,274 to 1,275 flops | `ci-96d7217` |
| bench coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.65% lines, 99.03% branches; 30 of 30, 20 of 20 | sign-off coverage and mutants on c556a7b (one survivor in the draw of 233ec95, see doc/design_review.rst) |
| routing, DRC, LVS, IR drop, sign-off | met at sign-off | global route stopped with overflow; rest not run | `route-2` |

Every figure comes from the runs recorded in [runs/](runs/runs.rst). The design
is not signed off: the placed timing misses its target, the first global
route of the full design did not clear its overflow, and no whole sign-off
run has been made. The RTL is not frozen. What is open is listed
in `signoff/pending` once a whole sign-off run has been made.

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
