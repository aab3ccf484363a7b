# Engineering change on the routed database, second session: repair and
# incremental route
#
# Setup and slew are repaired on the extraction of the routed wires that
# flow/eco.tcl wrote, with every repair move (Vt swap, sizing, buffering).
# Cells that did not change stay locked where they are; new and resized
# cells are legalized around them; every net whose pins changed or moved
# loses its wires and is routed again, globally and then in detail, while
# all other wires stay as routed. Fill goes back into the gaps last.
#
# The sequence follows the routed-block ECO of 'signoff help closing' (ECOs):
# parasitics by read_spef -corner, remove_fillers, global_route
# -start_incremental, the repair, detailed_placement with unchanged cells
# locked, odb::dbWire_destroy on each touched net, global_route
# -end_incremental, detailed_route, fill, global_connect. The Vt-swap-only
# stage that this replaces could not close the seventh run: 34 swaps left
# -4.1 ps at SS, and the slew misses on two high-fanout nets need buffers
# (runs/full_970109c.rst).
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/6_2_detail_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]

# As in flow/global_route.tcl: the lane ports are balanced by the lane stage
# and judged one corner at a time, so repair leaves them alone.
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]

proc signal_net {net} {
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
# A cell is unchanged when it keeps its place and its outline and pins: the
# same master, or a Vt flavour of it (same size, same pin shapes).
proc vt_base {master} {
  return [regsub {_(R|L|SL)$} $master {}]
}
proc inst_state {inst} {
  return [list [vt_base [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
}

# The database as routed
array set state_before {}
array set pins_before {}
foreach inst [$block getInsts] {
  set state_before([$inst getName]) [inst_state $inst]
}
foreach net [$block getNets] {
  if {[signal_net $net]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Fill comes out first, so that the legalizer finds the gaps. Removed after
# the parasitics were estimated, it left edits pending in the estimator, and
# the repair stopped on EST-0104 (inconsistent parasitics state).
if {$::env(ECO_REPAIR)} {
  remove_fillers
}

# The resizer needs a route to every pin: a global route of the whole design
# in this session gives it one (without it, it crashed in the global
# router's net callback on the fourth run). Nets keep their extracted
# parasitics; nets that the repair changes are estimated from placement.
# Estimated from this session's global routes instead, the repair stopped
# on RSZ-0074 (a global route that reached 7 of a net's 8 pins): the global
# router, run over the detailed wires, leaves some pins without a route
# (EST-0026 on the scan-enable nets).
set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -congestion_iterations 100
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $build/6_3_eco_before.spef
}
reread_sdc
proc worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps before repair" [worst max] [worst min]]

if {!$::env(ECO_REPAIR)} {
  puts "ECO: repair is off (ECO_REPAIR = 0), so the database is unchanged"
} else {
  # The incremental global route opens before the repair, so that it
  # catches every net that the repair and the legalizer change.
  global_route -start_incremental

  # Slew: sign-off limits slew on the scan-enable net in both modes, so
  # scan_en is left free for this repair, as in flow/global_route.tcl.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN_PCT) -verbose
  reread_sdc
  # Setup, with every move but pin swaps (which the check below would not
  # see as a change of connection), gate cloning and buffer removal (which
  # would delete cells whose wires the check must find)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
    -max_iterations $::env(GRT_REPAIR_ITERATIONS) \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  # Hold that the setup moves may have taken below the margin
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -verbose} message]} {
    puts "hold repair stopped: $message"
  }
  puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps after repair (changed nets on placement estimates)" \
    [worst max] [worst min]]

  # Legalize new and resized cells around the locked unchanged ones
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists state_before($name)] && $state_before($name) eq [inst_state $inst]} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach pair $locked {
    lassign $pair inst status
    $inst setPlacementStatus $status
  }

  # Nets whose pins changed, or whose cells are new, moved or resized
  set touched 0
  set new_cells 0
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists state_before($name)]} {
      incr new_cells
    } elseif {$state_before($name) ne [inst_state $inst]} {
      incr changed_cells
    }
  }
  foreach net [$block getNets] {
    if {![signal_net $net]} {
      continue
    }
    set name [$net getName]
    set dirty [expr {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]}]
    if {!$dirty} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![info exists state_before($inst_name)] || $state_before($inst_name) ne [inst_state $inst]} {
          set dirty 1
          break
        }
      }
    }
    if {$dirty} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "ECO: $new_cells new cells, $changed_cells cells resized or moved, $touched nets to route again"

  global_route -end_incremental -congestion_report_file $build/6_3_eco_congestion.rpt
  detailed_route -output_drc $build/6_3_eco_route_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -or_seed 1 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_antennas -report_file $build/6_3_eco_antennas.rpt
}
write_db $build/6_3_eco.odb
