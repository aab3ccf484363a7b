# Port figures of the block, read the same way from the flat layout and from its timing model

namespace eval model_figures {
  # Compared ports by interface, each input group with the clock it is timed
  # on. Every output is listed, since the model's clock arcs are kept only
  # where the flat layout has a path. The scan inputs reach nothing in the
  # functional mode and are left out.
  variable input_groups {
    crossbar core_clk {xbar_tvalid[*] xbar_tfirst[*] xbar_tdata[*] xbar_tkeep[*] xbar_tlast[*] xbar_tsrc[*] xbar_tclass[*] xbar_terr[*]}
    credit tx_clk {crd_ph[*] crd_pd[*] crd_nph[*] crd_npd[*] crd_cplh[*] crd_cpld[*] crd_hold}
    ring ring_clk {ring_in_valid ring_in_word[*]}
  }
  variable output_groups {
    crossbar {xbar_tready[*] xbar_np_ready[*]}
    ring {ring_out_valid ring_out_word[*]}
    lane {tx_data[*] tx_ctl[*] fwd_clk[*]}
    scan {scan_out[*]}
  }
}

proc model_figures::ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# The latest arrival at each output for every clock edge and output
# transition, from the edge: what write_timing_model puts in its arcs
proc model_figures::outputs {} {
  variable output_groups
  sta::worst_slack_cmd max
  set rows {}
  foreach {group patterns} $output_groups {
    foreach port [get_ports $patterns] {
      set name [get_name $port]
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      set latest {}
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock mark]
              || [sta::find_clock $clock] eq "NULL"} {
            continue
          }
          set edge [expr {$mark eq "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set key [list $clock $edge $transition]
          if {![dict exists $latest $key] || $time > [dict get $latest $key]} {
            dict set latest $key $time
          }
        }
        $paths finish
      }
      dict for {key time} $latest {
        lappend rows [list output $group $name {*}$key [ps $time]]
      }
    }
  }
  return $rows
}

# Setup and hold at each input against its clock's pin, from the port slack
# with a zero input delay: setup is the period less the setup slack, hold is
# the hold slack negated, as write_timing_model derives its checks.
proc model_figures::inputs {} {
  variable input_groups
  set rows {}
  foreach {group clock patterns} $input_groups {
    set_input_delay 0 -clock $clock [get_ports $patterns]
  }
  sta::worst_slack_cmd max
  foreach {group clock patterns} $input_groups {
    set period [get_property [get_clocks $clock] period]
    foreach port [get_ports $patterns] {
      set name [get_name $port]
      foreach transition {rise fall} {
        set setup [get_property $port slack_max_$transition]
        set hold [get_property $port slack_min_$transition]
        foreach {check value} [list setup $setup hold $hold] {
          if {![string is double -strict $value] || abs($value) > 1e6} {
            error "model figures: $check slack of $name ($transition) is '$value'"
          }
        }
        lappend rows [list setup $group $name $clock rise $transition [format %.3f [expr {$period - $setup}]]]
        lappend rows [list hold $group $name $clock rise $transition [format %.3f [expr {-$hold}]]]
      }
    }
  }
  return $rows
}

proc model_figures::clocks {} {
  set rows {}
  foreach clock [all_clocks] {
    lappend rows [list clock [get_name $clock] [get_property $clock period]]
  }
  return $rows
}
