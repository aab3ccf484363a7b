# dongting-egress: RTL to hand-off views, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG := signoff/dongting_egress.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: test model bench place flow-ci early check-floorplan ci signoff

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
