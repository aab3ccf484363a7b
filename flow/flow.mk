# dongting_egress flow from synthesis to detailed placement, run from the repository root

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := dongting_egress
BUILD_DIR ?= build/flow
FLOW_DIR := flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

THREADS ?= 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
# Threads of the two detailed-routing stages (the route and the ECO's
# reroute). Either takes nearly all of the machine's memory, so no other run
# goes beside it, and the cores that other stages leave to a second run serve
# the router instead. The same as THREADS unless set; a stamp input of both.
DRT_THREADS ?= $(THREADS)
OPENROAD_DRT := openroad -no_init -no_splash -threads $(DRT_THREADS) -exit
OPENROAD_PY := openroad -python -no_splash -exit
YOSYS := yosys
TIME := /usr/bin/time -f "%e s %M kB"

export BUILD_DIR FLOW_DIR FLOW_HOME PLATFORM_DIR THREADS DESIGN

# Libraries
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_TAGS := L R SL
cell_libs = $(foreach vt,$(VT_TAGS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_NAME := fakeregfile_128x64
export MACRO_LEF := $(LEF_DIR)/$(MACRO_NAME).lef
export MACRO_LIB := $(LIB_DIR)/$(MACRO_NAME).lib
export SS_LIBS := $(call cell_libs,SS)
export FF_LIBS := $(call cell_libs,FF)
export TT_LIBS := $(call cell_libs,TT)

# The platform bars the x1p and xp cells to ease congestion. DFFHQx4 has no
# scan twin, so it is barred too and every flop maps to DFFHQNx*.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Synthesis
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
TLP_SLOTS ?= 32
export RTL_FILES TLP_SLOTS
export SYNTH_LIBS := $(SS_LIBS)
export SYNTH_DFF_LIB := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# Delay target of the core logic in ABC: the 888.8 ps period less
# clock-to-Q, setup and uncertainty.
export ABC_TARGET_PS := 750
export ABC_DRIVER := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.898
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L
export SLVT_MAX_PCT := 35

# Floorplan
# The requirements' starting utilization. The die, pins, macros and power
# grid follow from it in floorplan.tcl, inside the die area goal of the limits.
export CORE_UTILIZATION := 53
export ASPECT_RATIO := 1.5
export SCAN_AREA_PER_FLOP := 0.073
export CORE_MARGIN := 1.08
export PLACE_SITE := asap7sc7p5t
export MACRO_HALO := 2.0
export CHANNEL_MOUTH := 3.0
export MIN_TAP_ROW_WIDTH := 14.0
export TAP_CELL := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE := 25

# Routing layers
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7
export MIN_CLOCK_LAYER := M4

# Timing
export SDC_FUNC := constraints/$(DESIGN)_func.sdc
export SDC_SHIFT := constraints/$(DESIGN)_shift.sdc
export CORNERS := ss

# Placement
export PLACE_DENSITY := 0.75
export SETUP_MARGIN_PS := 0
export REPAIR_ITERATIONS := 3000

# Clock trees
# The tree, its repair and everything after it are judged at SS and FF.
export CTS_CORNERS := ss ff
export CTS_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export CTS_TRUNK_BUFFER := BUFx24_ASAP7_75t_SL
export LANE_SCAN_TAP := BUFx2_ASAP7_75t_L
export CTS_CLUSTER_SIZE := 24
export CTS_CLUSTER_DIAMETER := 20
export CTS_GATE_CLUSTER := 16
# ICGx4 left six tx FIFO registers at 68 ps of clock slew at TT on the
# fourth run, against sign-off's 60 ps; the next size drives 25% more.
export CTS_GATE_MASTER := ICGx5_ASAP7_75t_SL
# A gate whose registers are clocked this much after the free-running median
# is fed one tree level higher.
export GATE_LATE_PS := 30
export HOLD_MARGIN_PS := 10
# Shift-mode balance of the ring and tx trees against the core tree
# (flow/shift_hold.tcl): buffers of the tree's flavour on the scan_clk input
# of their root muxes, until the mean register arrival is within the
# tolerance of the core's.
export SHIFT_DELAY_BUFFER := BUFx2_ASAP7_75t_SL
# A buffer at each switching port (flow/place.tcl), sized later by repair
export PORT_BUFFER := BUFx4_ASAP7_75t_R
export SHIFT_BALANCE_TOLERANCE_PS := 8
export SHIFT_DELAY_MAX_CELLS := 24
# Placement repair has done the bulk by then, so the repair after the tree
# gets a smaller cap.
export CTS_REPAIR_ITERATIONS := 800

# Routing
# Repair at global route only trims what the route moved, so it gets a
# smaller iteration cap than placement.
export GRT_REPAIR_ITERATIONS := 600
# Setup margin of the repair at global route. On the fifth run the global
# route estimated -9.3 ps at SS and the extracted routed wires gave -43.1 ps
# at 688 endpoints (runs/full_fd0bf09.rst), so this repair aims 30 ps above
# the estimate and leaves the ECO stage's Vt swaps the remainder.
export GRT_SETUP_MARGIN_PS := 30
# Slew margin of the electrical repair at global route, in percent of the
# limit. On the sixth run a 92-load net read 234 ps at FF on the global
# route's estimate (limit 320 ps, so inside the old 20% margin) and 323.5 ps
# on the routed wires (runs/full_5254a81.rst); 30% catches it.
export GRT_SLEW_MARGIN_PCT := 30
export GRT_ADJUST_M2 := 0.4
export GRT_ADJUST_M3 := 0.3
export GRT_ADJUST_UPPER := 0.2
# The filler placer matches each gap to its neighbours' threshold implant,
# so every flavour needs its own decaps and fillers.
export FILL_CELLS := $(foreach vt,R L SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export DROUTE_END_ITERATION := 64

# Router memory
# The detailed router peaks at about 44 GiB of resident memory on this block
# (8 threads) and the ECO session at about 45 GiB, so both stages stop at
# once where RAM and swap together cannot hold that, instead of being killed
# by the kernel hours into the run. The figure is not a stage input.
ROUTE_MEMORY_GIB ?= 50
route_memory_check = awk -v need=$(ROUTE_MEMORY_GIB) -v stage=$(1) ' \
  /^MemAvailable:/ { ram = $$2 / 1048576 } /^SwapFree:/ { swap = $$2 / 1048576 } \
  END { if (ram == "" || swap == "") { print stage ": /proc/meminfo has no MemAvailable or SwapFree"; exit 1 } \
    if (ram + swap < need) { printf "%s: detailed routing needs about %d GiB of RAM and swap together, and %.1f GiB are free (%.1f GiB RAM, %.1f GiB swap); add swap as the README says\n", stage, need, ram + swap, ram, swap; exit 1 } \
    printf "%s: %.1f GiB of RAM and swap free for the router (%d GiB needed)\n", stage, ram + swap, need }' $(or $(2),/proc/meminfo)
# Repair in the ECO stage on the routed database (flow/eco.tcl extracts,
# flow/eco_route.tcl repairs on that extraction and routes the changed nets
# again). With 0 the stage only extracts and reports. The Vt-swap-only
# stage of the seventh run left setup at -4.1 ps at SS and two nets over the
# slew limit (runs/full_970109c.rst), so the repair now sizes and buffers.
export ECO_REPAIR := 1
export ECO_SETUP_MARGIN_PS := 5
# Passes of the setup repair, each judged with the extraction read again
# (flow/eco_route.tcl)
export ECO_PASSES := 4
# Hold margin of the ECO's hold repair: it only mends what its setup moves
# broke; sign-off read func hold at FF +2.4 ps on the seventh run.
export ECO_HOLD_MARGIN_PS := 2
# Slew margin on the routed wires, in percent of the limit: the extraction
# is what sign-off reads, so a small margin covers only the rerouted nets.
export ECO_SLEW_MARGIN_PCT := 10
# The cells' max_transition (0.32 ns in the Liberty views, as sign-off reads
# it), in ps: the ECO's slew repair opens the nets with a load within
# ECO_SLEW_MARGIN_PCT of it
export ECO_SLEW_LIMIT_PS := 320
# Factor on the signal wire resistance of the resizer's estimate, for the
# ECO's slew repair only. It is measured, not chosen: the largest factor at
# which the estimate's slowest load is as slow as on the extraction, over the
# nets that the repair opens (4.39 on net15966, 3.96 on net17341), from
# scripts/wire_rc_correlation.py on the ninth run's routed database
# (runs/wire_rc_e27702f.rst). Via stacks at the loads hold about 60% of
# those nets' resistance, and the estimate has no vias. Measure again with
# make -f flow/checks.mk wire-rc when the routed database changes.
export ECO_SLEW_WIRE_RES_SCALE := 4.4
# Moves of the ECO's setup passes (repair_timing -sequence): threshold-
# voltage swaps, then upsizing, with the resizer's last-gasp sizing. Vt swaps
# alone stopped at -17.1 ps on the routed database of layout d213b40
# (runs/layout_d213b40.rst): the worst paths there run through cells whose
# routed load is far over their estimate (a NAND2x1 at 25.3 fF and 282 ps of
# slew on the tx reset's fanout), which only a larger cell mends.
export ECO_SEQUENCE := vt_swap,sizeup
# With 1, each setup pass also gives the registers at both ends of the paths
# still short of the margin the SLVT flavour of their master, where hold
# allows (flow/eco_route.tcl): the resizer changes no register.
export ECO_FLOP_VT := 1
# Pins whose nets the ECO's detailed route strips and routes again, beside
# those that the repair changed: on the routed database of layout d213b40
# the router stopped on DRT-1231 (no access point) at each of them in turn
# (flow/eco_detail_route.tcl). Every one is the scan-enable pin of an
# untouched register, and the list is not known to be complete: the run
# with the first two stopped at the third (runs/eco_96e25dd.rst). The route
# stage also starts again after a DRT-1231 stop, with that pin's net opened
# too (flow/eco_detail_route.sh).
export ECO_OPEN_PINS := ingress\[1\].u_ingress.carry\[35\]_reg/SE u_read_engine.next_slot\[1\]_reg/SE \
  u_dword_aligner.waiting_beat\[2\].stored\[194\]_reg/SE
# Routes of the ECO stage that may start again after a DRT-1231 stop, each
# with the named pin's net opened as well (flow/eco_detail_route.sh)
export ECO_ROUTE_RETRIES := 4
export GDS_CELL_FILES := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stamps: each stage keeps a hash of its input files and settings, and
# reruns only when that changes, so a touched file with the same content
# costs nothing.
define stamp
	@mkdir -p $(BUILD_DIR)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Constraints that name nothing fail the stage.
define no_unmatched
	@if grep -E '^\[WARNING STA-[0-9]+\] .* not found' $(1); then \
	  echo "$(1): constraints name objects that are not in the design"; exit 1; fi
endef

B := $(BUILD_DIR)
# The SDC is read at every stage, but only placement and later depend on it.
SETUP := $(FLOW_DIR)/setup.tcl
TIMING := $(FLOW_DIR)/setup.tcl $(SDC_FUNC)
SETUP_VARS := CORNERS SS_LIBS FF_LIBS TT_LIBS MACRO_LIB DONT_USE_CELLS MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLOCK_LAYER
SYNTH_VARS := RTL_FILES TLP_SLOTS SYNTH_LIBS SYNTH_DFF_LIB MACRO_LIB DONT_USE_CELLS \
  ABC_TARGET_PS ABC_DRIVER ABC_LOAD_FF TIEHI_CELL TIELO_CELL SLVT_MAX_PCT
FLOORPLAN_VARS := $(SETUP_VARS) CORE_UTILIZATION ASPECT_RATIO SCAN_AREA_PER_FLOP CORE_MARGIN \
  PLACE_SITE TAP_CELL TAP_DISTANCE TECH_LEF CELL_LEFS MACRO_LEF
MACRO_VARS := MACRO_HALO CHANNEL_MOUTH MIN_TAP_ROW_WIDTH
PDN_VARS := $(SETUP_VARS) MACRO_HALO MACRO_NAME TAP_CELL TAP_DISTANCE
PLACE_VARS := $(SETUP_VARS) PLACE_DENSITY SETUP_MARGIN_PS REPAIR_ITERATIONS THREADS PORT_BUFFER
CTS_VARS := $(SETUP_VARS) CTS_CORNERS CTS_BUFFERS CTS_ROOT_BUFFER CTS_TRUNK_BUFFER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_GATE_CLUSTER CTS_GATE_MASTER GATE_LATE_PS \
  MACRO_NAME THREADS
CTS_REPAIR_VARS := $(SETUP_VARS) CTS_CORNERS HOLD_MARGIN_PS SETUP_MARGIN_PS CTS_REPAIR_ITERATIONS THREADS
GRT_VARS := $(CTS_REPAIR_VARS) GRT_SETUP_MARGIN_PS GRT_SLEW_MARGIN_PCT GRT_REPAIR_ITERATIONS GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER
DRT_VARS := $(SETUP_VARS) FILL_CELLS DROUTE_END_ITERATION DRT_THREADS
FLOORPLAN_CHECK = $(OPENROAD_PY) scripts/check_floorplan.py --floorplan $(B)/3_pdn.odb

.PHONY: synth size floorplan pdn global_place place cts route eco final ci check-floorplan \
  check-floorplan-cases check-route-memory-case check-restore-wires-case check-vt-cases clean-flow FORCE
FORCE:

synth: $(B)/1_synth.v
floorplan: $(B)/2_4_scan.odb
pdn: $(B)/3_pdn.odb
global_place: $(B)/4_2_scan_stitch.odb
place: check-floorplan
cts: $(B)/5_4_shift_hold.odb
route: $(B)/6_2_detail_route.odb
eco: $(B)/6_3_wires.odb
final: $(B)/6_final.odb

# 1 synthesis
$(B)/1_synth.hash: $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script,$(SYNTH_VARS))

$(B)/1_synth.v: $(B)/1_synth.hash
	$(TIME) -o $(B)/1_synth.time $(YOSYS) -q -l $(B)/1_synth.log -c $(FLOW_DIR)/synth.tcl
	cat $(B)/1_synth_summary.rpt

# Cells, flops and area by unit, from the synthesis script run again with the
# hierarchy kept, beside the flat netlist's totals
size: $(B)/1_synth.v
	@mkdir -p $(B)/size
	$(TIME) -o $(B)/size/size.time python3 scripts/size_by_unit.py --synth-script $(FLOW_DIR)/synth.tcl \
	  --netlist $< --summary $(B)/1_synth_summary.rpt --out $(B)/size

# 2 floorplan, macros, pins, scan swap
$(B)/2_1_floorplan.hash: $(B)/1_synth.v $(SETUP) $(FLOW_DIR)/floorplan.tcl FORCE
	$(call stamp,$(B)/1_synth.v $(SETUP) $(FLOW_DIR)/floorplan.tcl,$(FLOORPLAN_VARS))

$(B)/2_1_floorplan.odb: $(B)/2_1_floorplan.hash
	$(TIME) -o $(B)/2_1_floorplan.time $(OPENROAD) -log $(B)/2_1_floorplan.log $(FLOW_DIR)/floorplan.tcl
	$(call no_unmatched,$(B)/2_1_floorplan.log)

$(B)/2_2_macros.hash: $(B)/2_1_floorplan.odb scripts/place_macros.py FORCE
	$(call stamp,$(B)/2_1_floorplan.odb scripts/place_macros.py,$(MACRO_VARS))

$(B)/2_2_macros.odb: $(B)/2_2_macros.hash
	$(TIME) -o $(B)/2_2_macros.time $(OPENROAD_PY) scripts/place_macros.py $(B)/2_1_floorplan.odb $@ \
	  | tee $(B)/2_2_macros.log

$(B)/2_3_pins.hash: $(B)/2_2_macros.odb scripts/place_pins.py FORCE
	$(call stamp,$(B)/2_2_macros.odb scripts/place_pins.py,)

$(B)/2_3_pins.odb: $(B)/2_3_pins.hash
	$(TIME) -o $(B)/2_3_pins.time $(OPENROAD_PY) scripts/place_pins.py $(B)/2_2_macros.odb $@ \
	  | tee $(B)/2_3_pins.log

$(B)/2_4_scan.hash: $(B)/2_3_pins.odb scripts/scan_swap.py FORCE
	$(call stamp,$(B)/2_3_pins.odb scripts/scan_swap.py,)

$(B)/2_4_scan.odb: $(B)/2_4_scan.hash
	$(TIME) -o $(B)/2_4_scan.time $(OPENROAD_PY) scripts/scan_swap.py $(B)/2_3_pins.odb $@ \
	  | tee $(B)/2_4_scan.log

# 3 taps and power grid
$(B)/3_pdn.hash: $(B)/2_4_scan.odb $(SETUP) $(FLOW_DIR)/pdn.tcl FORCE
	$(call stamp,$(B)/2_4_scan.odb $(SETUP) $(FLOW_DIR)/pdn.tcl,$(PDN_VARS))

$(B)/3_pdn.odb: $(B)/3_pdn.hash
	$(TIME) -o $(B)/3_pdn.time $(OPENROAD) -log $(B)/3_pdn.log $(FLOW_DIR)/pdn.tcl

# 4 placement
$(B)/4_1_global_place.hash: $(B)/3_pdn.odb $(TIMING) $(FLOW_DIR)/global_place.tcl FORCE
	$(call stamp,$(B)/3_pdn.odb $(TIMING) $(FLOW_DIR)/global_place.tcl,$(PLACE_VARS))

$(B)/4_1_global_place.odb: $(B)/4_1_global_place.hash
	$(TIME) -o $(B)/4_1_global_place.time $(OPENROAD) -log $(B)/4_1_global_place.log \
	  $(FLOW_DIR)/global_place.tcl
	$(call no_unmatched,$(B)/4_1_global_place.log)

$(B)/4_2_scan_stitch.hash: $(B)/4_1_global_place.odb scripts/scan_stitch.py scripts/check_floorplan.py \
  rtl/sync_bit.sv FORCE
	$(call stamp,$(B)/4_1_global_place.odb scripts/scan_stitch.py scripts/check_floorplan.py rtl/sync_bit.sv,)

$(B)/4_2_scan_stitch.odb: $(B)/4_2_scan_stitch.hash
	$(TIME) -o $(B)/4_2_scan_stitch.time $(OPENROAD_PY) scripts/scan_stitch.py $(B)/4_1_global_place.odb $@ \
	  | tee $(B)/4_2_scan_stitch.log

$(B)/4_3_place.hash: $(B)/4_2_scan_stitch.odb $(TIMING) $(FLOW_DIR)/place.tcl FORCE
	$(call stamp,$(B)/4_2_scan_stitch.odb $(TIMING) $(FLOW_DIR)/place.tcl,$(PLACE_VARS))

$(B)/4_3_place.odb: $(B)/4_3_place.hash
	$(TIME) -o $(B)/4_3_place.time $(OPENROAD) -log $(B)/4_3_place.log $(FLOW_DIR)/place.tcl
	cat $(B)/4_3_place_summary.rpt
	$(TIME) -o $(B)/4_4_images.time xvfb-run -a -s "-screen 0 1600x1200x24" $(OPENROAD) -gui $(FLOW_DIR)/images.tcl \
	  > $(B)/4_4_images.log 2>&1

# 5 clock trees
$(B)/5_1_cts.hash: $(B)/4_3_place.odb $(TIMING) $(FLOW_DIR)/cts.tcl FORCE
	$(call stamp,$(B)/4_3_place.odb $(TIMING) $(FLOW_DIR)/cts.tcl,$(CTS_VARS))

$(B)/5_1_cts.odb: $(B)/5_1_cts.hash
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/5_1_cts.time $(OPENROAD) -log $(B)/5_1_cts.log $(FLOW_DIR)/cts.tcl

$(B)/5_2_lanes.hash: $(B)/5_1_cts.odb $(TIMING) $(FLOW_DIR)/lanes.tcl FORCE
	$(call stamp,$(B)/5_1_cts.odb $(TIMING) $(FLOW_DIR)/lanes.tcl,$(SETUP_VARS))

$(B)/5_2_lanes.odb: $(B)/5_2_lanes.hash
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/5_2_lanes.time $(OPENROAD) -log $(B)/5_2_lanes.log $(FLOW_DIR)/lanes.tcl

$(B)/5_3_cts_repair.hash: $(B)/5_2_lanes.odb $(TIMING) $(FLOW_DIR)/cts_repair.tcl FORCE
	$(call stamp,$(B)/5_2_lanes.odb $(TIMING) $(FLOW_DIR)/cts_repair.tcl,$(CTS_REPAIR_VARS))

$(B)/5_3_cts_repair.odb: $(B)/5_3_cts_repair.hash
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/5_3_cts_repair.time $(OPENROAD) -log $(B)/5_3_cts_repair.log \
	  $(FLOW_DIR)/cts_repair.tcl
	cat $(B)/5_3_cts_repair_summary.rpt

$(B)/5_4_shift_hold.hash: $(B)/5_3_cts_repair.odb $(SETUP) $(SDC_SHIFT) $(FLOW_DIR)/shift_hold.tcl FORCE
	$(call stamp,$(B)/5_3_cts_repair.odb $(SETUP) $(SDC_SHIFT) $(FLOW_DIR)/shift_hold.tcl,$(CTS_REPAIR_VARS) SHIFT_DELAY_BUFFER SHIFT_BALANCE_TOLERANCE_PS SHIFT_DELAY_MAX_CELLS)

$(B)/5_4_shift_hold.odb: $(B)/5_4_shift_hold.hash
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/5_4_shift_hold.time $(OPENROAD) -log $(B)/5_4_shift_hold.log \
	  $(FLOW_DIR)/shift_hold.tcl
	cat $(B)/5_4_shift_hold_summary.rpt

# 6 routing and the final database
$(B)/6_1_global_route.hash: $(B)/5_4_shift_hold.odb $(TIMING) $(FLOW_DIR)/global_route.tcl FORCE
	$(call stamp,$(B)/5_4_shift_hold.odb $(TIMING) $(FLOW_DIR)/global_route.tcl,$(GRT_VARS))

$(B)/6_1_global_route.odb: $(B)/6_1_global_route.hash
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/6_1_global_route.time $(OPENROAD) -log $(B)/6_1_global_route.log \
	  $(FLOW_DIR)/global_route.tcl
	cat $(B)/6_1_global_route_summary.rpt

# Shift-mode hold once more, on the global routes
$(B)/6_1_shift_hold.hash: $(B)/6_1_global_route.odb $(SETUP) $(SDC_SHIFT) $(FLOW_DIR)/route_shift_hold.tcl FORCE
	$(call stamp,$(B)/6_1_global_route.odb $(SETUP) $(SDC_SHIFT) $(FLOW_DIR)/route_shift_hold.tcl,$(GRT_VARS))

$(B)/6_1_shift_hold.odb: $(B)/6_1_shift_hold.hash
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/6_1_shift_hold.time $(OPENROAD) -log $(B)/6_1_shift_hold.log \
	  $(FLOW_DIR)/route_shift_hold.tcl
	cat $(B)/6_1_shift_hold_summary.rpt

$(B)/6_2_detail_route.hash: $(B)/6_1_shift_hold.odb $(SETUP) $(FLOW_DIR)/detail_route.tcl FORCE
	$(call stamp,$(B)/6_1_shift_hold.odb $(SETUP) $(FLOW_DIR)/detail_route.tcl,$(DRT_VARS))

$(B)/6_2_detail_route.odb: $(B)/6_2_detail_route.hash
	$(call route_memory_check,6_2_detail_route)
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/6_2_detail_route.time $(OPENROAD_DRT) -log $(B)/6_2_detail_route.log \
	  $(FLOW_DIR)/detail_route.tcl

# Engineering change on the routed database: repair on the extraction
# (flow/eco.tcl extracts, flow/eco_route.tcl repairs and writes the placed
# database with the plan of what to route), then the incremental route of
# the changed nets (flow/eco_detail_route.tcl) as a stage of its own, so that
# a change to the route does not repeat the repair. A database with no miss
# stays as it is.
ECO_REPAIR_VARS := $(DRT_VARS) THREADS GRT_REPAIR_ITERATIONS GRT_ADJUST_M2 GRT_ADJUST_M3 GRT_ADJUST_UPPER \
  ECO_SETUP_MARGIN_PS ECO_PASSES ECO_SEQUENCE ECO_HOLD_MARGIN_PS ECO_SLEW_MARGIN_PCT ECO_SLEW_LIMIT_PS \
  ECO_SLEW_WIRE_RES_SCALE ECO_REPAIR ECO_FLOP_VT
$(B)/6_3_eco_placed.hash: $(B)/6_2_detail_route.odb $(TIMING) $(FLOW_DIR)/report.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl FORCE
	$(call stamp,$(B)/6_2_detail_route.odb $(TIMING) $(FLOW_DIR)/report.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl,$(ECO_REPAIR_VARS))

$(B)/6_3_eco_placed.odb: $(B)/6_3_eco_placed.hash
	$(call route_memory_check,6_3_eco)
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/6_3_eco.time $(OPENROAD) -log $(B)/6_3_eco.log $(FLOW_DIR)/eco.tcl
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/6_3_eco_route.time $(OPENROAD) -log $(B)/6_3_eco_route.log \
	  $(FLOW_DIR)/eco_route.tcl

$(B)/6_3_eco.hash: $(B)/6_3_eco_placed.odb $(SETUP) $(FLOW_DIR)/eco_detail_route.tcl $(FLOW_DIR)/eco_detail_route.sh FORCE
	$(call stamp,$(B)/6_3_eco_placed.odb $(B)/6_3_eco_plan.txt $(SETUP) $(FLOW_DIR)/eco_detail_route.tcl $(FLOW_DIR)/eco_detail_route.sh,$(DRT_VARS) ECO_OPEN_PINS ECO_ROUTE_RETRIES)

$(B)/6_3_eco.odb: $(B)/6_3_eco.hash
	$(call route_memory_check,6_3_eco_detail_route)
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/6_3_eco_detail_route.time $(FLOW_DIR)/eco_detail_route.sh $(B) $(OPENROAD_DRT)

# Wires back on the nets of Vt-swapped cells. Closing the ECO's incremental
# global route destroys the detailed wires of every net on a swapped cell,
# and when no net needs routing again flow/eco_route.tcl skips detailed
# routing (release 1.1's run lost 41 nets so, which sign-off's LVS found
# open). A Vt flavour has the cell's pin shapes, so each wire is copied back
# from the routed database; the script fails if any signal net is left
# without a wire.
$(B)/6_3_wires.hash: $(B)/6_3_eco.odb $(B)/6_2_detail_route.odb scripts/restore_wires.py FORCE
	$(call stamp,$(B)/6_3_eco.odb $(B)/6_2_detail_route.odb scripts/restore_wires.py,)

$(B)/6_3_wires.odb: $(B)/6_3_wires.hash
	$(OPENROAD_PY) scripts/restore_wires.py --routed $(B)/6_2_detail_route.odb --out $@ $(B)/6_3_eco.odb \
	  | tee $(B)/6_3_wires.log

# Vt swaps after the ECO's reroute (ECO_FINAL_VT = 1): cells on the paths
# still short of ECO_SETUP_MARGIN_PS on the extraction of the rerouted
# database take a faster flavour of themselves, which changes no wire
# (flow/eco_vt.tcl chooses them, flow/eco_vt_apply.tcl applies them to the
# routed database). Off by default until a make signoff with it passes.
ECO_FINAL_VT ?= 0
ifeq ($(ECO_FINAL_VT),1)
FINAL_INPUT := 6_4_vt
else
FINAL_INPUT := 6_3_wires
endif
export FINAL_INPUT

$(B)/6_4_vt.hash: $(B)/6_3_wires.odb $(TIMING) $(FLOW_DIR)/report.tcl $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_vt_apply.tcl FORCE
	$(call stamp,$(B)/6_3_wires.odb $(TIMING) $(FLOW_DIR)/report.tcl $(FLOW_DIR)/eco_vt.tcl $(FLOW_DIR)/eco_vt_apply.tcl,$(SETUP_VARS) CTS_CORNERS ECO_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_PASSES THREADS)

$(B)/6_4_vt.odb: $(B)/6_4_vt.hash
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/6_4_vt.time $(OPENROAD) -log $(B)/6_4_vt.log $(FLOW_DIR)/eco_vt.tcl
	$(OPENROAD) -log $(B)/6_4_vt_apply.log $(FLOW_DIR)/eco_vt_apply.tcl

$(B)/6_final.hash: $(B)/$(FINAL_INPUT).odb $(TIMING) $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/gds.sh FORCE
	$(call stamp,$(B)/$(FINAL_INPUT).odb $(TIMING) $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/gds.sh,$(CTS_REPAIR_VARS) GDS_CELL_FILES FINAL_INPUT)

$(B)/6_final.odb: $(B)/6_final.hash
	CORNERS="$(CTS_CORNERS)" $(TIME) -o $(B)/6_final.time $(OPENROAD) -log $(B)/6_final.log $(FLOW_DIR)/finish.tcl
	$(TIME) -o $(B)/6_final_gds.time $(FLOW_DIR)/gds.sh $(B) > $(B)/6_final_gds.log 2>&1
	IMAGE_STAGE=6_final xvfb-run -a -s "-screen 0 1600x1200x24" $(OPENROAD) -gui $(FLOW_DIR)/images.tcl \
	  > $(B)/6_final_images.log 2>&1
	cat $(B)/6_final_summary.rpt

# The Vt apply on a bad list: a line whose new master is another cell, not
# a Vt flavour of the old one, must stop the session before it writes a
# database.
check-vt-apply-case: $(B)/6_3_wires.odb $(B)/6_4_vt.odb
	@rm -rf $(B)/cases/vt_apply && mkdir -p $(B)/cases/vt_apply
	ln -s $(abspath $(B)/6_3_wires.odb) $(B)/cases/vt_apply/6_3_wires.odb
	head -n 1 $(B)/6_4_vt_swaps.txt | awk '{ $$3 = "TIEHIx1_ASAP7_75t_SL"; print }' \
	  > $(B)/cases/vt_apply/6_4_vt_swaps.txt
	! BUILD_DIR=$(B)/cases/vt_apply $(OPENROAD) $(FLOW_DIR)/eco_vt_apply.tcl > $(B)/cases/vt_apply/apply.log 2>&1
	grep "is not a Vt flavour of" $(B)/cases/vt_apply/apply.log
	test ! -e $(B)/cases/vt_apply/6_4_vt.odb
	@echo "vt apply: the bad list stopped the session as it must"

# The Vt stage's own checks on bad input, each in a folder of its own with
# the rerouted database: a buffer given another drive strength must stop
# the session as not a Vt flavour (without swap passes), and a nanosecond
# of setup uncertainty on core_clk after the swaps as negative slack. Each
# case extracts the wires as the stage does.
VT_CASES := foreign slack
VT_CASE_MESSAGE_foreign := not a Vt flavour
VT_CASE_MESSAGE_slack := negative slack remains after the swaps
VT_CASE_PASSES_foreign := 0
VT_CASE_PASSES_slack := $(ECO_PASSES)
check-vt-cases: $(foreach case,$(VT_CASES),check-vt-case-$(case))
	@echo "vt: each bad case stopped the session as it must"
check-vt-case-%: $(B)/6_3_wires.odb
	@rm -rf $(B)/cases/vt_$* && mkdir -p $(B)/cases/vt_$*
	ln -s $(abspath $(B)/6_3_wires.odb) $(B)/cases/vt_$*/6_3_wires.odb
	! BUILD_DIR=$(B)/cases/vt_$* ECO_PASSES=$(VT_CASE_PASSES_$*) ECO_VT_CASE=$* CORNERS="$(CTS_CORNERS)" \
	  $(OPENROAD) -log $(B)/cases/vt_$*/vt.log $(FLOW_DIR)/eco_vt.tcl > $(B)/cases/vt_$*/vt.out 2>&1
	grep "VT case: " $(B)/cases/vt_$*/vt.log
	grep "$(VT_CASE_MESSAGE_$*)" $(B)/cases/vt_$*/vt.out
	@echo "vt case $*: the session stopped as it must"

# The wire restore on a net whose wire is cut: it gives the wire back from
# the routed database, and fails where that database has no wires.
check-restore-wires-case: $(B)/6_3_wires.odb $(B)/6_1_shift_hold.odb
	@mkdir -p $(B)/cases
	$(OPENROAD_PY) tests/cases/cut_wire.py $(B)/6_3_wires.odb $(B)/cases/wire_cut.odb net16738
	$(OPENROAD_PY) scripts/restore_wires.py --routed $(B)/6_2_detail_route.odb --out $(B)/cases/wire_back.odb \
	  $(B)/cases/wire_cut.odb > $(B)/cases/restore_wires_good.log 2>&1
	grep "restore_wires: 1 nets given back" $(B)/cases/restore_wires_good.log
	! $(OPENROAD_PY) scripts/restore_wires.py --routed $(B)/6_1_shift_hold.odb --out $(B)/cases/restore_wires.odb \
	  $(B)/cases/wire_cut.odb > $(B)/cases/restore_wires.log 2>&1
	grep "restore_wires: FAIL 1 signal nets have no wire: net16738 (no routed wire in the routed database)" \
	  $(B)/cases/restore_wires.log
	test ! -e $(B)/cases/restore_wires.odb
	@echo "restore_wires: the cut wire came back, and without routed wires the script failed as it must"

# Floorplan and scan targets
check-floorplan: $(B)/4_3_place.odb
	$(FLOORPLAN_CHECK) --settings $(FLOW_DIR)/flow.mk --stage place $< | tee $(B)/check_floorplan.rpt

# Each bad case must fail with its own message.
check-floorplan-cases: $(B)/4_1_global_place.odb
	@mkdir -p $(B)/cases
	! $(FLOORPLAN_CHECK) --settings tests/cases/wrong_top_layer.mk --stage global_place $< \
	  > $(B)/cases/wrong_top_layer.log 2>&1
	grep "FAIL routing layers: MAX_ROUTING_LAYER is M8" $(B)/cases/wrong_top_layer.log
	$(OPENROAD) tests/cases/turned_macro.tcl > $(B)/cases/turned_macro_edit.log 2>&1
	! $(FLOORPLAN_CHECK) --settings $(FLOW_DIR)/flow.mk --stage global_place $(B)/cases/turned_macro.odb \
	  > $(B)/cases/turned_macro.log 2>&1
	grep "FAIL macro orientation: .* is R90" $(B)/cases/turned_macro.log
	@echo "floorplan check: both bad cases failed as they must"

# The router memory check must stop on a machine without enough memory
check-route-memory-case:
	@mkdir -p $(B)/cases
	! $(call route_memory_check,memory_case,tests/cases/meminfo_no_swap.txt) > $(B)/cases/route_memory.log 2>&1
	grep "memory_case: detailed routing needs about 50 GiB of RAM and swap together, and 44.0 GiB are free" \
	  $(B)/cases/route_memory.log
	@echo "router memory check: the small machine was stopped as it must"

# CI: from a clean checkout through global placement and the scan stitch
ci: $(B)/4_2_scan_stitch.odb
	$(FLOORPLAN_CHECK) --settings $(FLOW_DIR)/flow.mk --stage scan_stitch $< | tee $(B)/check_floorplan_ci.rpt
	$(MAKE) -f $(FLOW_DIR)/flow.mk check-floorplan-cases check-route-memory-case

clean-flow:
	rm -rf $(B)

include $(FLOW_DIR)/views.mk
