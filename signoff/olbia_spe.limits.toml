# olbia_spe: the specification's limits for the flat block

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of about 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 2.0

# core clock, 1,067 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9375
uncertainty_ns = [0.008, 0.030]

# core clock pin driven by the tester in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# register ring clock, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# north: weight and parameter stream from the DMA
[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_pct = [0.0, 55.0]
output_pct = [0.0, 55.0]

# west: depthwise engine, abutting
[[timing.port]]
name = ["act_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# east: layer buffer
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

# south: register ring, on ring_clk
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan ports in functional mode, against clk
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift, against the 100 MHz shift clocks
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# electrical assumptions at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at full rate
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_256x32 = 1.8

# throughput: worst 512-word tile of the sustained workload, drain included
[[goal]]
figure = "bench_tile_cycles"
max = 640

# outline frozen with the RTL: 226.80 x 142.02 um die, 1.6:1 at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 32211
