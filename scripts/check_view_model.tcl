# Read one corner's timing model back with the LEF and compare it with the flat layout
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DESIGN VIEW_CORNER VIEWS_DIR MODEL_DIR TECH_LEF MODEL_TOLERANCE_PS MODEL_TOLERANCE_PCT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "model check: $name is not set"
  }
}
set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set lef $::env(VIEWS_DIR)/$design.lef
set lib $::env(VIEWS_DIR)/${design}_$corner.lib
set sdc $::env(VIEWS_DIR)/${design}_func.sdc
set flat_file $::env(MODEL_DIR)/flat_$corner.txt
set report_file $::env(MODEL_DIR)/model_$corner.rpt
file delete $report_file
foreach path [list $::env(TECH_LEF) $lef $lib $sdc $flat_file] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "model check at $corner: missing or empty file $path"
  }
}

# Abstract and model
read_lef $::env(TECH_LEF)
read_lef $lef
read_liberty $lib

# A top with one instance of the block, its ports taken from the abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "$lef has no macro $design"
}
set directions {}
set bits {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> name bit]} {
    dict lappend bits $name $bit
  }
  dict set directions $name [string tolower [$mterm getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $bits $name]} {
    set indices [lsort -integer [dict get $bits $name]]
    set range "\[[lindex $indices end]:[lindex $indices 0]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
set top ${design}_top
set top_file $::env(MODEL_DIR)/${top}_$corner.v
set handle [open $top_file w]
puts $handle "module $top ([join [dict keys $directions] {, }]);"
puts $handle [join $declarations "\n"]
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle
read_verilog $top_file
link_design $top

# Flat figures
set handle [open $flat_file]
set flat {}
set register_file {}
foreach line [split [string trim [read $handle]] "\n"] {
  switch [lindex $line 0] {
    clock {
      create_clock -name [lindex $line 1] -period [lindex $line 2] [get_ports [lindex $line 1]]
    }
    register_file {
      dict set register_file [lrange $line 1 2] [lindex $line 3]
    }
    default {
      dict set flat [lrange $line 0 end-1] [lindex $line end]
    }
  }
}
close $handle
# The model holds the insertion delay as clock tree path arcs, which count
# only for propagated clocks, as the flat layout's are.
set_propagated_clock [all_clocks]

# The flat figures carry the functional SDC's output load.
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^set_load (\S+) } $sdc_text -> load]} {
  fail "$sdc sets no output load"
}
set_load $load [all_outputs]

# Model figures
source [file join [file dirname [info script]] view_model_figures.tcl]
set model {}
foreach row [concat [model_figures::outputs] [model_figures::inputs]] {
  dict set model [lrange $row 0 end-1] [lindex $row end]
}

# Comparison
set problems {}
set largest {}
set compared 0
dict for {key value} $flat {
  if {![dict exists $model $key]} {
    lappend problems "no model arc for [join $key { }]"
    continue
  }
  set difference [expr {[dict get $model $key] - $value}]
  set allowed [expr {max($::env(MODEL_TOLERANCE_PS), abs($value) * $::env(MODEL_TOLERANCE_PCT) / 100.0)}]
  if {abs($difference) > $allowed} {
    lappend problems [format "%s: flat %.2f, model %.2f ps" [join $key " "] $value [dict get $model $key]]
  }
  set kind [lindex $key 0]
  if {![dict exists $largest $kind] || abs($difference) > abs([lindex [dict get $largest $kind] 0])} {
    dict set largest $kind [list $difference [join $key " "]]
  }
  incr compared
}
dict for {key value} $model {
  if {![dict exists $flat $key]} {
    lappend problems "model arc with no flat path: [join $key { }]"
  }
}

# Summary rows: each lane against its forwarded clock, and the worst
# figure of each interface
proc lane_figures {figures lane} {
  set clock [dict get $figures [list output lane "fwd_clk\[$lane\]" tx_clk rise rise]]
  set times {}
  dict for {key value} $figures {
    lassign $key kind group port
    if {$kind eq "output" && [regexp {^tx_(data|ctl)\[(\d+)\]$} $port -> bus bit]
        && $bit / ($bus eq "data" ? 32 : 4) == $lane && [lindex $key 4] eq "rise"} {
      lappend times [expr {$value - $clock}]
    }
  }
  return [list $clock [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
}

proc worst {figures kind group} {
  set values {}
  dict for {key value} $figures {
    if {[lindex $key 0] eq $kind && [lindex $key 1] eq $group} {
      lappend values $value
    }
  }
  return [tcl::mathfunc::max {*}$values]
}

# A figure missing on either side is already a problem, and its row is left out.
set rows {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {[catch {lane_figures $flat $lane} flat_lane] || [catch {lane_figures $model $lane} model_lane]} {
    continue
  }
  foreach label {"fwd_clk rise from tx_clk" "latest bit minus clock" "earliest bit minus clock"} \
      flat_value $flat_lane model_value $model_lane {
    lappend rows [list "lane $lane $label" $flat_value $model_value]
  }
}
foreach {kind group label} {
  output crossbar "crossbar outputs, latest from core_clk"
  output ring "ring outputs, latest from ring_clk"
  setup crossbar "crossbar inputs, setup"
  hold crossbar "crossbar inputs, hold"
  setup credit "credit inputs, setup"
  hold credit "credit inputs, hold"
  setup ring "ring inputs, setup"
  hold ring "ring inputs, hold"
} {
  if {![catch {worst $flat $kind $group} flat_value] && ![catch {worst $model $kind $group} model_value]} {
    lappend rows [list $label $flat_value $model_value]
  }
}

# Report
set lines [list "[file tail $lib] read back with [file tail $lef], against the flat layout at $corner" \
  "(no derates or uncertainty on either side, outputs loaded with $load fF; ps)" \
  [format "%-44s %10s %10s %10s" figure flat model difference]]
foreach row $rows {
  lassign $row label flat_value model_value
  lappend lines [format "%-44s %10.2f %10.2f %10.2f" $label $flat_value $model_value \
    [expr {$model_value - $flat_value}]]
}
lappend lines "$compared port figures compared, allowed difference $::env(MODEL_TOLERANCE_PS) ps or $::env(MODEL_TOLERANCE_PCT)%"
dict for {kind entry} $largest {
  lappend lines [format "largest %s difference: %.3f ps (%s)" $kind {*}$entry]
}
dict for {key reached} $register_file {
  lappend lines "[join $key { }] ports [expr {$reached ? "reach the register file, so their figures are estimates" : "reach no register-file pin"}]"
}
foreach problem [lrange $problems 0 19] {
  lappend lines "FAIL $problem"
}
if {[llength $problems] > 20} {
  lappend lines "FAIL and [expr {[llength $problems] - 20}] more"
}
lappend lines "[expr {[llength $problems] ? "FAIL" : "PASS"}] model at $corner: [llength $problems] problems"
set handle [open $report_file w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if {[llength $problems]} {
  exit 1
}
