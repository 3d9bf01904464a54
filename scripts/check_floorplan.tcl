# Floorplan and scan check
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] .. flow settings.tcl]

set database $build/5_place.odb
if {[info exists ::env(CHECK_DATABASE)] && $::env(CHECK_DATABASE) ne ""} {
  set database $::env(CHECK_DATABASE)
}
puts "check_floorplan: $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

# Print one check's result and count it when it fails
proc check {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "check_floorplan: $name ok"
    return
  }
  incr failures
  puts "check_floorplan: $name FAILED"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
  if {[llength $problems] > 10} {
    puts "  and [expr {[llength $problems] - 10}] more"
  }
}

# Read a report of name-value lines into a dictionary
proc read_report {path} {
  set values {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+) (.+)$} $line -> key value]} {
      dict set values $key $value
    }
  }
  close $handle
  return $values
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]

# Utilization and outline: the core was sized at the starting utilization and aspect ratio
set problems {}
set sizing [read_report $build/reports/core_size.txt]
set start [dict get $sizing utilization]
if {$start > $target_utilization || $start < $target_utilization - 0.01} {
  lappend problems "starting utilization [format %.4f $start], expected just under $target_utilization"
}
set derived [expr {([dict get $sizing standard_cell_area_um2] + [dict get $sizing macro_area_um2]) / ($core_width * $core_height)}]
if {abs($derived - $start) > 0.0005} {
  lappend problems "the database core gives [format %.4f $derived], not the derived [format %.4f $start]"
}
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.02} {
  lappend problems "aspect ratio [format %.3f $aspect], expected $aspect_ratio"
}

# Hold the outline to the one frozen with the RTL
set frozen_die {0.0 0.0 226.8 142.02}
set frozen_core {1.08 1.08 225.72 140.94}
set die [$block getDieArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach name {die core} {
  foreach value [set ${name}_box] frozen [set frozen_$name] {
    if {abs($value - $frozen) > 0.0005} {
      lappend problems "$name [set ${name}_box] um is not the frozen [set frozen_$name] um"
      break
    }
  }
}

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE_SPACER}} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set placed [expr {$placed_area / ($core_width * $core_height)}]
puts [format "check_floorplan: core %.3f x %.3f um, starting utilization %.2f%%, now %.2f%%" \
  $core_width $core_height [expr {100 * $start}] [expr {100 * $placed}]]
check "utilization and outline" $problems

# Vt mix: SLVT share of the standard cells, with taps, fill and decap left out
set problems {}
set slvt_limit 0.32
set standard_cells 0
set slvt_cells 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    incr left_out
    continue
  }
  incr standard_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$standard_cells > 0 ? double($slvt_cells) / $standard_cells : 1.0}]
if {$standard_cells == 0 || $slvt_share > $slvt_limit} {
  lappend problems [format "SLVT share %.2f%%, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
}
puts [format "check_floorplan: %d SLVT of %d standard cells, %.2f%%, with %d taps, fill and decap cells left out" \
  $slvt_cells $standard_cells [expr {100 * $slvt_share}] $left_out]
check "vt mix" $problems

# Macros: the row of eight against the north edge, in order, pins facing across channels
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      return west
    }
    if {[$pin xMax] == [$box xMax]} {
      return east
    }
    return other
  }
}

proc macros_under {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [plain [$inst getName]]]} {
      lappend found [list [plain [$inst getName]] $inst]
    }
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

