// Start and layer shape crossing
module spe_cdc_start (
  input  wire        ring_clk,
  input  wire        ring_reset,
  input  wire        core_reset_on_ring,
  input  wire        start_write,
  input  wire [7:0]  in_channels_minus1,
  input  wire [7:0]  out_channels_minus1,
  input  wire [15:0] pixel_groups_minus1,
  output reg         start_pending,
  input  wire        clk,
  input  wire        core_reset,
  input  wire        ring_reset_on_core,
  input  wire        core_start_allowed,
  output wire        layer_start,
  output reg  [7:0]  layer_in_channels_minus1,
  output reg  [7:0]  layer_out_channels_minus1,
  output reg  [15:0] layer_pixel_groups_minus1
);

  // Ring cycles that start_pending stays set after the acknowledge arrives,
  // so that a STATUS read already shows the core's busy bit when it clears
  localparam [1:0] SETTLE_CYCLES = 2'd3;

  // Handshake state
  reg        start_request;
  reg        start_acknowledge;
  reg        shape_loaded;
  wire       start_request_sync;
  wire       start_acknowledge_sync;

  // Ring side: pending start, held shape and request
  reg [1:0]  settle_count;
  reg [7:0]  hold_in_channels_minus1;
  reg [7:0]  hold_out_channels_minus1;
  reg [15:0] hold_pixel_groups_minus1;

  wire start_accept = start_write & ~start_pending;
  wire start_complete = start_request & start_acknowledge_sync;
  wire start_send = start_pending & ~start_request & (settle_count == 2'd0) & ~start_acknowledge_sync & ~core_reset_on_ring;

  // Keep the pending start under ring_reset only. A core reset must neither
  // lose it nor repeat it, so rst_n clears no part of this handshake.
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (start_accept)
        start_pending <= 1'b1;
      else if (settle_count == 2'd1)
        start_pending <= 1'b0;
      if (start_complete)
        start_request <= 1'b0;
      else if (start_send)
        start_request <= 1'b1;
      if (start_complete)
        settle_count <= SETTLE_CYCLES;
      else if (settle_count != 2'd0)
        settle_count <= settle_count - 2'd1;
    end
  end

  // Capture the shape with the start. The hold registers change only while
  // the request is low, and the core side loads them only between a rising
  // request and its acknowledge.
  always @(posedge ring_clk) begin
    if (start_accept) begin
      hold_in_channels_minus1 <= in_channels_minus1;
      hold_out_channels_minus1 <= out_channels_minus1;
      hold_pixel_groups_minus1 <= pixel_groups_minus1;
    end
  end

  // Synchronize request and acknowledge
  spe_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (clk),
    .data_in  (start_request),
    .data_out (start_request_sync)
  );

  spe_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (start_acknowledge),
    .data_out (start_acknowledge_sync)
  );

  // Core side: load the held shape, then hand the start to the core
  wire shape_capture = start_request_sync & ~start_acknowledge;
  wire start_take = shape_capture & shape_loaded & core_start_allowed & ~core_reset & ~ring_reset_on_core;

  // Come out of reset acknowledged, so that a request left up by the ring
  // side is dropped before a new one can be taken.
  always @(posedge clk) begin
    if (ring_reset_on_core) begin
      start_acknowledge <= 1'b1;
      shape_loaded <= 1'b0;
    end else begin
      if (start_take)
        start_acknowledge <= 1'b1;
      else if (!start_request_sync)
        start_acknowledge <= 1'b0;
      shape_loaded <= shape_capture;
    end
  end

  always @(posedge clk) begin
    if (shape_capture) begin
      layer_in_channels_minus1 <= hold_in_channels_minus1;
      layer_out_channels_minus1 <= hold_out_channels_minus1;
      layer_pixel_groups_minus1 <= hold_pixel_groups_minus1;
    end
  end

  assign layer_start = start_take;

endmodule
