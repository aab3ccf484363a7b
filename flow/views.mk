# Hand-off views, read together with flow/flow.mk

ifndef PLATFORM_DIR
$(error flow/views.mk needs the settings of flow/flow.mk: make -f flow/flow.mk -f flow/views.mk views)
endif

VIEWS_DIR := $(B)/views
VIEWS_DB ?= $(B)/6_final.odb
VIEWS_GDS ?= $(B)/6_final.gds
# extract for the routed database, estimate for a placed one
PARASITICS ?= extract
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
MODEL_DIR := $(B)/views_model
MODEL_SDC := $(MODEL_DIR)/$(DESIGN)_func.sdc
# The model against the flat layout. Its output arcs evaluate the driver at
# the load alone, without the extracted port wire, and come out up to about
# a picosecond off; the input checks agree to a few femtoseconds.
MODEL_TOLERANCE_PS := 2.0
MODEL_TOLERANCE_PCT := 1.0
export VIEWS_DIR VIEWS_DB PARASITICS RCX_RULES MODEL_SDC MODEL_DIR MODEL_TOLERANCE_PS MODEL_TOLERANCE_PCT

VIEW_NAMES := $(DESIGN).gds $(DESIGN).lef $(DESIGN).v $(DESIGN).pg.v $(DESIGN).spef \
  $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(VIEW_NAMES))
VIEWS_VARS := $(SETUP_VARS) VIEWS_DB PARASITICS RCX_RULES

# The abstract, the timing models and the constraints are committed in
# views/, and sign-off compares them with the ones built here.
RELEASE_DIR := views
RELEASE_NAMES := $(DESIGN).lef $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc)

# Every view must be there and hold something.
check_views = status=0; for name in $(VIEW_NAMES); do \
  if [ ! -s $(1)/$$name ]; then echo "$(1)/$$name: view missing or empty"; status=1; fi; \
  done; exit $$status

# The timing model is characterized without the SDC's driving cell, which
# the integrating block replaces with its own drivers. A driving cell that
# the filter cannot take out fails the copy.
model_sdc = awk 'skip { skip = /\\$$/; next } /^[ \t]*set_driving_cell/ { skip = /\\$$/; next } { print }' \
  $(1) > $(2) && if grep -nE '^[^\#]*set_driving_cell' $(2); then \
  echo "$(2): set_driving_cell is left in the model SDC"; exit 1; fi

# Checks of the views, each run in its own session on the built files
sdc_check = DESIGN=$(DESIGN) VIEW_SDC=$(1) VIEW_NETLIST=$(2) VIEW_LIBS="$(SS_LIBS) $(MACRO_LIB)" CHECK_LOG=$(3) \
  sta -no_init -no_splash -exit scripts/check_view_sdc.tcl
lef_check = $(OPENROAD_PY) scripts/check_view_lef.py --tech $(TECH_LEF) --design $(DESIGN) $(1)
model_check = VIEW_CORNER=$(1) VIEWS_DIR=$(2) MODEL_DIR=$(3) $(OPENROAD) scripts/check_view_model.tcl

.PHONY: views views-check views-sdc-check views-lef-check views-model-check views-release views-cases \
  views-check-cases

views: $(VIEW_FILES) views-check
	@$(call check_views,$(VIEWS_DIR))
	@ls -l $(VIEW_FILES)

# Abstract, netlists and parasitics
$(B)/7_1_views.hash: $(VIEWS_DB) $(SETUP) $(SDC_FUNC) $(FLOW_DIR)/views.tcl FORCE
	$(call stamp,$(VIEWS_DB) $(SETUP) $(SDC_FUNC) $(FLOW_DIR)/views.tcl,$(VIEWS_VARS))

$(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .pg.v .spef) &: $(B)/7_1_views.hash
	@mkdir -p $(VIEWS_DIR)
	$(TIME) -o $(B)/7_1_views.time $(OPENROAD) -log $(B)/7_1_views.log $(FLOW_DIR)/views.tcl
	$(call no_unmatched,$(B)/7_1_views.log)

# Constraints by mode, written from the flow's SDC on the final layout
$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN).spef $(FLOW_DIR)/views_sdc.tcl
	VIEW_MODE=$* VIEW_SDC_SOURCE=$< $(TIME) -o $(B)/7_2_sdc_$*.time $(OPENROAD) -log $(B)/7_2_sdc_$*.log \
	  $(FLOW_DIR)/views_sdc.tcl
	$(call no_unmatched,$(B)/7_2_sdc_$*.log)

# Timing models, one session for each corner, each leaving the flat
# figures that its read-back is compared with
$(MODEL_SDC): $(VIEWS_DIR)/$(DESIGN)_func.sdc
	@mkdir -p $(@D)
	$(call model_sdc,$<,$@)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).spef $(MODEL_SDC) $(FLOW_DIR)/views_corner.tcl \
  scripts/view_model_figures.tcl
	VIEW_CORNER=$* $(TIME) -o $(B)/7_3_model_$*.time $(OPENROAD) -log $(B)/7_3_model_$*.log \
	  $(FLOW_DIR)/views_corner.tcl
	$(call no_unmatched,$(B)/7_3_model_$*.log)

# Layout
# The final stage writes the GDS beside its database.
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DB)
	@mkdir -p $(@D)
	@test -s $(VIEWS_GDS) || { echo "$(VIEWS_GDS): no GDS beside $(VIEWS_DB)"; exit 1; }
	cp $(VIEWS_GDS) $@

# Each view SDC in a fresh OpenSTA session with the hand-off netlist, the
# abstract read back by OpenROAD, and each model read back with the
# abstract against the flat layout
views-check: views-sdc-check views-lef-check views-model-check

