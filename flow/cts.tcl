# Clock tree
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/5_place.odb
read_corner_libraries
read_constraints func
set_tree_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_repair_dont_use 0
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock before the tree is built. The tree builder would give
# them a macro tree of their own, clocked well before the registers that talk to them.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# Build both trees with LVT buffers, clustering the sinks of each leaf within a small diameter.
# route-01's leaves of up to 26 sinks over 40 um gave clock-pin slews up to 98 ps at TT against the
# limit of 60: the lower metals' resistance makes a leaf's slew grow with the square of its span,
# so leaves are now held to 20 sinks within 25 um.
# The upper half of each tree's levels, its trunks, takes the tree builder's non-default rule of
# double spacing, which keeps the long wires' coupling to signals down; the leaf nets, many and
# short, route at the default rule.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 20 \
  -sink_clustering_max_diameter 25 -balance_levels -repair_clock_nets -dont_use_dummy_load \
  -apply_ndr half

# Buffer long clock wires. The ring clock's few registers lie far apart, and one of its leaves
# spanned 128 um, which gave two register clock pins a slew of 98 ps at the slow corner.
repair_clock_nets -max_wire_length 60

# Hang each SRAM on a leaf buffer of its own, driven from the same net as the ungated leaf of the
# core tree whose buffer is nearest its clock pin, so that it is clocked with the registers around
# it. route-01 hung the SRAMs on that leaf's net itself: the pin and its wire slowed the leaf's
# registers' clock slew to 136 ps at the slow corner and the SRAMs' own to 172 ps.

# Return the port at the root of a clock net, through buffers only
proc buffered_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Return the clock nets, with their buffer's place, that drive registers only and descend from a port
proc leaf_nets {port} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set sink_master [[$iterm getInst] getMaster]
      if {![$sink_master isSequential] || [string match ICG* [$sink_master getName]]} {
        set registers_only 0
      }
    }
    if {$registers_only && [buffered_root $net] eq $port} {
      lappend leaves [list $net {*}[$inst getLocation]]
    }
  }
  return $leaves
}

set leaves_by_root [dict create]
foreach entry $sram_clocks {
  set root_name [lindex $entry 1]
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [leaf_nets $root_name]
  }
}

set sram_index 0
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set leaves [dict get $leaves_by_root $root_name]
  set pin [$inst findITerm clk]
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  set name clkbuf_sram_$sram_index
  incr sram_index
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] $name]
  $buffer setLocation [expr {$pin_x - [dbu 4.0]}] [expr {$pin_y - $pin_y % [dbu $height_grid]}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "cts: [$inst getName] clocked by $name from [$parent getName], beside [$best getName], [format %.1f [microns $best_distance]] um from its pin"
}

# Count the clock nets that carry the non-default rule
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ndr_nets
  }
}
if {$ndr_nets == 0} {
  error "cts: no clock net carries a non-default rule"
}
puts "cts: $ndr_nets clock nets carry a non-default rule"

# Save the tree for a fresh session to time and repair. Reading the constraints again in this
# session, after the tree builder's edits, crashed the timer (signal 11 in delaysInvalidFromFanin).
write_db $build/6_1_tree.odb
