# Repair after the clock tree
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/6_2_balanced.odb
read_corner_libraries
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Time the tree as built. Reading the constraints again moves the port budgets onto the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_constraints func
set_tree_parasitics
estimate_parasitics -placement
report_stage_timing cts_built

# Repair setup at the slow corner, then hold at both, with margin for the extracted wires
set_repair_dont_use 1
set_flow_hold_margins func
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 12

# Repair hold on the scan paths too. With scan_en free, the shift paths from each flop to the next
# one's scan input are timed at the core clock, and their hold check is the same as in shift mode.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12
set_case_analysis 0 [get_ports scan_en]
unset_flow_hold_margins func

# Legalize the repair cells
join_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing cts
write_db $build/6_cts.odb
