# Post-route timing ECO
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Run the functional repair unless eco_shift.tcl has set the shift mode. Each mode needs a
# session of its own, because reading a second SDC with read_sdc -mode crashes OpenROAD 26Q2.
if {![info exists eco_mode]} {
  set eco_mode func
}
if {$eco_mode eq "func"} {
  set input $build/8_route.odb
  set stage eco
} else {
  set input $build/8_eco.odb
  set stage eco_shift
}
set reports $build/reports
set started [clock seconds]
puts "$stage: $eco_mode mode on $input"

# Load the routed block in its mode
read_db $input
set block [ord::get_db_block]
read_corner_libraries
set ::clock_tree_built 1
read_constraints $eco_mode
set_tree_parasitics

# Route settings of the global route stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.5
set_global_routing_layer_adjustment M4-$max_signal_layer 0.3

# Extract the routed wires and time both corners on them. The platform's rules hold a single RC
# corner, so the slow and the fast corner read the same SPEF.
define_process_corner -ext_model_index 0 X
proc read_routed_parasitics {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  file delete $spef
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "eco: extraction wrote no $spef"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set spef $build/${stage}.spef
read_routed_parasitics $spef
puts "$stage: extracted parasitics read for the slow and fast corners"
report_stage_timing ${stage}_before

# Record each cell's master and each net's pins
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getId]
  }
  dict set net_pins [$net getName] [lsort -integer $pins]
}

# With eco_add_cells 0 the repair keeps every cell's footprint and pins (eco_vt.tcl), so that no
# net is routed again. Inserting buffers needs a detailed route of the changed nets, and on
# route-03's database that route did not keep the existing wires: its first iteration reached
# 996,473 markers after 30% of the die and was stopped. The cause is not found yet; that session
# had extracted the wires first, which drops the router's patch wires from the database.
set eco_add_cells 0
if {$eco_add_cells} {
  source [file join [file dirname [info script]] eco_cells.tcl]
} else {
  source [file join [file dirname [info script]] eco_vt.tcl]
}
