# The slow model with lane 3's forwarded clock 20 ps late, which the model check must refuse
set handle [open $::env(CASE_INPUT)]
set lines [split [read $handle] "\n"]
close $handle

set pin ""
set type ""
set table ""
set edited 0
set kept {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(\w+)\(template_\d+\)} $line -> table
  if {$pin eq "fwd_clk\[3\]" && $type eq "rising_edge" && $table eq "cell_rise"
      && [regexp {^(\s*values\(")([^"]+)("\).*)$} $line -> head values tail]} {
    set values [lmap value [split $values ,] {format %.5f [expr {$value + 20.0}]}]
    set line "$head[join $values ,]$tail"
    incr edited
  }
  lappend kept $line
}
if {$edited != 1} {
  error "view_model_late_clock: $edited tables edited, not one"
}

set handle [open $::env(CASE_OUTPUT) w]
puts -nonewline $handle [join $kept "\n"]
close $handle
