# Engineering change on the routed database
#
# Detailed routing changes the wires that global route estimated, so a few
# setup or hold misses can appear or remain. This stage extracts the routed
# wires, and only where some corner misses setup or hold it repairs timing,
# legalizes the new and resized cells, removes the wires of every net whose
# pins were added, moved or resized, and routes those nets again. With no
# miss it writes the database unchanged.
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/6_2_detail_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)

# The lane ports are balanced by the lane stage and judged one corner at a
# time, as in global_route.tcl, so repair leaves them alone.
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]

# extract_parasitics drops the router's patch wires (min-area and enclosure
# patches) from the database in memory, so the routed database is written
# first, as this stage's result unless repair changes it.
write_db $build/6_3_eco.odb

# Parasitics of the routed wires, one extraction annotated to each corner
define_process_corner -ext_model_index 0 X
proc annotate_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
annotate_routed $build/6_3_eco_before.spef

# Worst slack over every corner, in ps
proc worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
set setup_before [worst max]
set hold_before [worst min]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps before repair" $setup_before $hold_before]

# ECO_REPAIR = 0 leaves the routed database as it is and only reports.
if {!$::env(ECO_REPAIR)} {
  puts "ECO: repair is off (ECO_REPAIR = 0), so the database is unchanged"
} elseif {$setup_before < 0 || $hold_before < 0} {
  set block [ord::get_db_block]
  # Cells and connections before the change
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  array set pins_before {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins_before([$net getName]) [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }

  remove_fillers
  # Unchanged nets keep their extracted parasitics; the nets that repair
  # changes are estimated from Steiner trees. (Repair on the global routes
  # stopped on the fourth run with RSZ-0074: the routed database's guides,
  # and a global route run again, gave the resizer no route to every pin.)
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/6_3_eco_before.spef
  }
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) \
      -max_iterations $::env(GRT_REPAIR_ITERATIONS) -verbose
  }
  if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose} message]} {
    puts "hold repair stopped: $message"
  }

  # Only new and resized cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Nets whose pins changed lose their wires and are routed again.
  set changed_insts 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || $before($name) ne
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      incr changed_insts
      set moved($name) 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
    set dirty [expr {![info exists pins_before($name)] || $pins_before($name) ne $pins}]
    if {!$dirty} {
      foreach iterm [$net getITerms] {
        if {[info exists moved([[$iterm getInst] getName])]} {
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
      incr rerouted
    }
  }
  puts "ECO: $changed_insts cells added, moved or resized; $rerouted nets to route again"

  # Guides for the nets to route again come from a global route of the
  # whole design, with the settings of global_route.tcl; nets that keep
  # their wires keep them.
  set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
  set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
  global_route -congestion_iterations 100 -congestion_report_file $build/6_3_eco_congestion.rpt
  detailed_route -output_drc $build/6_3_eco_drc.rpt \
    -droute_end_iter $::env(DROUTE_END_ITERATION) -or_seed 1 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  check_antennas -report_file $build/6_3_eco_antennas.rpt

  annotate_routed $build/6_3_eco_after.spef
  puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps after repair" [worst max] [worst min]]
  # The repaired database has lost the routing patches to the extraction
  # above; the detailed route of the changed nets does not restore them all.
  write_db $build/6_3_eco.odb
} else {
  puts "ECO: no setup or hold miss at any corner, so the database is unchanged"
}

stage_report 6_3_eco