set problems {}
set row [concat [macros_under u_act_buffer.*] [macros_under u_weight_buffer.*]]
set parameter [macros_under u_param_buffer.*]
if {[llength $row] != 8 || [llength $parameter] != 1} {
  lappend problems "found [llength $row] row macros and [llength $parameter] parameter SRAMs"
} else {
  set previous ""
  foreach inst $row {
    set box [$inst getBBox]
    if {$core_y1 - [microns [$box yMax]] > $macro_y_grid} {
      lappend problems "[$inst getName] is not against the north edge"
    }
    if {$previous ne ""} {
      set left [$previous getBBox]
      set gap [microns [expr {[$box xMin] - [$left xMax]}]]
      set sides "[pin_side $previous]-[pin_side $inst]"
      if {$sides eq "east-west"} {
        if {$gap < $min_pin_channel_width} {
          lappend problems "channel between [$previous getName] and [$inst getName] is [format %.3f $gap] um"
        }
      } elseif {$sides eq "west-east"} {
        if {$gap != 0} {
          lappend problems "backs of [$previous getName] and [$inst getName] are [format %.3f $gap] um apart"
        }
      } else {
        lappend problems "[$previous getName] and [$inst getName] have pin sides $sides"
      }
    } elseif {[pin_side $inst] ne "east" || [microns [$box xMin]] != $core_x0} {
      lappend problems "[$inst getName] must start the row at the west edge with its pins east"
    }
    set previous $inst
  }
  set box [[lindex $parameter 0] getBBox]
  if {[pin_side [lindex $parameter 0]] ne "west" || [microns [$box xMax]] != $core_x1} {
    lappend problems "the parameter SRAM must sit on the east edge with its pins west"
  }
}
check "macro placement and orientation" $problems

# Keep-outs: each macro has its halo, and no row or cell enters it
set problems {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend problems "[$inst getName] has no halo"
    continue
  }
  set box [$inst getBBox]
  set margin [dbu $macro_halo]
  if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $margin} {
    lappend problems "[$inst getName] has a halo under $macro_halo um"
  }
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "row [$row_object getName] enters the keep-out of $name"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend problems "[$inst getName] lies in the keep-out of $name"
    }
  }
}
check "keep-outs" $problems

# Tapped rows in every pin channel of the macro row
set problems {}
if {[llength $row] == 8} {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {[pin_side $left] ne "east"} {
      continue
    }
    set channel_x0 [[$left getBBox] xMax]
    set channel_x1 [[$right getBBox] xMin]
    set channel_y0 [[$left getBBox] yMin]
    set rows 0
    set taps 0
    foreach row_object [$block getRows] {
      set box [$row_object getBBox]
      if {[$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $channel_y0} {
        incr rows
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMin] >= $channel_y0} {
        incr taps
      }
    }
    if {$rows == 0 || $taps < $rows} {
      lappend problems "channel east of [$left getName] has $rows rows and $taps taps"
    }
  }
}
check "tapped pin channels" $problems

# Pin sides: every interface on its edge, contiguous, on a signal layer
set sides {dma_* north act_* west out_* east ring_* south clk south rst_n south scan_* south test_mode south}
set die [$block getDieArea]
set problems {}
set by_interface {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend problems "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getRoutingLevel]
  if {$layer > [[$tech findLayer $max_signal_layer] getRoutingLevel]} {
    lappend problems "$name is on [[$box getTechLayer] getName]"
  }
  if {[$box yMax] == [$die yMax]} {
    set side north
    set along [$box xMin]
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
    set along [$box xMin]
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
    set along [$box yMin]
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
    set along [$box yMin]
  } else {
    set side inside
    set along 0
  }
  if {$side ne $expected} {
    lappend problems "$name is on the $side edge, expected $expected"
  }
  set interface [lindex [split $name _] 0]
  if {$name in {clk rst_n}} {
    set interface core
  }
  if {$name in {test_mode}} {
    set interface scan
  }
  dict lappend by_interface $side [list $along $interface]
}
dict for {side pins} $by_interface {
  set seen {}
  set last ""
  foreach pin [lsort -integer -index 0 $pins] {
    set interface [lindex $pin 1]
    if {$interface ne $last && $interface in $seen} {
      lappend problems "the $interface pins on the $side edge are split"
    }
    lappend seen $interface
    set last $interface
  }
}
check "pin sides" $problems

# Routing layers: signals up to M7 in the flow settings, supply pins on M9
set problems {}
if {$max_signal_layer ne "M7"} {
  lappend problems "flow settings route signals up to $max_signal_layer"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set top_pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          incr top_pins
        }
      }
    }
  }
  if {$top_pins == 0} {
    lappend problems "$net_name has no pin on M9"
  }
}
check "routing layers" $problems

