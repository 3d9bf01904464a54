# Floorplan
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_db $build/2_scan.odb
set block [ord::get_db_block]
set dbu_per_micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure standard cells after the scan swap, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu_per_micron * $dbu_per_micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Derive the core at the starting utilization and aspect ratio, rounded up to whole row pairs
# in height and to a width that holds whole sites and whole M5 and M7 tracks, for the report;
# the frozen outline is used
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set exact_height [expr {sqrt($core_area / $aspect_ratio)}]
set exact_width [expr {$aspect_ratio * $exact_height}]
set core_height [expr {ceil($exact_height / $height_grid) * $height_grid}]
set core_width [expr {ceil($exact_width / $width_grid) * $width_grid}]
lassign $frozen_die die_x0 die_y0 die_x1 die_y1
set core_x0 [expr {$die_x0 + $core_margin}]
set core_y0 [expr {$die_y0 + $core_margin}]
set core_x1 [expr {$die_x1 - $core_margin}]
set core_y1 [expr {$die_y1 - $core_margin}]
set frozen_width [expr {$core_x1 - $core_x0}]
set frozen_height [expr {$core_y1 - $core_y0}]
set utilization [expr {($cell_area + $macro_area) / ($frozen_width * $frozen_height)}]

set handle [open $build/reports/core_size.txt w]
puts $handle [format "standard_cell_area_um2 %.1f" $cell_area]
puts $handle [format "macro_area_um2 %.1f" $macro_area]
puts $handle [format "target_utilization %.2f" $target_utilization]
puts $handle [format "core_area_um2 %.1f" $core_area]
puts $handle [format "exact_core_um %.3f x %.3f" $exact_width $exact_height]
puts $handle [format "derived_core_um %.3f x %.3f" $core_width $core_height]
puts $handle [format "core_um %.3f x %.3f" $frozen_width $frozen_height]
puts $handle [format "die_um %.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
puts $handle [format "utilization %.4f" $utilization]
close $handle
puts [format "floorplan: (%.1f + %.1f) um2 / %.2f gives a %.3f x %.3f um core; the frozen %.3f x %.3f um core is at %.2f%%" \
  $cell_area $macro_area $target_utilization $core_width $core_height $frozen_width $frozen_height [expr {100 * $utilization}]]

initialize_floorplan -site $site_name \
  -die_area [list $die_x0 $die_y0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

source [file join [file dirname [info script]] macros.tcl]
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] region.tcl]

# Insert taps and end caps as the platform does, cutting rows around the macros' keep-outs
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Build the grid before the M7 reservation, which pdngen would otherwise treat as blocking its straps
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] m7_reserve.tcl]

write_db $build/3_floorplan.odb
