# Shift-mode hold at global route
#
# The shift-mode hold stage (5_4) repairs on placement estimates. On the
# fifth run it left +9.9 ps there, and sign-off read -7.9 ps at FF on the
# routed wires, at 37 endpoints from the tx branch of u_credit_sync into its
# core branch (runs/full_fd0bf09.rst). A probe of a global-route database of
# the same tree read the shift mode at -17.9 ps (113 endpoints) with the
# global-route parasitics, against +4.3 ps with placement estimates
# (runs/trials_5254a81.rst). This stage repairs shift-mode hold once more on
# the global routes, with the func repair's margin. Paths inside one clock
# domain have the same skew in both modes and already meet the margin from
# the func repair of 6_1, so the buffers go to paths between the trees and to
# the chains.
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/6_1_global_route.odb
set sdc_file $::env(SDC_SHIFT)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)

# As in flow/shift_hold.tcl: with scan_en held at 1 OpenSTA passes no edge
# through a clock gate, so it is left free and every gated register is timed.
unset_case_analysis [get_ports scan_en]

# The resizer needs this session's own global route (without one it crashed
# in the global router's net callback, flow/eco.tcl). The same settings on
# the same placement give the routes of 6_1.
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_iterations 100 -verbose
estimate_parasitics -global_routing
reread_sdc {unset_case_analysis [get_ports scan_en]}
puts [format "shift hold at global route: worst hold %.1f ps before repair" \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# A hold repair that stops on one net leaves the rest for the report.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose} message]} {
  puts "hold repair stopped: $message"
}

# Legalize and route the changed nets
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_1_shift_hold_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
reread_sdc {unset_case_analysis [get_ports scan_en]}
write_db $build/6_1_shift_hold.odb
stage_report 6_1_shift_hold
