# Floorplan sized from the synthesized netlist
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Areas from the netlist
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFFHQN* [$master getName]]} {
      incr flops
    }
  }
}
set scan_area [expr {$flops * $::env(SCAN_AREA_PER_FLOP)}]

# Site and tap geometry
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]

# Core and die
# The die is 1.5 times as tall as it is wide. With a margin m on every side,
# a die of width w has a core of (w - 2m)(1.5w - 2m), which we solve for the
# core area. Taps depend on the rows, so the size is solved three times.
set margin $::env(CORE_MARGIN)
set aspect $::env(ASPECT_RATIO)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set taps 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $scan_area + $taps * $tap_area + $macro_area) / $utilization}]
  set a $aspect
  set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set core_width [expr {round(($die_width - 2.0 * $margin) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2.0 * $margin}]
  set die_height [expr {round($aspect * $die_width * 1000.0) / 1000.0}]
  set rows [expr {int(($die_height - 2.0 * $margin) / $row_height)}]
  set core_height [expr {$rows * $row_height}]
  # Endcaps at both row ends, and a checkerboard of taps at the tap distance
  set taps [expr {$rows * (2 + ceil($core_width / (2.0 * $::env(TAP_DISTANCE))))}]
}
set core_area [expr {$core_width * $core_height}]

puts [format "cells %.1f um2, %d flops, scan swap %.1f um2, taps %.1f um2, macros %.1f um2" \
  $cell_area $flops $scan_area [expr {$taps * $tap_area}] $macro_area]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, %d rows, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $rows \
  [expr {100.0 * ($cell_area + $scan_area + $taps * $tap_area + $macro_area) / $core_area}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(BUILD_DIR)/2_1_floorplan.odb
