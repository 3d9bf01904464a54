# Flow settings

# Floorplan. The outline was frozen with the RTL, from the netlist's area at the starting
# utilization and aspect ratio below; the stage still derives that size and reports it.
set frozen_die {0.0 0.0 226.8 142.02}
set target_utilization 0.48
set aspect_ratio 1.6
set core_margin 1.08
set height_grid 0.54
set width_grid 1.728
set macro_halo 1.08
set pin_channel_width 14.04
set min_pin_channel_width 14.0
set min_row_width 2.16
set macro_y_grid 0.048

# Fences for the accumulator file and the lanes, by instance name
set region_utilization 0.55
set fences {accumulator_file {u_accumulate.bank*/*} lanes {u_accumulate.lane*/*}}

# Unfenced rows under the macro row for the SRAM registers, fetch and window, and in the
# south-west under the lanes for the ring node, crossings and test control
set top_band_height 13.5
set south_band_height 8.1

# Routing
set min_signal_layer M2
set max_signal_layer M7
set reserved_layer M7
set reserved_track_period 3

# Placement
set place_density 0.60
