# Post-route ECO with new cells, sourced by eco.tcl with the routed block, its mode, both corners,
# the extracted wires, and each cell's master and each net's pins before repair loaded. New and
# resized cells are legalized, the nets whose pins changed are routed again, globally and then in
# detail, and the result is extracted and written.

# Buffer the load pins that hold repair leaves short (RSZ-0064), one cell per round. The
# platform bars the hold cells (HB*xp67), so the smallest allowed buffer serves as the delay. A
# pin with less than 25 ps of setup slack at SS is left alone, because the buffer costs about
# that much there. The buffer and net names must be given, since insert_buffer without them
# crashes in 26Q2.
proc mend_hold {} {
  # Estimate the new nets from Steiner trees. With the routed source, insert_buffer legalizes the
  # buffer at once, which stops OpenROAD 26Q2 with a floating-point exception in the placer.
  est::set_parasitics_src placement
  set cell BUFx2_ASAP7_75t_L
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    set endpoints {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      lappend endpoints [get_full_name [$path_end pin]]
    }
    set pins {}
    foreach pin $endpoints {
      set setup_paths [find_timing_paths -path_delay max -to $pin]
      if {[llength $setup_paths] > 0 && [sta::time_sta_ui [[lindex $setup_paths 0] slack]] < 25.0} {
        puts "eco: hold left short at $pin, too little setup slack for a buffer"
        continue
      }
      lappend pins $pin
    }
    if {[llength $pins] == 0} {
      break
    }
    foreach pin $pins {
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name eco_hold -net_name eco_hold_net
      incr added
    }
    puts "eco: round $round buffered [llength $pins] hold endpoints with $cell"
  }
  return $added
}

# Repair on the extracted wires. Every net that repair changes is estimated again, the others
# keep their extracted values.
set_repair_dont_use 1
global_route -start_incremental
set mended 0
if {$eco_mode eq "func"} {
  # Estimate the nets that repair_design buffers from Steiner trees. On a routed block it would
  # build each tree from the routes, which stops with RSZ-0074 on nets whose detailed wires do
  # not map onto the routing grid. Rebuffering in setup repair builds the same trees, so setup
  # is repaired by sizing, threshold and pin swaps alone.
  est::set_parasitics_src placement
  repair_design
  repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_buffering
  repair_timing -hold -hold_margin 5
  incr mended [mend_hold]

  # Repair hold on the scan paths with scan_en free, as after the clock tree
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 5
  incr mended [mend_hold]
  set_case_analysis 0 [get_ports scan_en]
} else {
  repair_timing -hold -hold_margin 5
  incr mended [mend_hold]
}

# Find the new and resized cells
set changed [dict create]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    dict set changed $name 1
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
    incr resized
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
puts "$stage: $added cells added ($mended of them for hold endpoints), $resized resized, $removed removed"

# Legalize the changed cells alone. Every other placed cell is locked, so that detailed placement
# cannot move a routed cell and leave its wires behind.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "$stage: [llength $locked] cells kept in place"

# Remove the wires of every net whose pins changed or moved, then route those nets globally. The
# global router leaves a net with detailed wires as it is, so the wires go first.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
set reroute [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      dict set reroute $name $net
    }
  }
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort -integer $pins]} {
    dict set reroute $name $net
  }
}
set destroyed [destroy_wires [dict values $reroute]]
global_route -end_incremental
puts "$stage: [dict size $reroute] nets to route again, wires removed from $destroyed of them"

# Check that the global router gave every such net guides over its pins
set unguided {}
set uncovered {}
dict for {name net} $reroute {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set boxes {}
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  if {[llength $boxes] == 0} {
    lappend unguided $name
    continue
  }
  foreach iterm [$net getITerms] {
    set pin_box [$iterm getBBox]
    set inside 0
    foreach box $boxes {
      if {[$pin_box xMin] <= [$box xMax] && [$pin_box xMax] >= [$box xMin] && [$pin_box yMin] <= [$box yMax] && [$pin_box yMax] >= [$box yMin]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend uncovered "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unguided] > 0} {
  error "$stage: [llength $unguided] changed nets without route guides, such as [lrange $unguided 0 4]"
}
puts "$stage: every changed net has guides, and [llength $uncovered] of their pins lie outside them"
if {[llength $uncovered] > 0} {
  puts "$stage: pins outside their guides, such as [lrange $uncovered 0 4]"
}

# Record the changes
set handle [open $reports/${stage}_changes.txt w]
puts $handle "cells_added $added"
puts $handle "hold_buffers_inserted $mended"
puts $handle "cells_resized $resized"
puts $handle "cells_removed $removed"
puts $handle "nets_rerouted [dict size $reroute]"
close $handle

# Stop here when asked, to try the repair on a database whose route is not clean
if {[info exists ::env(ECO_SKIP_DETAIL_ROUTE)] && $::env(ECO_SKIP_DETAIL_ROUTE)} {
  report_stage_timing $stage
  puts "$stage: detailed route skipped, the timing above rests on estimates for the changed nets"
  puts "$stage: done in [expr {[clock seconds] - $started}] s, nothing written"
  return
}

# Route the changed nets with the settings of the detailed route stage. The router can stop with
# DRT-1231 on a pin that has no access point, on a net that repair did not touch. The wires of
# the nets that it names are then removed too, and the route is run again.
set_thread_count 14
set attempt 1
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/${stage}_drc.rpt -or_seed 1 -or_k 1 -verbose 1
  } message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set blocked [dict create]
  foreach line [split "$output\n$message" "\n"] {
    if {![string match "*DRT-1231*" $line]} {
      continue
    }
    foreach word [split $line " "] {
      set word [string trim $word "'\"(),;:."]
      foreach name [list $word [string map {\[ \\[ \] \\]} $word]] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set iterm [$block findITerm $name]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
        if {$net ne "NULL"} {
          dict set blocked [$net getName] $net
          break
        }
      }
    }
  }
  set count [destroy_wires [dict values $blocked]]
  if {$count == 0 || $attempt >= 4} {
    error "$stage: detailed route failed: $message"
  }
  puts "$stage: DRT-1231 on [dict size $blocked] nets, wires removed from $count of them, routing again"
  incr attempt
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "$stage: $markers markers left, see $reports/${stage}_drc.rpt"
}
puts "$stage: detailed route clean after $attempt attempt(s)"
set_thread_count 8

# Time the routed result at both corners and write it
read_routed_parasitics $spef
report_stage_timing $stage
write_db $build/8_eco.odb
puts "$stage: wrote 8_eco.odb in [expr {[clock seconds] - $started}] s"