# Return the reserved track that metal from x0 to x1 comes within half a pitch of, or nothing
proc reserved_track {x0 x1} {
  global reserved half_pitch
  set index [lsearch -sorted -integer -bisect $reserved [expr {$x1 + $half_pitch - 1}]]
  if {$index >= 0 && [lindex $reserved $index] > $x0 - $half_pitch} {
    return [lindex $reserved $index]
  }
  return ""
}

# Reserved M7 tracks: every third track blocked over the die, and no supply metal or pin on one
set problems {}
set layer [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $layer] getGridX]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $layer && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    dict set blocked [expr {([$box xMin] + [$box xMax]) / 2}] 1
  }
}
set reserved {}
set index 0
foreach x $tracks {
  if {$index % $reserved_track_period == 0} {
    lappend reserved $x
    if {![dict exists $blocked $x]} {
      lappend problems "$reserved_layer track $index at x = [microns $x] is not blocked"
    }
  } elseif {[dict exists $blocked $x]} {
    lappend problems "$reserved_layer track $index at x = [microns $x] is blocked but free"
  }
  incr index
}
set half_pitch [expr {[lindex [[$block findTrackGrid $layer] getGridPatternX 0] 2] / 2}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      foreach x $reserved {
        if {[$box xMin] < $x + $half_pitch && [$box xMax] > $x - $half_pitch} {
          lappend problems "$net_name strap at x = [microns [$box xMin]] takes reserved track [microns $x]"
        }
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $layer && [reserved_track [$box xMin] [$box xMax]] ne ""} {
        lappend problems "pin [$bterm getName] takes reserved track [microns [reserved_track [$box xMin] [$box xMax]]]"
      }
    }
  }
}
puts "check_floorplan: [llength $reserved] of [llength $tracks] $reserved_layer tracks reserved"
check "reserved $reserved_layer tracks" $problems

# Return the metal of a routed wire as {layer kind x0 y0 x1 y1}, with each via as its two
# metal boxes
proc wire_metal {wire} {
  set metal {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend metal [list [$shape getTechLayer] wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "ROUTING"} {
          lappend metal [list [$box getTechLayer] via \
            [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
      }
    }
  }
  return $metal
}

# Routed signal nets: metal on M2 to M7, M1 only on the net's own pins, and nothing on a reserved
# M7 track. A placed database has no signal wires yet, so these two checks wait for routing.
set routed_nets 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$routed_nets == 0} {
  puts "check_floorplan: routed signal layers not applicable, no signal net is routed in this database"
  puts "check_floorplan: routed $reserved_layer tracks not applicable, no signal net is routed in this database"
} else {
  set layer_problems {}
  set track_problems {}
  set lowest [[$tech findLayer $min_signal_layer] getRoutingLevel]
  set highest [[$tech findLayer $max_signal_layer] getRoutingLevel]
  set reserved_level [$layer getRoutingLevel]

  # Let M1 wire reach one M1 pitch beyond the pin, which covers the via enclosure and the
  # router's minimum-area patch. A via to M1 must land on a pin of its own net.
  set access_margin [[$tech findLayer M1] getPitch]
  set shapes 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set name [plain [$net getName]]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [$iterm getBBox]
    }
    foreach box [wire_metal $wire] {
      incr shapes
      lassign $box box_layer kind x0 y0 x1 y1
      set level [$box_layer getRoutingLevel]
      set where "[$box_layer getName] at ([microns $x0], [microns $y0])"
      if {$level > $highest} {
        lappend layer_problems "$name has a $kind on $where"
      } elseif {$level < $lowest} {
        set margin [expr {$kind eq "via" ? 0 : $access_margin}]
        set on_pin 0
        foreach pin $pins {
          if {$kind eq "via" && $x0 < [$pin xMax] && [$pin xMin] < $x1 && $y0 < [$pin yMax] && [$pin yMin] < $y1} {
            set on_pin 1
          }
          if {$kind eq "wire" && $x0 >= [$pin xMin] - $margin && $x1 <= [$pin xMax] + $margin \
              && $y0 >= [$pin yMin] - $margin && $y1 <= [$pin yMax] + $margin} {
            set on_pin 1
          }
        }
        if {!$on_pin} {
          lappend layer_problems "$name has a $kind on $where away from its pins"
        }
      } elseif {$level == $reserved_level && [reserved_track $x0 $x1] ne ""} {
        lappend track_problems "$name has a $kind on reserved track [microns [reserved_track $x0 $x1]], $where"
      }
    }
  }
  puts "check_floorplan: $routed_nets routed signal nets, $shapes metal shapes"
  check "routed signal layers" $layer_problems
  check "routed $reserved_layer tracks" $track_problems
}

