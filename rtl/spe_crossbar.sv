// Product crossbar
module spe_crossbar #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire [31:0]                    lane_destination,
  input  wire [15:0]                    lane_row,
  input  wire [255:0]                   lane_products,
  input  wire [15:0]                    lane_stamp,
  input  wire [3:0]                     lane_waited,

  output reg  [8*CHANNELS_PER_BANK-1:0] port_select,
  output reg  [511:0]                   port_products,
  output reg  [31:0]                    port_stamp,
  output reg  [7:0]                     port_waited,
  output reg  [3:0]                     bank_merge
);

  localparam ROWS = CHANNELS_PER_BANK;

  reg [3:0] port_row   [0:7];
  reg       port_valid [0:7];

  // Select the lane that the arbiter sent to each port
  always @(*) begin : route_ports
    integer port;
    integer lane;

    for (port = 0; port < 8; port = port + 1) begin
      port_valid[port] = 1'b0;
      port_row[port] = 4'd0;
      port_products[64*port +: 64] = 64'd0;
      port_stamp[4*port +: 4] = 4'd0;
      port_waited[port] = 1'b0;
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (lane_destination[8*lane + port]) begin
          port_valid[port] = 1'b1;
          port_row[port] = port_row[port] | lane_row[4*lane +: 4];
          port_products[64*port +: 64] = port_products[64*port +: 64] | lane_products[64*lane +: 64];
          port_stamp[4*port +: 4] = port_stamp[4*port +: 4] | lane_stamp[4*lane +: 4];
          port_waited[port] = port_waited[port] | lane_waited[lane];
        end
      end
    end
  end

  // Decode the row once for the bank's muxes, adders and clock gates; port 1 stays idle when it is merged
  // into port 0
  always @(*) begin : decode_rows
    integer port;
    integer r;
    integer bank;

    for (bank = 0; bank < 4; bank = bank + 1) begin
      bank_merge[bank] = port_valid[2*bank] && port_valid[2*bank+1] && (port_row[2*bank] == port_row[2*bank+1]);
    end
    for (port = 0; port < 8; port = port + 1) begin
      for (r = 0; r < ROWS; r = r + 1) begin
        port_select[ROWS*port + r] = port_valid[port] && (port_row[port] == r[3:0]) && !(port[0] && bank_merge[port/2]);
      end
    end
  end

endmodule
