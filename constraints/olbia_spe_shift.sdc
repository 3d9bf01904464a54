# olbia_spe scan shift mode
# Times in ps and loads in fF, as in the ASAP7 Liberty.

set shift_period 10000.0

# Clocks
# The tester drives both clock pins from one 100 MHz source, so the two clocks are timed together here.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name ring_clk -period $shift_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Propagate the clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Bypass the reset synchronizers and leave scan_en free
set_case_analysis 1 [get_ports test_mode]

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

# Every port at half the shift period
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set budget [expr {0.50 * $shift_period}]

# Ports of the clk domain, chains 0 to 6 among them
set core_inputs [get_ports {dma_tdata* dma_tuser dma_tlast dma_tvalid act_tdata* act_tlast act_tvalid out_tready rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dma_tready act_tready out_tdata* out_tuser* out_tlast out_tvalid scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ports of the ring_clk domain, chain 7 among them
set ring_inputs [get_ports {ring_in_data* ring_in_valid ring_rst_n scan_in[7]}]
set ring_outputs [get_ports {ring_out_data* ring_out_valid scan_out[7]}]
set_input_delay {*}$ring_outside -max $budget $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $budget $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Test controls reach flops and clock gates of both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -max $budget $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$ring_outside -max $budget -add_delay $test_inputs
set_input_delay {*}$ring_outside -min 0 -add_delay $test_inputs
