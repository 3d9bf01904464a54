# Scan chain stitching

set block [ord::get_db_block]
set core_chains 7
set band_height 5.4

# Return the clock port that drives a register clock pin, through clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set gate [$driver getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} {
      error "stitch: clock net [$net getName] is driven by [$gate getName], not a clock gate"
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

# Sort the scan flops by clock
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    error "stitch: [$inst getName] is clocked from '$root'"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# Order one chain as a loop through a strip: north through its west half and south through its
# east half, each half in bands of rows that alternate direction. Both ends then lie at the south
# edge, near the test pins.
proc order_chain {flops} {
  global band_height
  set band [dbu $band_height]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set order {}
  foreach side {west east} direction {1 -1} {
    set keyed {}
    foreach flop [set $side] {
      lassign $flop inst x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $inst [expr {$direction * $row}] [expr {$direction * $along}]]
    }
    foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      lappend order [lindex $flop 0]
    }
  }
  return $order
}

# Split the core clock's flops into strips of equal count, west to east
set chains {}
set core_flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [order_chain [lrange $core_flops $first $last]]
}
lappend chains [order_chain [dict get $domains ring_clk]]

# Remove a net that nothing reads any more, with the constant that drove it: a tie cell, or a
# buffer of one
proc remove_unread_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $inst
    } elseif {[string match BUF* $master]} {
      set input_net [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input_net ne "NULL"} {
        remove_unread_net $input_net
      }
    } else {
      error "stitch: [$net getName] is driven by [$inst getName], not by a constant"
    }
  }
  odb::dbNet_destroy $net
}

# Take a port off its net, and remove what drove it low
proc detach_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  remove_unread_net $net
  return $bterm
}

# Connect each chain from scan_in through the flops' QN to scan_out. SDFH has only an inverted
# output, so each flop inverts the shifted data.
set handle [open $build/reports/scan_chains.txt w]
set index 0
foreach chain $chains {
  set in_bterm [detach_port "scan_in\[$index\]"]
  set net [odb::dbNet_create $block "scan_in\[$index\]"]
  $in_bterm connect $net
  foreach inst $chain {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $net
    }
  }
  [detach_port "scan_out\[$index\]"] connect $net
  puts $handle "chain $index length [llength $chain] from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  puts "stitch: chain $index, [llength $chain] flops"
  incr index
}
close $handle

# Remove the tie cells that held the scan inputs low until now
set removed 0
foreach inst [$block getInsts] {
  if {![string match scan_tie_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm L] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    error "stitch: [$inst getName] still drives [$net getName]"
  }
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "stitch: $removed scan tie cells removed"