views-sdc-check: $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc) $(VIEWS_DIR)/$(DESIGN).v
	@mkdir -p $(MODEL_DIR)
	status=0; for mode in $(VIEW_MODES); do \
	  $(call sdc_check,$(VIEWS_DIR)/$(DESIGN)_$$mode.sdc,$(VIEWS_DIR)/$(DESIGN).v,$(MODEL_DIR)/sdc_check_$$mode.log) \
	    || status=1; \
	done; exit $$status

views-lef-check: $(VIEWS_DIR)/$(DESIGN).lef
	@mkdir -p $(MODEL_DIR)
	$(call lef_check,$<) | tee $(MODEL_DIR)/lef_check.rpt

views-model-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) $(VIEWS_DIR)/$(DESIGN).lef
	status=0; for corner in $(VIEW_CORNERS); do \
	  $(call model_check,$$corner,$(VIEWS_DIR),$(MODEL_DIR)) > $(MODEL_DIR)/model_check_$$corner.log 2>&1 || status=1; \
	  sed -n '/read back with/,$$p' $(MODEL_DIR)/model_check_$$corner.log; \
	done; exit $$status

# The views that are committed, copied from a checked build. Run it on the
# database that is handed off, then commit views/.
views-release: views
	@mkdir -p $(RELEASE_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(RELEASE_NAMES)) $(RELEASE_DIR)/
	git status --short $(RELEASE_DIR)

# Each bad case must fail with its own message.
VIEWS_CASE_DB ?= $(B)/4_3_place.odb
export VIEWS_CASE_DB

views-cases: $(VIEWS_CASE_DB)
	@rm -rf $(B)/cases/views_incomplete
	@mkdir -p $(B)/cases/views_incomplete
	for name in $(VIEW_NAMES); do echo view > $(B)/cases/views_incomplete/$$name; done
	grep -v '^#' tests/cases/views_incomplete.txt | while read state name; do \
	  if [ $$state = missing ]; then rm $(B)/cases/views_incomplete/$$name; \
	  else : > $(B)/cases/views_incomplete/$$name; fi; done
	! ( $(call check_views,$(B)/cases/views_incomplete) ) > $(B)/cases/views_incomplete.log
	grep "$(DESIGN)_ff.lib: view missing or empty" $(B)/cases/views_incomplete.log
	grep "$(DESIGN).spef: view missing or empty" $(B)/cases/views_incomplete.log
	! ( $(call model_sdc,tests/cases/driving_cell_inline.sdc,$(B)/cases/driving_cell_inline.sdc) ) \
	  > $(B)/cases/driving_cell_inline.log
	grep "set_driving_cell is left in the model SDC" $(B)/cases/driving_cell_inline.log
	! $(OPENROAD) tests/cases/views_unrouted.tcl > $(B)/cases/views_unrouted.log 2>&1
	grep "$(DESIGN).spef was not written" $(B)/cases/views_unrouted.log
	@echo "views check: all three bad cases failed as they must"

# The checks of the views on bad inputs made from the built views
CASE_DIR := $(B)/cases/views_check
views-check-cases: $(VIEW_FILES)
	@rm -rf $(CASE_DIR) && mkdir -p $(CASE_DIR)/model
	sed -f tests/cases/view_sdc_wrong_port.sed $(VIEWS_DIR)/$(DESIGN)_func.sdc > $(CASE_DIR)/wrong_port.sdc
	! $(call sdc_check,$(CASE_DIR)/wrong_port.sdc,$(VIEWS_DIR)/$(DESIGN).v,$(CASE_DIR)/wrong_port_read.log) \
	  > $(CASE_DIR)/wrong_port.log 2>&1
	grep "port 'crd_held' not found" $(CASE_DIR)/wrong_port.log
	grep "FAIL .*wrong_port.sdc: 1 warnings or errors while reading" $(CASE_DIR)/wrong_port.log
	! $(call sdc_check,$(VIEWS_DIR)/$(DESIGN)_func.sdc,$(CASE_DIR)/missing.v,$(CASE_DIR)/missing_read.log) \
	  > $(CASE_DIR)/missing_netlist.log 2>&1
	grep "FAIL .*: missing or empty file $(CASE_DIR)/missing.v" $(CASE_DIR)/missing_netlist.log
	sed -f tests/cases/view_lef_misplaced.sed $(VIEWS_DIR)/$(DESIGN).lef > $(CASE_DIR)/$(DESIGN).lef
	! $(call lef_check,$(CASE_DIR)/$(DESIGN).lef) > $(CASE_DIR)/lef_misplaced.log 2>&1
	grep "FAIL pin sides: xbar_hold on east, expected west" $(CASE_DIR)/lef_misplaced.log
	grep "FAIL supply VSS: USE SIGNAL" $(CASE_DIR)/lef_misplaced.log
	grep "FAIL obstructions: M3 not blocked over the whole outline" $(CASE_DIR)/lef_misplaced.log
	cp $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_func.sdc $(CASE_DIR)/
	cp $(MODEL_DIR)/flat_ss.txt $(CASE_DIR)/model/
	CASE_INPUT=$(VIEWS_DIR)/$(DESIGN)_ss.lib CASE_OUTPUT=$(CASE_DIR)/$(DESIGN)_ss.lib \
	  tclsh tests/cases/view_model_late_clock.tcl
	! $(call model_check,ss,$(CASE_DIR),$(CASE_DIR)/model) > $(CASE_DIR)/model_late_clock.log 2>&1
	grep -F "FAIL output lane fwd_clk[3] tx_clk rise rise" $(CASE_DIR)/model_late_clock.log
	@echo "view checks: every bad case failed as it must"
