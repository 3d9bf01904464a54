// Pulse crossing with handshake
module spe_cdc_pulse (
  input  wire source_clk,
  input  wire source_reset,
  input  wire source_pulse,
  output reg  source_pending,
  input  wire destination_clk,
  input  wire destination_reset,
  input  wire destination_hold,
  output reg  destination_pulse
);

  // Source cycles that source_pending stays set after the acknowledge arrives,
  // so that state changed by the pulse has come back through its own crossing
  localparam [1:0] SETTLE_CYCLES = 2'd3;

  // Handshake state
  reg  source_request;
  reg  destination_acknowledge;
  wire request_sync;
  wire acknowledge_sync;

  // Source side. A pulse that arrives before the pending request is sent
  // merges into it. A pulse that arrives once the request is up, or during
  // the settle after it, sets source_again, which keeps source_pending set at
  // the end of the settle so that a new request follows.
  reg [1:0] settle_count;
  reg       source_again;

  wire source_complete = source_request & acknowledge_sync;
  wire source_sent = source_request | (settle_count != 2'd0);
  wire source_send = source_pending & ~source_request & (settle_count == 2'd0) & ~acknowledge_sync;

  always @(posedge source_clk) begin
    if (source_reset) begin
      source_pending <= 1'b0;
      source_again <= 1'b0;
      source_request <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (settle_count == 2'd1) begin
        source_pending <= source_again | source_pulse;
        source_again <= 1'b0;
      end else begin
        if (source_pulse)
          source_pending <= 1'b1;
        if (source_pulse & source_sent)
          source_again <= 1'b1;
      end
      if (source_complete)
        source_request <= 1'b0;
      else if (source_send)
        source_request <= 1'b1;
      if (source_complete)
        settle_count <= SETTLE_CYCLES;
      else if (settle_count != 2'd0)
        settle_count <= settle_count - 2'd1;
    end
  end

  // Synchronize request and acknowledge
  spe_sync2 #(
    .WIDTH (1)
  ) u_request_sync (
    .clk      (destination_clk),
    .data_in  (source_request),
    .data_out (request_sync)
  );

  spe_sync2 #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk      (source_clk),
    .data_in  (destination_acknowledge),
    .data_out (acknowledge_sync)
  );

  // Destination side. It comes out of reset acknowledged, so that a request
  // left up by the source is dropped instead of giving a second pulse. A pulse
  // taken during destination_hold is consumed without being driven.
  wire destination_take = request_sync & ~destination_acknowledge;

  always @(posedge destination_clk) begin
    if (destination_reset) begin
      destination_acknowledge <= 1'b1;
      destination_pulse <= 1'b0;
    end else begin
      if (destination_take)
        destination_acknowledge <= 1'b1;
      else if (!request_sync)
        destination_acknowledge <= 1'b0;
      destination_pulse <= destination_take & ~destination_hold;
    end
  end

endmodule
