# Clock and SLVT checks on the final layout, run from the repository root

include flow/flow.mk
.DEFAULT_GOAL := clock-checks

CHECK_DB ?= $(BUILD_DIR)/6_final.odb
CHECK_SPEF ?= $(BUILD_DIR)/6_final.spef
CHECK_SPEF_SS ?= $(CHECK_SPEF)
CHECK_SPEF_FF ?= $(CHECK_SPEF)
CHECK_SPEF_TT ?= $(CHECK_SPEF)
CHECK_DIR ?= $(BUILD_DIR)/checks
# placement estimates the wires, for a database that has no SPEF yet
# (CHECK_PARASITICS=placement). The checks' own variable is kept apart from
# PARASITICS, which flow/views.mk, read through flow/flow.mk, sets to
# "extract" for the views.
CHECK_PARASITICS ?= spef
PARASITICS := $(CHECK_PARASITICS)
export CHECK_DB CHECK_SPEF_SS CHECK_SPEF_FF CHECK_SPEF_TT CHECK_DIR PARASITICS

CLOCK_CORNERS ?= ss ff tt
LANE_CORNERS ?= ss ff

# Limits
export CLOCK_INSERTION_MAX_PS := 350
export TX_LAUNCH_INSERTION_MAX_PS := 350
export CLOCK_SKEW_MAX_PS := 80
export LANE_WINDOW_PS := 40
export FORWARD_SPREAD_MAX_PS := 120

# Modes whose SDC limits the clock-path slew
sdc_of = constraints/$(DESIGN)_$(1).sdc
CLOCK_SLEW_MODES ?= $(foreach mode,func shift, \
  $(if $(shell grep -lE '^\s*set_max_transition .*-clock_path' $(call sdc_of,$(mode))),$(mode)))

.PHONY: clock-checks clock-report lane-skew clock-slew slvt-share clock-check-cases

clock-checks: clock-report lane-skew slvt-share $(if $(strip $(CLOCK_SLEW_MODES)),clock-slew)
	@$(if $(strip $(CLOCK_SLEW_MODES)),,echo "clock slew: neither SDC sets set_max_transition -clock_path")

# Insertion delay and skew
clock-report:
	@mkdir -p $(CHECK_DIR)
	status=0; for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CHECK_DIR)/clock_report_$$corner.rpt; \
	  CHECK_CORNER=$$corner CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) $(OPENROAD) \
	    scripts/clock_report.tcl > $(CHECK_DIR)/clock_report_$$corner.log 2>&1 || status=1; \
	  if [ -f $(CHECK_DIR)/clock_report_$$corner.rpt ]; then cat $(CHECK_DIR)/clock_report_$$corner.rpt; \
	  else tail -n 3 $(CHECK_DIR)/clock_report_$$corner.log; status=1; fi; \
	done; exit $$status

# Lane data against its forwarded clock
lane-skew:
	@mkdir -p $(CHECK_DIR)
	status=0; for corner in $(LANE_CORNERS); do \
	  rm -f $(CHECK_DIR)/lane_skew_$$corner.rpt; \
	  CHECK_CORNER=$$corner CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) $(OPENROAD) \
	    scripts/lane_skew.tcl > $(CHECK_DIR)/lane_skew_$$corner.log 2>&1 || status=1; \
	  if [ -f $(CHECK_DIR)/lane_skew_$$corner.rpt ]; then cat $(CHECK_DIR)/lane_skew_$$corner.rpt; \
	  else tail -n 3 $(CHECK_DIR)/lane_skew_$$corner.log; status=1; fi; \
	done; \
	python3 scripts/lane_skew_table.py $(foreach corner,$(LANE_CORNERS),$(CHECK_DIR)/lane_skew_$(corner).rpt) \
	  > $(CHECK_DIR)/lane_skew.rpt; \
	cat $(CHECK_DIR)/lane_skew.rpt; exit $$status

# Slew on the clock trees
clock-slew:
	@mkdir -p $(CHECK_DIR)
	@$(if $(strip $(CLOCK_SLEW_MODES)),,echo "clock slew: no mode given and neither SDC sets a clock-path limit"; exit 1)
	status=0; for mode in $(CLOCK_SLEW_MODES); do for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CHECK_DIR)/clock_slew_$${mode}_$$corner.rpt; \
	  CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=constraints/$(DESIGN)_$$mode.sdc $(OPENROAD) \
	    scripts/clock_slew.tcl > $(CHECK_DIR)/clock_slew_$${mode}_$$corner.log 2>&1 || status=1; \
	  if [ -f $(CHECK_DIR)/clock_slew_$${mode}_$$corner.rpt ]; then cat $(CHECK_DIR)/clock_slew_$${mode}_$$corner.rpt; \
	  else tail -n 3 $(CHECK_DIR)/clock_slew_$${mode}_$$corner.log; status=1; fi; \
	done; done; exit $$status

