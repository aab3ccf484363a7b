# Final database, DEF, netlist, SPEF and reports
set ::clock_tree_built 1
# 6_3_wires.odb, or 6_4_vt.odb with ECO_FINAL_VT = 1 (flow/flow.mk)
set input_db $::env(BUILD_DIR)/$::env(FINAL_INPUT).odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)

global_connect

# Verilog keeps nets, instances and ports in one name space, so a net named
# like an instance, or like a port that it does not carry, is renamed before
# the netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  set foreign_port [expr {$port ne "NULL" && [$port getNet] ne $net}]
  if {[$block findInst [$net getName]] ne "NULL" || $foreign_port} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "renamed $renamed nets that shared an instance's or another net's port name"

write_db $build/6_final.odb
write_def $build/6_final.def
# The netlist leaves out the cells that have no logic: fill, decaps and taps.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {[$master isFiller] || $type eq "CORE_SPACER" || $type eq "CORE_WELLTAP"
        || [string match ENDCAP* $type]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog $build/6_final.v -remove_cells $physical_only
file copy -force $::env(SDC_FUNC) $build/6_final.sdc
file copy -force $build/4_2_scan_stitch_chains.txt $build/6_final_chains.txt

# Extraction
# The database and DEF are written first, since extraction drops the
# router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_final.spef
# The one extraction is annotated to each corner by name, so that the fast
# corner's report reads the routed parasitics too.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_final.spef
}
reread_sdc
stage_report 6_final
