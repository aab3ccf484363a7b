# Scan shift and four-state reset simulations of a netlist, run from the repository root

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

SCAN_NETLIST ?= build/flow/6_final.v
SCAN_CHAINS ?= build/flow/6_final_chains.txt
SCAN_DIR ?= build/scan
SCAN_JOBS ?= 2
SCAN_SEED ?= 1
RESET_X_RING_CYCLES ?= 16

SRAM_MODEL := sim/fakeregfile_128x64.sv
SCAN_SWAP_CASE := tests/cases/scan_swapped_flops.txt
RESET_X_TX_SKIPPED := tests/cases/reset_x_no_tx_reset.args
RESET_X_CASE_CORE_TX := tests/cases/reset_x_no_core_tx_reset.args
RESET_X_CASE_TX_CLOCK := tests/cases/reset_x_tx_clock_stopped.args
TIME := /usr/bin/time -f "%e s %M kB"

.PHONY: scan-checks scan-shift scan-shift-case reset-x reset-x-tx-skipped reset-x-case-core-tx reset-x-case-tx-clock

scan-checks: scan-shift reset-x reset-x-tx-skipped scan-shift-case reset-x-case-core-tx reset-x-case-tx-clock

# Cell models
$(SCAN_DIR)/cells_verilator.v: $(SCAN_NETLIST) scripts/cell_models.py
	mkdir -p $(SCAN_DIR)
	python3 scripts/cell_models.py $(SCAN_NETLIST) $@ --behavioural-registers

$(SCAN_DIR)/cells_kit.v: $(SCAN_NETLIST) scripts/cell_models.py
	mkdir -p $(SCAN_DIR)
	python3 scripts/cell_models.py $(SCAN_NETLIST) $@

# Shift simulation, one build per chain table
define shift_build
$(SCAN_DIR)/$(1)/scan_chains.svh: $(SCAN_CHAINS) scripts/scan_shift.py $(2)
	mkdir -p $(SCAN_DIR)/$(1)
	python3 scripts/scan_shift.py $(SCAN_CHAINS) $$@ $(if $(2),--edit $(2))

$(SCAN_DIR)/$(1)/obj/Vscan_shift_tb: $(SCAN_DIR)/$(1)/scan_chains.svh $(SCAN_NETLIST) \
  $(SCAN_DIR)/cells_verilator.v $(SRAM_MODEL) tb/scan/scan_shift_tb.sv
	$(TIME) -o $(SCAN_DIR)/$(1)/build.time verilator --binary --timing -j $(SCAN_JOBS) -O3 \
	  -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -I$(SCAN_DIR)/$(1) \
	  -Mdir $(SCAN_DIR)/$(1)/obj -o Vscan_shift_tb $(SCAN_NETLIST) $(SCAN_DIR)/cells_verilator.v \
	  $(SRAM_MODEL) tb/scan/scan_shift_tb.sv > $(SCAN_DIR)/$(1)/build.log 2>&1 \
	  || (tail -30 $(SCAN_DIR)/$(1)/build.log; exit 1)
	cat $(SCAN_DIR)/$(1)/build.time
endef

$(eval $(call shift_build,shift,))
$(eval $(call shift_build,shift_case,$(SCAN_SWAP_CASE)))

# The verdict is the last line before Verilator's own report
scan-shift: $(SCAN_DIR)/shift/obj/Vscan_shift_tb
	$(TIME) -o $(SCAN_DIR)/shift/run.time $< +seed=$(SCAN_SEED) > $(SCAN_DIR)/shift/run.log 2>&1 \
	  || (cat $(SCAN_DIR)/shift/run.log; exit 1)
	grep -v '^- ' $(SCAN_DIR)/shift/run.log
	cat $(SCAN_DIR)/shift/run.time
	! grep -q 'SCAN FAIL' $(SCAN_DIR)/shift/run.log
	[ "$$(grep -v '^- ' $(SCAN_DIR)/shift/run.log | tail -n 1)" = "SCAN PASS" ]

# Exchanged flops in the chains file must fail by name
scan-shift-case: $(SCAN_DIR)/shift_case/obj/Vscan_shift_tb
	$< +seed=$(SCAN_SEED) > $(SCAN_DIR)/shift_case/run.log 2>&1 || true
	grep -v '^- ' $(SCAN_DIR)/shift_case/run.log
	grep -q 'SCAN FAIL flush chain 3 position 700' $(SCAN_DIR)/shift_case/run.log
	grep -q 'SCAN FAIL flush chain 3 position 702' $(SCAN_DIR)/shift_case/run.log
	@echo "scan shift: the exchanged flops failed as they must"

