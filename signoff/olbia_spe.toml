include = "signoff/olbia_spe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/9_final.odb"
gds = "build/flow/9_final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/olbia_spe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/olbia_spe_shift.sdc"]

[power]
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis; scan_out is tied low in the RTL"

# Status into ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_control.status_level"]
to = ["u_control.u_status_sync.sync_stage1"]
reason = "Busy, params_complete, done, ready and the seven core error bits are levels registered on clk, so each first stage samples a single flop. The bits cross one by one, and a STATUS read may mix bits from adjacent clk cycles, which the register description allows."

# Start handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_start.start_request", "u_control.u_start.start_acknowledge"]
to = ["u_control.u_start.u_request_sync.sync_stage1", "u_control.u_start.u_acknowledge_sync.sync_stage1"]
reason = "Four-phase handshake that carries a pending start from ring_clk into clk. Outside reset, neither level changes until the other side's synchronized answer has come back, so each edge is held long enough to be sampled."

# Error clear handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_clear.source_request", "u_control.u_clear.destination_acknowledge"]
to = ["u_control.u_clear.u_request_sync.sync_stage1", "u_control.u_clear.u_acknowledge_sync.sync_stage1"]
reason = "Four-phase handshake that carries the ERRORS clear from ring_clk into clk. Outside reset, neither level changes until the other side's synchronized answer has come back, so each edge is held long enough to be sampled."

# Pass count handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_passes.source_request", "u_control.u_passes.destination_acknowledge"]
to = ["u_control.u_passes.u_request_sync.sync_stage1", "u_control.u_passes.u_acknowledge_sync.sync_stage1"]
reason = "Four-phase handshake that carries the pass count from clk into ring_clk. Outside reset, neither level changes until the other side's synchronized answer has come back, so each edge is held long enough to be sampled."

# Layer shape into clk
[[crossing]]
scheme = "qualified"
from = ["u_control.u_start.hold_in_channels_minus1", "u_control.u_start.hold_out_channels_minus1", "u_control.u_start.hold_pixel_groups_minus1"]
to = ["layer_in_channels_minus1", "layer_out_channels_minus1", "layer_pixel_groups_minus1"]
reason = "The shape is captured with an accepted start, at least one ring_clk cycle before the start request rises, and changes only while no start is pending. The clk side loads layer_* only while the synchronized request is up and not yet acknowledged, so the held value is stable whenever it is taken."

# Pass count into ring_clk
[[crossing]]
scheme = "qualified"
from = ["u_control.u_passes.source_hold"]
to = ["u_control.passes"]
reason = "source_hold is loaded on the clk edge that raises the request and then holds until the handshake has completed. The ring side loads PASSES only once the request has passed its two-flop synchronizer, at least one ring_clk cycle after the value settled."

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_control.u_core_reset_sync.sync_stage1", "u_control.u_core_reset_ring_sync.sync_stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and reaches only the first stages of its two reset synchronizers, one on clk and one on ring_clk. They have no asynchronous clear, so both edges of each internal reset are synchronous."

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_control.u_ring_reset_sync.sync_stage1", "u_control.u_ring_reset_core_sync.sync_stage1"]
modes = ["func"]
reason = "ring_rst_n is asynchronous and reaches only the first stages of its two reset synchronizers, one on ring_clk and one on clk. They have no asynchronous clear, so both edges of each internal reset are synchronous."

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode is 1 in shift and bypasses the reset synchronizers, so the tester drives both resets straight into every register that they clear, in both domains. The tester also drives clk and ring_clk from one 100 MHz source, and the shift constraints time rst_n on clk, ring_rst_n on ring_clk and the two clocks together, so these paths are checked as synchronous ones."
