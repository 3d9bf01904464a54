# Post-route timing ECO
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Run the functional repair unless eco_shift.tcl has set the shift mode. Each mode needs a
# session of its own, because reading a second SDC with read_sdc -mode crashes OpenROAD 26Q2.
if {![info exists eco_mode]} {
  set eco_mode func
}
if {![info exists eco_check]} {
  set eco_check 0
}

# The first pass works on the routed block: threshold swaps, resized slew drivers and the hold
# buffer plan, for eco_hold.tcl to make. The second pass (ECO_PASS=2, func only) works on the block
# that eco_hold.tcl routed again: threshold swaps alone, since they change no wire.
set eco_pass 1
if {[info exists ::env(ECO_PASS)]} {
  set eco_pass $::env(ECO_PASS)
}
set swaps_file eco_swaps.txt
set allow_resize 1
set plan_hold 1
if {$eco_check} {
  set input $build/8_eco.odb
  set stage eco_final_$eco_mode
} elseif {$eco_pass == 2} {
  if {$eco_mode ne "func"} {
    error "eco: the second pass runs in the func mode only"
  }
  set input $build/8_eco.odb
  set stage eco_trim
  set swaps_file eco_swaps_trim.txt
  set allow_resize 0
  set plan_hold 0
} elseif {$eco_mode eq "func"} {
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
if {$eco_check} {
  report_stage_timing $stage
  return
}
report_stage_timing ${stage}_before

# Record each cell's master
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Swap thresholds where that is enough, then (first pass) plan hold buffers for eco_hold.tcl
source [file join [file dirname [info script]] eco_vt.tcl]
if {$plan_hold} {
  source [file join [file dirname [info script]] eco_hold_plan.tcl]
}
