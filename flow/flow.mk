FLOW_DIR := flow
RUN := build/$(VARIANT)

# The final revision is the same sources with the stride define set.
DESIGN := $(if $(filter final,$(VARIANT)),design_final.json,design.json)
SIGNOFF_CONFIG := $(if $(filter final,$(VARIANT)),signoff/gaur_bte_final.toml,signoff/gaur_bte.toml)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("defines") or []))')

include $(FLOW_DIR)/config.mk

export FLOW_DIR RTL_FILES RTL_DEFINES OPEN_BLOCKS ABC_DELAY_PS SYNTH_DONT_USE MACROS THREADS \
       SCAN_CHAINS PLACE_DENSITY TIMING_DRIVEN VARIANT

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)

.PHONY: synth floorplan place place-check early clean-flow FORCE

# Each stage depends on a stamp of its inputs' content rather than on their
# dates, so that a fresh checkout over a kept build/ redoes only what changed.
STAMP := python3 $(FLOW_DIR)/stamp.py
FORCE:

# SYNTHESIS
synth: $(RUN)/synth/gaur_bte.v

$(RUN)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(FLOW_DIR)/checks/cell_count.py -- \
	  RTL_DEFINES="$(RTL_DEFINES)" OPEN_BLOCKS=$(OPEN_BLOCKS) ABC_DELAY_PS=$(ABC_DELAY_PS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" MACROS="$(MACROS)"

$(RUN)/synth/gaur_bte.v: $(RUN)/synth/inputs.sha
	mkdir -p $(@D)
	STAGE_DIR=$(@D) yosys -q -l $(@D)/synth.log -c $(FLOW_DIR)/synth.tcl
	python3 $(FLOW_DIR)/checks/cell_count.py $(@D)/stat.json --open-blocks $(OPEN_BLOCKS) | tee $(@D)/cells.txt

# BASE EQUIVALENCE
# The base netlist must match in function the netlist that the same script
# makes from the frozen RTL. ABC proves the miter of the two, and an undecided
# proof fails. equiv-base-fail runs the proof against the final netlist and
# passes only when ABC finds the two different.
FROZEN_COMMIT := db5ccea
FROZEN := build/frozen
EQUIV_GATE ?= build/base/synth/gaur_bte.v
EQUIV_DIR ?= build/base/equiv

.PHONY: equiv-base equiv-base-fail

$(FROZEN)/synth/inputs.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script -- \
	  FROZEN_COMMIT=$(FROZEN_COMMIT) OPEN_BLOCKS=$(OPEN_BLOCKS) ABC_DELAY_PS=$(ABC_DELAY_PS) \
	  SYNTH_DONT_USE="$(SYNTH_DONT_USE)" MACROS="$(MACROS)"

$(FROZEN)/synth/gaur_bte.v: $(FROZEN)/synth/inputs.sha
	rm -rf $(FROZEN)/source
	mkdir -p $(FROZEN)/source
	git archive $(FROZEN_COMMIT) rtl design.json | tar -x -C $(FROZEN)/source
	STAGE_DIR=$(@D) RTL_DEFINES= \
	  RTL_FILES="$$(python3 -c 'import json; print(" ".join("$(FROZEN)/source/" + name for name in json.load(open("$(FROZEN)/source/design.json"))["files"]))')" \
	  yosys -q -l $(@D)/synth.log -c $(FLOW_DIR)/synth.tcl

equiv-base: $(FROZEN)/synth/gaur_bte.v $(EQUIV_GATE)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)
	EQUIV_GOLD=$(FROZEN)/synth/gaur_bte.v EQUIV_GATE=$(EQUIV_GATE) EQUIV_DIR=$(EQUIV_DIR) \
	  yosys -q -l $(EQUIV_DIR)/miter.log -c $(FLOW_DIR)/equiv.tcl
	yosys-abc -c "read_aiger $(EQUIV_DIR)/miter.aig; print_stats; dprove" | tee $(EQUIV_DIR)/dprove.log
	grep -q "^Networks are equivalent" $(EQUIV_DIR)/dprove.log
	@echo "EQUIV PASS: $(EQUIV_GATE) matches the netlist of $(FROZEN_COMMIT)"

equiv-base-fail:
	$(MAKE) synth VARIANT=final
	rm -rf build/final/equiv
	if $(MAKE) equiv-base EQUIV_GATE=build/final/synth/gaur_bte.v EQUIV_DIR=build/final/equiv; then \
	  echo "EQUIV FAIL: the final netlist passed as the base"; exit 1; \
	fi
	grep "^Networks are not equivalent" build/final/equiv/dprove.log
	@echo "EQUIV PASS: the proof rejects the final netlist"

# FLOORPLAN
floorplan: $(RUN)/floorplan/floorplan.odb

$(RUN)/floorplan/inputs.sha: $(RUN)/synth/gaur_bte.v FORCE
	@$(STAMP) $@ $< $(addprefix $(FLOW_DIR)/,load.tcl floorplan.tcl macros.tcl pins.tcl grid.tcl) constraints/func.sdc -- \
	  SCAN_CHAINS=$(SCAN_CHAINS) THREADS=$(THREADS)

$(RUN)/floorplan/floorplan.odb: $(RUN)/floorplan/inputs.sha
	mkdir -p $(@D)
	STAGE_DIR=$(@D) NETLIST=$(RUN)/synth/gaur_bte.v $(OPENROAD) -log $(@D)/floorplan.log $(FLOW_DIR)/floorplan.tcl

# PLACEMENT
place: $(RUN)/place/placed.odb

$(RUN)/place/inputs.sha: $(RUN)/floorplan/floorplan.odb FORCE
	@$(STAMP) $@ $< $(addprefix $(FLOW_DIR)/,load.tcl place.tcl slew.tcl ties.tcl scan.tcl timing.tcl macro_routes.tcl macro_diodes.tcl) constraints/func.sdc constraints/shift.sdc -- \
	  PLACE_DENSITY=$(PLACE_DENSITY) TIMING_DRIVEN=$(TIMING_DRIVEN) SCAN_CHAINS=$(SCAN_CHAINS) THREADS=$(THREADS)

$(RUN)/place/placed.odb: $(RUN)/place/inputs.sha
	mkdir -p $(@D)
	STAGE_DIR=$(@D) START=$(RUN)/floorplan/floorplan.odb $(OPENROAD) -log $(@D)/place.log $(FLOW_DIR)/place.tcl

# CHECKS
place-check: place
	python3 $(FLOW_DIR)/checks/constraints.py $(RUN)/place/placed.odb constraints/func.sdc constraints/shift.sdc
	python3 $(FLOW_DIR)/checks/supplies.py $(RUN)/place/placed.odb
	python3 $(FLOW_DIR)/checks/floorplan.py $(RUN)/place/placed.odb
	$(MAKE) early

early: $(RUN)/place/placed.odb
	signoff run $(SIGNOFF_CONFIG) -D variant=$(VARIANT) --early $< --out build/signoff/early-$(VARIANT)

-include $(FLOW_DIR)/backend.mk
-include $(FLOW_DIR)/views.mk
