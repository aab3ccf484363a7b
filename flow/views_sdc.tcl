# Stand-alone constraints of one mode, written from the flow's SDC on the final layout
set mode $::env(VIEW_MODE)
set design $::env(DESIGN)
set source_sdc $::env(VIEW_SDC_SOURCE)
set output $::env(VIEWS_DIR)/${design}_$mode.sdc
file delete $output

# Every corner is loaded so that the comments can give the reference
# arrival at each of them. The numbers are written at SS, where setup closes.
set corners {ss tt ff}
set number_corner ss
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
# The kit's SS library of the RVT SIMPLE cells lacks combinational groups
# that its FF library has, and OpenSTA warns of each one when the corners
# are loaded together. The warning says nothing of the constraints, and its
# "not found" would stop the stage on the check for unmatched objects.
suppress_message STA 1111
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $::env(MACRO_LIB)
}

# Layout and parasitics
# The helper measures the clock arrivals as the SDC is read, so the
# parasitics go first.
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_DIR)/$design.spef
set ::clock_tree_built 1

namespace eval view {
  variable commands {}
  variable recorded {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_sense
    set_timing_derate set_driving_cell set_input_transition set_load set_input_delay
    set_output_delay set_case_analysis set_disable_timing set_false_path set_max_delay
    set_min_delay set_multicycle_path group_path set_max_transition set_max_capacitance
    set_max_fanout}
  variable bus_widths {}
}

# Every SDC command is recorded with its arguments as the flow's SDC runs.
# OpenSTA reads the calling frames' commands as lists to report SDC lines,
# so the wrapper's own lines must parse as lists.
foreach command $view::recorded {
  rename ::$command ::view::run_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::view::commands [list COMMAND $args]
    uplevel 1 [linsert $args 0 ::view::run_COMMAND]
  }]
}

proc view::object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type]} {
    return $type
  }
  return ""
}

# Ports of a whole bus are named by the bus.
proc view::port_names {ports} {
  variable bus_widths
  set names {}
  set buses {}
  foreach port $ports {
    set name [get_name $port]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
      if {![dict exists $buses $bus]} {
        lappend names [list bus $bus]
      }
      dict lappend buses $bus $bit
    } else {
      lappend names $name
    }
  }
  set result {}
  foreach name $names {
    if {[lindex $name 0] ne "bus" || [llength $name] != 2} {
      lappend result $name
      continue
    }
    set bus [lindex $name 1]
    if {![dict exists $bus_widths $bus]} {
      dict set bus_widths $bus [llength [get_ports "$bus\[*\]"]]
    }
    set bits [lsort -integer -unique [dict get $buses $bus]]
    if {[llength $bits] == [dict get $bus_widths $bus]} {
      lappend result "$bus\[*\]"
    } else {
      foreach bit $bits {
        lappend result "$bus\[$bit\]"
      }
    }
  }
  return $result
}

# Long name lists are wrapped inside their braces, with a backslash at each
# line end so that line-based readers see one command.
proc view::name_list {command names} {
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length $line] + [string length $name] > 90} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] $name
  }
  lappend lines $line
  return "\[$command {[join $lines " \\\n  "]}\]"
}

proc view::render_objects {objects} {
  set type [object_type [lindex $objects 0]]
  foreach object $objects {
    if {[object_type $object] ne $type} {
      error "views: a list mixes $type and [object_type $object] objects"
    }
  }
  switch $type {
    Port {
      return [name_list get_ports [port_names $objects]]
    }
    Pin {
      return [name_list get_pins [lmap object $objects {get_full_name $object}]]
    }
    Clock {
      return [name_list get_clocks [lmap object $objects {get_name $object}]]
    }
    Instance {
      return [name_list get_cells [lmap object $objects {get_full_name $object}]]
    }
    Net {
      return [name_list get_nets [lmap object $objects {get_full_name $object}]]
    }
    LibertyCell {
      # Any library that holds the cell, since the reader's library names
      # need not be the kit's
      return [name_list get_lib_cells [lsort -unique [lmap object $objects {string cat */ [$object name]}]]]
    }
  }
  error "views: no SDC form for $type objects"
}

