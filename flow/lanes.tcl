# Lane launch columns and forwarded clock output stages
set ::clock_tree_built 1
set input_db $::env(BUILD_DIR)/5_1_cts.odb
source $::env(FLOW_DIR)/setup.tcl
set build $::env(BUILD_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lanes 8

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "lanes: [$net getName] has no driver"
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Output stage of one lane port
# Every port must be driven from a lane flop's QN through one inverter and
# any number of buffers. The buffers are taken out and one port buffer of
# the common size is put in their place.
proc output_stage {port_name buffer_master} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $port_name] getNet]
  set buffers {}
  set net $port_net
  while {1} {
    set driver [[driver_of $net] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
    if {[llength [loads_of $net]] != 1} {
      error "lanes: [$net getName] before $port_name has more than one load"
    }
  }
  if {![string match INV* [[$driver getMaster] getName]]} {
    error "lanes: $port_name is driven through [$driver getName], not one inverter"
  }
  set inverter $driver

  # Buffers that repair put between the flop and its inverter go too.
  set inner_buffers {}
  set flop [[driver_of [[$inverter findITerm A] getNet]] getInst]
  while {[string match BUF* [[$flop getMaster] getName]]} {
    lappend inner_buffers $flop
    set flop [[driver_of [[$flop findITerm A] getNet]] getInst]
  }
  if {![string match SDFH* [[$flop getMaster] getName]] || ![string match u_lane_launch.* [$flop getName]]} {
    error "lanes: $port_name is not launched from a u_lane_launch flop but [$flop getName]"
  }

  # Scan tap
  # Everything but the inverter (the next chain flop's SI, a buffer that
  # repair put in front of it, or a scan_out port) moves behind a small
  # buffer beside the flop, so every launch flop drives the same load
  # whatever the chain order. The tap takes the lane row west of its flop.
  set qn_net [[$flop findITerm QN] getNet]
  set side_nets [list $qn_net]
  foreach buffer $inner_buffers {
    lappend side_nets [[$buffer findITerm Y] getNet]
  }
  set scan_loads {}
  set scan_ports {}
  set tap ""
  foreach net $side_nets {
    foreach load [loads_of $net] {
      if {[$load getInst] eq $inverter || [lsearch -exact $inner_buffers [$load getInst]] >= 0} {
        continue
      }
      lappend scan_loads $load
    }
    lappend scan_ports {*}[$net getBTerms]
  }
  foreach load $scan_loads {
    $load disconnect
  }
  foreach port $scan_ports {
    $port disconnect
  }
  [$inverter findITerm A] disconnect
  foreach buffer $inner_buffers {
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  [$inverter findITerm A] connect $qn_net
  if {[llength $scan_loads] + [llength $scan_ports] > 0} {
    set flop_name [string map {[ _ ] "" \\ ""} [$flop getName]]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(LANE_SCAN_TAP)] ${flop_name}_scan_tap]
    set tap_net [odb::dbNet_create $block ${flop_name}_scan]
    [$tap findITerm A] connect $qn_net
    [$tap findITerm Y] connect $tap_net
    foreach load $scan_loads {
      $load connect $tap_net
    }
    foreach port $scan_ports {
      $port connect $tap_net
    }
    # The stitch named the chain's last link after its scan_out port, which
    # now hangs on the tap.
    if {[$block findBTerm [$qn_net getName]] ne "NULL"} {
      $qn_net rename ${flop_name}_qn
    }
  } else {
    set tap ""
  }

  foreach buffer $buffers {
    set output_net [[$buffer findITerm Y] getNet]
    [$buffer findITerm Y] disconnect
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    if {$output_net ne $port_net} {
      odb::dbNet_destroy $output_net
    }
  }
  set inverter_net [[$inverter findITerm Y] getNet]
  [$inverter findITerm Y] disconnect
  if {$inverter_net ne $port_net} {
    odb::dbNet_destroy $inverter_net
  }
  set name [string map {[ _ ] ""} $port_name]
  set inner_net [odb::dbNet_create $block ${name}_launch]
  set port_buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  [$inverter findITerm Y] connect $inner_net
  [$port_buffer findITerm A] connect $inner_net
  [$port_buffer findITerm Y] connect $port_net
  return [list $flop $inverter $port_buffer $tap]
}

# Lane ports
# Data and control bits in pin order, with the forwarded clock.
proc lane_ports {lane} {
  set ports {}
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend ports "tx_data\[[expr {32 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 4} {incr bit} {
    lappend ports "tx_ctl\[[expr {4 * $lane + $bit}]\]"
  }
  return $ports
}

