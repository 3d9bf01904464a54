// Activation banks
module spe_act_buffer (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        word_valid,
  input  wire [31:0] word_data,
  input  wire        word_last,
  output wire        word_ready,

  output wire        bank_ready,
  output wire [8:0]  bank_words,
  output wire        bank_overflow,
  input  wire        bank_claim,
  input  wire        bank_release,

  input  wire        abuf_rd_en,
  input  wire [7:0]  abuf_rd_addr,
  output wire [31:0] abuf_rd_data
);

  localparam [1:0] EMPTY   = 2'd0;
  localparam [1:0] FILLING = 2'd1;
  localparam [1:0] FULL    = 2'd2;
  localparam [1:0] IN_USE  = 2'd3;

  // Keep the state and word count of each bank
  reg [1:0] state    [0:3];
  reg [8:0] count    [0:3];
  reg [3:0] overflow;
  reg [1:0] fill_bank;
  reg [1:0] read_bank;

  wire [1:0] fill_state = state[fill_bank];
  wire [1:0] read_state = state[read_bank];
  wire [8:0] fill_count = count[fill_bank];

  assign word_ready    = (fill_state == EMPTY) | (fill_state == FILLING);
  assign bank_ready    = (read_state == FULL) | (read_state == IN_USE);
  assign bank_words    = count[read_bank];
  assign bank_overflow = overflow[read_bank];

  wire take     = word_valid & word_ready;
  wire in_range = fill_count != 9'd256;

  // Fill the banks in turn and release them in the same order
  integer b;

  always @(posedge clk) begin
    if (reset) begin
      for (b = 0; b < 4; b = b + 1) begin
        state[b] <= EMPTY;
        count[b] <= 9'd0;
      end
      overflow  <= 4'b0000;
      fill_bank <= 2'd0;
      read_bank <= 2'd0;
    end else begin
      if (take) begin
        state[fill_bank] <= word_last ? FULL : FILLING;
        if (in_range)
          count[fill_bank] <= fill_count + 9'd1;
        else
          overflow[fill_bank] <= 1'b1;
        if (word_last)
          fill_bank <= fill_bank + 2'd1;
      end

      if (bank_claim)
        state[read_bank] <= IN_USE;

      if (bank_release) begin
        state[read_bank]    <= EMPTY;
        count[read_bank]    <= 9'd0;
        overflow[read_bank] <= 1'b0;
        read_bank           <= read_bank + 2'd1;
      end
    end
  end

  // Register the write at the SRAM pins
  reg        write_valid;
  reg [1:0]  write_bank;
  reg [7:0]  write_address;
  reg [31:0] write_data;

  always @(posedge clk) begin
    if (reset)
      write_valid <= 1'b0;
    else
      write_valid <= take & in_range;
  end

  always @(posedge clk) begin
    if (take) begin
      write_bank    <= fill_bank;
      write_address <= fill_count[7:0];
      write_data    <= word_data;
    end
  end

  // Four banks, each read into its own register
  reg  [3:0]  read_issued;
  reg  [3:0]  data_select;
  wire [31:0] word [0:3];
  wire [3:0]  write_select;
  wire [3:0]  read_select;

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : gen_sram
      localparam [1:0] BANK = i;

      wire [31:0] read_data;
      wire        word_clk;
      reg  [31:0] word_register;

      assign write_select[i] = write_valid & (write_bank == BANK);
      assign read_select[i]  = abuf_rd_en & (read_bank == BANK);

      spe_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (write_select[i] | read_select[i]),
        .write      (write_select[i]),
        .address    (write_select[i] ? write_address : abuf_rd_addr),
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

  // Select the word of the bank that was read
  assign abuf_rd_data = ({32{data_select[0]}} & word[0])
                      | ({32{data_select[1]}} & word[1])
                      | ({32{data_select[2]}} & word[2])
                      | ({32{data_select[3]}} & word[3]);

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // Check that fetch reads only a full bank and never meets a write
  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert ((write_select & read_select) == 4'b0000) else $error("activation SRAM read and write in one cycle");
      assert (!abuf_rd_en || read_state == IN_USE) else $error("activation read from a bank not in use");
    end
  end
`endif

endmodule