# Return 1 when a net is the port's own net or is driven from it through buffers only
proc buffered_from {net port_net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq $port_net} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Scan: every flop outside the synchronizers is a scan flop on scan_en
set problems {}
set synchronizers [split [string trim [read [open $build/synchronizers.txt]]] "\n"]
set synthesized [dict get [read_report $build/reports/synth_counts.txt] flops]
set scan_flops 0
set kept_flops 0
set scan_enable [$block findNet scan_en]
set enable_nets {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master] && ![string match SDF* $master]} {
    continue
  }
  set name [plain [$inst getName]]
  set inside 0
  foreach prefix $synchronizers {
    if {[string first $prefix/ $name] == 0} {
      set inside 1
    }
  }
  if {$inside} {
    incr kept_flops
    if {[string match SDF* $master]} {
      lappend problems "synchronizer flop $name is a scan flop"
    }
  } elseif {![string match SDFH* $master]} {
    lappend problems "$name is a $master, not a scan flop"
  } else {
    incr scan_flops
    set enable_net [[$inst findITerm SE] getNet]
    if {![dict exists $enable_nets $enable_net]} {
      dict set enable_nets $enable_net [buffered_from $enable_net $scan_enable]
    }
    if {![dict get $enable_nets $enable_net]} {
      lappend problems "$name has SE off scan_en"
    }
  }
}
if {$scan_flops + $kept_flops != $synthesized} {
  lappend problems "$scan_flops scan and $kept_flops synchronizer flops, but synthesis gave $synthesized"
}
puts "check_floorplan: $scan_flops scan flops, $kept_flops synchronizer flops"
check "scan flops" $problems

# Return 1 for a buffer or an inverter, which a chain or a clock may pass through
proc repeater {inst} {
  foreach pattern {BUF* HB* INV*} {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Return what drives a net through buffers and inverters: {port NAME}, {flop INST} for a scan
# flop's QN, or {other TEXT}
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return {other "an unconnected pin"}
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          return [list port [$bterm getName]]
        }
      }
      return [list other "undriven net [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      return [list flop $inst]
    }
    if {[string match DFFHQN* $master]} {
      return [list other "synchronizer flop [plain [$inst getName]]"]
    }
    if {![repeater $inst]} {
      return [list other "[plain [$inst getName]]/[[$driver getMTerm] getName] ($master)"]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list other "a path of over 64 buffers"]
}

# Return the clock port behind a clock pin, through clock gates, clock buffers and inverters
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return "nothing"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[plain [$inst getName]] ($master)"
    }
  }
  return "a path of over 64 cells"
}

# Scan chains: seven on clk and one on ring_clk, each from scan_in to scan_out of its own index
set problems {}
set chain_clocks {clk clk clk clk clk clk clk ring_clk}
set port_names [lmap bterm [$block getBTerms] {$bterm getName}]
set scan_ins [llength [lsearch -all $port_names {scan_in\[*\]}]]
set scan_outs [llength [lsearch -all $port_names {scan_out\[*\]}]]
if {$scan_ins != [llength $chain_clocks] || $scan_outs != [llength $chain_clocks]} {
  lappend problems "$scan_ins scan_in and $scan_outs scan_out ports, expected [llength $chain_clocks] of each"
}

# Link every scan input and scan_out port to the scan flop or port that feeds it
set followers {}
set scan_insts {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend scan_insts $inst
  set source [scan_source [[$inst findITerm SI] getNet]]
  if {[lindex $source 0] eq "other"} {
    lappend problems "SI of [plain [$inst getName]] comes from [lindex $source 1]"
    continue
  }
  dict lappend followers $source [list flop $inst]
}
for {set index 0} {$index < $scan_outs} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm eq "NULL"} {
    lappend problems "no port scan_out\[$index\]"
    continue
  }
  set source [scan_source [$bterm getNet]]
  if {[lindex $source 0] eq "other"} {
    lappend problems "scan_out\[$index\] comes from [lindex $source 1]"
    continue
  }
  dict lappend followers $source [list port "scan_out\[$index\]"]
}
dict for {source next} $followers {
  if {[llength $next] > 1} {
    set name [expr {[lindex $source 0] eq "port" ? [lindex $source 1] : [plain [[lindex $source 1] getName]]}]
    lappend problems "$name feeds [llength $next] scan inputs"
  }
}