# SLVT share of the standard cells
slvt-share:
	@mkdir -p $(CHECK_DIR)
	$(OPENROAD_PY) scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) $(CHECK_DB) | tee $(CHECK_DIR)/slvt_share.rpt

# Each bad case must fail with its own message. The layout cases are
# timed at SS only, to keep the run short.
CASES := $(CHECK_DIR)/cases
clock-check-cases:
	@rm -rf $(CASES) && mkdir -p $(CASES)
	CHECK_DIR=$(CASES) $(OPENROAD) tests/cases/late_launch_clock.tcl > $(CASES)/late_launch_clock_edit.log 2>&1
	! $(MAKE) -f flow/checks.mk clock-report CLOCK_CORNERS=ss CHECK_DB=$(CASES)/late_launch_clock.odb \
	  CHECK_DIR=$(CASES)/late_launch_clock > $(CASES)/late_launch_clock.log 2>&1
	grep "FAIL insertion tx_launch at ss" $(CASES)/late_launch_clock/clock_report_ss.rpt
	grep "FAIL skew tx_clk at ss" $(CASES)/late_launch_clock/clock_report_ss.rpt
	CHECK_DIR=$(CASES) $(OPENROAD) tests/cases/late_lane_clock.tcl > $(CASES)/late_lane_clock_edit.log 2>&1
	! $(MAKE) -f flow/checks.mk lane-skew LANE_CORNERS=ss CHECK_DB=$(CASES)/late_lane_clock.odb \
	  CHECK_DIR=$(CASES)/late_lane_clock > $(CASES)/late_lane_clock.log 2>&1
	grep "FAIL lane 3 at ss" $(CASES)/late_lane_clock/lane_skew_ss.rpt
	grep "FAIL forwarded clock spread at ss" $(CASES)/late_lane_clock/lane_skew_ss.rpt
	CHECK_DIR=$(CASES) $(OPENROAD) tests/cases/slvt_swap.tcl > $(CASES)/slvt_swap_edit.log 2>&1
	! $(OPENROAD_PY) scripts/slvt_share.py --max-pct $(SLVT_MAX_PCT) $(CASES)/slvt_swap.odb \
	  > $(CASES)/slvt_swap.log 2>&1
	grep "FAIL slvt share" $(CASES)/slvt_swap.log
	! CHECK_CORNER=ss CHECK_MODE=func CHECK_SDC=tests/cases/clock_slew_limit.sdc CHECK_DIR=$(CASES) \
	  $(OPENROAD) scripts/clock_slew.tcl > $(CASES)/clock_slew_limit.log 2>&1
	grep "FAIL clock slew at ss, func" $(CASES)/clock_slew_func_ss.rpt
	! CHECK_CORNER=ss CHECK_MODE=func CHECK_SDC=$(SDC_FUNC) CHECK_DIR=$(CASES) \
	  $(OPENROAD) scripts/clock_slew.tcl > $(CASES)/clock_slew_unset.log 2>&1
	grep "sets no set_max_transition -clock_path" $(CASES)/clock_slew_unset.log
	@echo "clock checks: every bad case failed as it must"

# Extracted wire R and C against the resizer's placement estimate, on a
# routed database and its extraction
RC_DB ?= $(BUILD_DIR)/6_2_detail_route.odb
RC_SPEF ?= $(BUILD_DIR)/6_3_eco_before.spef
RC_DIR ?= $(BUILD_DIR)/wire_rc
RC_NETS ?=
.PHONY: wire-rc
wire-rc:
	@mkdir -p $(RC_DIR)
	$(TIME) -o $(RC_DIR)/wire_rc.time $(OPENROAD_PY) scripts/wire_rc_correlation.py --database $(RC_DB) \
	  --spef $(RC_SPEF) --out-dir $(RC_DIR) --nets $(RC_NETS) > $(RC_DIR)/wire_rc.log 2>&1 \
	  || { tail -n 3 $(RC_DIR)/wire_rc.log; exit 1; }
	cat $(RC_DIR)/wire_rc_correlation.rpt $(RC_DIR)/wire_rc.time
