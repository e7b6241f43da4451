# Detailed routing starts only from a global route whose setup slack at slow
# is at least ROUTE_MIN_SLACK (ns) and whose overflow, in tracks summed over
# the congested cells, is at most ROUTE_MAX_OVERFLOW.
# ROUTE_GATE is stop or report: report routes anyway and writes the miss to
# route/gate.txt, as make signoff does.
ROUTE_MIN_SLACK ?= -0.3
ROUTE_MAX_OVERFLOW ?= 0
ROUTE_GATE ?= stop
# Router iterations: the global router's extra iterations against overflow,
# the detailed router's last iteration, and rounds of antenna repair, each
# followed by another detailed route.
GROUTE_ITERATIONS ?= 10
GROUTE_TRUNK_RULE ?= 1
DROUTE_ITERATIONS ?= 64
ANTENNA_ROUNDS ?= 1

# ECO on the routed database: the hold margin, the seconds of setup repair,
# rounds of delay cells at endpoints that hold repair leaves, the recovery
# slack at slow below which the reset tree's smallest buffers are sized up
# (ns), the distance in global-route cells beyond its pins' box from which a changed
# net's global route counts as a detour, and the detailed router's last
# iteration and antenna rounds. ECO_ROUNDS is the number of repair rounds,
# each on the previous round's rerouted and extracted database. One round is
# the default: on run13's base a second round took setup at slow from -3.862
# to -3.135 ns and took 2 h 20 min, and the nets that a last round's reroute
# takes over a slew or capacitance limit get their buffers in the diode
# session (flow/eco_antenna.tcl) since then, which was the second round's
# other gain. The final revision takes two rounds: in run18 the first
# round's reroute took its setup at slow from the repair's estimate of
# -0.596 ns to -2.205 ns, most of it on the store coalescer's output
# clock-gate enable (0.072 pF before the ECO, 0.249 pF after), and the
# second round brought it to -1.678 ns in 25 minutes more.
ECO_ROUNDS ?= $(if $(filter final,$(VARIANT)),2,1)
# Passes of the diode session (flow/eco_antenna.tcl): the first after the
# ECO's rounds, each later one mending what the pass before left (nets over
# a slew or capacitance limit in either mode, nets without a wire).
ECO_PASSES ?= 3
ECO_HOLD_MARGIN ?= 0.05
# A later pass's functional hold step (flow/eco_antenna.tcl): endpoints
# under this hold slack (ns, slow or fast) get a delay cell where setup at
# slow has ECO_PASS_SETUP_ROOM to spare.
ECO_PASS_HOLD_MARGIN ?= 0.02
ECO_PASS_SETUP_ROOM ?= 0.6
# Clock-pin slew (ns, at slow) over which the first round moves a leaf to
# its sinks (flow/clock_leaves.tcl); sign-off's 150 ps at typical is about
# 0.19 ns at slow on run14's and run15's bases.
ECO_CLOCK_SLEW ?= 0.16
ECO_SETUP_SECONDS ?= 600
ECO_MEND_ROUNDS ?= 3
ECO_DROUTE_ITERATIONS ?= $(DROUTE_ITERATIONS)
ECO_ANTENNA_ROUNDS ?= 5
ECO_REROUTE_ROUNDS ?= 2
ECO_RECOVERY_MARGIN ?= 0.15
ECO_DETOUR_GCELLS ?= 3

export ROUTE_GATE ROUTE_MIN_SLACK ROUTE_MAX_OVERFLOW GROUTE_ITERATIONS GROUTE_TRUNK_RULE DROUTE_ITERATIONS ANTENNA_ROUNDS \
       ECO_HOLD_MARGIN ECO_SETUP_SECONDS ECO_MEND_ROUNDS ECO_DROUTE_ITERATIONS ECO_ANTENNA_ROUNDS ECO_REROUTE_ROUNDS \
       ECO_RECOVERY_MARGIN ECO_DETOUR_GCELLS ECO_ROUNDS ECO_PASSES ECO_PASS_HOLD_MARGIN ECO_PASS_SETUP_ROOM ECO_CLOCK_SLEW

.PHONY: cts global-route route eco gds images signoff-run signoff signoff-revision pin-trial

