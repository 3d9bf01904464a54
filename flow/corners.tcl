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
