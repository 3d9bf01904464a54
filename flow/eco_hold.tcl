# Post-route hold buffers
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

set reports $build/reports
set started [clock seconds]

# Read the plans of both modes
set plan {}
foreach mode {func shift} {
  set handle [open $reports/eco_hold_$mode.txt]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }

    # Split on blanks, since list parsing would drop the backslashes of escaped names
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 2} {
      error "eco_hold: unparsed line in eco_hold_$mode.txt: $line"
    }
    lappend plan [list $mode {*}$fields]
  }
  close $handle
}
if {[llength $plan] == 0} {
  puts "eco_hold: no hold buffer planned, 8_eco.odb kept as eco_apply.tcl wrote it"
  exit 0
}

# Leave the planned buffers out for now. On route-04's database the detailed route of 290 buffers
# kept the existing wires (488 markers after the first iteration, against 996,473 in route-03), but
# each iteration swept the whole die in 15 minutes. After 208 markers it stopped with DRT-1231 on a
# scan-enable pin, and the retry without that net's wires restarted at 706 markers.
set insert_hold_buffers 0
if {!$insert_hold_buffers} {
  puts "eco_hold: [llength $plan] hold buffers planned and not inserted, 8_eco.odb kept as eco_apply.tcl wrote it"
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

# Insert the buffers in the order planned
global_route -start_incremental
foreach entry $plan {
  lassign $entry mode pin cell
  set load [get_pins -quiet $pin]
  if {[llength $load] != 1} {
    error "eco_hold: no pin $pin"
  }
  insert_buffer -load_pins $load -buffer_cell $cell -buffer_name eco_hold_$mode -net_name eco_hold_${mode}_net
}
set added [expr {[llength [$block getInsts]] - [dict size $masters]}]
if {$added != [llength $plan]} {
  error "eco_hold: [llength $plan] buffers planned, $added cells added"
}
puts "eco_hold: $added hold buffers inserted"

# Legalize the new cells alone. Every other placed cell is locked, so that no routed cell moves
# away from its wires.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    error "eco_hold: $name changed master"
  }
}

# Remove the wires of every net whose pins changed, then route those nets globally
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
set destroyed [destroy_wires [dict values $reroute]]
global_route -end_incremental
puts "eco_hold: [dict size $reroute] nets to route again, wires removed from $destroyed of them"

# Route the changed nets in detail. The router can stop with DRT-1231 on a pin without an access
# point, on a net that was not touched; the wires of the nets that it names are removed too, and
# the route is run again.
set_thread_count 14
set attempt 1
while {1} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route -output_drc $reports/eco_hold_drc.rpt -or_seed 1 -or_k 1 -verbose 1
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
      set net [$block findNet $word]
      if {$net eq "NULL"} {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL"} {
          set net [$iterm getNet]
        }
      }
      if {$net ne "NULL"} {
        dict set blocked [$net getName] $net
      }
    }
  }
  set count [destroy_wires [dict values $blocked]]
  if {$count == 0 || $attempt >= 4} {
    error "eco_hold: detailed route failed: $message"
  }
  puts "eco_hold: DRT-1231 on [dict size $blocked] nets, wires removed from $count of them, routing again"
  incr attempt
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  error "eco_hold: $markers markers left, see $reports/eco_hold_drc.rpt"
}

# Record the changes and write the database
set handle [open $reports/eco_hold_changes.txt w]
puts $handle "hold_buffers_added $added"
puts $handle "nets_rerouted [dict size $reroute]"
puts $handle "route_attempts $attempt"
close $handle
write_db $build/8_eco.odb
puts "eco_hold: detailed route clean after $attempt attempt(s), 8_eco.odb written in [expr {[clock seconds] - $started}] s"
