// Requantization parameter buffer
module spe_param_buffer (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        word_valid,
  input  wire [63:0] word_data,
  input  wire        word_last,
  input  wire        word_param,
  output wire        param_ready,

  output reg         params_complete,
  output reg  [8:0]  param_words,
  output reg         param_overflow,
  input  wire        params_release,

  input  wire        pbuf_rd_en,
  input  wire [7:0]  pbuf_rd_addr,
  output wire [63:0] pbuf_rd_data,

  output reg         error_shift
);

  assign param_ready = ~params_complete;

  wire       take     = word_valid & word_param & ~params_complete;
  wire       in_range = param_words != 9'd256;
  wire [5:0] shift    = word_data[45:40];

  // Fill the block and count its words
  always @(posedge clk) begin
    if (reset) begin
      params_complete <= 1'b0;
      param_words     <= 9'd0;
      param_overflow  <= 1'b0;
      error_shift     <= 1'b0;
    end else begin
      error_shift <= take & ((shift == 6'd0) | (shift > 6'd39));

      if (take && in_range)
        param_words <= param_words + 9'd1;

      if (take && !in_range)
        param_overflow <= 1'b1;

      if (take && word_last)
        params_complete <= 1'b1;

      if (params_release) begin
        params_complete <= 1'b0;
        param_words     <= 9'd0;
        param_overflow  <= 1'b0;
      end
    end
  end

  // Register the write at the SRAM pins
  reg        write_valid;
  reg [7:0]  write_address;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= take & in_range;
  end

  always @(posedge clk) begin
    if (take) begin
      write_address <= param_words[7:0];
      write_data    <= word_data;
    end
  end

  // The drain reads only while the block is complete and writes only go to an
  // incomplete block, so the single SRAM port is never asked for both.
  wire [63:0] read_data;

  spe_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (write_valid | pbuf_rd_en),
    .write      (write_valid),
    .address    (write_valid ? write_address : pbuf_rd_addr),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Clock the word register only in the cycle after a read
  reg  read_issued;
  wire word_clk;

  always @(posedge clk) begin
    if (reset)
      read_issued <= 1'b0;
    else
      read_issued <= pbuf_rd_en;
  end

  spe_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  reg [63:0] word_register;

  always @(posedge word_clk)
    word_register <= read_data;

  assign pbuf_rd_data = word_register;

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // Check the port is never shared
  always @(posedge clk) begin
    if (!reset && reset_seen)
      assert (!(write_valid && pbuf_rd_en)) else $error("parameter SRAM read and write in one cycle");
  end
`endif

endmodule
