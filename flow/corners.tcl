# Two-corner timing for the stages from the clock tree on

# Read the slow and fast corners together, for repair that must hold at both. The SRAMs have
# only a typical view, which serves both corners.
proc read_corner_libraries {} {
  global macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat [cell_libs L SS] [cell_libs SL SS] $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat [cell_libs L FF] [cell_libs SL FF] $macro_libs] {
    read_liberty -corner fast $lib
  }
}

# Estimate clock wires on M5 rather than the platform's averaged clock value, which is more than
# twice M5's resistance and overstates the tree's insertion delay
proc set_tree_parasitics {} {
  set_wire_parasitics
  set_wire_rc -clock -layer M5
}

# Report setup and hold at each corner, with the clock skew and latency
proc report_stage_timing {stage} {
  global build
  set reports $build/reports
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 -scenes slow > $reports/${stage}_setup_paths.txt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 -scenes fast > $reports/${stage}_hold_paths.txt
  set handle [open $reports/${stage}_slack.txt w]
  foreach corner {slow fast} {
    puts $handle [format "%s setup_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]]]
    puts $handle [format "%s hold_wns_ps %.1f" $corner [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  puts $handle [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $handle [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  close $handle
  report_clock_skew > $reports/${stage}_skew.txt
  report_clock_min_period >> $reports/${stage}_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
  report_clock_pin_slew $reports/${stage}_clock_slew.txt
  puts "$stage: [string map {\n {, }} [string trim [read [open $reports/${stage}_slack.txt]]]]"
}

# List the slowest register clock-pin transitions (the worst corner, the slow one), with how many pass 60 ps
# (the TT limit of sign-off), so that the tree's leaves can be judged before routing
proc report_clock_pin_slew {file} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > 60.0} {
      incr over
    }
  }
  set handle [open $file w]
  puts $handle "clock pins [llength $slews], over 60 ps at the slow corner $over"
  foreach entry [lrange $slews 0 19] {
    puts $handle [format "%.1f %s" {*}$entry]
  }
  close $handle
}

# Flow-only hold margins on the two kinds of path that lost more hold between the clock-tree
# estimate and the extracted, routed block than the stage margins cover (route-03):
# - func: registers that capture an input port. Their budgets count from the mean clock arrival,
#   and routing moved it: ring_in_data[1] into u_control.access_write_data[1] was +10.0 ps at FF
#   after global route and -3.3 ps in sign-off.
# - shift: paths between ring_clk and clk, which shift times together although the two trees are
#   built apart. The routed clk tree grew about 30 ps more than ring_clk's: the acknowledge
#   synchronizer was +12.0 ps at FF after the tree and -17.6 ps extracted.
# Each raises the hold uncertainty that repair sees on those paths alone (a register clock pin's
# uncertainty, or an inter-clock one), so it is tighter than the sign-off constraints, never looser.
# The sign-off SDC is not changed.
set port_hold_margin 12.0
set crossing_hold_margin 35.0
set sdc_hold_uncertainty 8.0

proc port_capture_clock_pins {} {
  set ports [get_ports {dma_t* act_t* out_tready ring_in_*}]
  set pins {}
  set path_ends [find_timing_paths -from $ports -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $path_ends {
    set inst [[$path_end pin] instance]
    if {$inst eq "NULL"} {
      continue
    }
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return [lsort -unique $pins]
}

proc set_flow_hold_margins {mode} {
  global port_hold_margin crossing_hold_margin sdc_hold_uncertainty
  if {$mode eq "func"} {
    set pins [port_capture_clock_pins]
    if {[llength $pins] == 0} {
      error "flow hold margins: no register captures an input port"
    }
    set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $port_hold_margin}] $pins
    set ::flow_margin_pins $pins
    puts "flow hold margins: +$port_hold_margin ps on [llength $pins] registers that capture input ports"
  } elseif {$mode eq "shift"} {
    set value [expr {$sdc_hold_uncertainty + $crossing_hold_margin}]
    set_clock_uncertainty -hold $value -from [get_clocks ring_clk] -to [get_clocks clk]
    set_clock_uncertainty -hold $value -from [get_clocks clk] -to [get_clocks ring_clk]
    puts "flow hold margins: +$crossing_hold_margin ps between ring_clk and clk"
  } else {
    error "flow hold margins: unknown mode $mode"
  }
}

# Take the margins off again, so that each stage reports its slack against the sign-off constraints
proc unset_flow_hold_margins {mode} {
  if {$mode eq "func"} {
    unset_clock_uncertainty -hold $::flow_margin_pins
  } else {
    unset_clock_uncertainty -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    unset_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks ring_clk]
  }
  puts "flow hold margins: $mode margins removed"
}