# CLOCK TREE
cts: $(RUN)/cts/cts.odb

$(RUN)/cts/inputs.sha: $(RUN)/place/placed.odb FORCE
	@$(STAMP) $@ $< $(addprefix $(FLOW_DIR)/,corners.tcl slew.tcl cts.tcl shift_hold.tcl macro_routes.tcl) constraints/func.sdc constraints/shift.sdc -- \
	  SCAN_CHAINS=$(SCAN_CHAINS) THREADS=$(THREADS)

$(RUN)/cts/cts.odb: $(RUN)/cts/inputs.sha
	mkdir -p $(@D)
	STAGE_DIR=$(@D) START=$(RUN)/place/placed.odb $(OPENROAD) -log $(@D)/cts.log $(FLOW_DIR)/cts.tcl
	STAGE_DIR=$(@D) START=$(@D)/functional.odb $(OPENROAD) -log $(@D)/shift_hold.log $(FLOW_DIR)/shift_hold.tcl

# GLOBAL ROUTE
# A route that fails on overflow leaves the router's report, drawn as the
# congestion map.
global-route: $(RUN)/route/global.odb

$(RUN)/route/global_inputs.sha: $(RUN)/cts/cts.odb FORCE
	@$(STAMP) $@ $< $(addprefix $(FLOW_DIR)/,corners.tcl global_route.tcl macro_routes.tcl images.py) constraints/func.sdc -- \
	  GROUTE_ITERATIONS=$(GROUTE_ITERATIONS) GROUTE_TRUNK_RULE=$(GROUTE_TRUNK_RULE) THREADS=$(THREADS)

$(RUN)/route/global.odb: $(RUN)/route/global_inputs.sha
	mkdir -p $(@D)
	status=0; \
	STAGE_DIR=$(@D) START=$(RUN)/cts/cts.odb $(OPENROAD) -log $(@D)/global_route.log $(FLOW_DIR)/global_route.tcl || status=1; \
	if [ -f $(@D)/congestion.rpt ]; then \
	  $(PYTHON_EXE) $(FLOW_DIR)/images.py congestion $(@D)/congestion.rpt $(@D)/congestion.png $$(cat $(@D)/die.txt) || status=1; \
	fi; \
	exit $$status

# DETAILED ROUTE
route: $(RUN)/route/final.odb

$(RUN)/route/inputs.sha: $(RUN)/route/global.odb FORCE
	@$(STAMP) $@ $< $(addprefix $(FLOW_DIR)/,corners.tcl slew.tcl route.tcl) constraints/func.sdc -- \
	  ROUTE_MIN_SLACK=$(ROUTE_MIN_SLACK) ROUTE_MAX_OVERFLOW=$(ROUTE_MAX_OVERFLOW) DROUTE_ITERATIONS=$(DROUTE_ITERATIONS) ANTENNA_ROUNDS=$(ANTENNA_ROUNDS) THREADS=$(THREADS)

$(RUN)/route/final.odb: $(RUN)/route/inputs.sha
	STAGE_DIR=$(@D) START=$(RUN)/route/global.odb $(OPENROAD) -log $(@D)/route.log $(FLOW_DIR)/route.tcl

# ECO
# The shift mode's hold repair on the extracted routed database, the ECO
# itself under the functional constraints (one session holds the constraints
# of one mode) in ECO_ROUNDS rounds of a session each, the diodes for the
# antennas that its reroutes broke, and the shift mode's hold on the result.
# A round after the first that stops leaves the previous round's database.
# The ECO's session writes eco.odb before the later sessions run, so a
# failed step removes it; otherwise make would take the stage as done.
# The stage starts from an empty folder, since its reports are appended
# to by later sessions and a rerun in a kept build folder would add to the
# last run's.
# The diode session is the exception: on both revisions of run10 its
# detailed route lost the pins of the tree's trunk nets and stopped
# (runs/seventh_route.rst). When it stops, the ECO's database stays as its
# own session wrote it, without diodes, the stage says so in timing.txt, and
# sign-off's antenna check judges the nets that are left.
eco: $(RUN)/eco/eco.odb

