// Weight tile buffers
module spe_weight_buffer (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        word_valid,
  input  wire [63:0] word_data,
  input  wire        word_last,
  input  wire        word_param,
  output wire        weight_ready,

  output wire        tile_ready,
  output wire [9:0]  tile_words,
  input  wire        tile_release,

  input  wire        wbuf_rd_en,
  input  wire [8:0]  wbuf_rd_addr,
  output wire [63:0] wbuf_rd_data,

  output reg         error_tile_length
);

  localparam TILE_WORDS = 10'd512;

  // Keep the state of each buffer
  reg [1:0] buffer_full;
  reg [9:0] length_a;
  reg [9:0] length_b;
  reg       fill_buffer;
  reg [9:0] fill_count;
  reg       read_buffer;

  assign weight_ready = ~buffer_full[fill_buffer];
  assign tile_ready   = buffer_full[read_buffer];
  assign tile_words   = read_buffer ? length_b : length_a;

  wire take     = word_valid & ~word_param & weight_ready;
  wire in_range = fill_count != TILE_WORDS;

  // Fill the buffers in turn
  always @(posedge clk) begin
    if (reset) begin
      buffer_full       <= 2'b00;
      length_a          <= 10'd0;
      length_b          <= 10'd0;
      fill_buffer       <= 1'b0;
      fill_count        <= 10'd0;
      read_buffer       <= 1'b0;
      error_tile_length <= 1'b0;
    end else begin
      error_tile_length <= take & ~in_range;

      if (take && in_range)
        fill_count <= fill_count + 10'd1;

      if (take && word_last) begin
        buffer_full[fill_buffer] <= 1'b1;
        fill_buffer              <= ~fill_buffer;
        fill_count               <= 10'd0;
        if (fill_buffer)
          length_b <= in_range ? fill_count + 10'd1 : TILE_WORDS;
        else
          length_a <= in_range ? fill_count + 10'd1 : TILE_WORDS;
      end

      if (tile_release) begin
        buffer_full[read_buffer] <= 1'b0;
        read_buffer              <= ~read_buffer;
      end
    end
  end

  // Register the write at the SRAM pins
  reg        write_valid;
  reg        write_buffer;
  reg [8:0]  write_address;
  reg [63:0] write_data;

  always @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= take & in_range;
  end

  always @(posedge clk) begin
    if (take) begin
      write_buffer  <= fill_buffer;
      write_address <= fill_count[8:0];
      write_data    <= word_data;
    end
  end

  // Four SRAMs, buffer A in 0 and 1, buffer B in 2 and 3
  reg  [3:0]  read_issued;
  reg  [3:0]  data_select;
  wire [63:0] word [0:3];
  wire [3:0]  write_select;
  wire [3:0]  read_select;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_sram
      localparam [0:0] BUFFER = (i >= 2) ? 1'b1 : 1'b0;
      localparam [0:0] HALF   = (i % 2 == 1) ? 1'b1 : 1'b0;

      wire [63:0] read_data;
      wire        word_clk;
      reg  [63:0] word_register;

      assign write_select[i] = write_valid & (write_buffer == BUFFER) & (write_address[8] == HALF);
      assign read_select[i]  = wbuf_rd_en & (read_buffer == BUFFER) & (wbuf_rd_addr[8] == HALF);

      spe_sram_256x64 u_sram (
        .clk        (clk),
        .enable     (write_select[i] | read_select[i]),
        .write      (write_select[i]),
        .address    (write_select[i] ? write_address[7:0] : wbuf_rd_addr[7:0]),
        .write_data (write_data),
        .read_data  (read_data)
      );

      // Clock the word register only in the cycle after a read
      spe_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (read_issued[i]),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
      );

      always @(posedge word_clk)
        word_register <= read_data;

      assign word[i] = word_register;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      read_issued <= 4'b0000;
      data_select <= 4'b0000;
    end else begin
      read_issued <= read_select;
      data_select <= read_issued;
    end
  end

  // Select the word of the SRAM that was read
  assign wbuf_rd_data = ({64{data_select[0]}} & word[0])
                      | ({64{data_select[1]}} & word[1])
                      | ({64{data_select[2]}} & word[2])
                      | ({64{data_select[3]}} & word[3]);

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // Check that the fetch reads only a full buffer and never meets a write
  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert ((write_select & read_select) == 4'b0000) else $error("weight SRAM read and write in one cycle");
      assert (!wbuf_rd_en || buffer_full[read_buffer]) else $error("weight read from a buffer that is not full");
    end
  end
`endif

endmodule
