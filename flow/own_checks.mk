VARIANT ?= base

# The project's own checks beside the sign-off command. They judge the final
# layout by default; CHECK_STAGE=place points them at the placed database.
OWN_CHECKS := scan-sim xprop layout-figures antenna-gds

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

.PHONY: $(OWN_CHECKS) own-checks-fail antenna-gds-fail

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

# ANTENNA ON THE GDS
# Sign-off's antenna check runs check_antennas, which sees of an SRAM only
# what its LEF states (part of its Metal2 and its gate areas) and credits a
# net's driver on every layer. This check runs the kit's antenna deck on the
# GDS, the SRAMs' own metal and gates included, in a copy changed at run
# time so that a driver or diode counts only on the layers from which its
# metal joins the net, and judges its report (flow/checks/antenna_gds.py).
# The deck takes over half an hour on the whole layout. ANTENNA_GDS names
# another GDS to judge.
PYTHON_EXE ?= python3
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS ?= build/$(VARIANT)/gds/gaur_bte.gds
ANTENNA_DIR ?= $(CHECKS_DIR)/antenna

define strict_antenna_deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(1)
endef

antenna-gds:
	rm -rf $(ANTENNA_DIR)
	mkdir -p $(ANTENNA_DIR)
	$(call strict_antenna_deck,$(ANTENNA_DIR)/strict.drc)
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_GDS) -rd topcell=gaur_bte \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb > $(ANTENNA_DIR)/deck.log 2>&1 || { tail -5 $(ANTENNA_DIR)/deck.log; exit 1; }
	$(PYTHON_EXE) flow/checks/antenna_gds.py $(ANTENNA_DIR)/antenna.lyrdb $(ANTENNA_DIR)/deck.log $(ANTENNA_GDS) --out $(ANTENNA_DIR)

# The same check on a gate of the fixture (tests/own_checks/antenna_fixture.py)
# with a long wire and no diode, which it must fail, and with a diode, which
# it must pass.
antenna-gds-fail:
	rm -rf build/antenna_fixture
	mkdir -p build/antenna_fixture
	$(PYTHON_EXE) tests/own_checks/antenna_fixture.py bad build/antenna_fixture/bad.gds
	$(PYTHON_EXE) tests/own_checks/antenna_fixture.py good build/antenna_fixture/good.gds
	if $(MAKE) antenna-gds ANTENNA_GDS=build/antenna_fixture/bad.gds ANTENNA_DIR=build/antenna_fixture/bad; then \
	  echo "ANTENNA GDS FAIL: the fixture without a diode passed"; exit 1; fi
	grep -q "^FAIL Ant.b_Metal1: 461.54" build/antenna_fixture/bad/antenna.txt
	$(MAKE) antenna-gds ANTENNA_GDS=build/antenna_fixture/good.gds ANTENNA_DIR=build/antenna_fixture/good
	@echo "ANTENNA GDS PASS: the check fails the fixture without a diode and passes it with one"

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
