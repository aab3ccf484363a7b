# Global placement
set input_db $::env(BUILD_DIR)/3_pdn.odb
source $::env(FLOW_DIR)/setup.tcl

# Constraints must cover every endpoint. Open SI pins wait for the scan
# stitch and are counted apart.
with_output_to_variable setup_report {
  check_setup -verbose
}
set block [ord::get_db_block]
set open_scan_inputs 0
set unconstrained {}
set section ""
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: (.*)} $line -> section]} {
    if {![string match "*unconstrained endpoint*" $section]} {
      lappend unconstrained "$section"
    }
    continue
  }
  set name [string trim $line]
  if {$name eq "" || ![string match "*unconstrained endpoint*" $section]} {
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  if {[string match */SI $name] && $inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open_scan_inputs
  } else {
    lappend unconstrained "unconstrained endpoint $name"
  }
}
puts "check_setup: $open_scan_inputs open SI pins wait for the scan stitch"
if {[llength $unconstrained] > 0} {
  puts [join $unconstrained "\n"]
  error "check_setup found [llength $unconstrained] problems"
}

# Static high-fanout nets
# Timing-driven placement rebuffers nets virtually, which never finished on
# the 15,000-pin scan_en net. Such nets are held as they are here, and
# repair_design buffers them after placement.
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getITermCount] > 1000} {
    $net setDoNotTouch 1
    lappend held $net
    puts "held [$net getName] with [$net getITermCount] pins"
  }
}

# Placement
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

foreach net $held {
  $net setDoNotTouch 0
}

estimate_parasitics -placement
report_design_area
write_db $::env(BUILD_DIR)/4_1_global_place.odb
