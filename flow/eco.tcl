# Engineering change on the routed database
#
# Detailed routing changes the wires that global route estimated, so a few
# setup misses can appear or remain. This stage extracts the routed wires,
# and where some corner is short of the ECO setup margin it swaps cells on
# the failing paths to a faster threshold voltage (same outline, same pins),
# so that no wire changes. The swaps are listed in 6_3_eco_swaps.txt and
# applied to the routed database by flow/eco_apply.tcl. With no miss the
# list is empty and the database is unchanged.
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/6_2_detail_route.odb
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)

# The lane ports are balanced by the lane stage and judged one corner at a
# time, as in global_route.tcl, so repair leaves them alone.
set_false_path -to [get_ports {tx_data[*] tx_ctl[*]}]

# extract_parasitics drops the router's patch wires (min-area and enclosure
# patches) from the database in memory, so this session writes no database:
# flow/eco_apply.tcl reads the routed database again and applies the swaps.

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
reread_sdc

# Worst slack over every corner, in ps
proc worst {delay} {
  return [expr {[sta::worst_slack_cmd $delay] * 1e12}]
}
set setup_before [worst max]
set hold_before [worst min]
puts [format "ECO: worst setup %.1f ps, worst hold %.1f ps before repair" $setup_before $hold_before]

# ECO_REPAIR = 0 leaves the routed database as it is and only reports.
# ECO_REPAIR = 1 repairs setup by threshold-voltage swaps only: a cell takes
# its faster flavour, which has the same outline and pins, so every wire
# stays and nothing is routed again. The resizer works on this session's
# copy, whose extraction has dropped the patch wires; the swaps go to a list
# that flow/eco_apply.tcl applies to the routed database.
# (Sizing and buffering on the routed database stopped on RSZ-0074 or
# crashed in the global router on the fourth run, and a sizing trial's
# reroute broke 1,899 connections; see runs/full_e7eae9a.rst.)
set swaps [open $build/6_3_eco_swaps.txt w]
if {!$::env(ECO_REPAIR)} {
  puts "ECO: repair is off (ECO_REPAIR = 0), so the database is unchanged"
} elseif {$setup_before < $::env(ECO_SETUP_MARGIN_PS)} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }
  # The resizer needs a route to every pin: a global route of the whole
  # design in this session gives it one (without it, it crashed in the
  # global router's net callback). Nets keep their extracted parasitics.
  set_global_routing_layer_adjustment M2 $::env(GRT_ADJUST_M2)
  set_global_routing_layer_adjustment M3 $::env(GRT_ADJUST_M3)
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
  global_route -congestion_iterations 100
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/6_3_eco_before.spef
  }
  reread_sdc
  # In the seventh run the one pass ended at +5.3 ps on the resizer's own
  # view and -1.8 ps with the extraction annotated again
  # (runs/full_970109c.rst). Two causes are known: the resizer swapped the
  # input pins of 6 cells besides its Vt swaps, which the routed database
  # never receives (eco_apply.tcl applies masters only), so pin swaps are
  # now skipped; and it estimates the nets of the cells it touches as
  # placed wires. A Vt swap changes no wire, so the extraction stands for
  # the swapped cells: each pass starts from it, and another pass follows
  # while the extraction reads short of the margin, up to ECO_PASSES.
  # With pin swaps skipped, a later pass of the seventh run's continuation
  # sized 4 cells up (NOR2x1 to NOR2x2) besides the sequence's Vt swaps,
  # which would change the outline under the routed wires; last-gasp moves
  # are skipped, and any change that is not a Vt flavour of the same cell is
  # put back before the pass is judged.
  set swapped_before 0
  for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) \
      -max_iterations $::env(GRT_REPAIR_ITERATIONS) -sequence vt_swap \
      -skip_pin_swap -skip_last_gasp -verbose
    set put_back 0
    set swapped 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![info exists before($name)]} continue
      set master [[$inst getMaster] getName]
      if {$master eq $before($name)} continue
      if {[regsub {_(R|L|SL)$} $before($name) {}] ne [regsub {_(R|L|SL)$} $master {}]} {
        # The same cell in the Vt flavour that the pass chose, else as before
        set flavour [regsub {^.*_(R|L|SL)$} $master {\1}]
        set target [regsub {_(R|L|SL)$} $before($name) "_$flavour"]
        if {[$db findMaster $target] eq "NULL"} {
          set target $before($name)
        }
        replace_cell $name $target
        incr put_back
        if {$target eq $before($name)} continue
      }
      incr swapped
    }
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $build/6_3_eco_before.spef
    }
    reread_sdc
    set setup_now [worst max]
    puts [format "ECO: pass %d: %d cells in a faster flavour, %d other changes put back; worst setup %.1f ps, worst hold %.1f ps on the extraction" \
      $pass $swapped $put_back $setup_now [worst min]]
    if {$setup_now >= $::env(ECO_SETUP_MARGIN_PS) || $swapped == $swapped_before} {
      break
    }
    set swapped_before $swapped
  }
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)]} {
      error "ECO: the Vt swap added $name, which this stage cannot route"
    }
    set master [[$inst getMaster] getName]
    # Only a threshold-voltage flavour of the same cell keeps every wire.
    if {[regsub {_(R|L|SL)$} $before($name) {}] ne [regsub {_(R|L|SL)$} $master {}]} {
      error "ECO: $name changed from $before($name) to $master, which is not a Vt swap"
    }
    if {$before($name) ne $master} {
      puts $swaps "$name $before($name) $master"
      incr count
    }
  }
  # The swapped cells keep their wires, so the extraction stands for them.
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $build/6_3_eco_before.spef
  }
  reread_sdc
  puts [format "ECO: %d cells swapped to a faster flavour; worst setup %.1f ps, worst hold %.1f ps after" \
    $count [worst max] [worst min]]
} else {
  puts "ECO: setup meets the ECO margin at every corner, so the database is unchanged"
}
close $swaps

stage_report 6_3_eco
