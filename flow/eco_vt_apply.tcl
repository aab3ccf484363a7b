# Threshold-voltage swaps on the routed database (stage 6_4_vt), second
# session: the swaps that flow/eco_vt.tcl chose (6_4_vt_swaps.txt, lines
# "instance old_master new_master") applied to 6_3_wires.odb read afresh.
# A line whose instance is missing, whose master is not the old one, or
# whose new master is not a Vt flavour of it stops the session. Wires are
# not touched.
set build $::env(BUILD_DIR)
read_db $build/6_3_wires.odb
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set in [open $build/6_4_vt_swaps.txt r]
while {[gets $in line] >= 0} {
  if {[llength $line] != 3} {
    error "VT apply: line not understood: $line"
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "VT apply: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $old} {
    error "VT apply: $name is [[$inst getMaster] getName], not $old"
  }
  if {[regsub {_(R|L|SL)$} $old {}] ne [regsub {_(R|L|SL)$} $new {}]} {
    error "VT apply: $new is not a Vt flavour of $old"
  }
  set master [$db findMaster $new]
  if {$master eq "NULL"} {
    error "VT apply: no master $new"
  }
  $inst swapMaster $master
  incr count
}
close $in
puts "VT apply: $count cells take the flavour of 6_4_vt_swaps.txt"
write_db $build/6_4_vt.odb
