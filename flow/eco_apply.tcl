# Apply the ECO stage's threshold-voltage swaps to the routed database
#
# flow/eco.tcl lists each swap as "instance old_master new_master" in
# 6_3_eco_swaps.txt. The routed database is read afresh (the ECO session's
# extraction dropped its patch wires), each instance takes its new master in
# place, and the result is written as 6_3_eco.odb. A swap whose instance or
# master is missing, whose old master differs, or whose pins differ stops
# the stage.
set build $::env(BUILD_DIR)
read_db $build/6_2_detail_route.odb
set db [ord::get_db]
set block [ord::get_db_block]

set list [open $build/6_3_eco_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "ECO apply: cannot parse '$line'"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "ECO apply: $name is [[$inst getMaster] getName], not $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "ECO apply: no master $new"
  }
  set old_master [$inst getMaster]
  if {[$old_master getWidth] != [$master getWidth] || [$old_master getHeight] != [$master getHeight]} {
    error "ECO apply: $new differs from $old in size"
  }
  if {![$inst swapMaster $master]} {
    error "ECO apply: swapMaster refused $name to $new"
  }
  incr count
}
close $list
puts "ECO apply: $count cells swapped"
write_db $build/6_3_eco.odb
