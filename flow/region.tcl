# Accumulator file and lane fences

# Sum the cell area of the instances under a name pattern
proc pattern_cells {pattern} {
  set cells {}
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend cells $inst
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return [list $cells $area]
}

# Fence a list of cells into one rectangle
proc fence {name cells x0 y0 x1 y1} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
}

lassign [pattern_cells [dict get $fences accumulator_file]] file_cells file_area
lassign [pattern_cells [dict get $fences lanes]] lane_cells lane_area
if {[llength $file_cells] == 0 || [llength $lane_cells] == 0} {
  error "region: no accumulator bank or lane cells found by name"
}

# Lanes in the west and the file directly east of them, both below the band under the macro
# row and each sized at the fence utilization. The lanes leave the south-west corner free.
set site_width 0.054
set region_y1 [expr {$macro_row_y - $macro_halo - $top_band_height}]
set file_y0 $core_y0
set lane_y0 [expr {$core_y0 + $south_band_height}]
set lane_width [expr {$lane_area / ($region_utilization * ($region_y1 - $lane_y0))}]
set file_width [expr {$file_area / ($region_utilization * ($region_y1 - $file_y0))}]
set region_x0 [expr {$core_x0 + ceil($lane_width / $site_width) * $site_width}]
set region_x1 [expr {$region_x0 + ceil($file_width / $site_width) * $site_width}]
if {$region_x1 > $parameter_x - $macro_halo} {
  error "region: the file needs up to x = $region_x1, past the parameter SRAM"
}
fence lanes $lane_cells $core_x0 $lane_y0 $region_x0 $region_y1
fence accumulator_file $file_cells $region_x0 $file_y0 $region_x1 $region_y1

set handle [open $build/reports/region.txt w]
puts $handle [format "file_cells %d" [llength $file_cells]]
puts $handle [format "file_area_um2 %.1f" $file_area]
puts $handle [format "lane_cells %d" [llength $lane_cells]]
puts $handle [format "lane_area_um2 %.1f" $lane_area]
puts $handle [format "fence_utilization %.2f" $region_utilization]
puts $handle [format "lanes_um %.3f %.3f %.3f %.3f" $core_x0 $lane_y0 $region_x0 $region_y1]
puts $handle [format "file_um %.3f %.3f %.3f %.3f" $region_x0 $file_y0 $region_x1 $region_y1]
close $handle
puts [format "region: %d lane cells (%.0f um2) in x %.2f to %.2f, %d file cells (%.0f um2) in x %.2f to %.2f, up to y %.2f" \
  [llength $lane_cells] $lane_area $core_x0 $region_x0 [llength $file_cells] $file_area $region_x0 $region_x1 $region_y1]
