// Multiplier lane
module spe_lane (
  input  wire         clk,
  input  wire         reset,

  input  wire         write_offer,
  input  wire         write,
  input  wire [7:0]   write_weight,
  input  wire [1:0]   write_bank,
  input  wire [3:0]   write_row,
  input  wire [1:0]   write_slot,
  input  wire [3:0]   write_stamp,
  input  wire         write_late,
  output reg  [3:0]   fifo_count,

  output reg  [3:0]   request,
  output reg  [3:0]   slot_in_use,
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
  reg [7:0] entry_valid;
  reg [2:0] read_pointer;
  reg [2:0] write_pointer;

  // Write the free entry at the tail whenever a word is offered and let only the pointers depend on the
  // late write decision; the entry is not part of the FIFO until write_pointer moves past it
  always @(posedge clk) begin
    if (write_offer && (fifo_count != 4'd8)) begin
      entry_weight[write_pointer] <= write_weight;
      entry_bank[write_pointer] <= write_bank;
      entry_row[write_pointer] <= write_row;
      entry_slot[write_pointer] <= write_slot;
      entry_stamp[write_pointer] <= write_stamp;
      entry_late[write_pointer] <= write_late;
    end
  end

  // Keep the head's bank request and slot in registers so that the arbitration loop starts at a flop
  wire [2:0] following_pointer;
  wire       remaining;
  reg  [1:0] head_slot;
  reg        head_fresh;
  wire [3:0] write_request;
  wire [3:0] following_request;

  assign following_pointer = read_pointer + 3'd1;
  assign remaining = grant ? (fifo_count > 4'd1) : (fifo_count != 4'd0);
  assign write_request = 4'd1 << write_bank;
  assign following_request = 4'd1 << entry_bank[following_pointer];

  always @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      fifo_count <= 4'd0;
      entry_valid <= 8'd0;
      request <= 4'd0;
    end else begin
      read_pointer <= read_pointer + {2'd0, grant};
      write_pointer <= write_pointer + {2'd0, write};
      fifo_count <= fifo_count + {3'd0, write} - {3'd0, grant};
      entry_valid <= (entry_valid & ~({7'd0, grant} << read_pointer)) | ({7'd0, write} << write_pointer);
      if (remaining && grant)
        request <= following_request;
      else if (!remaining)
        request <= write ? write_request : 4'd0;
    end

    if (remaining && grant)
      head_slot <= entry_slot[following_pointer];
    else if (!remaining)
      head_slot <= write_slot;

    // Mark a head that was written at this edge, for the latency check
    head_fresh <= !remaining && write;
  end

  // Flag the window slots that FIFO entries still refer to
  always @(*) begin : find_slot_users
    integer entry;

    slot_in_use = 4'd0;
    for (entry = 0; entry < 8; entry = entry + 1) begin
      if (entry_valid[entry])
        slot_in_use = slot_in_use | (4'd1 << entry_slot[entry]);
    end
  end

  // Load the operand register from the head whether or not it is granted, so that grant drives only the
  // valid bit; the register still holds while the FIFO is empty, which keeps the multipliers quiet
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

    operand_port <= grant_port;
    if (request != 4'd0) begin
      operand_weight <= entry_weight[read_pointer];
      operand_activation <= window[32*head_slot +: 32];
      operand_row <= entry_row[read_pointer];
      operand_bank <= entry_bank[read_pointer];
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

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // Check FIFO use
  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(write && (fifo_count == 4'd8))) else $error("lane FIFO overflow");
      assert (!(grant && (request == 4'd0))) else $error("lane granted without a request");
      assert ((request != 4'd0) == (fifo_count != 4'd0)) else $error("lane request does not match the FIFO count");
      assert ((request & (request - 4'd1)) == 4'd0) else $error("lane requests two banks");
      assert (!(request != 4'd0) || (request == (4'd1 << entry_bank[read_pointer])))
        else $error("lane request does not match the FIFO head");
      assert (!(request != 4'd0) || (head_slot == entry_slot[read_pointer])) else $error("head slot does not match the FIFO head");
    end
  end
`endif

endmodule
