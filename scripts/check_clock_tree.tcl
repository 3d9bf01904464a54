# Clock tree check
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

set database build/flow/9_final.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
set corner SS
if {[info exists ::env(CHECK_CORNER)]} {
  set corner $::env(CHECK_CORNER)
}
set max_leaf_sinks 24
set max_local_skew_ps 30.0
set paths_judged 2000
puts "check_clock_tree: $database at $corner"

# Load one corner, since several corners in one session mix their clock latencies
read_db $database
set block [ord::get_db_block]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs L $corner] [cell_libs SL $corner] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_constraints func
set spef ""
if {[info exists ::env(CHECK_SPEF)]} {
  set spef $::env(CHECK_SPEF)
  if {![file exists $spef]} {
    error "check_clock_tree: no SPEF $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Measure without the OCV derates and the clock uncertainty, which the stage budget counts apart from
# skew and which OpenSTA's clock skew would otherwise include
unset_timing_derate
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set failed 0

# Count the sinks of every clock net
set worst_sinks 0
set worst_net ""
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr sinks
    }
  }
  if {$sinks > $worst_sinks} {
    set worst_sinks $sinks
    set worst_net [$net getName]
  }
}
if {$clock_nets == 0} {
  error "check_clock_tree: no clock net in $database"
}
puts "check_clock_tree: $clock_nets clock nets, at most $worst_sinks sinks ($worst_net), limit $max_leaf_sinks"
if {$worst_sinks > $max_leaf_sinks} {
  puts "check_clock_tree: FAIL: $worst_net drives $worst_sinks sinks, more than a leaf of the tree may"
  set failed 1
}

# Report the insertion delay of each clock
foreach clock {clk ring_clk} {
  set file [file join $build reports clock_latency_$clock.txt]
  report_clock_latency -clock $clock -digits 1 > $file
  set handle [open $file]
  set report [read $handle]
  close $handle
  if {![regexp {\n\s*([0-9.]+)\s+([0-9.]+) latency\n\s+([0-9.]+) skew} $report -> earliest latest spread]} {
    error "check_clock_tree: unparsed latency report for $clock:\n$report"
  }
  puts "check_clock_tree: $clock insertion delay $earliest to $latest ps, spread $spread ps"
}

# Judge the skew that each of the worst setup paths between registers sees. Clock-gate enables
# are left out, because the gates sit higher in the tree than the registers on purpose.
foreach clock {clk ring_clk} {
  set judged 0
  set worst_skew -1e9
  set worst_path ""
  foreach path_end [find_timing_paths -path_delay max -from [get_clocks $clock] -to [get_clocks $clock] \
      -group_path_count $paths_judged -endpoint_path_count 1 -sort_by_slack] {
    if {![$path_end is_check]} {
      continue
    }
    set endpoint [$path_end pin]
    if {[string match ICG* [get_property [get_cells -of_objects $endpoint] ref_name]]} {
      continue
    }
    set skew [sta::time_sta_ui [$path_end clk_skew]]
    incr judged
    if {$skew > $worst_skew} {
      set worst_skew $skew
      set worst_path "[get_full_name $endpoint], slack [format %.1f [sta::time_sta_ui [$path_end slack]]] ps"
    }
  }
  if {$judged == 0} {
    error "check_clock_tree: no setup path between registers on $clock found"
  }
  puts [format "check_clock_tree: %s worst local skew %.1f ps over the %d worst setup paths, at %s" \
    $clock $worst_skew $judged $worst_path]

  # The skew budget belongs to the core clock's stages; ring_clk is reported only
  if {$clock eq "clk" && $worst_skew > $max_local_skew_ps} {
    puts "check_clock_tree: FAIL: clk local skew over the $max_local_skew_ps ps budget"
    set failed 1
  }
}

if {$failed} {
  puts "check_clock_tree: FAIL"
  exit 1
}
puts "check_clock_tree: PASS"
