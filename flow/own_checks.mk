VARIANT ?= base

# The project's own checks beside the sign-off command. They judge the final
# layout by default; CHECK_STAGE=place points them at the placed database.
OWN_CHECKS := scan-sim

CHECK_STAGE ?= route
CHECKS_DIR := build/$(VARIANT)/checks
ifeq ($(CHECK_STAGE),place)
CHECK_NETLIST ?= build/$(VARIANT)/place/gaur_bte.v
else
CHECK_NETLIST ?= build/$(VARIANT)/route/gaur_bte.v
endif

.PHONY: own-checks $(OWN_CHECKS)

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) $$check || status=1; done; \
	exit $$status

# SCAN SHIFT
scan-sim:
	mkdir -p $(CHECKS_DIR)/scan
	python3 flow/checks/scan_shift.py $(CHECK_NETLIST) --out $(CHECKS_DIR)/scan
