# Threshold-voltage swaps on the routed database after the ECO's reroute
# (stage 6_4_vt, on with ECO_FINAL_VT = 1), first session: extraction and
# the choice of swaps
#
# The ECO stage repairs on an extraction in which the nets that it changes
# are estimated, and its reroute can then read a few ps worse than that
# estimate: on the release 1.1 layout (runs/layout_2dd6452.rst) the ECO's
# repair read +5.0 ps and the final database -2.9 ps at SS, on paths from a
# register file's read data into the tx FIFO. A Vt flavour has its cell's
# outline and pin shapes, so swaps change no wire, and the extraction that
# this session judges them on is the one that sign-off reads. This session
# extracts the routed wires (6_3_wires.odb), swaps cells on the paths short
# of ECO_SETUP_MARGIN_PS to a faster flavour, and registers at their ends
# to SLVT where hold allows, and writes the list of swaps
# (6_4_vt_swaps.txt). It writes no database, since extract_parasitics drops
# the router's patch wires in memory: flow/eco_vt_apply.tcl applies the
# list to the routed database read afresh.
#
# The session fails if anything but a cell's Vt flavour changed, or if
# setup or hold (functional mode, and with scan_en free) is negative after
# the swaps.
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/6_3_wires.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]

# The lane ports are balanced by the lane stage and judged one corner at a
# time, as in flow/eco.tcl, so repair leaves them alone.
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]

proc worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
proc vt_base {master} {
  return [regsub {_(R|L|SL)$} $master {}]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $build/6_4_vt_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_4_vt_before.spef
}
reread_sdc
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]
puts [format "VT: worst setup %.1f ps, worst hold %.1f ps on the extraction before the swaps" \
  [worst max] [worst min]]

array set master_before {}
set inst_count 0
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  incr inst_count
}

# Combinational cells on the paths short of the margin take the SLVT
# flavour of their master, in passes, each judged with the extraction read
# again. The resizer's repair_timing is not used here: its Vt swap needs the
# global router's incremental state, which this session has not opened
# (repair_timing -sequence vt_swap stopped with signal 11 in
# grt::GlobalRouter::addDirtyNet on this database).
proc path_cells {} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $::env(ECO_SETUP_MARGIN_PS)] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      # A port at either end has no cell.
      if {[catch {get_cells -quiet -of_objects $pin} cell]} {
        set cell ""
      }
      if {$cell ne ""} {
        dict set cells [get_full_name $cell] $cell
      }
    }
  }
  return $cells
}
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  set changed 0
  dict for {name cell} [path_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    # Registers are judged below, with hold
    if {[string match SDFH* $master] || [string match DFF* $master] || [$inst isBlock]} {
      continue
    }
    if {![regexp {^(\w+_ASAP7_75t)_(L|R)$} $master -> base]} {
      continue
    }
    set fast [[ord::get_db] findMaster ${base}_SL]
    if {$fast eq "NULL"} {
      continue
    }
    $inst swapMaster $fast
    incr changed
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/6_4_vt_before.spef
  }
  reread_sdc
  set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]
  puts [format "VT: pass %d: %d cells take SLVT; worst setup %.1f ps on the extraction" $pass $changed [worst max]]
  if {$changed == 0 || [worst max] >= $::env(ECO_SETUP_MARGIN_PS)} {
    break
  }
}

# Registers at both ends of the paths still short of the margin take the
# SLVT flavour of their master where hold, with scan_en free, keeps the
# margin (the resizer changes no register), as in flow/eco_route.tcl
proc hold_slack_at {cell} {
  set slack 1e9
  foreach dir {-from -to} {
    foreach path_end [find_timing_paths -path_delay min $dir $cell -group_path_count 1 -endpoint_path_count 1] {
      set slack [expr {min($slack, [get_property $path_end slack])}]
    }
  }
  return $slack
}
set cells {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                    -slack_max $::env(ECO_SETUP_MARGIN_PS)] {
  foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
    if {[catch {get_cells -quiet -of_objects $pin} cell]} {
      set cell ""
    }
    if {$cell ne ""} {
      dict set cells [get_full_name $cell] $cell
    }
  }
}
set swapped {}
dict for {name cell} $cells {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDFH\w*_ASAP7_75t)_(L|R)$} $master -> base]} {
    continue
  }
  set fast [[ord::get_db] findMaster ${base}_SL]
  if {$fast eq "NULL"} {
    error "VT: no SLVT flavour of $master"
  }
  lappend swapped [list $inst [$inst getMaster] $cell]
  $inst swapMaster $fast
}
unset_case_analysis [get_ports scan_en]
set kept 0
foreach swap $swapped {
  lassign $swap inst old_master cell
  if {[hold_slack_at $cell] < $::env(ECO_HOLD_MARGIN_PS)} {
    $inst swapMaster $old_master
  } else {
    incr kept
  }
}
set_case_analysis 0 [get_ports scan_en]
puts "VT: [llength $swapped] registers at the ends of paths short of the margin; $kept take SLVT"

# Bad input of the check below (make -f flow/flow.mk check-vt-cases only;
# the flow never sets ECO_VT_CASE): one buffer takes another drive
# strength, which is not a Vt flavour of its master
if {[info exists ::env(ECO_VT_CASE)] && $::env(ECO_VT_CASE) eq "foreign"} {
  foreach inst [$block getInsts] {
    if {[regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} {
      $inst swapMaster [[ord::get_db] findMaster BUFx3_ASAP7_75t_$vt]
      puts "VT case: [$inst getName] takes BUFx3_ASAP7_75t_$vt"
      break
    }
  }
}

# Every change must be a Vt flavour of the same cell
set swaps {}
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)]} {
    error "VT: $name is new, and would need routing"
  }
  set now [[$inst getMaster] getName]
  if {$now ne $master_before($name)} {
    if {[vt_base $now] ne [vt_base $master_before($name)]} {
      error "VT: $name changed from $master_before($name) to $now, not a Vt flavour"
    }
    lappend swaps "$name $master_before($name) $now"
    incr count
  }
}
if {$count == 0 && [worst max] < 0} {
  error "VT: no swap was found and setup is negative"
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_4_vt_before.spef
}
reread_sdc
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]
# Bad input of the slack check (make -f flow/flow.mk check-vt-cases only):
# a nanosecond of setup uncertainty on core_clk
if {[info exists ::env(ECO_VT_CASE)] && $::env(ECO_VT_CASE) eq "slack"} {
  set_clock_uncertainty -setup 1000 [get_clocks core_clk]
  puts "VT case: 1000 ps of setup uncertainty on core_clk"
}
set setup [worst max]
set hold [worst min]
unset_case_analysis [get_ports scan_en]
set shift_hold [worst min]
set_case_analysis 0 [get_ports scan_en]
puts [format "VT: %d cells swapped; worst setup %.1f ps, worst hold %.1f ps (%.1f ps with scan_en free) on the extraction, corners %s" \
  $count $setup $hold $shift_hold $::env(CORNERS)]

set out [open $build/6_4_vt_swaps.txt w]
foreach line [lsort $swaps] {
  puts $out $line
}
close $out
stage_report 6_4_vt_check
if {$setup < 0 || $hold < 0 || $shift_hold < 0} {
  error "VT: negative slack remains after the swaps"
}