proc view::render_word {word} {
  if {[llength $word] > 0 && [object_type [lindex $word 0]] ne ""} {
    return [render_objects $word]
  }
  if {[regexp {^[-+\w.*]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc view::render {command arguments} {
  return [join [concat [list $command] [lmap word $arguments {render_word $word}]] " "]
}

# Clock arrival at a register pin, the reference that OpenSTA takes for a
# port delay with -reference_pin: late for -max and early for -min
proc view::reference_arrival {pin clock corner side edge} {
  set vertex [lindex [$pin vertices] 0]
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set times {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> path_corner path_clock path_mark]
        && $path_corner eq $corner && $path_clock eq $clock && $path_mark eq $mark} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} {
    error "views: no $side arrival of $clock at [get_full_name $pin] at $corner"
  }
  return [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
}

# A port delay with a reference pin becomes a number at the number corner:
# the budget plus the arrival for an input, less it for an output.
proc view::port_delay {command arguments} {
  set clock ""
  set reference ""
  set sides {}
  set flags {}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        set clock [lindex $arguments [incr index]]
      }
      -reference_pin {
        set reference [lindex $arguments [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      default {
        if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  if {$reference eq ""} {
    return [list [render $command $arguments]]
  }
  if {[llength $positional] != 2 || [llength $reference] != 1} {
    error "views: cannot read $command $arguments"
  }
  lassign $positional budget ports
  if {![llength $sides]} {
    set sides {max min}
  }
  set edge [expr {"-clock_fall" in $flags ? "fall" : "rise"}]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  set pin_name [get_full_name $reference]
  set lines {}
  foreach side $sides {
    set arrivals {}
    foreach corner $::corners {
      dict set arrivals $corner [reference_arrival $reference $clock $corner $side $edge]
    }
    set arrival [dict get $arrivals $::number_corner]
    set others [lmap corner $::corners {
      if {$corner eq $::number_corner} continue
      format "%s %.2f" [string toupper $corner] [dict get $arrivals $corner]
    }]
    set timing [expr {$side eq "max" ? "late" : "early"}]
    lappend lines [format "# Budget %s ps, counted from %s at %s, the register nearest the mean: %s arrival %.2f ps at %s (%s)" \
      $budget $clock $pin_name $timing $arrival [string toupper $::number_corner] [join $others ", "]]
    set number [format "%.2f" [expr {$budget + $sign * $arrival}]]
    lappend lines [render $command [concat [list -clock $clock -$side] $flags [list $number $ports]]]
  }
  return $lines
}

# Commands that the recorder does not know must not be left out of the view.
set handle [open $source_sdc]
set text [read $handle]
close $handle
set plain_tcl {set if for foreach lappend incr source expr list}
foreach line [split $text "\n"] {
  if {[regexp {^\s*([A-Za-z_][\w:]*)} $line -> word] && ![regexp {^\s*#} $line]
      && $word ni $view::recorded && $word ni $plain_tcl
      && [regexp {^(set_|create_|reset_|remove_|current_|delete_|group_|derive_|unset_)} $word]} {
    error "views: $source_sdc uses $word, which the view would leave out"
  }
}

# Each statement of the flow's SDC runs as it would in read_sdc. Its comments
# and blank lines are kept, and the statement is replaced by the commands it
# ran, with objects named and port delays as numbers.
set lines {}
set statement ""
foreach line [split [string trimright $text "\n"] "\n"] {
  if {$statement eq "" && ([regexp {^\s*#} $line] || [string trim $line] eq "")} {
    lappend lines $line
    continue
  }
  append statement $line "\n"
  if {![info complete $statement] || [regexp {(^|[^\\])(\\\\)*\\$} $line]} {
    continue
  }
  set view::commands {}
  uplevel #0 $statement
  foreach inner [lrange [split $statement "\n"] 1 end] {
    if {[regexp {^\s*(#.*)$} $inner -> comment]} {
      lappend lines $comment
    }
  }
  foreach entry $view::commands {
    lassign $entry command arguments
    if {$command in {set_input_delay set_output_delay}} {
      lappend lines {*}[view::port_delay $command $arguments]
    } else {
      lappend lines [view::render $command $arguments]
    }
  }
  set statement ""
}
if {$statement ne ""} {
  error "views: $source_sdc ends inside a command"
}

# The title line stays first.
set header [list [lindex $lines 0] \
  "# Generated by flow/views_sdc.tcl (make views) from $source_sdc on the final layout." \
  "# Every port delay is the flow's budget counted from the clock arrival at the register" \
  "# nearest the mean, written as a number at [string toupper $number_corner]. The comment above each gives that" \
  "# register and its arrival at every corner, so that the delay can be moved to another corner."]
set text "[join [concat $header [lrange $lines 1 end]] "\n"]\n"
foreach word {at_mean_arrival mean_clock_arrival -reference_pin clock_tree_built} {
  if {[string first $word $text] >= 0} {
    error "views: $word is left in the $mode view"
  }
}
if {[regexp -line {^\s*source\s} $text] || [regexp {_p_[A-Z]\w*} $text]} {
  error "views: the $mode view sources a file or names an object by address"
}
set handle [open $output w]
puts -nonewline $handle $text
close $handle
puts "views: wrote $output"
