// Accumulator drain and requantization
module spe_drain #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire        clk,
  input  wire        reset,

  // Sequencer
  input  wire        drain_start,
  input  wire [6:0]  drain_width,
  input  wire [7:0]  drain_base,
  output reg         drain_read_done,
  output reg         drain_busy,
  output reg         file_clearing,

  // Accumulator file drain port
  output reg         drain_en,
  output wire        drain_clear,
  output reg         drain_all,
  output reg  [1:0]  drain_bank,
  output reg  [3:0]  drain_row,
  input  wire [95:0] drain_data,

  // Parameter buffer read port, reserved bits 63:54 unused
  output reg         pbuf_rd_en,
  output reg  [7:0]  pbuf_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [63:0] pbuf_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Output port
  output wire        result_valid,
  output wire [15:0] result_data,
  output wire [8:0]  result_user,
  output wire        result_last,
  input  wire        skid_full
);

  localparam [3:0] ROWS = CHANNELS_PER_BANK[3:0];
  localparam [6:0] GROUP_WIDTH = 7'd4 * ROWS;

  // Hold every stage while the output skid register is full
  wire advance = ~skid_full;

  // Every drain read clears its row
  assign drain_clear = drain_en;

  // Channel buffer: the head entry feeds the requantizers, the spare entry
  // catches a row that arrives while the head is still in use.
  reg         head_valid;
  reg         head_pair;
  reg  [95:0] head_row;
  reg  [53:0] head_param;
  reg         spare_valid;
  reg  [95:0] spare_row;
  reg  [53:0] spare_param;

  // Row and parameter word arrive together, two cycles after the parameter read
  reg         row_arriving;

  wire head_release = head_valid & head_pair & advance;
  wire head_free = ~head_valid | head_release;

  // Issue a channel only if its row has a place however long the port stalls.
  // The parameter word is read speculatively a cycle ahead of the file, which
  // is safe because that read has no side effect and is repeated if unused.
  wire [2:0] entries_committed = {2'd0, head_valid} + {2'd0, spare_valid} + {2'd0, row_arriving}
                               + {2'd0, drain_en & ~drain_all} - {2'd0, head_release};
  wire       issue = pbuf_rd_en & (entries_committed <= 3'd1);

  // Group state
  reg [6:0] issue_index;
  reg [6:0] last_index;
  reg [7:0] emit_channel;
  reg [6:0] emit_remaining;
  reg       emit_pair;
  reg [3:0] clear_row;

  // Clear the file after reset, then issue drain reads
  always @(posedge clk) begin
    if (reset) begin
      file_clearing   <= 1'b1;
      clear_row       <= 4'd0;
      drain_en        <= 1'b0;
      drain_all       <= 1'b0;
      drain_bank      <= 2'd0;
      drain_row       <= 4'd0;
      drain_read_done <= 1'b0;
    end else if (file_clearing) begin
      drain_en  <= clear_row != ROWS;
      drain_all <= clear_row != ROWS;
      drain_row <= clear_row;
      if (clear_row == ROWS)
        file_clearing <= 1'b0;
      else
        clear_row <= clear_row + 4'd1;
    end else begin
      drain_en        <= issue;
      drain_all       <= 1'b0;
      drain_read_done <= issue & (issue_index == last_index);
      if (issue) begin
        drain_bank <= issue_index[1:0];
        drain_row  <= issue_index[5:2];
      end
    end
  end

  // Step the parameter address with the channel being issued
  always @(posedge clk) begin
    if (reset) begin
      pbuf_rd_en   <= 1'b0;
      pbuf_rd_addr <= 8'd0;
      issue_index  <= 7'd0;
      last_index   <= 7'd0;
    end else if (drain_start) begin
      pbuf_rd_en   <= 1'b1;
      pbuf_rd_addr <= drain_base;
      issue_index  <= 7'd0;
      last_index   <= drain_width - 7'd1;
    end else if (issue) begin
      pbuf_rd_en   <= issue_index != last_index;
      pbuf_rd_addr <= pbuf_rd_addr + 8'd1;
      issue_index  <= issue_index + 7'd1;
    end
  end

  // Track the row read one cycle ago
  always @(posedge clk) begin
    if (reset)
      row_arriving <= 1'b0;
    else
      row_arriving <= drain_en & ~drain_all;
  end

  // Move entries through the channel buffer
  always @(posedge clk) begin
    if (reset) begin
      head_valid  <= 1'b0;
      head_pair   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      head_valid  <= spare_valid | row_arriving;
      head_pair   <= 1'b0;
      spare_valid <= spare_valid & row_arriving;
    end else begin
      if (advance)
        head_pair <= 1'b1;
      if (row_arriving)
        spare_valid <= 1'b1;
    end
  end

  // Shift pixels 2 and 3 down after the first beat, so that the requantizers
  // take their operands straight from registers
  always @(posedge clk) begin
    if (head_free && spare_valid) begin
      head_row   <= spare_row;
      head_param <= spare_param;
    end else if (head_free && row_arriving) begin
      head_row   <= drain_data;
      head_param <= pbuf_rd_data[53:0];
    end else if (head_valid && !head_pair && advance) begin
      head_row[47:0] <= head_row[95:48];
    end
  end

  always @(posedge clk) begin
    if (row_arriving && (spare_valid || !head_free)) begin
      spare_row   <= drain_data;
      spare_param <= pbuf_rd_data[53:0];
    end
  end

  // Two requantizers, pixels 0 and 1 then pixels 2 and 3
  wire [7:0]  result_low;
  wire [7:0]  result_high;

  spe_requant u_requant_low (
    .clk         (clk),
    .enable      (advance),
    .accumulator (head_row[23:0]),
    .bias        (head_param[23:0]),
    .scale       (head_param[39:24]),
    .shift       (head_param[45:40]),
    .zero_point  (head_param[53:46]),
    .result      (result_low)
  );

  spe_requant u_requant_high (
    .clk         (clk),
    .enable      (advance),
    .accumulator (head_row[47:24]),
    .bias        (head_param[23:0]),
    .scale       (head_param[39:24]),
    .shift       (head_param[45:40]),
    .zero_point  (head_param[53:46]),
    .result      (result_high)
  );

  // Valid bits of the five requantizer stages
  reg [4:0] stage_valid;

  always @(posedge clk) begin
    if (reset)
      stage_valid <= 5'd0;
    else if (advance)
      stage_valid <= {stage_valid[3:0], head_valid};
  end

  // Label each beat as it enters the last stage
  reg       beat_pair;
  reg [7:0] beat_channel;
  reg       beat_last;

  always @(posedge clk) begin
    if (reset) begin
      emit_channel   <= 8'd0;
      emit_remaining <= 7'd0;
      emit_pair      <= 1'b0;
      beat_pair      <= 1'b0;
      beat_channel   <= 8'd0;
      beat_last      <= 1'b0;
    end else if (drain_start) begin
      emit_channel   <= drain_base;
      emit_remaining <= drain_width - 7'd1;
      emit_pair      <= 1'b0;
    end else if (advance && stage_valid[3]) begin
      beat_pair    <= emit_pair;
      beat_channel <= emit_channel;
      beat_last    <= emit_pair & (emit_remaining == 7'd0);
      emit_pair    <= ~emit_pair;
      if (emit_pair) begin
        emit_channel   <= emit_channel + 8'd1;
        emit_remaining <= emit_remaining - 7'd1;
      end
    end
  end

  assign result_valid = stage_valid[4];
  assign result_data  = {result_high, result_low};
  assign result_user  = {beat_pair, beat_channel};
  assign result_last  = beat_last;

  // Busy until the group's last beat has entered the output port
  always @(posedge clk) begin
    if (reset)
      drain_busy <= 1'b0;
    else if (drain_start)
      drain_busy <= 1'b1;
    else if (advance && result_valid && result_last)
      drain_busy <= 1'b0;
  end

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // Check the sequencer handshake and the buffer bound
  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      if (drain_start)
        assert (!drain_busy && !file_clearing && drain_width != 7'd0 && drain_width <= GROUP_WIDTH)
          else $error("spe_drain: drain_start while busy or clearing, or with a bad width");
      if (row_arriving)
        assert (head_free || !spare_valid)
          else $error("spe_drain: channel buffer overflow");
    end
  end
`endif

endmodule
