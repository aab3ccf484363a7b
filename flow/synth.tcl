# Flat synthesis of dongting_egress at the SS corner
yosys -import

set top dongting_egress
set build $::env(BUILD_DIR)
set libs $::env(SYNTH_LIBS)
set dff_lib $::env(SYNTH_DFF_LIB)
set macro_lib $::env(MACRO_LIB)

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

set liberty {}
foreach lib [concat $libs [list $macro_lib]] {
  lappend liberty -liberty $lib
}

# Cells and macro as black boxes
foreach lib [concat $libs [list $macro_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $top -G TLP_SLOTS=$::env(TLP_SLOTS) \
  --ignore-assertions --compat=vcs {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $top

# Coarse and fine passes without ABC
synth -flatten -top $top -noabc -run :fine
synth -top $top -noabc -run fine:check
chformal -remove
delete t:\$print

# Name every register after the signal it drives, so equivalence can pair
# RTL and netlist registers by name.
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# No adder map: ABC gets the adders as plain logic, which maps faster here
# than the FAx1 and HAxp5 cells. The ABC script leaves out buffering, which
# doubled the cell count, and repair_design buffers after placement instead.
dfflibmap -liberty $dff_lib {*}$dont_use
opt

setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints

# Mapping. ABC's 'map' judges delay with loads, and with no buffering in the
# script its high-fanout nets put the core logic's arrival at 24 ns. No
# target could then be met, so area recovery slowed every cone down to that
# one required time. '&nf' maps to the target with its own delay model;
# on the RTL of cdab1bf this took placement from -82.3 to -25.8 ps at SS
# (runs/place_syn_nf.rst). The ring node's logic, on the slow ring clock, is
# selected by its source file and mapped apart without a target. ABC
# substitutes {D} only in an inline script, so the script file is passed
# inline.
proc abc_script {target} {
  set lines {}
  foreach line [split [string trim [read [open $::env(FLOW_DIR)/abc_delay.script]]] "\n"] {
    set line [string map [list "{D}" $target] [string trim $line]]
    lappend lines [string map {" " ","} [string trim $line]]
  }
  return "+[join $lines {;}]"
}
select -set ring_logic a:src=*ring_node.sv*
abc -script [abc_script "-D $::env(ABC_TARGET_PS)"] {*}$liberty {*}$dont_use \
  -constr $build/abc.constr @ring_logic %n
abc -script [abc_script ""] {*}$liberty {*}$dont_use -constr $build/abc.constr @ring_logic

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)

tee -o $build/1_synth_check.rpt check -mapped
tee -o $build/1_synth_stat.rpt stat {*}$liberty

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Summary
proc count_cells {pattern} {
  set found [string trim [tee -q -s result.string select -list t:$pattern]]
  if {$found eq ""} {
    return 0
  }
  return [llength [split $found "\n"]]
}

set cells [count_cells *_ASAP7_75t_*]
set flops [count_cells DFFHQN*]
set slvt [count_cells *_ASAP7_75t_SL]
set slvt_pct [expr {100.0 * $slvt / $cells}]
set area [lindex [regexp -inline {Chip area for module[^:]*:\s*([0-9.]+)} [read [open $build/1_synth_stat.rpt]]] 1]

set summary [open $build/1_synth_summary.rpt w]
puts $summary "cells      $cells"
puts $summary "flops      $flops"
puts $summary "area_um2   $area"
puts $summary [format "slvt_pct   %.1f" $slvt_pct]
close $summary

if {$slvt_pct > $::env(SLVT_MAX_PCT)} {
  error [format "SLVT is %.1f%% of cells, over %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}
