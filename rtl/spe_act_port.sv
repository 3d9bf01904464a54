// West activation port
module spe_act_port (
  input  wire        clk,
  input  wire        reset,
  input  wire        hold,

  input  wire [31:0] act_tdata,
  input  wire        act_tlast,
  input  wire        act_tvalid,
  output reg         act_tready,

  output wire        word_valid,
  output wire [31:0] word_data,
  output wire        word_last,
  input  wire        word_ready
);

  // Capture the pins
  reg [31:0] pin_data;
  reg        pin_last;
  reg        pin_valid;
  reg        pin_ready;

  always @(posedge clk) begin
    pin_data  <= act_tdata;
    pin_last  <= act_tlast;
    pin_valid <= act_tvalid;
  end

  // Remember whether tready was high at the capturing edge
  always @(posedge clk) begin
    if (reset)
      pin_ready <= 1'b0;
    else
      pin_ready <= act_tready;
  end

  wire pin_beat = pin_valid & pin_ready;

  // Skid entries, entry 0 is the oldest
  reg [32:0] entry0;
  reg [32:0] entry1;
  reg [1:0]  count;

  wire [32:0] pin_word = {pin_last, pin_data};
  wire [32:0] head     = (count != 2'd0) ? entry0 : pin_word;

  assign word_valid = (count != 2'd0) | pin_beat;
  assign word_data  = head[31:0];
  assign word_last  = head[32];

  wire pop = word_valid & word_ready;

  // Move the skid entries
  wire [1:0] count_next = count + {1'b0, pin_beat} - {1'b0, pop};

  always @(posedge clk) begin
    if (reset)
      count <= 2'd0;
    else
      count <= count_next;
  end

  always @(posedge clk) begin
    case (count)
      2'd0: begin
        if (pin_beat && !pop)
          entry0 <= pin_word;
      end
      2'd1: begin
        if (pop && pin_beat)
          entry0 <= pin_word;
        if (!pop && pin_beat)
          entry1 <= pin_word;
      end
      default: begin
        if (pop)
          entry0 <= entry1;
        if (pop && pin_beat)
          entry1 <= pin_word;
      end
    endcase
  end

  // Raise tready only when the skid can take the beat now at the pins and the
  // one that can still arrive before the registered tready falls.
  always @(posedge clk) begin
    if (reset || hold)
      act_tready <= 1'b0;
    else
      act_tready <= (count_next == 2'd0) || (count_next == 2'd1 && !act_tready);
  end

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // Check the skid never overflows
  always @(posedge clk) begin
    if (!reset && reset_seen)
      assert (!(count == 2'd2 && pin_beat && !pop)) else $error("act skid overflow");
  end
`endif

endmodule
