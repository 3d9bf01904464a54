// Two-flop synchronizer
module spe_sync2 #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] data_in,
  output wire [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] sync_stage1;
  reg [WIDTH-1:0] sync_stage2;

  always @(posedge clk) begin
    sync_stage1 <= data_in;
    sync_stage2 <= sync_stage1;
  end

  assign data_out = sync_stage2;

endmodule
