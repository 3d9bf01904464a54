# Macro placement

# Find the macros of one master under one owner, in bank order
proc find_macros {master pattern expected} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      lappend found [list $name $inst]
    }
  }
  if {[llength $found] != $expected} {
    error "macros: found [llength $found] $master under $pattern, expected $expected"
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Place one macro by its lower-left corner, fixed, with its keep-out
proc place_sram {inst x y orient} {
  global macro_halo
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
  set box [$inst getBBox]
  puts [format "macros: %-44s %-4s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set activation_banks [find_macros fakeram7_256x32 u_act_buffer.* 4]
set weight_srams [find_macros fakeram_256x64 u_weight_buffer.* 4]
set parameter_sram [find_macros fakeram_256x64 u_param_buffer.* 1]

set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 9} {
  error "macros: the netlist has $macro_count macros, expected 9"
}

# Row of eight against the north edge, from the west A0 to A3 then W0 to W3.
# The fakeram pins lie on the west edge (R0), so MY turns them east. Pairs face their pin sides
# across one channel and abut back to back, and the row sits on the M4 track pitch so that every
# pin lands on a track.
set macro_height [microns [[[lindex $activation_banks 0] getMaster] getHeight]]
set macro_row_y [expr {floor(($core_y1 - $macro_height) / $macro_y_grid) * $macro_y_grid}]
set x $core_x0
set orient MY
foreach inst [concat $activation_banks $weight_srams] {
  place_sram $inst $x $macro_row_y $orient
  set x [expr {$x + [microns [[$inst getMaster] getWidth]]}]
  if {$orient eq "MY"} {
    set x [expr {$x + $pin_channel_width}]
    set orient R0
  } else {
    set orient MY
  }
}
set macro_row_x1 $x
if {$macro_row_x1 > $core_x1} {
  error "macros: the row needs [format %.2f [expr {$macro_row_x1 - $core_x0}]] um of a [format %.2f [expr {$core_x1 - $core_x0}]] um core"
}

# Parameter SRAM on the east edge, pins west towards the drain, its top level with the row's base
set parameter_width [microns [[[lindex $parameter_sram 0] getMaster] getWidth]]
set parameter_x [expr {$core_x1 - $parameter_width}]
set parameter_y [expr {floor(($macro_row_y - $macro_height) / $macro_y_grid) * $macro_y_grid}]
place_sram [lindex $parameter_sram 0] $parameter_x $parameter_y R0

# Block rows too short to hold taps and a useful cell
# Each horizontal band between macro edges is walked for free spans narrower than min_row_width.
set keepouts {}
foreach inst [concat $activation_banks $weight_srams $parameter_sram] {
  set box [$inst getBBox]
  lappend keepouts [list \
    [expr {max($core_x0, [microns [$box xMin]] - $macro_halo)}] [expr {max($core_y0, [microns [$box yMin]] - $macro_halo)}] \
    [expr {min($core_x1, [microns [$box xMax]] + $macro_halo)}] [expr {min($core_y1, [microns [$box yMax]] + $macro_halo)}]]
}
set edges {}
foreach box $keepouts {
  lappend edges [lindex $box 1] [lindex $box 3]
}
set edges [lsort -real -unique $edges]
set short_rows 0
foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
  set spans {}
  foreach box $keepouts {
    if {[lindex $box 1] < $top && [lindex $box 3] > $bottom} {
      lappend spans [list [lindex $box 0] [lindex $box 2]]
    }
  }
  set free_x $core_x0
  foreach span [concat [lsort -real -index 0 $spans] [list [list $core_x1 $core_x1]]] {
    set gap [expr {[lindex $span 0] - $free_x}]
    if {$gap > 0 && $gap < $min_row_width} {
      create_blockage -region [list $free_x $bottom [lindex $span 0] $top]
      incr short_rows
    }
    set free_x [expr {max($free_x, [lindex $span 1])}]
  }
}
puts "macros: $short_rows placement blockages on spans too short for tapped rows"