proc pin_y {port_name} {
  set box [[[ord::get_db_block] findBTerm $port_name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Rows at the east edge
# Each lane cell goes into the row nearest its pin, flush against the tap
# cell that ends the row. A row whose end is taken by a fixed cell is
# skipped.
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set tap_width [[$db findMaster $::env(TAP_CELL)] getWidth]
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows_by_y [$box yMin] $row
}
set core_east [[$block getCoreArea] xMax]
set edge_band [expr {8 * $dbu}]
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > $core_east - $edge_band && [$inst getPlacementStatus] in {FIRM LOCKED FIXED} \
      && ![string match PHY_EDGE_ROW_* [$inst getName]]} {
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc row_free {y x_low x_high} {
  global fixed
  foreach box $fixed {
    lassign $box xmin ymin xmax ymax
    if {$ymin <= $y && $y < $ymax && $xmin < $x_high && $x_low < $xmax} {
      return 0
    }
  }
  return 1
}

# Place cells east to west in the free row nearest y, ending at the tap cell.
proc place_row {y cells} {
  global rows_by_y row_height tap_width
  set width 0
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }
  set start [lindex [lsort -integer [dict keys $rows_by_y]] 0]
  set base [expr {$start + int(round(double($y - $start - $row_height / 2) / $row_height)) * $row_height}]
  for {set step 0} {$step < 40} {incr step} {
    foreach row_y [list [expr {$base + $step * $row_height}] [expr {$base - $step * $row_height}]] {
      if {![dict exists $rows_by_y $row_y]} {
        continue
      }
      set row [dict get $rows_by_y $row_y]
      set east [expr {[[$row getBBox] xMax] - $tap_width}]
      if {![row_free $row_y [expr {$east - $width}] $east]} {
        continue
      }
      set x $east
      foreach cell $cells {
        set x [expr {$x - [[$cell getMaster] getWidth]}]
        $cell setOrient [$row getOrient]
        $cell setLocation $x $row_y
        $cell setPlacementStatus FIRM
      }
      lappend ::fixed [list $x $row_y $east [expr {$row_y + $row_height}]]
      return [list $x $row_y]
    }
  }
  error "lanes: no free row near [expr {double($y) / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
}

# The leaf buffer takes the free spot west of the column nearest y.
proc place_leaf {y x_low x_high} {
  global rows_by_y row_height fixed
  for {set step 0} {$step < 40} {incr step} {
    foreach row_y [list [expr {$y + $step * $row_height}] [expr {$y - $step * $row_height}]] {
      if {![dict exists $rows_by_y $row_y]} {
        continue
      }
      set clear 1
      foreach box $fixed {
        lassign $box xmin ymin xmax ymax
        if {$ymin <= $row_y && $row_y < $ymax && $xmin < $x_high && $x_low < $xmax} {
          set clear 0
        }
      }
      if {$clear} {
        lappend fixed [list $x_low $row_y $x_high [expr {$row_y + $row_height}]]
        return $row_y
      }
    }
  }
  error "lanes: no free spot for a leaf buffer"
}

# Lane columns
# Each lane gets its own leaf buffer, hung on the tx tree net that fed the
# leaf of most of its flops, so the launch flops keep their depth in the
# tree. The leaf clocks the lane's 36 launch flops and its forwarded-clock
# gate and nothing else, which puts data and clock behind one common buffer.
set leaf_master [$db findMaster [lindex $::env(CTS_BUFFERS) end]]
set port_buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set old_leaves [dict create]
set lane_cells {}
set lane_nets {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set stages {}
  foreach port [lane_ports $lane] {
    lappend stages $port [output_stage $port $port_buffer_master]
  }
  set gate [$block findInst "u_lane_launch.lane_clock\\\[$lane\\\].forward_gate.gate"]
  if {$gate eq "NULL"} {
    error "lanes: no forwarded-clock gate for lane $lane"
  }

  # Parent net of the lane leaf
  set parents [dict create]
  foreach {port stage} $stages {
    set flop [lindex $stage 0]
    set leaf [[driver_of [[$flop findITerm CLK] getNet]] getInst]
    dict set old_leaves [$leaf getName] $leaf
    dict incr parents [[[$leaf findITerm A] getNet] getName]
  }
  set gate_leaf [[driver_of [[$gate findITerm CLK] getNet]] getInst]
  dict set old_leaves [$gate_leaf getName] $gate_leaf
  set parent_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $parents] 0]
  set parent_net [$block findNet $parent_name]

  set leaf [odb::dbInst_create $block $leaf_master lane_clock_leaf_$lane]
  set leaf_net [odb::dbNet_create $block lane_clock_$lane]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $parent_net
  [$leaf findITerm Y] connect $leaf_net
  foreach {port stage} $stages {
    set clock_pin [[lindex $stage 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $leaf_net

  # Forwarded clock output stage
  # The gate drives the pin through the same buffer as the data bits. Its
  # CLK to GCLK is about 50 ps (SS) and 27 ps (FF) faster than CLK to QN
  # and the inverter of a data bit, measured one corner at a time, so three
  # BUFx2 between gate and buffer put the clock edge in the middle of the
  # data at both corners.
  set fwd_port "fwd_clk\[$lane\]"
  set fwd_net [[$block findBTerm $fwd_port] getNet]
  set fwd_buffer [odb::dbInst_create $block $port_buffer_master fwd_clk${lane}_buffer]
  set net [odb::dbNet_create $block fwd_clk${lane}_gated]
  [$gate findITerm GCLK] disconnect
  [$gate findITerm GCLK] connect $net
  set clock_cells [list $gate]
  set clock_nets [list $net]
  for {set stage 0} {$stage < 3} {incr stage} {
    set delay [odb::dbInst_create $block $delay_master fwd_clk${lane}_delay$stage]
    set next [odb::dbNet_create $block fwd_clk${lane}_delayed$stage]
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $next
    set net $next
    set clock_cells [linsert $clock_cells 0 $delay]
    lappend clock_nets $net
  }
  foreach clock_net $clock_nets {
    $clock_net setSigType CLOCK
  }
  [$fwd_buffer findITerm A] connect $net
  [$fwd_buffer findITerm Y] connect $fwd_net
  set clock_cells [linsert $clock_cells 0 $fwd_buffer]

  # Placement
  # Bits take rows in pin order, the clock stage the row at its pin, and
  # the leaf buffer sits west of the column at its middle.
  place_row [pin_y $fwd_port] $clock_cells
  set low ""
  set high ""
  set column_west $core_east
  foreach {port stage} $stages {
    lassign $stage flop inverter port_buffer tap
    # The scan tap sits west of its flop in the same row. Placed at the
    # flop and left to legalization, taps landed up to 7 um away on the
    # fifth run, and the longer QN wire made tx_data[121] the lane's latest
    # bit (+42.3 ps against +27.6 for the lane stage's estimate).
    set row_cells [list $port_buffer $inverter $flop]
    if {$tap ne ""} {
      lappend row_cells $tap
    }
    lassign [place_row [pin_y $port] $row_cells] x y
    set column_west [expr {min($column_west, $x)}]
    if {$low eq "" || $y < $low} {
      set low $y
    }
    if {$high eq "" || $y > $high} {
      set high $y
    }
    lappend lane_cells $flop $inverter $port_buffer
    lappend lane_nets [[$flop findITerm QN] getNet] [[$inverter findITerm Y] getNet] [[$port_buffer findITerm Y] getNet]
  }
  set middle [expr {$low + int(round(double($high - $low) / 2 / $row_height)) * $row_height}]
  set column_x [expr {$column_west - [$leaf_master getWidth]}]
  set row_y [place_leaf $middle $column_x [expr {$column_x + [$leaf_master getWidth]}]]
  $leaf setOrient [[dict get $rows_by_y $row_y] getOrient]
  $leaf setLocation $column_x $row_y
  $leaf setPlacementStatus FIRM
  lappend lane_cells $leaf {*}$clock_cells
  lappend lane_nets $leaf_net {*}$clock_nets $fwd_net
  puts [format "lane %d: leaf lane_clock_leaf_%d on %s, column %.2f to %.2f um" $lane $lane $parent_name \
    [expr {double($low) / $dbu}] [expr {double($high + $row_height) / $dbu}]]
}

# Emptied leaves
# A tree leaf left without sinks is removed with its net.
set removed 0
dict for {name leaf} $old_leaves {
  set net [[$leaf findITerm Y] getNet]
  if {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "removed $removed emptied tree leaves"

global_connect

# Hold the lane stages
# Later repair must neither resize nor buffer these cells and nets, or the
# balance set here is lost. The launch flops themselves stay free, because
# hold repair must be able to buffer their D and SI inputs, and the resizer
# cannot buffer a net into a fixed instance (RSZ-3009).
foreach inst $lane_cells {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $lane_nets {
  $net setDoNotTouch 1
}

# Legalize around the fixed lane cells
detailed_placement
check_placement -verbose
write_db $build/5_2_lanes.odb

# Lane report
# A generated clock's latency mixes corners when several are loaded, so the
# lane check runs on the new database in a session of its own for each
# corner. The wires are placement estimates here, so a miss is reported and
# the flow goes on.
set check_dir $build/5_2_lanes_check
file delete -force $check_dir
catch {exec make -s -f flow/checks.mk lane-skew CHECK_DB=$build/5_2_lanes.odb PARASITICS=placement \
  CHECK_DIR=$check_dir BUILD_DIR=$build THREADS=$::env(THREADS) 2>@1} lane_report
set table ""
if {[file exists $check_dir/lane_skew.rpt]} {
  set handle [open $check_dir/lane_skew.rpt]
  set table [read $handle]
  close $handle
}
if {![string match "*forwarded clock spread:*" $table]} {
  error "lanes: the lane check gave no table\n$lane_report"
}
puts $table
