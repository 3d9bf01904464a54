# Post-route ECO by threshold swaps, sourced by eco.tcl with the routed block, its mode, both
# corners and the extracted wires loaded. An LVT cell and its SLVT twin share footprint and pins,
# so a swap changes no wire. The repair:
#   func: each driver of a pin over the slew limit at SS goes to SLVT, as long as hold at FF
#         stays met; a driver that is SLVT already goes to the next drive strength of its
#         function, which changes its footprint and is made in eco_hold.tcl, where cells are
#         legalized and their nets routed again. Setup is repaired by threshold swaps alone if it
#         misses.
#   shift: nothing is changed; hold is reported.
# Hold misses, which need a new cell, are planned next in eco_hold_plan.tcl.
# This session has extracted the wires, and extract_parasitics drops the router's patch wires from
# the database, so it writes no database: the func mode writes its swaps to eco_swaps.txt, and
# eco_apply.tcl makes them on the routed database in a session of its own.

# The SLVT twin of an LVT master, or an empty string
proc slvt_twin {master_name} {
  if {![string match *_ASAP7_75t_L $master_name]} {
    return ""
  }
  set twin [string range $master_name 0 end-1]SL
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return ""
  }
  return $twin
}

# The next stronger master of a cell's function in its own threshold flavour, or an empty string.
# Drive strengths that the platform bars (xp*, x1p*) are never taken.
proc stronger_master {master_name} {
  if {![regexp {^(.+)x([0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> base drive flavour]} {
    return ""
  }
  foreach bigger {2 3 4 5 6 8 10 12 16} {
    if {$bigger <= $drive} {
      continue
    }
    set name ${base}x${bigger}_ASAP7_75t_$flavour
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      return $name
    }
  }
  return ""
}

# The pins over a limit in a report_check_types listing
proc violating_pins {file} {
  set pins {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {[string match "*VIOLATED*" $line]} {
      close $handle
      error "eco: unparsed line in $file: $line"
    }
  }
  close $handle
  return $pins
}

set swapped {}
set resized_for_slew {}
set kept_for_hold {}
if {$eco_mode eq "func"} {
  set_repair_dont_use 1
  for {set round 1} {$round <= 3} {incr round} {
    set file $reports/${stage}_slew_round$round.txt
    report_check_types -max_slew -violators > $file
    set pins [violating_pins $file]
    if {[llength $pins] == 0} {
      break
    }
    set drivers [dict create]
    foreach pin $pins {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] {
        set inst [[sta::sta_to_db_pin $driver] getInst]
        dict set drivers [$inst getName] $inst
      }
    }
    set count 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      set twin [slvt_twin $master]
      set kind swap
      if {$twin eq ""} {
        # Already SLVT (or no twin): take the next drive strength, if this pass may resize
        if {!$allow_resize} {
          continue
        }
        set twin [stronger_master $master]
        set kind resize
        if {$twin eq ""} {
          puts "eco: $name ($master) drives a pin over the slew limit and has no stronger master"
          continue
        }
      }
      set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
      if {$hold_after < 0.0 && $hold_after < $hold_before} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend kept_for_hold $name
        continue
      }
      if {$kind eq "swap"} {
        lappend swapped "$name $master $twin"
      } else {
        lappend resized_for_slew "$name $master $twin"
      }
      incr count
    }
    puts "eco: round $round, [llength $pins] pins over the slew limit, $count drivers swapped to SLVT or a stronger master"
    if {$count == 0} {
      break
    }
  }

  # Swap the data cells of each failing setup path to SLVT, from the endpoint back, until it meets. This
  # is done by hand because repair_timing's threshold swap on a database read from disk stops
  # OpenROAD 26Q2 with a segmentation fault in the global router's callback.
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1 -scenes slow] {
    lappend endpoints [get_full_name [$path_end pin]]
  }
  foreach endpoint $endpoints {
    set path_end [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -scenes slow] 0]
    set cells {}
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin eq "NULL"} {
        continue
      }
      lappend cells [$db_pin getInst]

      # Stop at the launching register, since the clock tree lies behind it
      if {[[[$db_pin getInst] getMaster] isSequential]} {
        break
      }
    }
    set count 0
    foreach inst $cells {
      set slack [sta::time_sta_ui [[lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -scenes slow] 0] slack]]
      if {$slack >= 0.0} {
        break
      }
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set twin [slvt_twin $master]
      if {$twin eq ""} {
        continue
      }
      set hold_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
      $inst swapMaster [[ord::get_db] findMaster $twin]
      set hold_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
      if {$hold_after < 0.0 && $hold_after < $hold_before} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        lappend kept_for_hold $name
        continue
      }
      lappend swapped "$name $master $twin"
      incr count
    }
    puts "eco: setup at $endpoint, $count cells swapped to SLVT"
  }
}

# Every change must keep the footprint: compare each cell with the routed database's master
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco: $name was added, which this repair must not do"
  }
  set before [dict get $masters $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    # A resized driver may have been swapped to SLVT in an earlier round, so it is matched by name
    # and final master
    set resized_here 0
    foreach entry $resized_for_slew {
      set fields [regexp -all -inline {\S+} $entry]
      if {[lindex $fields 0] eq $name && [lindex $fields 2] eq $after} {
        set resized_here 1
      }
    }
    if {$resized_here} {
      incr resized
      continue
    }
    if {[string range $before 0 [string last _ $before]] ne [string range $after 0 [string last _ $after]]} {
      error "eco: $name went from $before to $after, another footprint"
    }
    incr resized
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  error "eco: the cell count changed"
}

set handle [open $reports/${stage}_changes.txt w]
puts $handle "cells_added 0"
puts $handle "cells_changed [expr {$resized}]"
puts $handle "cells_resized_for_slew [llength $resized_for_slew]"
puts $handle "drivers_kept_for_hold [llength $kept_for_hold]"
foreach entry $swapped {
  puts $handle "swap $entry"
}
foreach entry $resized_for_slew {
  puts $handle "resize $entry"
}
close $handle
puts "$stage: $resized cells changed ([llength $resized_for_slew] of them resized, made in eco_hold.tcl), no cell added"

if {$eco_mode eq "func"} {
  set handle [open $reports/${swaps_file} w]
  foreach entry $swapped {
    puts $handle $entry
  }
  close $handle
  if {$allow_resize} {
    set handle [open $reports/eco_resize.txt w]
    foreach entry $resized_for_slew {
      puts $handle $entry
    }
    close $handle
  } elseif {[llength $resized_for_slew] > 0} {
    error "eco: resized cells in a pass that may not resize"
  }
}
report_stage_timing $stage
puts "$stage: done in [expr {[clock seconds] - $started}] s, swaps written to $swaps_file for eco_apply.tcl"
