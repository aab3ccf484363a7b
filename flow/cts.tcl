# Clock trees, with the SRAM clock pins on the register tree
set input_db $::env(BUILD_DIR)/4_3_place.odb
source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]

# Root muxes at their pins
# Each functional clock enters through its root mux, which stands at the
# clock pin with a strong buffer beside it to drive the trunk. Both are
# fixed, or the tree builder moves the mux to the centre of its sinks and
# leaves the port's driver a long wire.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set root_nets {}
foreach {mux port} {u_core_clock_mux core_clk u_tx_clock_mux tx_clk u_ring_clock_mux ring_clk} {
  set pin_box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + 2 * $dbu), [$core xMax] - 4 * $dbu)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + 2 * $dbu), [$core yMax] - 2 * $dbu)}]
  set mux_cell [$block findInst $mux.mux]
  $mux_cell setLocation $x $y
  $mux_cell setPlacementStatus PLACED
  [$block findInst $mux.select_inverter] setLocation $x $y
  [$block findInst $mux.select_inverter] setPlacementStatus PLACED

  # Trunk driver after the mux
  set root_net [[$mux_cell findITerm Y] getNet]
  lappend root_nets [$root_net getName]
  set driver [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)] ${mux}_trunk]
  set trunk_net [odb::dbNet_create $block ${mux}_out]
  $trunk_net setSigType CLOCK
  [$mux_cell findITerm Y] disconnect
  [$mux_cell findITerm Y] connect $trunk_net
  [$driver findITerm A] connect $trunk_net
  [$driver findITerm Y] connect $root_net
  $driver setLocation $x $y
  $driver setPlacementStatus PLACED
}
# Clock gates at the leaves
# One gate for a few hundred registers puts a whole subtree behind it, and
# the tree builder then delays every free-running register to match the
# slowest gated branch. Each gate is therefore cloned once for every cluster
# of about CTS_GATE_CLUSTER of its registers, by location, so that the gates
# stand where the leaf buffers would and all branches have the same depth.
# The clones share the clock, enable and test enable of the original, and
# all of them are sized up to drive their cluster without a buffer.
# Clusters come from recursive bisection across the longer side of each
# group's bounding box, so that every cluster is compact. Cutting at a sorted
# order's fixed count, as before, left some clusters spread across the die,
# and their registers were clocked up to 60 ps after the rest.
proc sink_clusters {sinks size} {
  set count [expr {int(ceil(double([llength $sinks]) / $size))}]
  if {$count <= 1} {
    return [list $sinks]
  }
  set xs [lmap entry $sinks {lindex $entry 1}]
  set ys [lmap entry $sinks {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  # The first part takes a share of the sinks in proportion to its clusters.
  set first_count [expr {$count / 2}]
  set split [expr {int(round(double([llength $sorted]) * $first_count / $count))}]
  return [concat [sink_clusters [lrange $sorted 0 [expr {$split - 1}]] $size] \
    [sink_clusters [lrange $sorted $split end] $size]]
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_MASTER)]
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL" || [llength [$gated_net getBTerms]] > 0} {
    continue
  }
  set sinks {}
  foreach sink [$gated_net getITerms] {
    if {[$sink getInst] ne $gate} {
      lappend sinks [list $sink {*}[[$sink getInst] getLocation]]
    }
  }
  set clusters [sink_clusters $sinks $::env(CTS_GATE_CLUSTER)]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set clone $gate
      set clone_net $gated_net
      $gate swapMaster $gate_master
    } else {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_leaf$index"]
      set clone_net [odb::dbNet_create $block "[$gated_net getName]_leaf$index"]
      $clone_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$clone findITerm GCLK] connect $clone_net
      foreach entry $cluster {
        set sink [lindex $entry 0]
        $sink disconnect
        $sink connect $clone_net
      }
      incr clones
    }
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      incr sum_x [lindex $entry 1]
      incr sum_y [lindex $entry 2]
    }
    $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
puts "added $clones clock gate clones"

global_connect
detailed_placement
foreach mux {u_core_clock_mux u_tx_clock_mux u_ring_clock_mux} {
  foreach cell [list $mux.mux $mux.select_inverter ${mux}_trunk] {
    [$block findInst $cell] setPlacementStatus FIRM
  }
}

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the registers that they talk to. Their clock pins are taken
# off the tree here and hung on the register tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(MACRO_NAME)} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "took [llength $sram_pins] SRAM clock pins off the tree"

# Tree
# Only the three root nets are named, so the builder leaves the gated nets
# alone and each gate drives its cluster directly.
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets $root_nets -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets

