# Placement repair and legalization
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $build/4_global_place.odb
read_slow_libraries
read_constraints func
set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Stitch the scan chains by location before repair, so that their wires get buffered too
source [file join [file dirname [info script]] stitch.tcl]
estimate_parasitics -placement

# Repair slew, capacitance and fanout with LVT buffers. The case analysis on scan_en is lifted
# meanwhile, because the resizer leaves a constant net unbuffered and scan_en reaches every flop.
set_repair_dont_use 0
unset_case_analysis [get_ports scan_en]

# Give every data port a buffer of its own beside its pin, so that no port drives logic or a long
# wire directly (the clock ports get their trees instead)
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports scan_en]
join_fences
detailed_placement

# Repair setup at the slow corner, with SLVT allowed from here on. Repair to a small margin,
# since legalization afterwards can cost a few picoseconds.
estimate_parasitics -placement
set_repair_dont_use 1
repair_timing -setup -setup_margin 10 -repair_tns 100
join_fences
detailed_placement
check_placement -verbose

# Join the repair buffers to the supplies
global_connect

# Report timing
estimate_parasitics -placement
set reports $build/reports
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack -format end > $reports/place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_design_area >> $reports/place_slack.txt

# Count cells by kind
set counts [dict create cells 0 slvt 0 flops 0 scan_flops 0 buffers 0 taps 0 macros 0]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan_flops
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set handle [open $reports/place_summary.txt w]
dict for {kind count} $counts {
  puts $handle "$kind $count"
}
puts $handle [format "slvt_share_pct %.1f" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts $handle [format "cell_area_um2 %.1f" $cell_area]
puts $handle [format "worst_slack_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $handle
puts "place: [dict get $counts cells] cells, [dict get $counts slvt] SLVT, worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

write_db $build/5_place.odb
write_verilog $build/5_place.v
