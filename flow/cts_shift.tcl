# Hold repair in the shift mode, after the functional repair of the clock-tree stage
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_db $build/6_cts.odb
read_corner_libraries
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Time the shift mode on the built tree. With test_mode at 1 the reset synchronizers are bypassed,
# so rst_n and ring_rst_n reach the registers as data, and every input has a minimum delay of 0 at
# the registers' mean clock arrival. route-01 repaired hold in func only and left these paths 76 ps
# short at SS (196 endpoints), which the functional constraints cannot see: there the resets meet
# only the synchronizers' first stages, under a false path.
set ::clock_tree_built 1
read_constraints shift
set_tree_parasitics
estimate_parasitics -placement
report_stage_timing cts_shift_built

# Hold at both corners, with the margin of the functional repair and the flow's margin between
# the clocks (corners.tcl). Shift setup (10 ns) cannot bind.
set_repair_dont_use 1
set_flow_hold_margins shift
repair_timing -hold -hold_margin 12
unset_flow_hold_margins shift

join_fences
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing cts_shift
write_db $build/6_cts.odb