$(RUN)/eco/inputs.sha: $(RUN)/route/final.odb FORCE
	@$(STAMP) $@ $< $(addprefix $(FLOW_DIR)/,corners.tcl slew.tcl macro_routes.tcl routed_misses.tcl clock_leaves.tcl eco_shift.tcl eco.tcl eco_antenna.tcl macro_diodes.tcl checks/orientation.tcl) constraints/func.sdc constraints/shift.sdc -- \
	  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PASS_HOLD_MARGIN=$(ECO_PASS_HOLD_MARGIN) ECO_PASS_SETUP_ROOM=$(ECO_PASS_SETUP_ROOM) ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_SETUP_SECONDS=$(ECO_SETUP_SECONDS) ECO_MEND_ROUNDS=$(ECO_MEND_ROUNDS) \
	  ECO_DROUTE_ITERATIONS=$(ECO_DROUTE_ITERATIONS) ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) ECO_REROUTE_ROUNDS=$(ECO_REROUTE_ROUNDS) \
	  ECO_RECOVERY_MARGIN=$(ECO_RECOVERY_MARGIN) ECO_DETOUR_GCELLS=$(ECO_DETOUR_GCELLS) ECO_ROUNDS=$(ECO_ROUNDS) ECO_PASSES=$(ECO_PASSES) THREADS=$(THREADS)

