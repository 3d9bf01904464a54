# Placement gate for continuous integration
source [file join [file dirname [info script]] load.tcl]

# The stage's database and the gates to run on it come from the environment
set gates $::env(CHECK_GATES)
read_db $build/$::env(CHECK_STAGE).odb
read_slow_libraries
set failures 0

# Report one gate's result and count it when it fails
proc gate {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "ci: $name ok"
    return
  }
  incr failures
  puts "ci: $name FAILED"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

# The mode's constraints read without a name that matches nothing, and leave no endpoint free.
# Each mode needs a session of its own, since OpenSTA can crash when a second SDC replaces the first.
if {"constraints" in $gates} {
  set mode $::env(CHECK_MODE)
  set problems {}
  if {[catch {read_constraints $mode} message]} {
    lappend problems $message
  } else {
    utl::teeStringBegin
    check_setup -verbose
    set output [string trim [utl::teeStringEnd]]
    if {$output ne ""} {
      set problems [split $output "\n"]
    }
  }
  gate "constraints ($mode)" $problems
}

# Macros are fixed inside the core, on the manufacturing grid, and overlap nothing
set block [ord::get_db_block]
if {"macros" in $gates} {
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "[$inst getName] leaves the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend problems "[$inst getName] is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[lindex $first 0] >= [lindex $second 0]} {
        continue
      }
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
        lappend problems "$name_a overlaps $name_b"
      }
    }
  }
  gate "macros ([llength $macros])" $problems
}

# Every supply pin is on its net
if {"supplies" in $gates} {
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  gate "supply pins" $problems
}

# Each supply net forms one grid that reaches every placed instance and the block's pins. Run it
# before global placement, whose cells sit off the rows and would all read as unconnected.
if {"grid" in $gates} {
  set problems {}
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $build/reports/ci_grid_$net_name.rpt} message]} {
      lappend problems "$net_name: $message"
    }
  }
  gate "power grid" $problems
}

if {$failures > 0} {
  puts "ci: $failures gates failed"
  exit 1
}
puts "ci: every gate passed"
