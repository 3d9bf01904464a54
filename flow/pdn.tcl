# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the narrow M7 pair on the two free tracks after a reserved one, so that power never takes
# a reserved track. Its pitch is a whole number of reservation periods, and pdngen counts the
# offset to the first strap's centre.
set m7_layer [[ord::get_db_tech] findLayer $reserved_layer]
set m7_tracks [[ord::get_db_block] findTrackGrid $m7_layer]
set m7_track_pitch [microns [lindex [$m7_tracks getGridPatternX 0] 2]]
set m7_pitch [expr {28 * $reserved_track_period * $m7_track_pitch}]
set index 0
foreach x [$m7_tracks getGridX] {
  if {$index % $reserved_track_period == 1 && [microns $x] > $core_x0 + 2.0} {
    break
  }
  incr index
}
set m7_offset [expr {[microns $x] - $core_x0}]

# Core grid with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts wider than pdngen's default, which breaks the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply stripes on M4, joined by the M5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