# SRAM clock pins on the register tree
# Each macro gets its own buffer beside its pins, driven from the net above
# the leaf buffer of the nearest free-running buffer manager flop, so it
# sees as many stages as the registers that it talks to.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A free-running flop reaches the core root mux through buffers only.
proc free_running {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    if {[string match u_core_clock_mux.* [$driver getName]]} {
      return 1
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaf_flops {}
foreach inst [$block getInsts] {
  if {![string match u_buffer_manager.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set leaf [driver_of $clock_net]
  if {$leaf ne "" && [string match BUF* [[$leaf getMaster] getName]] && [free_running $clock_net]} {
    lappend leaf_flops [list $inst $leaf]
  }
}

set macro_count 0
foreach {iterm net_name} [join $sram_pins] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "rclk"} {
    continue
  }
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach pair $leaf_flops {
    lassign [[lindex $pair 0] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best [lindex $pair 1]
      set best_distance $distance
    }
  }
  set parent_net [[$best findITerm A] getNet]
  set name "sram_clock_buffer_$macro_count"
  set buffer [odb::dbInst_create $block [$best getMaster] $name]
  set sram_net [odb::dbNet_create $block "${name}_net"]
  $sram_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm rclk] connect $sram_net
  [$inst findITerm wclk] connect $sram_net
  # The buffer stands just outside the halo on the pin edge.
  set macro_box [$inst getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {int($pin_x) - 4000}]
  } else {
    set buffer_x [expr {int($pin_x) + 3000}]
  }
  $buffer setLocation $buffer_x [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: clocked from [$parent_net getName] through $name"
  incr macro_count
}

# Leaf balance of core_clk
# The tree builder balances the gates' clock pins with the registers, so a
# gated register comes one gate delay (35 to 55 ps) after a free-running one,
# and a few registers hang straight on a branch buffer, a leaf delay ahead of
# the rest. Both are evened out on the arrivals at SS with placement
# estimates: a register pin on a net that also drives tree cells gets a leaf
# buffer of its own, and a gate whose registers arrive more than
# GATE_LATE_PS after the free-running median is moved up one level, to the
# net that feeds its leaf buffer.
proc clock_driver {iterm_net} {
  foreach iterm [$iterm_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc is_tree_cell {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match ICG* $name]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUFFERS) 1]]
set core_pins [all_registers -clock core_clk -clock_pins]

# Register pins on branch nets
set branch_sinks [dict create]
foreach pin $core_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [clock_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [is_tree_cell [$load getInst]]} {
      dict lappend branch_sinks [$net getName] $iterm
      break
    }
  }
}
set leaf_count 0
dict for {net_name iterms} $branch_sinks {
  set net [$block findNet $net_name]
  set buffer [odb::dbInst_create $block $leaf_master "clock_leaf_balance_$leaf_count"]
  set leaf_net [odb::dbNet_create $block "clock_leaf_balance_${leaf_count}_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  puts "$net_name: [llength $iterms] register clock pins behind clock_leaf_balance_$leaf_count"
  incr leaf_count
}

# Late gates
set free_arrivals {}
set gate_worst [dict create]
foreach pin $core_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set driver [clock_driver [$iterm getNet]]
  if {$driver eq ""} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set master [[$driver getMaster] getName]
  if {[string match BUF* $master]} {
    lappend free_arrivals $arrival
  } elseif {$master eq $::env(CTS_GATE_MASTER)} {
    set name [$driver getName]
    if {![dict exists $gate_worst $name] || $arrival > [dict get $gate_worst $name]} {
      dict set gate_worst $name $arrival
    }
  }
}
set free_arrivals [lsort -real $free_arrivals]
set median [lindex $free_arrivals [expr {[llength $free_arrivals] / 2}]]
set moved 0
set parents_used [dict create]
# Latest first, so that a shared parent goes to the gate that needs it most.
set gate_order [lsort -real -decreasing -stride 2 -index 1 $gate_worst]
foreach {name worst} $gate_order {
  if {$worst <= $median + $::env(GATE_LATE_PS)} {
    continue
  }
  set gate [$block findInst $name]
  set leaf [clock_driver [[$gate findITerm CLK] getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  set parent_net [[$leaf findITerm A] getNet]
  # One gate a parent net, or the added load delays the parent's other
  # branches in turn.
  if {[dict exists $parents_used [$parent_net getName]]} {
    continue
  }
  dict set parents_used [$parent_net getName] 1
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $parent_net
  incr moved
}
puts [format "leaf balance: %d leaf buffers added, %d of %d gates moved up (free-running median %.1f ps)" \
  $leaf_count $moved [dict size $gate_worst] $median]

global_connect
detailed_placement
check_placement -verbose
write_db $build/5_1_cts.odb

# Tree figures with propagated clocks
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/5_1_cts_skew.rpt
report_clock_latency -include_internal_latency > $build/5_1_cts_latency.rpt
