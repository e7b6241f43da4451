# HAND-OFF VIEWS
# The views that chip integration takes, made from FINAL_ODB into
# build/$(VARIANT)/views. Logs, stamps and the raw tool output go to its
# work folder.
VIEWS := $(RUN)/views
VIEW_CORNERS := slow typ fast
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gaur_bte_$(corner).spef)
VIEW_FILES := $(VIEWS)/gaur_bte.gds $(VIEWS)/gaur_bte.lef $(VIEWS)/gaur_bte.v $(VIEWS)/gaur_bte_physical.v $(VIEW_SPEFS) \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/gaur_bte_$(corner).lib) $(VIEWS)/gaur_bte_func.sdc $(VIEWS)/gaur_bte_shift.sdc

.PHONY: views

views: $(VIEWS)/check.txt

$(VIEWS)/work/database.sha: $(FINAL_ODB) FORCE
	@$(STAMP) $@ $<

# GDS
$(VIEWS)/gaur_bte.gds: $(RUN)/gds/gaur_bte.gds
	mkdir -p $(@D)
	cp $< $@

# NETLISTS AND PARASITICS
$(VIEWS)/work/views.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/views.tcl -- THREADS=$(THREADS)

$(VIEWS)/gaur_bte.v $(VIEWS)/gaur_bte_physical.v $(VIEW_SPEFS) &: $(VIEWS)/work/views.sha $(VIEWS)/work/database.sha
	STAGE_DIR=$(VIEWS) START=$(FINAL_ODB) $(OPENROAD) -log $(VIEWS)/work/views.log $(FLOW_DIR)/views.tcl

# ABSTRACT
$(VIEWS)/work/abstract.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/abstract.py

$(VIEWS)/gaur_bte.lef: $(VIEWS)/work/abstract.sha $(VIEWS)/work/database.sha
	STAGE_DIR=$(VIEWS) START=$(FINAL_ODB) openroad -python -no_splash -exit -threads $(THREADS) \
	  -log $(VIEWS)/work/abstract.log $(FLOW_DIR)/abstract.py

# TIMING MODELS
# One corner a session, with that corner's parasitics.
$(VIEWS)/work/model.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/timing_model.tcl constraints/func.sdc -- MACROS="$(MACROS)" THREADS=$(THREADS)

$(VIEWS)/gaur_bte_%.lib: $(VIEWS)/gaur_bte_%.spef $(VIEWS)/work/model.sha $(VIEWS)/work/database.sha
	STAGE_DIR=$(VIEWS) START=$(FINAL_ODB) VIEW_CORNER=$* $(OPENROAD) -log $(VIEWS)/work/model_$*.log $(FLOW_DIR)/timing_model.tcl

# CONSTRAINTS BY MODE
$(VIEWS)/work/sdc.sha: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc -- MACROS="$(MACROS)" THREADS=$(THREADS)

$(VIEWS)/gaur_bte_%.sdc: $(VIEW_SPEFS) $(VIEWS)/work/sdc.sha $(VIEWS)/work/database.sha
	STAGE_DIR=$(VIEWS) START=$(FINAL_ODB) VIEW_MODE=$* $(OPENROAD) -log $(VIEWS)/work/sdc_$*.log $(FLOW_DIR)/handoff_sdc.tcl

# READ-BACK
# The report is kept in the work folder and copied only when every view
# reads back, so that a failed check runs again.
$(VIEWS)/work/check.sha: FORCE
	@$(STAMP) $@ $(addprefix $(FLOW_DIR)/checks/,views.py views_abstract.py views_timing.tcl) -- THREADS=$(THREADS)

$(VIEWS)/check.txt: $(VIEWS)/work/check.sha $(VIEW_FILES)
	$(PYTHON_EXE) $(FLOW_DIR)/checks/views.py $(VIEWS) --report $(VIEWS)/work/check.txt --threads $(THREADS)
	cp $(VIEWS)/work/check.txt $@
