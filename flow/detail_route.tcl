# Detailed routing
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $build/7_global_route.odb
set reports $build/reports

# Route with all but one of the machine's 15 cores, since this stage takes most of the flow's time
set_thread_count 14

# Route on M2 to M7 with the guides of global routing. A first pass may stop after fewer iterations
# (DETAIL_ROUTE_ITERATIONS) and keep its markers for the sign-off run to show; a full pass stops on
# any marker left.
set iterations $::env(DETAIL_ROUTE_ITERATIONS)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
detailed_route -output_drc $reports/detail_route_drc.rpt -droute_end_iter $iterations -or_seed 1 -or_k 1 \
  -verbose 1
set markers [detailed_route_num_drvs]
puts "detail_route: $markers markers left after at most $iterations iterations"
write_db $build/8_route.odb
if {$markers > 0 && $iterations >= 64} {
  error "detail_route: $markers markers left, see $reports/detail_route_drc.rpt"
}
