# Fill with decaps, then detailed route
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/6_1_shift_hold.odb
source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)

# Fill
# Decaps and fillers go in before routing, so that the router sees their
# pins and no wire has to make room for them afterwards.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route
detailed_route -output_drc $build/6_2_route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITERATION) -or_seed 1 -verbose 1
check_antennas -report_file $build/6_2_antennas.rpt
write_db $build/6_2_detail_route.odb
