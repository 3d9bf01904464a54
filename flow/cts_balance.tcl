# Clock tree balancing
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $build/6_1_tree.odb
read_slow_libraries
set ::clock_tree_built 1
read_constraints func
source [file join [file dirname [info script]] corners.tcl]
set_tree_parasitics
set block [ord::get_db_block]
set reports $build/reports

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if {$delay_master eq "NULL"} {
  error "cts_balance: no BUFx2_ASAP7_75t_L"
}
set target_percentile 0.98
set max_passes 8
set max_chain 6

# A tree cell passes the clock on: the tree's buffers and the clock gates
proc tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match ICG* $master]}]
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Arrival of each sink pin of the tree below a net, and the latest one below each tree-cell input
proc sink_arrival {iterm} {
  set pin [get_pins -quiet [string map {\\ {}} [pin_name $iterm]]]
  if {[llength $pin] != 1} {
    error "cts_balance: no timing pin for [pin_name $iterm]"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival] || $arrival > 1e6} {
    error "cts_balance: no arrival at [pin_name $iterm]"
  }
  return $arrival
}
proc walk {net} {
  global sinks branch_latest
  set latest -1e9
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_cell $inst]} {
      set child [output_net $inst]
      if {$child eq "NULL"} {
        continue
      }
      set below [walk $child]
      dict set branch_latest [$iterm getId] $below
      set latest [expr {max($latest, $below)}]
    } else {
      set arrival [sink_arrival $iterm]
      lappend sinks $arrival
      lappend ::sink_names [list $arrival [pin_name $iterm] [$net getName]]
      dict set ::sink_arrivals [$iterm getId] $arrival
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

# Put a chain of delay buffers between a net and one of its tree-cell inputs
proc insert_delay {iterms count} {
  global block delay_master inserted
  set net [[lindex $iterms 0] getNet]
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  set driven $net
  for {set i 0} {$i < $count} {incr i} {
    set name clkbal_[llength $inserted]
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $out
    set driven $out
    lappend inserted $name
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $driven
  }
}

# Walk down from the root: a branch whose latest sink, with the delay already added above it, is
# early of the target by at least half a buffer's delay gets the number of buffers nearest to its
# gap. Registers hung directly on a net that also feeds tree cells (a few, on the trunks) are
# gathered behind one chain of their own.
proc balance {net added} {
  global branch_latest target buffer_delay max_chain planned sink_arrivals
  set early_registers {}
  set register_latest -1e9
  set has_branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![dict exists $branch_latest [$iterm getId]]} {
      if {[dict exists $sink_arrivals [$iterm getId]]} {
        lappend early_registers $iterm
        set register_latest [expr {max($register_latest, [dict get $sink_arrivals [$iterm getId]])}]
      }
      continue
    }
    set has_branches 1
    set gap [expr {$target - ([dict get $branch_latest [$iterm getId]] + $added)}]
    set count [expr {min($max_chain, int(floor($gap / $buffer_delay + 0.5)))}]
    set here $added
    if {$count > 0} {
      lappend planned [list [list $iterm] $count]
      set here [expr {$added + $count * $buffer_delay}]
    }
    balance [output_net [$iterm getInst]] $here
  }
  if {$has_branches && [llength $early_registers] > 0} {
    set gap [expr {$target - ($register_latest + $added)}]
    set count [expr {min($max_chain, int(floor($gap / $buffer_delay + 0.5)))}]
    if {$count > 0} {
      lappend planned [list $early_registers $count]
    }
  }
}

set root [[$block findBTerm clk] getNet]
set inserted {}
# A first guess of a buffer's delay, as the first version of this pass measured it on route-05's
# tree (25.4 ps); later passes use the delay that the inserted buffers measure
set buffer_delay 25.0
set history {}
for {set pass 1} {$pass <= $max_passes} {incr pass} {
  estimate_parasitics -placement
  set sinks {}
  set ::sink_names {}
  set ::sink_arrivals [dict create]
  set branch_latest [dict create]
  walk $root
  if {[llength $sinks] < 1000} {
    error "cts_balance: only [llength $sinks] clk sinks found below the clock port"
  }
  set sorted [lsort -real $sinks]
  set earliest [lindex $sorted 0]
  set latest [lindex $sorted end]
  if {$pass == 1} {
    set target [lindex $sorted [expr {int($target_percentile * ([llength $sorted] - 1))}]]
  }
  set percentiles {}
  foreach fraction {0.01 0.05 0.5 0.95 0.99} {
    lappend percentiles [format %.1f [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]]
  }
  set line [format "pass %d: %d sinks, %.1f to %.1f ps (1/5/50/95/99%%: %s), target %.1f ps, %d buffers so far" \
    $pass [llength $sinks] $earliest $latest [join $percentiles /] $target [llength $inserted]]
  puts "cts_balance: $line"
  lappend history $line
  if {[llength $inserted] > 0} {
    set total 0.0
    foreach name $inserted {
      set inst [$block findInst $name]
      set total [expr {$total + [get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
    }
    set buffer_delay [expr {$total / [llength $inserted]}]
    puts [format "cts_balance: a delay buffer measures %.1f ps" $buffer_delay]
  }
  set planned {}
  balance $root 0.0
  if {[llength $planned] == 0} {
    break
  }
  foreach entry $planned {
    insert_delay {*}$entry
  }
  puts "cts_balance: pass $pass put delay on [llength $planned] branches"
}
if {[llength $planned] > 0} {
  error "cts_balance: still early branches after $max_passes passes"
}

set handle [open $reports/cts_balance.txt w]
puts $handle [join $history \n]
foreach fraction {0.0 0.01 0.05 0.25 0.5 0.75 0.95 0.99 1.0} {
  puts $handle [format "percentile %4.2f: %.1f ps" $fraction [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]]
}
puts $handle "delay buffers [llength $inserted] ([$delay_master getName])"
close $handle
set handle [open $reports/cts_balance_sinks.txt w]
foreach entry [lsort -real -index 0 $::sink_names] {
  puts $handle [format "%.1f %s %s" {*}$entry]
}
close $handle
write_db $build/6_2_balanced.odb
