# Gaur-BTE

Gaur-BTE is the block transfer engine and remote-word path of the router chip
of a radiation-tolerant multiprocessor. It turns the processor's uncached
loads, word stores, fetch-and-ops and fences into network messages, serves the
same requests arriving from other nodes against local memory, and moves
descriptor-driven 64-byte blocks between local memory and the network. It is
one flat block, `gaur_bte`, in IHP SG13G2 on one clock of 140 MHz, with about
31,000 cells and 16 SRAM macros.

![Routed base revision (run18) with its clock tree](runs/clock_run18_base.png)

The picture is the routed base revision after its ECO stage (run18,
drawn by `flow/images.py clock` from `build/base/eco/eco.def`): SRAMs in
grey, standard cells in pale blue, the tree's buffers and clock gates in
red, and the routed nets of the tree above its leaves in dark red, which
cross the columns on Metal5. Every SRAM is turned into a north-south
column, in data-flow order from the processor bridge on the west edge to
the router on the east edge. The empty corner at the south-east is the
keep-out of the chip's process and temperature monitor, and the box above
the south edge that holds fewer cells is the reserve for the final
revision's stride logic. The final revision in the same outline, from the
same run:

![Routed final revision (run18) with its clock tree](runs/clock_run18_final.png)

## Targets and results

The RTL is frozen at db5ccea. Both revisions are laid out in run18 and
signed off by `make signoff-revision` at a053d45 (the base) and 02a4be6
(the final revision)
([runs/thirteenth_route.rst](runs/thirteenth_route.rst) gives every step):

