# Fill and final netlist
source [file join [file dirname [info script]] load.tcl]

set routed $build/8_eco.odb
if {![file exists $routed]} {
  error "final: no routed database $routed"
}
read_db $routed
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Collect the M1 shapes of the signal routing
# Decap cells carry M1 inside their outline, unlike the fillers, which have only the rails. A decap
# dropped onto a gap that a pin-access via or patch reaches into would short or break spacing, so
# each decap is checked against these shapes and gives way to fillers where it touches one.
set m1 [$tech findLayer M1]
set m1_spacing [$m1 getSpacing]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set bin_width [dbu 2.0]
set via_bottom [dict create]
set m1_shapes [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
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
      set boxes {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set name [$via getName]
        if {![dict exists $via_bottom $name]} {
          set bottom {}
          foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $m1} {
              lappend bottom [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          dict set via_bottom $name $bottom
        }
        lassign [$shape getViaXY] x y
        foreach box [dict get $via_bottom $name] {
          lassign $box x0 y0 x1 y1
          lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        }
      } elseif {[$shape getTechLayer] eq $m1} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set first_row [expr {($y0 - $m1_spacing - [$core yMin]) / $row_height}]
        set last_row [expr {($y1 + $m1_spacing - [$core yMin]) / $row_height}]
        set first_bin [expr {($x0 - $m1_spacing) / $bin_width}]
        set last_bin [expr {($x1 + $m1_spacing) / $bin_width}]
        for {set row $first_row} {$row <= $last_row} {incr row} {
          for {set bin $first_bin} {$bin <= $last_bin} {incr bin} {
            dict lappend m1_shapes $row,$bin $box
          }
        }
      }
    }
  }
  $iterator -delete
}
set m1_count 0
dict for {key boxes} $m1_shapes {
  incr m1_count [llength $boxes]
}
puts "final: $m1_count M1 routing shapes in [dict size $m1_shapes] row segments"

# Fill the empty sites, with decap where it fits. Both flavours are offered because the placer
# matches each gap's threshold implant to its neighbours and stops (DPL-0050) without SLVT fill.
set decap_masters {}
set filler_masters {}
foreach flavour {L SL} {
  foreach size {10 6 4 2 1} {
    lappend decap_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend filler_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement -prefix FILL_ [concat $decap_masters $filler_masters]

# Replace each decap that comes within M1 spacing of a routing shape by fillers of its flavour.
# A second filler_placement would not do, because it takes the first pass's cells for empty sites.
set db [ord::get_db]
set replaced {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name ni $decap_masters} {
    continue
  }
  set outline [$inst getBBox]
  set row [expr {([$outline yMin] - [$core yMin]) / $row_height}]
  set x0 [expr {[$outline xMin] - $m1_spacing}]
  set x1 [expr {[$outline xMax] + $m1_spacing}]
  set y0 [expr {[$outline yMin] - $m1_spacing}]
  set y1 [expr {[$outline yMax] + $m1_spacing}]
  set touched 0
  for {set bin [expr {$x0 / $bin_width}]} {$bin <= $x1 / $bin_width && !$touched} {incr bin} {
    if {![dict exists $m1_shapes $row,$bin]} {
      continue
    }
    foreach box [dict get $m1_shapes $row,$bin] {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} {
    continue
  }
  set name [$inst getName]
  set flavour [lindex [split $master_name _] end]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set x [$outline xMin]
  set y [$outline yMin]
  set end [$outline xMax]
  lappend replaced [list $name $master_name [microns $x] [microns $y]]
  odb::dbInst_destroy $inst
  set part 0
  foreach filler_name [list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour] {
    set filler [$db findMaster $filler_name]
    while {$x + [$filler getWidth] <= $end} {
      set piece [odb::dbInst_create $block $filler ${name}_$part]
      $piece setOrient $orient
      $piece setLocation $x $y
      $piece setPlacementStatus $status
      incr x [$filler getWidth]
      incr part
    }
  }
}
puts "final: [llength $replaced] decap cells replaced by fillers beside M1 routing"

# Join the new cells to the supplies
global_connect

# Check legality, then that no site is left empty and every supply pin is joined
check_placement -verbose
puts "final: placement is legal"
set row_sites 0
foreach row [$block getRows] {
  incr row_sites [$row getSiteCount]
}
set cell_sites 0
set unjoined {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cell_sites [expr {[$master getWidth] / $site_width * ([$master getHeight] / $row_height)}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unjoined "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$cell_sites != $row_sites} {
  error "final: cells cover $cell_sites of $row_sites row sites"
}
if {[llength $unjoined] > 0} {
  error "final: [llength $unjoined] supply pins unconnected, such as [lrange $unjoined 0 4]"
}
puts "final: cells cover all $row_sites row sites, and every supply pin is connected"

# Count the fill by master
set counts [dict create]
foreach master [concat $decap_masters $filler_masters] {
  dict set counts $master 0
}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $counts $name]} {
    dict incr counts $name
  }
}
set handle [open $build/reports/final_fill.txt w]
dict for {master count} $counts {
  puts $handle "$master $count"
}
puts $handle "m1_routing_shapes $m1_count"
puts $handle "decaps_replaced [llength $replaced]"
foreach entry $replaced {
  puts $handle "  replaced $entry"
}
close $handle
puts "final: fill by master: $counts"

# Write the database and DEF ahead of any extraction, then the netlist without the physical cells
write_db $build/9_final.odb
write_def $build/9_final.def
write_verilog -remove_cells [concat $decap_masters $filler_masters $tap_cell] $build/9_final.v
puts "final: wrote 9_final.odb, 9_final.def and 9_final.v"