$(RUN)/eco/eco.odb: $(RUN)/eco/inputs.sha
	mkdir -p $(@D)
	find $(@D) -mindepth 1 -maxdepth 1 ! -name inputs.sha -exec rm -rf {} +
	STAGE_DIR=$(@D) START=$(RUN)/route/final.odb ECO_STEP=repair $(OPENROAD) -log $(@D)/shift.log $(FLOW_DIR)/eco_shift.tcl
	STAGE_DIR=$(@D) START=$(RUN)/route/final.odb ECO_ROUND=1 $(OPENROAD) -log $(@D)/eco.log $(FLOW_DIR)/eco.tcl || { rm -f $@; exit 1; }
	for round in $$(seq 2 $(ECO_ROUNDS)); do \
	  mkdir -p $(@D)/round_$$((round - 1)) && \
	  cp $(addprefix $(@D)/,eco.odb eco.def gaur_bte.v gaur_bte.spef gaur_bte_slow.spef gaur_bte_fast.spef) $(@D)/round_$$((round - 1)) && \
	  STAGE_DIR=$(@D) START=$@ ECO_ROUND=$$round $(OPENROAD) -log $(@D)/eco_$$round.log $(FLOW_DIR)/eco.tcl || { \
	    cp $(@D)/round_$$((round - 1))/* $(@D)/ && \
	    echo "ECO round $$round stopped: the database is round $$((round - 1))'s; see eco_$$round.log" | tee -a $(@D)/timing.txt; \
	    break; }; \
	done
	STAGE_DIR=$(@D) START=$@ ECO_PASS=1 $(OPENROAD) -log $(@D)/antenna.log $(FLOW_DIR)/eco_antenna.tcl || \
	  echo "diode session stopped with status $$?: the database is the ECO's own, without diodes; see antenna.log" | tee -a $(@D)/timing.txt
	STAGE_DIR=$(@D) START=$@ ECO_STEP=check ECO_PASS=1 $(OPENROAD) -log $(@D)/shift_check.log $(FLOW_DIR)/eco_shift.tcl || { rm -f $@; exit 1; }
	for pass in $$(seq 2 $(ECO_PASSES)); do \
	  STAGE_DIR=$(@D) START=$@ ECO_PASS=$$pass $(OPENROAD) -log $(@D)/antenna_$$pass.log $(FLOW_DIR)/eco_antenna.tcl || { \
	    echo "diode session pass $$pass stopped with status $$?: the database is the previous pass's; see antenna_$$pass.log" | tee -a $(@D)/timing.txt; \
	    break; }; \
	  if grep -q '^idle' $(@D)/pass.txt; then break; fi; \
	  STAGE_DIR=$(@D) START=$@ ECO_STEP=check ECO_PASS=$$pass $(OPENROAD) -log $(@D)/shift_check_$$pass.log $(FLOW_DIR)/eco_shift.tcl || { rm -f $@; exit 1; }; \
	done

# FINAL DATABASE
# The database that the GDS and the hand-off views are made from, with its
# DEF beside it.
FINAL_ODB := $(RUN)/eco/eco.odb
FINAL_DEF := $(FINAL_ODB:.odb=.def)

# GDS
gds: $(RUN)/gds/gaur_bte.gds

$(RUN)/gds/inputs.sha: $(FINAL_ODB) FORCE
	@$(STAMP) $@ $< $(FINAL_DEF) $(FLOW_DIR)/gds.py -- MACROS="$(MACROS)"

$(RUN)/gds/gaur_bte.gds: $(RUN)/gds/inputs.sha
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(FINAL_DEF) $@ $(MACROS)

# PICTURES
images: $(RUN)/images/placed.png $(RUN)/images/routed.png

$(RUN)/images/placed.png: $(RUN)/place/placed.odb $(FLOW_DIR)/images.py
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_def %s\n' $< $(@D)/placed.def > $(@D)/placed_def.tcl
	$(OPENROAD) $(@D)/placed_def.tcl
	$(PYTHON_EXE) $(FLOW_DIR)/images.py placed $(@D)/placed.def $@ $(MACROS)

$(RUN)/images/routed.png: $(RUN)/gds/gaur_bte.gds $(FLOW_DIR)/images.py
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_DIR)/images.py routed $< $@

# SIGN-OFF
# The whole run takes hours. make signoff builds and signs off both
# revisions, the base first, since the final revision's configuration
# compares its pins and outline with the base's final database. For each it
# builds everything that the command reads, runs it, then runs the
# placement checks and the project's own checks (OWN_CHECKS) even when the
# command has failed, and fails if any did. make signoff-revision VARIANT=... does one revision.

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --out build/signoff/full-$(VARIANT)

signoff:
	status=0; \
	$(MAKE) signoff-revision VARIANT=base || status=1; \
	$(MAKE) signoff-revision VARIANT=final || status=1; \
	exit $$status

signoff-revision: ROUTE_GATE = report
signoff-revision: $(RUN)/synth/gaur_bte.v $(RUN)/gds/gaur_bte.gds
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) place-check || status=1; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# PIN-ACCESS TRIAL
# One turned column of two 2P_256x32 (the reorder buffer) routed alone on the
# tree's database with the cells on its pins, then checked: every pin reached
# by its net's route, the router's own DRC, and the kit's deck on a window
# along its pin edge: the last 8 um of the macros and 117 um in front of
# them, flat, so that the markers stand in the window's coordinates. The
# clip cuts shapes at the window's edge, so markers within 2 um of it are
# counted apart.
TRIAL_MACROS ?= u_remote_load_path/u_buffer_high.u_macro u_remote_load_path/u_buffer_low.u_macro
TRIAL_WINDOW ?= 515 0 640 1470.42

pin-trial: $(RUN)/cts/cts.odb
	rm -rf $(RUN)/trial
	mkdir -p $(RUN)/trial
	STAGE_DIR=$(RUN)/trial START=$< TRIAL_MACROS="$(TRIAL_MACROS)" $(OPENROAD) -log $(RUN)/trial/trial.log $(FLOW_DIR)/trial/pin_access.tcl
	python3 $(FLOW_DIR)/trial/pin_routes.py $(RUN)/trial/pins.txt $(RUN)/trial/trial.def
	$(PYTHON_EXE) $(FLOW_DIR)/gds.py $(RUN)/trial/trial.def $(RUN)/trial/trial.gds $(MACROS)
	$(PYTHON_EXE) $(FLOW_DIR)/trial/clip.py $(RUN)/trial/trial.gds $(RUN)/trial/window.gds $(TRIAL_WINDOW)
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(RUN)/trial/window.gds \
	  --topcell=trial --run_dir=$(abspath $(RUN)/trial/drc) --mp=4 --no_density --run_mode=flat > $(RUN)/trial/drc.log || true
	python3 $(FLOW_DIR)/trial/drc_count.py $(RUN)/trial/drc $(TRIAL_WINDOW) | tee $(RUN)/trial/drc.txt