| target | specification | base (run18) | final (run18) |
|---|---|---|---|
| request interval, 256-load burst | 1.0 cycle | 1.0 | 1.0 |
| block interval, sustained full-block stores | 9.0 cycles | 9.0 | 9.0 |
| remote load to injection port | at most 5 cycles | 5 | 5 |
| cells (planned 31,000; sign-off's size check passes up to 46,500 synthesized) | about 31,000 | 32,743 after synthesis (10,278 flops), 52,205 placed in the routed database | 33,566 after synthesis (10,369 flops), 52,897 placed in the routed database |
| utilization by the plan's definition | base 49%; final about 53%, at most 56% | 50.1% | 50.8% |
| outline | 1.4:1 with 120 x 120 um keep-out | die 2,055.84 x 1,470.42 um | the same; sign-off's `frozen` check passes (pins, pin order and outline unchanged) |
| global route after the tree | no overflow | 5 tracks in 5 cells (missed) | 1 track (missed) |
| detailed route | no violations | 0 violations, no open net (sign-off's routing check passes) | 0 violations, no open net (passes) |
| setup at slow, extracted | met | -2.039 ns on 537 endpoints (open) | -1.593 ns on 543 endpoints (open) |
| setup at typical and fast | met | met (+1.017 and +1.758 ns) | met (+1.339 and +1.990 ns) |
| hold at slow, typical and fast, both modes | met | met (+0.048 ns at fast) | met (+0.069 ns at fast) |
| recovery and removal | met | recovery -0.485 ns at slow on 40 reset pins (open); removal met | met |
| DRC and LVS | clean, no waiver | clean, clean | clean, clean |
| antennas | none | 2 nets, Metal2 ratio 253.64 and 324.59 against 200 (open); on the GDS with the SRAMs' own metal, 2 SRAM address nets at 234 and 233 on Metal4 (missed)* | none by sign-off; on the GDS with the SRAMs' own metal, 2 SRAM address nets at 235 on Metal4 and 226 on Metal3 (missed)* |
| static IR drop | at most 3% per rail | 0.095% VDD, 0.120% VSS | 0.125% VDD, 0.199% VSS |
| clock-pin slew at typical | at most 150 ps | 117.58 ps (met) | 118.28 ps (met) |
| port registers' skew | within 0.5 ns of the mean | 0.615 ns at slow on 2 port registers (open) | 0.303 ns at slow (met) |
| electrical | slew, capacitance, fanout within limits | met | met |
| power (sign-off's power check on the bench's workload activity) | none set | 65.77 mW | 65.72 mW |
| sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed, open: antenna, slack (setup, recovery), clocks (port skew) | SIGNOFF OPEN, 30 checks passed, open: slack (setup at slow) |

\* Sign-off's antenna check does not see an SRAM's own metal and gates;
these figures are the kit's antenna deck run on the GDS of a clean run of
8a60b74 (run18's flow and RTL), counting a driver or diode only from the
metal that joins it, which `make antenna-gds` now runs. The nets are
listed in [runs/fourteenth_route.rst](runs/fourteenth_route.rst).

The bench figures are sign-off's bench in the same runs, the cell counts
run18's synthesis, the utilization the floorplan check on run18's
placement, the clock figures sign-off's clocks check, and the rest the
sign-off runs named in the last row. Every figure comes from the runs
recorded in [runs/](runs/runs.rst). The CI runs are `make ci` from clean
worktrees with an empty HOME.

## Status

The RTL of the base revision is frozen at db5ccea; the final revision adds
the stride logic under a define, and `make equiv-base` proves that the
base's netlist is equivalent to the frozen RTL's (passed on run18's
synthesis). The outline is part of the locked limits. The freeze mends four
behaviours at the ports, each with bench tests that failed on the RTL
before it: an AHB descriptor access no longer waits for a chain of
length-0 descriptors (`descriptor_chain`), a new `FLUSH_IDLE` that changes
the tick period restarts the idle time of the blocks already open
(`flush_idle`), a count-row read, fence sample or correction takes the
count table's port ahead of the increments and ends within 24 wait states
however they come (`count_read`, `count_issue_burst`,
`count_completion_burst`, `fence_row_read`, `count_stream`), and a
coalescer slot freed out of order is allocated again (`slot_reuse`). The
review of the mends is in `doc/design_review.rst` (M1 to M3).

Closed: the specification, models, RTL of both revisions, bench (the final
revision's stride cases included), constraints, the column floorplan
(adopted over a second candidate, reviewed, its pin access shown by a
trial), CI of both revisions (bench, coverage and mutants on each, and
each revision's placement with its checks), the hand-off views of both
revisions from run18 (`make views`, each read back), and the final
revision's frozen outline and pins.

Neither revision is signed off. Open in run18, each in `signoff/pending`
with its figure and cause:

- Setup at slow, both revisions: the coalescer's one-cycle hit-or-allocate
  decision runs from the request mapper's compare registers and the
  coalescer's slot keys through the 32-slot compare to the clock gates'
  enables, whose clock comes a subtree earlier than their flops'. The base
  misses by 2.039 ns on 537 endpoints, the final revision by 1.593 ns on
  543, and both meet typical and fast. The ECO's repair on the extracted
  database reaches about -0.5 ns on its own estimate, and its reroute of
  the nets it changed gives back 1.6 ns (in the final revision the output
  clock gate's enable net grew from 0.072 to 0.249 pF). The final
  revision's second round won back 0.5 ns; the base's was not run.
- Recovery at slow in the base: -0.485 ns on 40 reset pins, through a chain
  of `sg13g2_buf_1` fanout buffers of the reset tree that the ECO's
  reroute lengthened after it had sized the tree on its estimate.
- Port skew at slow in the base: 0.615 ns on 2 node-map address registers
  (at most 0.5); met at typical and fast. Not traced.
- Antennas in the base: 2 nets over the Metal2 ratio (253.64 and 324.59
  against 200) after five diode rounds in each of two passes.
- Antennas at the SRAMs, both revisions, which sign-off does not see
  (`signoff/pending`, `antenna-gds`): on the GDS of run18's flow, with the
  SRAMs' own metal and gates counted, two SRAM address nets a revision
  are over the limit of 200 (base 234 and 233 on Metal4; final revision
  235 on Metal4 and 226 on Metal3).

Run19 is the flow with a diode beside every SRAM input and every gate
that an SRAM output drives, and with `make antenna-gds` in `make
signoff-revision`. It made no complete database by the time of writing:
the ECO's diode session stopped in its first detailed route with the
router's error `vector<bool>::_M_fill_insert` in both passes of the final
revision and in the base's first pass, and the final revision's last ECO
round had left 9 nets without a wire. Its routed setup at slow was worse
than run18's (after the ECO's rounds -4.280 ns in the base and -3.597 ns
in the final revision, both in the count table). On the final revision's
GDS without the diode session, two SRAM address pins were still over the
limit (325.42 and 229.80). The base's second diode pass completed, with
11 nets left without a wire for its third: on its GDS no SRAM gate is
over 220 (216.41 at most, which the check lets stand), and two flops of
the store coalescer are over the limit (339.87 and 220.05). The tree
stage had moved most pin diodes away from their pins, which the
placement stage now prevents; no layout
has been made since ([runs/fourteenth_route.rst](runs/fourteenth_route.rst)).

Both global routes overflow in one row of cells at y = 619 to 626 um,
x = 300 to 410 um, where node map 2's SRAM edge (y = 622.61 um) leaves
that row no vertical track; detailed routing ended with no violation in
both, so no sign-off check fails on it, but the target of no overflow is
missed ([runs/thirteenth_route.rst](runs/thirteenth_route.rst)).

## Release 1.0

Release 1.0 has not been made. The statement of work makes it the commit
at which `make signoff` from a clean checkout signs off both revisions, or
at which what stays open is a miss with its best figure and cause. The
sign-off runs of record are run18's (run19 made no complete database):

| revision | run | verdict | checks passed | open |
|---|---|---|---|---|
| base | run18, `make signoff-revision VARIANT=base` at a053d45 | SIGNOFF OPEN | 27 | antenna, slack (setup, recovery), clocks (port skew) |
| final | run18, `make signoff-revision VARIANT=final` at 02a4be6 | SIGNOFF OPEN | 30 | slack (setup at slow) |

The two ran side by side rather than in `make signoff`'s order, which
matters only for the final revision's `frozen` check: in its whole run it
read the base's ECO database of the first diode pass, and a run of that
check alone (`--only frozen`) on the base's finished database passed as
well.
`runs/signoff.csv` holds the figures of record that sign-off's `record`
check compares with, written by `signoff run --record` on run18's
databases. The hand-off views of both revisions were built by `make
views` from run18's databases.

Every step that the flow ran for run16's ECO runs in run18's flow as
well; no ECO script or metal patch has been taken out of it. The trial
patches kept beside their records in `runs/` are not part of the flow and
apply at the commits that their records name: `floorplan_bands.patch` at
fc5cc5e, `floorplan_candidate_b.patch` at 8b65fb8 and `t15_cts.patch` at
2307c91 (`git apply` in a checkout of that commit).

## Using the repository

Required tools: the `signoff` command (the project's sign-off, version 1.6),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), and the IHP SG13G2 kit in `$PDK_ROOT`. `make
model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration, for both revisions side by side: each revision's bench, coverage and mutants on the RTL under sign-off with its own configuration, then its synthesis, floorplan, scan and placement with their checks (utilization 49 +/- 1.5% for the base, at most 56% for the final revision) and the early sign-off run, then `make antenna-gds-fail` |
| `make bench` | the bench runs alone (`VARIANT=final` for the final revision's) |
| `make model` | the two Murphi models (outside CI, about 6 minutes) |
| `make synth floorplan place` | the flow stage by stage into `build/$(VARIANT)/` |
| `make cts global-route route eco gds` | the stages after placement |
| `make signoff` | both revisions, the base first, each from a clean checkout to GDS, then `signoff run` with its own configuration (`signoff/gaur_bte.toml`, `signoff/gaur_bte_final.toml`), the placement checks of `make ci` and the project's own checks (scan shift, four-state reset, layout figures, antennas on the GDS); it routes past the route stage's start condition (`ROUTE_GATE=report`) so that a dirty design still reaches a whole sign-off run; `make signoff-revision VARIANT=base` does one revision |
| `make pin-trial` | the pin-access trial of one turned 2P_256x32 column on the tree's database: its route, a check that every pin is reached, and the kit's deck on a window along the pin edge |
| `make views` | the hand-off views of the final database into `build/$(VARIANT)/views/`: GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF at the three corners and the SDC of each mode, each read back, with the figures for integration in `check.txt` |
| `make antenna-gds` | the antenna rules on `build/$(VARIANT)/gds/gaur_bte.gds` with the SRAMs' own metal and gates: the kit's antenna deck, changed at run time so that a driver or diode counts only from the metal that joins it, then `flow/checks/antenna_gds.py` on its report (over half an hour on the whole layout); the results are in `build/$(VARIANT)/checks/antenna/` |
| `make antenna-gds-fail` | the same check on a fixture gate with a long Metal1 wire and no diode, which it must fail, and with a diode, which it must pass (seconds) |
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
machine ([runs/twelfth_route.rst](runs/twelfth_route.rst)). OpenROAD reads a stage's script command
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

Antennas at the SRAMs: sign-off's antenna check runs `check_antennas`,
which sees of an SRAM only what its LEF states (part of each input's
Metal2 and its gate area) and credits a net's driver on every layer, so a
net into or out of an SRAM can break the rule in the GDS while it passes.
The placement stage therefore puts an `sg13g2_antennanp` beside every SRAM
input and every gate that an SRAM output drives, whatever its ratio
(`flow/macro_diodes.tcl`): each SRAM pin's diode goes on a free site at the
end of the row nearest the pin, facing its edge, the other cells are
legalized round it, and it stays there (FIRM) through the later stages'
legalizations, which moved it in run19; a load's diode is legalized
beside its cell. The
functional clock pins get theirs in the ECO, after the tree. Each ECO
round, and each pass of its diode session on the nets of the cells it
adds, gives a diode to any such pin that a new buffer or delay cell cut
off from its own. `place/diodes.txt` and the diode session's `diodes.txt`
list the pins without a diode of their own within 25 um. `make
antenna-gds` judges the result on the GDS and stands in for the part of
the antenna rules that sign-off cannot see (`signoff/pending`).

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
