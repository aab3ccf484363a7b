# Engineering change on the routed database, first session: extraction
#
# Detailed routing changes the wires that global route estimated, so a few
# setup or slew misses can appear or remain. This session extracts the
# routed wires, writes them as 6_3_eco_before.spef and reports timing and
# electrical checks on them. flow/eco_route.tcl then repairs on that
# extraction and routes the changed nets again.
#
# extract_parasitics drops the router's patch wires (min-area and enclosure
# patches) from the database in memory, so this session writes no database:
# flow/eco_route.tcl reads the routed database afresh.
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/6_2_detail_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)

# The lane ports are balanced by the lane stage and judged one corner at a
# time, as in global_route.tcl, so they are left out of this report.
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]

# Parasitics of the routed wires, one extraction annotated to each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_3_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_3_eco_before.spef
}
reread_sdc

puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps on the extraction before repair" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
# Slew as sign-off reads it in the functional mode, with scan_en held at 0
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4 \
  > $build/6_3_eco_before_electrical.rpt
stage_report 6_3_eco_before
