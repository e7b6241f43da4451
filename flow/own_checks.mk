VARIANT ?= base

# The project's own checks beside the sign-off command. They judge the final
# layout by default; CHECK_STAGE=place points them at the placed database.
OWN_CHECKS := scan-sim xprop layout-figures

CHECK_STAGE ?= route
CHECKS_DIR := build/$(VARIANT)/checks
ifeq ($(CHECK_STAGE),place)
CHECK_NETLIST ?= build/$(VARIANT)/place/gaur_bte.v
CHECK_ODB ?= build/$(VARIANT)/place/placed.odb
CHECK_SPEF ?=
else
CHECK_NETLIST ?= build/$(VARIANT)/eco/gaur_bte.v
CHECK_ODB ?= build/$(VARIANT)/eco/eco.odb
CHECK_SPEF ?= slow=build/$(VARIANT)/eco/gaur_bte_slow.spef typ=build/$(VARIANT)/eco/gaur_bte.spef \
              fast=build/$(VARIANT)/eco/gaur_bte_fast.spef
endif

# The four-state run takes the RTL unless XPROP_NETLIST names a netlist.
XPROP_NETLIST ?=

.PHONY: $(OWN_CHECKS) own-checks-fail

# SCAN SHIFT
scan-sim:
	mkdir -p $(CHECKS_DIR)/scan
	python3 flow/checks/scan_shift.py $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan

# FOUR-STATE RESET
xprop:
	mkdir -p $(CHECKS_DIR)/xprop$(if $(XPROP_NETLIST),_netlist)
	python3 flow/checks/xprop.py $(if $(filter final,$(VARIANT)),--design design_final.json) $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST)) --out $(CHECKS_DIR)/xprop$(if $(XPROP_NETLIST),_netlist)

# LAYOUT FIGURES
layout-figures:
	mkdir -p $(CHECKS_DIR)/layout
	python3 flow/checks/layout_figures.py $(CHECK_ODB) --global-placed build/$(VARIANT)/place/global.odb \
	  $(addprefix --spef ,$(CHECK_SPEF)) $(if $(filter place,$(CHECK_STAGE)),--before-tree) --out $(CHECKS_DIR)/layout

# FAILING INPUTS
# Each check once on its good input and on bad copies made from it, which it
# must fail. At CHECK_STAGE=place the clock tree figures come from the tree
# database, since the placed one has ideal clocks.
OWN_FAIL_TREE_ODB ?= $(if $(filter place,$(CHECK_STAGE)),build/$(VARIANT)/cts/cts.odb)

own-checks-fail:
	mkdir -p $(CHECKS_DIR)/own_fail
	python3 tests/own_checks/run.py --netlist $(CHECK_NETLIST) --database $(CHECK_ODB) \
	  --global-placed build/$(VARIANT)/place/global.odb $(addprefix --spef ,$(CHECK_SPEF)) \
	  $(if $(filter place,$(CHECK_STAGE)),--before-tree) $(if $(OWN_FAIL_TREE_ODB),--tree-database $(OWN_FAIL_TREE_ODB)) \
	  --out $(CHECKS_DIR)/own_fail
