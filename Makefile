VARIANT ?= base

.PHONY: model bench ci

model:
	$(MAKE) -C models

bench:
	signoff run signoff/gaur_bte.toml --only lock,design,bench --out build/signoff/bench

# The test command of continuous integration: the bench on the RTL with its
# coverage and mutants, then the flow through global placement with its checks
# and the early sign-off run.
ci:
	signoff run signoff/gaur_bte.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) place-check

-include flow/flow.mk
-include flow/own_checks.mk
