# Global routing and repair on routed wires
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/6_cts.odb
read_corner_libraries
set ::clock_tree_built 1
read_constraints func
set_tree_parasitics

# Keep clock wires off M2 and M3, where the cell pins crowd them
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
# Leave the detailed router room on the pin layers. route-01 routed globally at a flat 0.3, used
# 27% of the resources, and left the detailed router 19,732 markers after its first iteration and
# 2,983 after its second (75 minutes at 14 threads), most of them end-of-line and spacing rules on
# the lower layers. M2 and M3 carry the cells' pin access, so the global route keeps off them.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-$max_signal_layer 0.3
set reports $build/reports

# Route with the congestion report kept for the layout review
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route_start

# Repair slew and capacitance, then setup and hold, on the routed estimate
set_repair_dont_use 1
set_flow_hold_margins func
global_route -start_incremental

# Repair slew to 15% under the limit. Routed wires are slower than the global route's estimate: route-06
# left 40 pins up to 360 ps against the 320 ps limit, and one of them needed a larger driver, which
# costs the post-route ECO a full reroute.
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
join_fences
detailed_placement
global_route -end_incremental -allow_congestion
check_placement -verbose
global_connect

# Route every net again from scratch. The incremental pass reroutes only what repair touched and
# left overflow that a full route with its extra iterations clears.
grt::clear_route_guides
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_repair_congestion.rpt -verbose

# Repair again on the final routes. route-01 repaired slew only before setup and hold repair and
# the full reroute, and 17 pins broke the 320 ps limit after it. In route-02 the full reroute
# undid the setup repair (+5.0 ps before it, -159.8 ps after), on paths from drain_clear into the
# accumulator banks.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 15
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
join_fences
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect

unset_flow_hold_margins func
estimate_parasitics -global_routing
report_stage_timing global_route
write_db $build/7_global_route.odb
