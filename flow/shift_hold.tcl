# Hold repair in the shift mode, where the chains run flop to flop
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/5_3_cts_repair.odb
set sdc_file $::env(SDC_SHIFT)
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/report.tcl
set build $::env(BUILD_DIR)

estimate_parasitics -placement
reread_sdc

# The flow's SDC holds scan_en at 1 in shift, and OpenSTA then passes no edge
# through a clock gate whose SE is held, so every gated register would be
# untimed here while sign-off times it: on the fourth run this stage read
# +10 ps where sign-off read -98 ps. With scan_en left free the gates pass
# scan_clk, and both the SI and the D paths are timed, as sign-off times them.
unset_case_analysis [get_ports scan_en]

# Shift-mode balance
# In shift, scan_clk reaches the three trees through their root muxes, and
# the ring and tx trees are about 150 ps shorter than the core tree, so every
# path between them and the core misses hold by about that much (fourth run:
# -98 ps at SS over ring-to-core and credit-sync paths). Buffers between the
# scan_clk pin and the ring and tx muxes' scan inputs delay only the shift
# clock of those trees, until their mean register arrival reaches the core's.
# The functional clocks do not pass them.
set block [ord::get_db_block]
proc tree_clock_pins {mux} {
  set block [ord::get_db_block]
  set pins {}
  set nets [list [[[$block findInst $mux.mux] findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFF)} $master]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend pins [$inst getName]/CLK
        }
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  if {[llength $pins] == 0} {
    error "shift balance: no register clock pin below $mux"
  }
  return $pins
}
proc mean_arrival {pins} {
  set total 0.0
  foreach name $pins {
    set value [get_property [get_pins $name] arrival_max_rise]
    if {![string is double -strict $value]} {
      error "shift balance: $name is not timed ('$value')"
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $pins]}]
}
set core_pins [tree_clock_pins u_core_clock_mux]
set core_mean [mean_arrival $core_pins]
set delay_master [[ord::get_db] findMaster $::env(SHIFT_DELAY_BUFFER)]
if {$delay_master eq "NULL"} {
  error "shift balance: no master $::env(SHIFT_DELAY_BUFFER)"
}
foreach mux {u_ring_clock_mux u_tx_clock_mux} {
  set pins [tree_clock_pins $mux]
  set mux_cell [$block findInst $mux.mux]
  set scan_input [$mux_cell findITerm A1]
  set location [$mux_cell getLocation]
  set mean [mean_arrival $pins]
  puts [format "shift balance: %s mean register arrival %.1f ps, core %.1f ps" $mux $mean $core_mean]
  set count 0
  # Each buffer goes between the scan_clk net and the mux's scan input.
  while {$mean < $core_mean - $::env(SHIFT_BALANCE_TOLERANCE_PS)} {
    if {$count >= $::env(SHIFT_DELAY_MAX_CELLS)} {
      error "shift balance: $mux is still [expr {$core_mean - $mean}] ps early after $count buffers"
    }
    set input_net [$scan_input getNet]
    set buffer [odb::dbInst_create $block $delay_master ${mux}_shift_delay$count]
    set output_net [odb::dbNet_create $block ${mux}_shift_delay${count}_out]
    $output_net setSigType CLOCK
    $scan_input disconnect
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output_net
    $scan_input connect $output_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    incr count
    estimate_parasitics -placement
    set mean [mean_arrival $pins]
  }
  puts [format "shift balance: %s takes %d buffers, mean arrival %.1f ps" $mux $count $mean]
}
global_connect
detailed_placement
estimate_parasitics -placement
reread_sdc {unset_case_analysis [get_ports scan_en]}

# A hold repair that stops on one net leaves the rest for the next stage
# and for the report, rather than ending the flow.
# The margin is the func repair's. A trial of 30 ps on the fifth run's
# tree (to cover the 17.8 ps by which its FF shift hold fell from this
# stage's estimate to sign-off) found 26,943 endpoints short of it against
# 526 at 10 ps: nearly every register-to-register path, func paths too,
# whose buffers would cost func setup. It was stopped before repairing.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
reread_sdc {unset_case_analysis [get_ports scan_en]}
write_db $build/5_4_shift_hold.odb
stage_report 5_4_shift_hold
