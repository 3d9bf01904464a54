# Global placement
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $build/3_floorplan.odb
read_slow_libraries
read_constraints func
set_wire_parasitics
set_repair_dont_use 0
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# Spread the cells with timing and routability both driving the net weights. Timing-driven
# placement keeps none of its buffers, because a buffer made inside a fenced bank or lane would be
# placed outside the fence; repair_design buffers the placed netlist instead.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/4_global_place.odb
