# dongting-egress: RTL to hand-off views, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG := signoff/dongting_egress.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: test model bench place views signoff ci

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

# hand-off views from the final layout
views:
	$(MAKE) -f flow/flow.mk views

# From a clean checkout to GDS, then the hand-off views, sign-off and the
# project's own checks. The four steps after the layout are independent, so
# they run side by side, each with its own log under $(SIGNOFF_OUT); every one
# runs, and the target fails at the end if any of them failed.
SIGNOFF_STEPS := signoff-views signoff-run signoff-clock signoff-scan
.PHONY: $(SIGNOFF_STEPS)

signoff:
	$(MAKE) -f flow/flow.mk final
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -k -j 4 $(SIGNOFF_STEPS)

signoff-views:
	$(MAKE) -f flow/flow.mk views > $(SIGNOFF_OUT)/views.log 2>&1 || (tail -n 20 $(SIGNOFF_OUT)/views.log; exit 1)
	tail -n 12 $(SIGNOFF_OUT)/views.log

signoff-run:
	status=0; signoff run $(CONFIG) -j 8 --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/full.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SIGNOFF_OUT)/full.log || tail -n 20 $(SIGNOFF_OUT)/full.log; exit $$status

signoff-clock:
	status=0; $(MAKE) -k -f flow/checks.mk clock-checks > $(SIGNOFF_OUT)/clock_checks.log 2>&1 || status=$$?; \
	  cat $(SIGNOFF_OUT)/clock_checks.log; exit $$status

signoff-scan:
	status=0; $(MAKE) -f tb/scan/scan.mk scan-checks > $(SIGNOFF_OUT)/scan_checks.log 2>&1 || status=$$?; \
	  tail -n 20 $(SIGNOFF_OUT)/scan_checks.log; exit $$status

# CI: sources, bench and mutants in sign-off, the model tests, the flow through
# global placement with its floorplan check, and the early constraint check
ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/ci_function
	$(MAKE) test
	$(MAKE) -f flow/flow.mk ci
	signoff run $(CONFIG) --early build/flow/4_2_scan_stitch.odb -j 8
