# Post-route hold buffers
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set reports $build/reports
set started [clock seconds]

# Read the plans of both modes. Each mode's plan was made on a database without the other's
# buffers, so both often name the same pin: a pin gets as many buffers as the mode that asked for
# the most.
set counts [dict create]
set order {}
foreach mode {func shift} {
  set handle [open $reports/eco_hold_$mode.txt]
  set mode_counts [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }

    # Split on blanks, since list parsing would drop the backslashes of escaped names
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2} {
      error "eco_hold: unparsed line in eco_hold_$mode.txt: $line"
    }
    lassign $fields pin cell
    dict incr mode_counts "$pin $cell"
  }
  close $handle
  dict for {key count} $mode_counts {
    if {![dict exists $counts $key]} {
      dict set counts $key 0
      lappend order $key
    }
    if {$count > [dict get $counts $key]} {
      dict set counts $key $count
    }
  }
}
set plan {}
foreach key $order {
  for {set i 0} {$i < [dict get $counts $key]} {incr i} {
    lappend plan $key
  }
}

# Read the drivers that the first pass resized for slew
set resizes {}
set handle [open $reports/eco_resize.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 3} {
    error "eco_hold: unparsed line in eco_resize.txt: $line"
  }
  lappend resizes $fields
}
close $handle
puts "eco_hold: [llength $plan] hold buffers on [llength $order] pins and [llength $resizes] resized drivers to make"
if {[llength $plan] == 0 && [llength $resizes] == 0} {
  puts "eco_hold: nothing to make, 8_eco.odb kept as eco_apply.tcl wrote it"
  exit 0
}

# Load the database that eco_apply.tcl wrote. No session that writes it may extract.
read_db $build/8_eco.odb
set block [ord::get_db_block]
read_corner_libraries
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-$max_signal_layer 0.3

# Record each cell's master and each net's pins
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  dict set net_pins [$net getName] [lsort -integer $pins]
}

# Resize the slew drivers and insert the buffers in the order planned
global_route -start_incremental
set changed {}
foreach entry $resizes {
  lassign $entry name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_hold: no cell $name"
  }
  if {[[$inst getMaster] getName] ne $from} {
    error "eco_hold: $name is [[$inst getMaster] getName], not $from"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
  dict set masters $name $to
  lappend changed $inst
}
foreach entry $plan {
  lassign $entry pin cell
  set load [get_pins -quiet $pin]
  if {[llength $load] != 1} {
    error "eco_hold: no pin $pin"
  }
  insert_buffer -load_pins $load -buffer_cell $cell -buffer_name eco_hold -net_name eco_hold_net
}
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] != [llength $plan]} {
  error "eco_hold: [llength $plan] buffers planned, [llength $added] cells added"
}
puts "eco_hold: [llength $added] hold buffers inserted, [llength $changed] drivers resized"

# Legalize the new and resized cells alone. Every other placed cell is locked, so that no routed
# cell moves away from its wires. A new buffer keeps one site free on each side, so that it never
# abuts a cell whose pin access was found without it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $added] > 0} {
  set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1
}
join_fences
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    error "eco_hold: $name changed master"
  }
}

# Route the changed nets globally: every net whose pins changed or moved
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
  }
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort -integer $pins]} {
    dict set reroute $name $net
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set reroute [$net getName] $net
    }
  }
}
destroy_wires [dict values $reroute]
global_route -end_incremental
puts "eco_hold: [dict size $reroute] nets routed again globally"

# Every routed net must have guides now, the new ones included
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[llength [$net getGuides]] == 0} {
    puts "eco_hold: net [$net getName] has no guide"
    incr unguided
  }
}
if {$unguided > 0} {
  error "eco_hold: $unguided nets without guides"
}

# Route every net again in detail from its guides. Keeping the other nets' wires was tried on
# route-04's database: the first two iterations each swept the whole die (15 minutes each) and the
# third stopped with DRT-1231 on a scan-enable pin of a net that the ECO had not touched. From the
# guides alone, the route is the one that the detailed-route stage makes, which converged on
# route-03 and route-04, and the untouched nets follow the same guides.
set all_wires [destroy_wires [$block getNets]]
puts "eco_hold: wires removed from $all_wires nets, routing all of them from their guides"
if {[info exists ::env(ECO_HOLD_DRY)] && $::env(ECO_HOLD_DRY)} {
  puts "eco_hold: dry run, stopped before the detailed route"
  exit 0
}
set_thread_count 14
detailed_route -output_drc $reports/eco_hold_drc.rpt -or_seed 1 -or_k 1 -verbose 1
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "eco_hold: $markers markers left, see $reports/eco_hold_drc.rpt"
}

# Record the changes and write the database
set handle [open $reports/eco_hold_changes.txt w]
puts $handle "hold_buffers_added [llength $added]"
puts $handle "hold_pins [llength $order]"
puts $handle "drivers_resized [llength $changed]"
puts $handle "nets_changed [dict size $reroute]"
puts $handle "nets_routed_again $all_wires"
close $handle
write_db $build/8_eco.odb
puts "eco_hold: detailed route clean, 8_eco.odb written in [expr {[clock seconds] - $started}] s"
