VARIANT ?= base

.PHONY: model bench

model:
	$(MAKE) -C models

bench:
	signoff run signoff/gaur_bte.toml --only lock,design,bench --out build/signoff/bench

-include flow/flow.mk
