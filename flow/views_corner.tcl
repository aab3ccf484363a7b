# Timing model of the block at one corner, and the flat figures it is checked against
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN)
set model $views/${design}_$corner.lib
set flat_figures $::env(MODEL_DIR)/flat_$corner.txt
file delete $model $flat_figures

# Libraries of this corner only
# With several corners loaded, a generated clock's latency mixes them and
# the fast model gets slow clock-to-output times.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
read_liberty $::env(MACRO_LIB)

# Layout, constraints and parasitics
# The functional view SDC stands alone, so it is read before the SPEF and
# its loads are timed with the parasitics.
read_db $::env(VIEWS_DB)
read_sdc $::env(MODEL_SDC)
read_spef $views/$design.spef
report_parasitic_annotation

# Forwarded clocks
# The lane clocks are generated on the block's own output ports, which the
# model would turn into arcs from each port to itself that Liberty readers
# drop. They are deleted here, so the model keeps the arcs from tx_clk to
# fwd_clk, and the top creates the lane clocks on the block's pins.
delete_generated_clock [get_clocks fwd_clk*]

# Model
set raw_model $model.raw
write_timing_model -library_name ${design}_$corner -cell_name $design $raw_model

# Flat figures
# write_timing_model sets derates and port delays aside, so the flat figures
# are taken without derates or uncertainty as well. Output loads stay at the
# SDC's 5 fF, which the model reads as the whole net.
source [file join [file dirname [info script]] .. scripts view_model_figures.tcl]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
set rows [concat [model_figures::clocks] [model_figures::outputs] [model_figures::inputs]]

# Register-file paths
# The register file has a typical view only. A port whose path starts or
# ends at one of its pins has estimated figures, so whether each group of
# ports has such a path is kept with the figures.
set macro_inputs {}
set macro_outputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(MACRO_NAME)"]] {
  if {[get_property $pin direction] eq "input"} {
    lappend macro_inputs $pin
  } else {
    lappend macro_outputs $pin
  }
}
if {![llength [find_timing_paths -to $macro_inputs -path_delay max]]} {
  error "views: no timed path ends at a register-file pin, so the test below would mean nothing"
}
foreach {group clock patterns} $model_figures::input_groups {
  set paths [find_timing_paths -from [get_ports $patterns] -to $macro_inputs -path_delay min_max]
  lappend rows [list register_file $group input [expr {[llength $paths] > 0}]]
}
foreach {group patterns} $model_figures::output_groups {
  set paths [find_timing_paths -through $macro_outputs -to [get_ports $patterns] -path_delay min_max]
  lappend rows [list register_file $group output [expr {[llength $paths] > 0}]]
}

set handle [open $flat_figures w]
puts $handle [join $rows "\n"]
close $handle

# Arcs without a path
# write_timing_model writes both output transitions for every clock edge
# that reaches an output, and fills the one that no path makes with a
# meaningless number (tx_clk's falling edge gave fwd_clk a rise at about
# minus half a period). Those tables are dropped, keeping only the
# transitions that the flat layout has.
set found {}
foreach row $rows {
  if {[lindex $row 0] eq "output"} {
    dict set found [join [lrange $row 2 5] " "] 1
  }
}
set handle [open $raw_model]
set lines [split [read $handle] "\n"]
close $handle
file delete $raw_model

set kept {}
set pin ""
set related ""
set type ""
set skip 0
set dropped {}
set tables 0
foreach line $lines {
  if {$skip > 0} {
    incr skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    continue
  }
  if {[regexp {^\s*(pin\(|timing\(\))} $line]} {
    if {$type in {rising_edge falling_edge} && $tables == 0} {
      error "views: every table of a timing group of $pin was dropped"
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    set related ""
    set type ""
    set tables 0
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {$type in {rising_edge falling_edge}
            && [regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
    if {![dict exists $found "$pin $related $edge $transition"]} {
      dict set dropped "$pin $related $edge $transition" 1
      set skip [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      continue
    }
    incr tables
  }
  lappend kept $line
}
if {$type in {rising_edge falling_edge} && $tables == 0} {
  error "views: every table of a timing group of $pin was dropped"
}
puts "views: dropped the tables of [dict size $dropped] output transitions that no flat path makes:\
  [join [lsort [dict keys $dropped]] {, }]"

set handle [open $model w]
puts $handle "/* Generated by flow/views_corner.tcl (make views) from the final layout at $corner */"
puts -nonewline $handle [join $kept "\n"]
close $handle
