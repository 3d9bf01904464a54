// Requantizer
module spe_requant (
  input  wire        clk,
  input  wire        enable,
  input  wire [23:0] accumulator,
  input  wire [23:0] bias,
  input  wire [15:0] scale,
  input  wire [5:0]  shift,
  input  wire [7:0]  zero_point,
  output wire [7:0]  result
);

  // Stage 1: bias add, shift decode
  // An S of 0 wraps the shift amount to 63, and an S of 40 or more shifts past
  // the 40-bit product. Either way only sign bits remain, the rounding increment
  // cancels them and the result is the zero point, so illegal shifts need no
  // separate path.
  reg [23:0] biased_s1;
  reg [15:0] scale_s1;
  reg [5:0]  shift_amount_s1;
  reg [7:0]  zero_point_s1;

  always @(posedge clk) begin
    if (enable) begin
      biased_s1       <= accumulator + bias;
      scale_s1        <= scale;
      shift_amount_s1 <= shift - 6'd1;
      zero_point_s1   <= zero_point;
    end
  end

  // Stage 2: partial products reduced to a sum row and a carry row
  // Each row carries its sign as an inverted top bit, and row 16 is the
  // constant that restores the sign extension of all sixteen. This keeps the
  // sign of the biased sum off a few hundred loads. Each carry-save adder
  // takes the three oldest rows, so the tree is six full adders deep.
  wire [39:0] tree [0:46];

  genvar row;
  generate
    for (row = 0; row < 16; row = row + 1) begin : partial_product
      assign tree[row] = {16'd0, ~(biased_s1[23] & scale_s1[row]), biased_s1[22:0] & {23{scale_s1[row]}}} << row;
    end
    assign tree[16] = 40'h80_0080_0000;
    for (row = 0; row < 15; row = row + 1) begin : carry_save
      wire [39:0] first  = tree[3 * row];
      wire [39:0] second = tree[3 * row + 1];
      wire [39:0] third  = tree[3 * row + 2];
      assign tree[17 + 2 * row] = first ^ second ^ third;
      assign tree[18 + 2 * row] = ((first & second) | (first & third) | (second & third)) << 1;
    end
  endgenerate

  reg [39:0] partial_sum_s2;
  reg [39:0] partial_carry_s2;
  reg [5:0]  shift_amount_s2;
  reg [7:0]  zero_point_s2;

  always @(posedge clk) begin
    if (enable) begin
      partial_sum_s2   <= tree[45];
      partial_carry_s2 <= tree[46];
      shift_amount_s2  <= shift_amount_s1;
      zero_point_s2    <= zero_point_s1;
    end
  end

  // Stage 3: carry propagate add, exact in 40 bits
  reg [39:0] product_s3;
  reg [5:0]  shift_amount_s3;
  reg [7:0]  zero_point_s3;

  always @(posedge clk) begin
    if (enable) begin
      product_s3      <= partial_sum_s2 + partial_carry_s2;
      shift_amount_s3 <= shift_amount_s2;
      zero_point_s3   <= zero_point_s2;
    end
  end

  // Stage 4: shift by S-1
  // Bit 0 of the result is bit S-1 of the product, which is the rounding
  // increment, so the 41-bit add of 2^(S-1) becomes a carry-in at stage 5.
  reg [39:0] shifted_s4;
  reg [7:0]  zero_point_s4;

  always @(posedge clk) begin
    if (enable) begin
      shifted_s4     <= $signed(product_s3) >>> shift_amount_s3;
      zero_point_s4  <= zero_point_s3;
    end
  end

  // Stage 5: round, add zero point, saturate
  // A quotient outside -256 to 255 saturates whatever the zero point, so
  // only its low nine bits enter the add.
  wire [38:0] quotient = shifted_s4[39:1];
  wire        round_up = shifted_s4[0];
  wire        quotient_small = (&quotient[38:8]) | ~(|quotient[38:8]);
  wire [9:0]  offset_sum = {quotient[8], quotient[8:0]} + {{2{zero_point_s4[7]}}, zero_point_s4} + {9'd0, round_up};

  reg [7:0] saturated;

  always @(*) begin
    if (!quotient_small)
      saturated = quotient[38] ? 8'h80 : 8'h7f;
    else if (offset_sum[9:7] == 3'b000 || offset_sum[9:7] == 3'b111)
      saturated = offset_sum[7:0];
    else
      saturated = offset_sum[9] ? 8'h80 : 8'h7f;
  end

  reg [7:0] result_s5;

  always @(posedge clk) begin
    if (enable)
      result_s5 <= saturated;
  end

  assign result = result_s5;

endmodule
