# Global route, then repair on its parasitics
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/5_4_shift_hold.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)
set repair_iterations $::env(GRT_REPAIR_ITERATIONS)

# Route
# Lower metals carry the cell pins, so they are derated more than the
# upper layers to keep pin access open for the detailed router.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_iterations 100 -congestion_report_file $build/6_1_congestion.rpt -verbose

# Repair
# The lane ports are balanced by the lane stage and judged one corner at a
# time, because with two corners loaded the forwarded clocks' latencies mix
# corners. Repair must not chase those false misses, so this session alone
# drops the lane ports from timing; the SDC keeps them.
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]

estimate_parasitics -global_routing
reread_sdc
unset_case_analysis [get_ports scan_en]
# Routed wires came out longer than the global routes on the scan enable
# net: the fourth run read 0.37 to 0.39 ns at the tx FIFO clock gates' SE
# pins against 0.32 after routing, where this repair had found 3 misses.
# It leaves GRT_SLEW_MARGIN_PCT of the slew limit for the detailed route.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) \
  -max_iterations $repair_iterations -verbose
# A hold repair that stops on one net leaves the rest for the next stage
# and for the report, rather than ending the flow.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose} message]} {
  puts "hold repair stopped: $message"
}

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_congestion_incremental.rpt
check_placement -verbose

estimate_parasitics -global_routing
reread_sdc
write_db $build/6_1_global_route.odb
stage_report 6_1_global_route
