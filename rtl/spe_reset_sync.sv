// Reset synchronizer
module spe_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset
);

  // Both edges are synchronous: an asynchronous assertion would reach the
  // D-side reset logic of flops that have no asynchronous clear.
  reg sync_stage1;
  reg sync_stage2;

  always @(posedge clk) begin
    sync_stage1 <= reset_n_in;
    sync_stage2 <= sync_stage1;
  end

  // Bypass in test mode so that the tester controls reset directly
  assign reset = test_mode ? ~reset_n_in : ~sync_stage2;

endmodule
