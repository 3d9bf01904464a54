# Pin placement

# Expand a bus into its bit names, lowest bit first
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Place pins in order along one edge from a start coordinate, each on a track of its layer.
# North and south pins run west to east on M5, west and east pins north to south on M4.
proc place_edge_pins {edge pins start pitch} {
  global die_x0 die_y0 die_x1 die_y1
  set track_offset 0.012
  set track_pitch 0.048
  set depth 0.384
  set position $start
  foreach pin $pins {
    set snapped [expr {$track_offset + round(($position - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      north { place_pin -pin_name $pin -layer M5 -location [list $snapped $die_y1] -pin_size [list 0.024 $depth] -force_to_die_boundary }
      south { place_pin -pin_name $pin -layer M5 -location [list $snapped $die_y0] -pin_size [list 0.024 $depth] -force_to_die_boundary }
      west  { place_pin -pin_name $pin -layer M4 -location [list $die_x0 $snapped] -pin_size [list $depth 0.024] -force_to_die_boundary }
      east  { place_pin -pin_name $pin -layer M4 -location [list $die_x1 $snapped] -pin_size [list $depth 0.024] -force_to_die_boundary }
    }
    if {$edge eq "north" || $edge eq "south"} {
      set position [expr {$position + $pitch}]
    } else {
      set position [expr {$position - $pitch}]
    }
  }
  puts "pins: [llength $pins] on the $edge edge from [format %.3f $start]"
}

set pin_pitch 0.96

# North: the DMA stream, over the weight SRAMs that it fills
set dma_pins [concat [bus dma_tdata 64] dma_tuser dma_tlast dma_tvalid dma_tready]
set weight_x0 [microns [[[lindex $weight_srams 0] getBBox] xMin]]
set weight_x1 [microns [[[lindex $weight_srams end] getBBox] xMax]]
set dma_pitch [expr {min(2.0, ($weight_x1 - $weight_x0) / [llength $dma_pins])}]
set dma_start [expr {($weight_x0 + $weight_x1 - $dma_pitch * ([llength $dma_pins] - 1)) / 2}]
place_edge_pins north $dma_pins $dma_start $dma_pitch

# West: the activation stream, just below the macro row where the lanes and window sit
set act_pins [concat [bus act_tdata 32] act_tlast act_tvalid act_tready]
place_edge_pins west $act_pins [expr {$macro_row_y - $macro_halo - 2.0}] $pin_pitch

# East: the result stream, below the parameter SRAM beside the drain
set out_pins [concat [bus out_tdata 16] [bus out_tuser 9] out_tlast out_tvalid out_tready]
place_edge_pins east $out_pins [expr {$parameter_y - $macro_halo - 2.0}] $pin_pitch

# South: the register ring in the south-west, then test, then the core clock and reset mid-edge
set ring_pins [concat ring_rst_n ring_clk ring_in_valid [bus ring_in_data 16] [bus ring_out_data 16] ring_out_valid]
place_edge_pins south $ring_pins [expr {$core_x0 + 4.0}] $pin_pitch
set test_pins [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
place_edge_pins south $test_pins [expr {$core_x0 + 4.0 + $pin_pitch * ([llength $ring_pins] + 4)}] $pin_pitch
place_edge_pins south {rst_n clk} [expr {($core_x0 + $core_x1) / 2}] $pin_pitch

# Every port must now be placed
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] was not placed"
  }
}
