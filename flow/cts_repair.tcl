# Repair after the tree at SS and FF, in the functional and shift modes
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/5_2_lanes.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)
set repair_iterations $::env(CTS_REPAIR_ITERATIONS)

# The lane ports are balanced by the lane stage and judged one corner at a
# time, because with two corners loaded the forwarded clocks' latencies mix
# corners. Repair must not chase those false misses, so this session alone
# drops the lane ports from timing; the SDC keeps them.
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]

estimate_parasitics -placement
reread_sdc

# Electrical
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup, then hold with a margin for the route
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_iterations $repair_iterations -verbose
# A hold repair that stops on one net leaves the rest for the next stage
# and for the report, rather than ending the flow.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
reread_sdc
write_db $build/5_3_cts_repair.odb
stage_report 5_3_cts_repair
