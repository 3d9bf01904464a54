# Hand-off views
source [file join [file dirname [info script]] load.tcl]

# Read a SPEF and stop on any net or pin that it names and the database lacks
proc read_parasitics {spef} {
  utl::teeStringBegin
  set failed [catch {read_spef $spef} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "views: $spef: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $output]
  if {$warnings > 0} {
    error "views: $spef: $warnings STA warnings while reading"
  }
}

# One session per view set, named by VIEW: the abstract and the functional SDC, the shift SDC, or
# a timing corner in the mode that VIEW_MODE names. Each corner and mode needs a session of its
# own, because with both corners loaded the fast model takes the slow clock-to-output, and one
# session reads one mode's constraints.
set view $::env(VIEW)
if {$view ni {abstract shift_sdc slow fast}} {
  error "views: VIEW is '$view', not abstract, shift_sdc, slow or fast"
}
set mode func
if {$view in {slow fast}} {
  set mode $::env(VIEW_MODE)
  if {$mode ni {func shift}} {
    error "views: VIEW_MODE is '$mode', not func or shift"
  }
}
set final $build/9_final.odb
if {![file exists $final]} {
  error "views: no final database $final"
}
set views [file join [file dirname $build] views]
file mkdir $views
read_db $final
set top [[ord::get_db_block] getName]

# Write the shift constraints as the tool reads them on the slow corner's parasitics
if {$view eq "shift_sdc"} {
  set spef $views/${top}_slow.spef
  if {![file exists $spef]} {
    error "views: no $spef, which the slow corner's session writes"
  }
  read_slow_libraries
  read_parasitics $spef
  set ::clock_tree_built 1
  read_constraints shift
  write_sdc -no_timestamp $views/${top}_shift.sdc
  puts "views: wrote $views/${top}_shift.sdc"
  exit
}

if {$view eq "abstract"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set m7 [[ord::get_db_tech] findLayer M7]
  set m7_spacing [$m7 getSpacing]

  # Find the reserved M7 tracks, which are the block's only M7 obstructions
  set reserved {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend reserved [list [$box xMin] [$box xMax]]
    }
  }
  set reserved [lsort -integer -index 0 $reserved]
  if {[llength $reserved] == 0} {
    error "views: no reserved M7 tracks in $final"
  }

  # Check that no M7 wire of the block comes within spacing of a reserved track
  set bin_width [dbu 1.0]
  set reserved_bins [dict create]
  foreach track $reserved {
    lassign $track x0 x1
    for {set bin [expr {($x0 - $m7_spacing) / $bin_width}]} {$bin <= ($x1 + $m7_spacing) / $bin_width} {incr bin} {
      dict lappend reserved_bins $bin $track
    }
  }
  set m7_shapes {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $m7} {
          lappend m7_shapes [list [$net getName] [$box xMin] [$box xMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set iterator [odb::dbWirePathItr]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m7} {
              lappend m7_shapes [list [$net getName] [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
            }
          }
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend m7_shapes [list [$net getName] [$shape xMin] [$shape xMax]]
        }
      }
    }
    $iterator -delete
  }
  set intruders {}
  foreach shape $m7_shapes {
    lassign $shape name x0 x1
    for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width} {incr bin} {
      if {![dict exists $reserved_bins $bin]} {
        continue
      }
      foreach track [dict get $reserved_bins $bin] {
        lassign $track r0 r1
        if {$x0 < $r1 + $m7_spacing && $x1 > $r0 - $m7_spacing} {
          lappend intruders "$name at x [microns $x0]"
        }
      }
    }
  }
  if {[llength $intruders] > 0} {
    error "views: [llength $intruders] M7 shapes on reserved tracks, such as [lrange $intruders 0 4]"
  }
  puts "views: [llength $m7_shapes] M7 shapes keep clear of [llength $reserved] reserved tracks"

  # Write the functional constraints as the tool reads them on the slow corner's parasitics, which
  # decide the register that the port delays are referred to
  set spef $views/${top}_slow.spef
  if {![file exists $spef]} {
    error "views: no $spef, which the slow corner's session writes"
  }
  read_slow_libraries
  read_parasitics $spef
  set ::clock_tree_built 1
  read_constraints func
  write_sdc -no_timestamp $views/$top.sdc
  puts "views: wrote $views/$top.sdc"

  # Write the abstract, then open the reserved tracks in its M7 obstruction
  # write_abstract_lef bloats the reservation and the straps into one M7 rectangle over the whole
  # block, which would leave the top no track for its activation bus. The M7 obstruction is
  # rewritten as strips between the reserved tracks, each kept a spacing away from them.
  set lef $views/$top.lef
  set raw_lef $build/abstract_raw.lef
  write_abstract_lef $raw_lef
  set strips {}
  set left [$die xMin]
  foreach track $reserved {
    lassign $track x0 x1
    if {$x0 - $m7_spacing > $left} {
      lappend strips [list $left [expr {$x0 - $m7_spacing}]]
    }
    set left [expr {$x1 + $m7_spacing}]
  }
  if {$left < [$die xMax]} {
    lappend strips [list $left [$die xMax]]
  }
  set handle [open $raw_lef]
  set lines [split [read $handle] "\n"]
  close $handle
  set rewritten {}
  set in_obstruction 0
  set in_m7 0
  set replaced 0
  foreach line $lines {
    set words [string trim $line]
    if {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [string match "LAYER *" $words]} {
      set in_m7 [expr {$words eq "LAYER M7 ;"}]
      if {$in_m7} {
        lappend rewritten $line
        foreach strip $strips {
          lassign $strip x0 x1
          lappend rewritten [format "     RECT  %.3f %.3f %.3f %.3f ;" [microns $x0] [microns [$die yMin]] [microns $x1] [microns [$die yMax]]]
        }
        incr replaced
        continue
      }
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set in_m7 0
    }
    if {$in_m7 && [string match "RECT *" $words]} {
      continue
    }
    lappend rewritten $line
  }
  if {$replaced != 1} {
    error "views: $raw_lef has $replaced M7 obstructions, expected one"
  }
  set handle [open $lef w]
  puts -nonewline $handle [join $rewritten "\n"]
  close $handle
  file delete $raw_lef
  puts "views: wrote $lef with [llength $strips] M7 strips around the reserved tracks"
  exit
}

