# olbia_spe functional mode
# Times in ps and loads in fF, as in the ASAP7 Liberty.

set clk_period 937.5
set ring_period 10000.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [get_ports *]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAMs by 10% because their Liberty is the typical corner only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North DMA stream
set_input_delay {*}$outside -max [expr {0.55 * $clk_period}] [get_ports {dma_tdata* dma_tuser dma_tlast dma_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {dma_tdata* dma_tuser dma_tlast dma_tvalid}]
set_output_delay {*}$outside -max [expr {0.55 * $clk_period}] [get_ports dma_tready]
set_output_delay {*}$outside -min 0 [get_ports dma_tready]

# West activation stream
set_input_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports {act_tdata* act_tlast act_tvalid}]
set_input_delay {*}$outside -min 0 [get_ports {act_tdata* act_tlast act_tvalid}]
set_output_delay {*}$outside -max [expr {0.40 * $clk_period}] [get_ports act_tready]
set_output_delay {*}$outside -min 0 [get_ports act_tready]

# East result stream
set_input_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports out_tready]
set_input_delay {*}$outside -min 0 [get_ports out_tready]
set_output_delay {*}$outside -max [expr {0.45 * $clk_period}] [get_ports {out_tdata* out_tuser* out_tlast out_tvalid}]
set_output_delay {*}$outside -min 0 [get_ports {out_tdata* out_tuser* out_tlast out_tvalid}]

# Scan ports of chains 0 to 6 against clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max [expr {0.50 * $clk_period}] $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max [expr {0.50 * $clk_period}] $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs

# South register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {ring_in_data* ring_in_valid}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data* ring_in_valid}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {ring_out_data* ring_out_valid}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data* ring_out_valid}]

# Scan ports of chain 7, which runs through the ring registers
set_input_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# rst_n and ring_rst_n are asynchronous inputs that reach only the first stages of the reset
# synchronizers. Bound the wire to one clk period so that both synchronizers of a reset see it
# within a cycle of each other, and drop hold because either edge may come at any time.
# The zero input delays only give the ports an arrival for the bound to act on.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency $clk_period -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings from clk into ring_clk
# Status levels and handshake flops reach two-flop synchronizers, and the held pass count is taken
# only after its request has passed one. The clocks have no phase relation, so bound each path to
# one clk period, which lets a held value settle long before its request is seen, and drop hold.
set ring_synchronizers [get_pins {
  u_control.u_status_sync/sync_stage1*/D
  u_control.u_passes.u_request_sync/sync_stage1*/D
  u_control.u_start.u_acknowledge_sync/sync_stage1*/D
  u_control.u_clear.u_acknowledge_sync/sync_stage1*/D
}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to $ring_synchronizers
set_false_path -hold -from [get_clocks clk] -to $ring_synchronizers
set held_pass_count [get_cells u_control.u_passes.source_hold*]
set_max_delay -ignore_clock_latency $clk_period -from $held_pass_count -to [get_clocks ring_clk]
set_false_path -hold -from $held_pass_count -to [get_clocks ring_clk]

# Crossings from ring_clk into clk
# Start and clear requests, the pass-count acknowledge and the held layer shape, bounded and freed
# from hold for the same reason.
set core_synchronizers [get_pins {
  u_control.u_start.u_request_sync/sync_stage1*/D
  u_control.u_clear.u_request_sync/sync_stage1*/D
  u_control.u_passes.u_acknowledge_sync/sync_stage1*/D
}]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks ring_clk] -to $core_synchronizers
set_false_path -hold -from [get_clocks ring_clk] -to $core_synchronizers
set held_shape [get_cells u_control.u_start.hold_*]
set_max_delay -ignore_clock_latency $clk_period -from $held_shape -to [get_clocks clk]
set_false_path -hold -from $held_shape -to [get_clocks clk]
