// Ring register file
module spe_register_file #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire        ring_clk,
  input  wire        reset,
  input  wire        access_valid,
  input  wire        access_write,
  input  wire [7:0]  access_address,
  input  wire [15:0] access_write_data,
  output reg  [15:0] access_read_data,
  input  wire        frame_error,
  input  wire        start_pending,
  input  wire        clear_pending,
  input  wire        core_busy,
  input  wire        core_params_complete,
  input  wire        core_done,
  input  wire        core_ready,
  input  wire [6:0]  core_errors,
  input  wire [15:0] passes,
  output wire        start_write,
  output wire        clear_write,
  output reg  [7:0]  in_channels_minus1,
  output reg  [7:0]  out_channels_minus1,
  output reg  [15:0] pixel_groups_minus1
);

  localparam [7:0] ADDRESS_ID           = 8'h00;
  localparam [7:0] ADDRESS_CONTROL      = 8'h01;
  localparam [7:0] ADDRESS_IN_CHANNELS  = 8'h02;
  localparam [7:0] ADDRESS_OUT_CHANNELS = 8'h03;
  localparam [7:0] ADDRESS_PIXEL_GROUPS = 8'h04;
  localparam [7:0] ADDRESS_STATUS       = 8'h05;
  localparam [7:0] ADDRESS_ERRORS       = 8'h06;
  localparam [7:0] ADDRESS_PASSES       = 8'h07;

  localparam [31:0] ID_WORD = 32'h5E10 + CHANNELS_PER_BANK;
  localparam [15:0] ID_VALUE = ID_WORD[15:0];

  // Decode writes
  wire write_access = access_valid & access_write;
  wire control_write = write_access & (access_address == ADDRESS_CONTROL);

  assign start_write = control_write & access_write_data[0];
  assign clear_write = control_write & access_write_data[1];

  // Layer shape
  always @(posedge ring_clk) begin
    if (reset) begin
      in_channels_minus1 <= 8'd0;
      out_channels_minus1 <= 8'd0;
      pixel_groups_minus1 <= 16'd0;
    end else if (write_access) begin
      if (access_address == ADDRESS_IN_CHANNELS)
        in_channels_minus1 <= access_write_data[7:0];
      if (access_address == ADDRESS_OUT_CHANNELS)
        out_channels_minus1 <= access_write_data[7:0];
      if (access_address == ADDRESS_PIXEL_GROUPS)
        pixel_groups_minus1 <= access_write_data;
    end
  end

  // Ring-side error bits. A start refused by the same write that clears the
  // errors leaves start_overrun set, so the refusal is never lost.
  reg start_overrun;
  reg ring_frame;

  always @(posedge ring_clk) begin
    if (reset) begin
      start_overrun <= 1'b0;
      ring_frame <= 1'b0;
    end else begin
      if (start_write & start_pending)
        start_overrun <= 1'b1;
      else if (clear_write)
        start_overrun <= 1'b0;
      if (frame_error)
        ring_frame <= 1'b1;
      else if (clear_write)
        ring_frame <= 1'b0;
    end
  end

  // Hide the core's error bits until a clear has come back through the crossings
  wire [6:0] core_errors_visible = clear_pending ? 7'd0 : core_errors;

  // Read
  always @(*) begin
    case (access_address)
      ADDRESS_ID:
        access_read_data = ID_VALUE;
      ADDRESS_IN_CHANNELS:
        access_read_data = {8'd0, in_channels_minus1};
      ADDRESS_OUT_CHANNELS:
        access_read_data = {8'd0, out_channels_minus1};
      ADDRESS_PIXEL_GROUPS:
        access_read_data = pixel_groups_minus1;
      ADDRESS_STATUS:
        access_read_data = {11'd0, core_ready, core_done, core_params_complete, start_pending, core_busy};
      ADDRESS_ERRORS:
        access_read_data = {7'd0, ring_frame, start_overrun, core_errors_visible};
      ADDRESS_PASSES:
        access_read_data = passes;
      default:
        access_read_data = 16'd0;
    endcase
  end

endmodule
