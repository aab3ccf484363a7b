# Libraries, corners, parasitics and constraints for every OpenROAD stage

# Corners
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
  # The register file ships a typical view only, so every corner reads it.
  read_liberty -corner $corner $::env(MACRO_LIB)
}

# Design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_lef $::env(MACRO_LEF)
  read_verilog $::env(BUILD_DIR)/1_synth.v
  link_design $::env(DESIGN)
}

# Constraints, functional unless a stage names another mode
if {![info exists sdc_file]} {
  set sdc_file $::env(SDC_FUNC)
}
read_sdc $sdc_file

# The SDC sets the port budgets from the mean clock arrival at the
# registers, which it reads from the timing graph as it is sourced. Read
# before any parasitics, that reference lacks the tree's wires: on the sixth
# run's final database the port path from xbar_tdata[27] read +12.5 ps at SS
# with the SDC read before the SPEF and -0.1 ps with it read again after, as
# sign-off reads it (runs/trials_18bca25.rst). Every stage after the tree
# therefore reads the SDC again once its parasitics are set, and then
# applies its own session-only settings (extra) again.
proc reread_sdc {{extra {}}} {
  read_sdc $::sdc_file
  uplevel #0 $extra
}

# Parasitics
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform estimates clock wires at M1-like resistance. The tree runs on
# M5 and above, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5
# The platform gives M8 and M9 no resistance, which stops IR analysis.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Routing layers, once the tracks exist
if {[info exists input_db]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

set_dont_use $::env(DONT_USE_CELLS)
