# dongting-egress: RTL to hand-off views, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

CONFIG := signoff/dongting_egress.toml
SIGNOFF_OUT ?= build/signoff

.PHONY: test model bench place views views-release proofs signoff ci

# reference model
test:
	python3 -m unittest discover -s tests -p 'test_*.py'

# protocol models, outside CI
model:
	$(MAKE) -f model/murphi/model.mk model

# the twelve testbench runs of design.json, for debugging
bench:
	$(MAKE) -f tb/bench.mk bench

# equivalence proofs of the surviving mutants, each also failing on its bad input
proofs:
	$(MAKE) -f tests/proofs/proofs.mk -j 2 proofs proof-faults

# physical flow through detailed placement
place:
	$(MAKE) -f flow/flow.mk place

# hand-off views from the final layout, and the committed copy in views/
views:
	$(MAKE) -f flow/flow.mk views

views-release:
	$(MAKE) -f flow/flow.mk views-release

# From a clean checkout to GDS, then the hand-off views, sign-off and the
# project's own checks, each with its own log under $(SIGNOFF_OUT). Sign-off
# compares the committed views with the built ones, so it starts once the
# views are built, whether or not they passed; the other steps run side by
# side. Every step runs, and the target fails at the end if any failed.
SIGNOFF_STEPS := signoff-views signoff-run signoff-clock signoff-scan signoff-proofs
.PHONY: $(SIGNOFF_STEPS) signoff-views-build

signoff:
	$(MAKE) -f flow/flow.mk final
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) -k -j 5 $(SIGNOFF_STEPS)

signoff-views-build:
	status=0; $(MAKE) -f flow/flow.mk views > $(SIGNOFF_OUT)/views.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_OUT)/views.status

signoff-views: signoff-views-build
	status=$$(cat $(SIGNOFF_OUT)/views.status); tail -n 30 $(SIGNOFF_OUT)/views.log; exit $$status

signoff-run: signoff-views-build
	status=0; signoff run $(CONFIG) -j 8 --out $(SIGNOFF_OUT)/full $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/full.log 2>&1 || status=$$?; \
	  grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)' $(SIGNOFF_OUT)/full.log || tail -n 20 $(SIGNOFF_OUT)/full.log; exit $$status

signoff-clock:
	status=0; $(MAKE) -k -f flow/checks.mk clock-checks > $(SIGNOFF_OUT)/clock_checks.log 2>&1 || status=$$?; \
	  cat $(SIGNOFF_OUT)/clock_checks.log; exit $$status

signoff-proofs:
	status=0; $(MAKE) -k -f tests/proofs/proofs.mk -j 2 proofs proof-faults > $(SIGNOFF_OUT)/proofs.log 2>&1 || status=$$?; \
	  tail -n 20 $(SIGNOFF_OUT)/proofs.log; exit $$status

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
