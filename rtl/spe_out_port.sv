// East output port
module spe_out_port (
  input  wire        clk,
  input  wire        reset,
  input  wire        result_valid,
  input  wire [15:0] result_data,
  input  wire [8:0]  result_user,
  input  wire        result_last,
  output reg         skid_full,
  output reg  [15:0] out_tdata,
  output reg  [8:0]  out_tuser,
  output reg         out_tlast,
  output reg         out_tvalid,
  input  wire        out_tready
);

  // Take a result only while the skid register is empty
  wire result_taken = result_valid & ~skid_full;

  // out_tready enables the output and skid registers directly. A registered
  // copy would lose a beat or halve the rate, so this path is timed from the pin.
  wire output_free = out_tready | ~out_tvalid;

  reg [15:0] skid_data;
  reg [8:0]  skid_user;
  reg        skid_last;

  // Fill the output register from the skid register first
  always @(posedge clk) begin
    if (output_free) begin
      if (skid_full) begin
        out_tdata <= skid_data;
        out_tuser <= skid_user;
        out_tlast <= skid_last;
      end else begin
        out_tdata <= result_data;
        out_tuser <= result_user;
        out_tlast <= result_last;
      end
    end
  end

  // Park a result that arrives while the output register is held
  always @(posedge clk) begin
    if (!skid_full) begin
      skid_data <= result_data;
      skid_user <= result_user;
      skid_last <= result_last;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      out_tvalid <= 1'b0;
      skid_full  <= 1'b0;
    end else begin
      out_tvalid <= ~output_free | skid_full | result_taken;
      skid_full  <= ~output_free & (skid_full | result_taken);
    end
  end

endmodule
