# dongting-egress: RTL to hand-off views, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG := signoff/dongting_egress.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: test model bench place ci

# reference model
test:
	python3 -m unittest discover -s tests -p 'test_*.py'

# protocol models, outside CI
model:
	$(MAKE) -f model/murphi/model.mk model

# testbench runs for debugging; sign-off runs its own
bench:
	$(MAKE) -f tb/bench.mk bench

# physical flow through detailed placement
place:
	$(MAKE) -f flow/flow.mk place

# CI: sources, bench and mutants in sign-off, the model tests, the flow through
# global placement with its floorplan check, and the early constraint check
ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j 8 --out build/signoff/ci_function
	$(MAKE) test
	$(MAKE) -f flow/flow.mk ci
	signoff run $(CONFIG) --early build/flow/4_1_global_place.odb -j 8