# Read the corner's Liberty. The SRAMs have the typical view only, derated in the constraints.
source $platform_dir/liberty_suppressions.tcl
set corner [dict get {slow SS fast FF} $view]
foreach lib [concat [cell_libs L $corner] [cell_libs SL $corner] $macro_libs] {
  read_liberty $lib
}

# Extract with the platform's rules, which hold a single RC corner. The shift session reads the
# SPEF that the functional session of its corner wrote.
set spef $views/${top}_$view.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "views: extraction wrote no $spef, so the database has no routing"
  }
  puts "views: wrote $spef"
} elseif {![file exists $spef]} {
  error "views: no $spef, which the functional session of the $view corner writes"
}
read_parasitics $spef

# Derive the view constraints from the mode's SDC without set_driving_cell
# write_timing_model adds the clock port's driver to every arc, which would make hold at the top
# look better than it is, so the ports are left undriven here.
set source constraints/olbia_spe_$mode.sdc
set view_sdc $build/views_${mode}_$view.sdc
set handle [open $source]
set lines [split [read $handle] "\n"]
close $handle
set handle [open $view_sdc w]
puts $handle "# Generated by flow/views.tcl from $source, without set_driving_cell"
set dropped 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $handle $line
}
close $handle
if {$dropped == 0} {
  error "views: no set_driving_cell in $source to drop"
}
puts "views: $view_sdc written without $dropped set_driving_cell line(s)"

# Read them with propagated clocks, and stop on any name that matches nothing. The SPEF is read
# again afterwards, because the loads that the SDC sets are timed wrongly until it is.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $view_sdc} message]
set output [utl::teeStringEnd]
if {$failed} {
  error "views: $view_sdc: $message"
}
set warnings [regexp -all -line {^\[WARNING STA-[0-9]+\].*$} $output]
if {$warnings > 0} {
  error "views: $view_sdc: $warnings STA warnings while reading"
}
read_parasitics $spef

# Write the timing model
if {$mode eq "func"} {
  set name ${top}_$view
} else {
  set name ${top}_shift_$view
}
write_timing_model -library_name $name -cell_name $top $views/$name.lib
puts "views: wrote $views/$name.lib"
if {$mode eq "func"} {
  exit
}

# Report the slack of the register paths between the two clocks. Shift times clk and ring_clk as
# one tester clock with no skew between the pins, and these paths are internal, so no timing model
# carries them. A pin that arrives late by more than its hold slack, or early by more than the setup
# slack of the other direction, breaks them.
proc worst_slack {from to delay} {
  set paths [find_timing_paths -from [all_registers -clock $from -clock_pins] \
    -to [all_registers -clock $to -data_pins] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "views: no $delay path from $from to $to"
  }
  set path [lindex $paths 0]
  return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
set report $views/${top}_shift_${view}_clocks.txt
set handle [open $report w]
puts $handle "# Generated by flow/views.tcl: paths between clk and ring_clk in shift, $view corner, ps"
foreach {from to} {clk ring_clk ring_clk clk} {
  foreach delay {min max} {
    lassign [worst_slack $from $to $delay] slack pin
    set check [dict get {min hold max setup} $delay]
    set slacks($from,$to,$check) $slack
    puts $handle [format "%-5s %-8s to %-8s worst slack %8.1f at %s" $check $from $to $slack $pin]
  }
}
set ring_late [expr {min($slacks(clk,ring_clk,hold), $slacks(ring_clk,clk,setup))}]
set clk_late [expr {min($slacks(ring_clk,clk,hold), $slacks(clk,ring_clk,setup))}]
puts $handle [format "ring_clk pin later than clk pin by at most %.1f" $ring_late]
puts $handle [format "clk pin later than ring_clk pin by at most %.1f" $clk_late]
close $handle
if {$ring_late < 0 || $clk_late < 0} {
  error "views: shift misses timing between the clocks at $view, see $report"
}
puts "views: wrote $report"
