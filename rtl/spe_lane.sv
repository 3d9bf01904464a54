// Multiplier lane
module spe_lane (
  input  wire         clk,
  input  wire         reset,

  input  wire         write,
  input  wire [7:0]   write_weight,
  input  wire [1:0]   write_bank,
  input  wire [3:0]   write_row,
  input  wire [1:0]   write_slot,
  input  wire [3:0]   write_stamp,
  input  wire         write_late,
  output reg  [3:0]   fifo_count,

  output reg          request,
  output reg  [1:0]   request_bank,
  output reg  [1:0]   head_slot,
  input  wire         grant,
  input  wire         grant_port,
  input  wire [127:0] window,

  output reg  [7:0]   product_destination,
  output reg  [3:0]   product_row,
  output reg  [63:0]  product_data,
  output reg  [3:0]   product_stamp,
  output reg          product_waited,
  output wire         busy
);

  // Index FIFO
  reg [7:0] entry_weight [0:7];
  reg [1:0] entry_bank   [0:7];
  reg [3:0] entry_row    [0:7];
  reg [1:0] entry_slot   [0:7];
  reg [3:0] entry_stamp  [0:7];
  reg       entry_late   [0:7];
  reg [2:0] read_pointer;
  reg [2:0] write_pointer;

  always @(posedge clk) begin
    if (write) begin
      entry_weight[write_pointer] <= write_weight;
      entry_bank[write_pointer] <= write_bank;
      entry_row[write_pointer] <= write_row;
      entry_slot[write_pointer] <= write_slot;
      entry_stamp[write_pointer] <= write_stamp;
      entry_late[write_pointer] <= write_late;
    end
  end

  // Keep the head's bank and slot in registers so that the arbitration loop starts at a flop
  wire [2:0] following_pointer;
  wire       remaining;
  reg        head_fresh;

  assign following_pointer = read_pointer + 3'd1;
  assign remaining = grant ? (fifo_count > 4'd1) : (fifo_count != 4'd0);

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count <= 4'd0;
      request <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {2'd0, grant};
      write_pointer <= write_pointer + {2'd0, write};
      fifo_count <= fifo_count + {3'd0, write} - {3'd0, grant};
      request <= remaining | write;
    end

    if (remaining && grant) begin
      request_bank <= entry_bank[following_pointer];
      head_slot <= entry_slot[following_pointer];
    end else if (!remaining) begin
      request_bank <= write_bank;
      head_slot <= write_slot;
    end

    // Mark a head that was written at this edge, for the latency check
    head_fresh <= !remaining && write;
  end

  // Operand register, held while the lane idles to keep the multipliers quiet
  reg        operand_valid;
  reg [7:0]  operand_weight;
  reg [31:0] operand_activation;
  reg [3:0]  operand_row;
  reg [1:0]  operand_bank;
  reg        operand_port;
  reg [3:0]  operand_stamp;
  reg        operand_waited;

  always @(posedge clk) begin
    if (reset)
      operand_valid <= 1'b0;
    else
      operand_valid <= grant;

    if (grant) begin
      operand_weight <= entry_weight[read_pointer];
      operand_activation <= window[32*head_slot +: 32];
      operand_row <= entry_row[read_pointer];
      operand_bank <= request_bank;
      operand_port <= grant_port;
      operand_stamp <= entry_stamp[read_pointer];
      operand_waited <= entry_late[read_pointer] | !head_fresh;
    end
  end

  // Multiply one weight by four pixels
  reg [63:0] products;

  always @(*) begin : multiply
    integer pixel;

    for (pixel = 0; pixel < 4; pixel = pixel + 1) begin
      products[16*pixel +: 16] = $signed(operand_weight) * $signed(operand_activation[8*pixel +: 8]);
    end
  end

  // Product register with the bank port decoded for the crossbar
  always @(posedge clk) begin
    if (reset || !operand_valid)
      product_destination <= 8'd0;
    else
      product_destination <= 8'd1 << {operand_bank, operand_port};
    product_row <= operand_row;
    product_data <= products;
    product_stamp <= operand_stamp;
    product_waited <= operand_waited;
  end

  assign busy = (fifo_count != 4'd0) | operand_valid | (product_destination != 8'd0);

  // Check FIFO use
  always @(posedge clk) begin
    if (!reset) begin
      assert (!(write && (fifo_count == 4'd8))) else $error("lane FIFO overflow");
      assert (!(grant && !request)) else $error("lane granted without a request");
      assert (request == (fifo_count != 4'd0)) else $error("lane request does not match the FIFO count");
    end
  end

endmodule
