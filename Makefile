VARIANT ?= base

.PHONY: model bench ci ci-base ci-final ci-revision

model:
	$(MAKE) -C models

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench-$(VARIANT)

# The test command of continuous integration, for both revisions side by
# side: the bench on the RTL with its coverage and mutants, then the flow
# through global placement with its checks and the early sign-off run; then
# the antenna check on the GDS against its fixture.
ci:
	$(MAKE) -j2 ci-base ci-final
	$(MAKE) antenna-gds-fail

ci-base ci-final: ci-%:
	$(MAKE) ci-revision VARIANT=$*

ci-revision:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci-$(VARIANT)
	$(MAKE) place-check

-include flow/flow.mk
-include flow/own_checks.mk