# Four-state simulation with the kit's UDP models
$(SCAN_DIR)/reset_x/reset_x.vvp: $(SCAN_NETLIST) $(SCAN_DIR)/cells_kit.v $(SRAM_MODEL) tb/scan/reset_x_tb.sv
	mkdir -p $(SCAN_DIR)/reset_x
	iverilog -g2012 -s reset_x_tb -o $@ tb/scan/reset_x_tb.sv $(SCAN_NETLIST) $(SCAN_DIR)/cells_kit.v \
	  $(SRAM_MODEL) > $(SCAN_DIR)/reset_x/build.log 2>&1 || (grep -v 'sorry: ifnone' $(SCAN_DIR)/reset_x/build.log; exit 1)

reset-x: $(SCAN_DIR)/reset_x/reset_x.vvp
	$(TIME) -o $(SCAN_DIR)/reset_x/run.time vvp -n $< +check_ring_cycles=$(RESET_X_RING_CYCLES) \
	  > $(SCAN_DIR)/reset_x/run.log 2>&1 || (cat $(SCAN_DIR)/reset_x/run.log; exit 1)
	grep -v '\$$finish' $(SCAN_DIR)/reset_x/run.log
	cat $(SCAN_DIR)/reset_x/run.time
	! grep -q 'RESET X FAIL' $(SCAN_DIR)/reset_x/run.log
	[ "$$(grep -v '\$$finish' $(SCAN_DIR)/reset_x/run.log | tail -n 1)" = "RESET X PASS" ]

# The case files hold plusargs, and # lines that give their reason.

# The tx reset skipped, with the core reset applied and every clock running.
# A crossing is held in reset while either of its sides is, so the core reset
# clears the tx halves of the tx FIFO and the credit word through
# u_core_reset_in_tx, and the lanes close and fall idle. Every control output
# must be known after release. Registers that only the tx reset clears, such
# as the delivered counts, may stay unknown, but no control output shows them
# while the inputs are idle.
reset-x-tx-skipped: $(SCAN_DIR)/reset_x/reset_x.vvp
	vvp -n $< +check_ring_cycles=$(RESET_X_RING_CYCLES) $$(grep -v '^#' $(RESET_X_TX_SKIPPED)) \
	  > $(SCAN_DIR)/reset_x/tx_skipped.log 2>&1 || (cat $(SCAN_DIR)/reset_x/tx_skipped.log; exit 1)
	grep -v '\$$finish' $(SCAN_DIR)/reset_x/tx_skipped.log
	! grep -q 'RESET X FAIL' $(SCAN_DIR)/reset_x/tx_skipped.log
	[ "$$(grep -v '\$$finish' $(SCAN_DIR)/reset_x/tx_skipped.log | tail -n 1)" = "RESET X PASS" ]

# Core and tx resets both skipped. With neither reset, some control output
# must stay unknown.
reset-x-case-core-tx: $(SCAN_DIR)/reset_x/reset_x.vvp
	vvp -n $< +check_ring_cycles=$(RESET_X_RING_CYCLES) $$(grep -v '^#' $(RESET_X_CASE_CORE_TX)) \
	  > $(SCAN_DIR)/reset_x/case_core_tx.log 2>&1 || true
	grep -v '\$$finish' $(SCAN_DIR)/reset_x/case_core_tx.log | head -n 6
	grep -q 'RESET X FAIL [0-9]* samples' $(SCAN_DIR)/reset_x/case_core_tx.log
	@echo "reset x: the skipped core and tx resets failed as they must"

# tx_clk stopped until the core reset ends, with the tx reset skipped. A reset
# acts on a register only at edges of its clock, so no tx register has been
# reset at release and tx_ctl must be unknown there.
reset-x-case-tx-clock: $(SCAN_DIR)/reset_x/reset_x.vvp
	vvp -n $< +check_ring_cycles=$(RESET_X_RING_CYCLES) $$(grep -v '^#' $(RESET_X_CASE_TX_CLOCK)) \
	  > $(SCAN_DIR)/reset_x/case_tx_clock.log 2>&1 || true
	grep -v '\$$finish' $(SCAN_DIR)/reset_x/case_tx_clock.log | head -n 6
	grep -q 'RESET X FAIL release at [0-9.]* ns: .* tx_ctl [01]*x' $(SCAN_DIR)/reset_x/case_tx_clock.log
	@echo "reset x: the tx_clk stopped through reset failed as it must"
