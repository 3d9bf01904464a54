// Held value crossing with handshake
module spe_cdc_value #(
  parameter WIDTH = 16
) (
  input  wire             source_clk,
  input  wire             source_reset,
  input  wire [WIDTH-1:0] source_value,
  input  wire             destination_clk,
  input  wire             destination_reset,
  output reg  [WIDTH-1:0] destination_value
);

  // Handshake state
  reg             source_request;
  reg [WIDTH-1:0] source_hold;
  reg             destination_acknowledge;
  wire            request_sync;
  wire            acknowledge_sync;

  // Source side: sample the value whenever the last one has been taken and
  // the acknowledge has returned. Reset leaves the request up without a new
  // sample, so the hold register never changes while the destination can
  // still see an old request, however short the reset.
  wire source_load = ~source_request & ~acknowledge_sync;

  always @(posedge source_clk) begin
    if (source_reset)
      source_request <= 1'b1;
    else if (source_request & acknowledge_sync)
      source_request <= 1'b0;
    else if (source_load)
      source_request <= 1'b1;
  end

  always @(posedge source_clk) begin
    if (source_load & ~source_reset)
      source_hold <= source_value;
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

  // Destination side. It comes out of reset acknowledged and takes a value
  // only from a request that rose after it saw the request low.
  wire destination_take = request_sync & ~destination_acknowledge;

  always @(posedge destination_clk) begin
    if (destination_reset) begin
      destination_acknowledge <= 1'b1;
      destination_value <= {WIDTH{1'b0}};
    end else begin
      if (destination_take)
        destination_acknowledge <= 1'b1;
      else if (!request_sync)
        destination_acknowledge <= 1'b0;
      if (destination_take)
        destination_value <= source_hold;
    end
  end

endmodule