# Walk each chain from its scan_in port
set chain_of {}
for {set index 0} {$index < $scan_ins} {incr index} {
  set at [list port "scan_in\[$index\]"]
  set length 0
  set clocks {}
  while {1} {
    if {![dict exists $followers $at]} {
      set name [expr {[lindex $at 0] eq "port" ? [lindex $at 1] : [plain [[lindex $at 1] getName]]}]
      lappend problems "chain $index stops at $name after $length flops"
      break
    }
    lassign [lindex [dict get $followers $at] 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends at $item"
      }
      break
    }
    if {[dict exists $chain_of $item]} {
      lappend problems "chain $index runs into [plain [$item getName]] a second time"
      break
    }
    dict set chain_of $item $index
    incr length
    dict incr clocks [clock_port [[$item findITerm CLK] getNet]]
    set name [plain [$item getName]]
    foreach prefix $synchronizers {
      if {[string first $prefix/ $name] == 0} {
        lappend problems "synchronizer flop $name is on chain $index"
      }
    }
    set at [list flop $item]
  }
  set expected [lindex $chain_clocks $index]
  if {$length > 0 && [dict keys $clocks] ne [list $expected]} {
    lappend problems "chain $index is clocked from [join [dict keys $clocks] {, }], expected $expected"
  }
  set clock_names [expr {$length > 0 ? [join [dict keys $clocks] {, }] : "no clock"}]
  puts "check_floorplan: chain $index has $length flops on $clock_names"
}

# Count the scan flops that no chain reaches
set missing 0
foreach inst $scan_insts {
  if {![dict exists $chain_of $inst]} {
    incr missing
    if {$missing <= 3} {
      lappend problems "[plain [$inst getName]] is on no chain"
    }
  }
}
if {$missing > 3} {
  lappend problems "[expr {$missing - 3}] more scan flops are on no chain"
}
puts "check_floorplan: [dict size $chain_of] of [llength $scan_insts] scan flops on $scan_ins chains"
check "scan chains" $problems

# Accumulator file: one fenced rectangle holding every bank cell, directly east of the lanes' fence
set problems {}
set boxes {}
dict for {name pattern} $fences {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    lappend problems "no $name region"
    continue
  }
  set shapes [$region getBoundaries]
  if {[llength $shapes] != 1} {
    lappend problems "$name has [llength $shapes] boxes, so it is not one rectangle"
    continue
  }
  set box [lindex $shapes 0]
  dict set boxes $name $box
  set group [$block findGroup $name]
  set cells 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [plain [$inst getName]]]} {
      continue
    }
    incr cells
    if {$group eq "NULL" || [$inst getGroup] ne $group} {
      lappend problems "[plain [$inst getName]] is not in the $name fence"
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
      lappend problems "[plain [$inst getName]] lies outside the $name fence"
    }
  }
  if {$cells == 0} {
    lappend problems "no cell matches $pattern"
  }
  if {[microns [$box yMax]] > [microns [[[lindex $row 0] getBBox] yMin]]} {
    lappend problems "$name reaches into the macro row"
  }
  puts [format "check_floorplan: %s holds %d cells in (%.2f, %.2f) to (%.2f, %.2f)" $name $cells \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
if {[dict exists $boxes lanes] && [dict exists $boxes accumulator_file]} {
  set lanes [dict get $boxes lanes]
  set file [dict get $boxes accumulator_file]
  if {[$lanes xMax] != [$file xMin]} {
    lappend problems "the file does not start where the lanes end"
  }
  if {[$lanes yMax] <= [$file yMin] || [$file yMax] <= [$lanes yMin]} {
    lappend problems "the file and the lanes share no rows"
  }
}
check "accumulator file region" $problems

if {$failures > 0} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
