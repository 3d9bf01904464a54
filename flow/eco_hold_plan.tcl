# Hold buffer plan
# Sourced by eco.tcl after the threshold swaps, with the block, its mode and the extracted wires
# loaded. Buffers are inserted here only to time them. This session has extracted, which drops the
# router's patch wires, so it writes no database: eco_hold.tcl inserts the listed buffers again in
# the order given, on the database that eco_apply.tcl wrote.

# Buffer hold endpoints below the margin. The sign-off run reads the same extraction as this stage
# (+7.3 ps at FF here and in sign-off in route-05, +3.1 ps in both in route-07) and the constraints
# already carry 8 ps of hold uncertainty, so 1 ps covers rounding. Every buffer here costs a full
# reroute of about 90 minutes.
set hold_cell BUFx2_ASAP7_75t_L
set hold_target 1.0
set setup_reserve 25.0
set plan {}
est::set_parasitics_src placement
for {set round 1} {$round <= 4} {incr round} {
  # Take the names first, since the next search frees these paths
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_target -group_path_count 1000 -endpoint_path_count 1] {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  set pins {}
  foreach pin $endpoints {
    if {[get_property [get_pins $pin] is_clock]} {
      continue
    }
    set setup_paths [find_timing_paths -path_delay max -to $pin]
    if {[llength $setup_paths] > 0 && [sta::time_sta_ui [[lindex $setup_paths 0] slack]] < $setup_reserve} {
      puts "$stage: hold left short at $pin, too little setup slack for a buffer"
      continue
    }
    lappend pins $pin
  }
  if {[llength $pins] == 0} {
    break
  }

  # Name the buffers by mode, since both modes' plans go into one database
  foreach pin $pins {
    insert_buffer -load_pins $pin -buffer_cell $hold_cell -buffer_name eco_hold_$eco_mode \
      -net_name eco_hold_${eco_mode}_net
    lappend plan "$pin $hold_cell"
  }
  puts "$stage: hold round $round, [llength $pins] endpoints under $hold_target ps buffered"
}

# Write the plan and the timing that it should give
set handle [open $reports/eco_hold_$eco_mode.txt w]
foreach entry $plan {
  puts $handle $entry
}
close $handle
puts "$stage: [llength $plan] hold buffers planned"
if {[llength $plan] > 0} {
  report_stage_timing ${stage}_planned
}
