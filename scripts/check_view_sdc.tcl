# Read one hand-off SDC in a fresh OpenSTA session on the hand-off netlist
proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {DESIGN VIEW_SDC VIEW_NETLIST VIEW_LIBS CHECK_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "sdc check: $name is not set"
  }
}
set sdc $::env(VIEW_SDC)
foreach path [concat $::env(VIEW_LIBS) [list $::env(VIEW_NETLIST) $sdc]] {
  if {![file readable $path] || [file size $path] == 0} {
    fail "$sdc: missing or empty file $path"
  }
}

# The view must stand alone.
set handle [open $sdc]
set text [read $handle]
close $handle
if {[regexp -line {^\s*(source|include|read_sdc)\s.*$} $text line]} {
  fail "$sdc: reads another file: [string trim $line]"
}

# Libraries of the slow corner and the netlist
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(DESIGN)

# Every message while the SDC is read goes to the log, and any warning or
# error there (an object that matches nothing, an unknown option) fails it.
log_begin $::env(CHECK_LOG)
set status [catch {read_sdc $sdc} result]
log_end
if {$status} {
  fail "$sdc: $result"
}
set handle [open $::env(CHECK_LOG)]
set messages [split [read $handle] "\n"]
close $handle
set problems [lsearch -all -inline -regexp $messages {(?i)^(\[)?(warning|error)}]
if {[llength $problems]} {
  puts [join $problems "\n"]
  fail "$sdc: [llength $problems] warnings or errors while reading"
}
puts "PASS $sdc: read on the netlist of $::env(DESIGN) with no warning, [llength [all_clocks]] clocks"
