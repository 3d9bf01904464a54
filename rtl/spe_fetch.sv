// Weight fetch and activation window
module spe_fetch #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire         clk,
  input  wire         reset,
  input  wire [3:0]   cycle_count,

  input  wire         pass_start,
  input  wire [9:0]   pass_words,
  input  wire [8:0]   pass_col_base,
  input  wire [6:0]   pass_width,
  input  wire [8:0]   layer_channels,

  output reg          wbuf_rd_en,
  output reg  [8:0]   wbuf_rd_addr,
  input  wire [63:0]  wbuf_rd_data,
  output reg          abuf_rd_en,
  output reg  [7:0]   abuf_rd_addr,
  input  wire [31:0]  abuf_rd_data,

  output wire         write_offer,
  output reg  [3:0]   lane_write,
  output reg  [31:0]  lane_write_weight,
  output reg  [7:0]   lane_write_bank,
  output reg  [15:0]  lane_write_row,
  output wire [1:0]   write_slot,
  output wire [3:0]   write_stamp,
  output wire         write_late,
  input  wire [15:0]  lane_fifo_count,
  input  wire [15:0]  lane_slot_in_use,
  output wire [127:0] window,

  output reg          slice_done,
  output reg  [8:0]   slice_columns,
  output reg          error_channel,
  output reg          error_column,
  output reg          error_overrun,
  output wire         busy
);

  localparam        WORD_BUFFER_DEPTH = 4;
  localparam [31:0] GROUP_CHANNELS = 4 * CHANNELS_PER_BANK;
  localparam [6:0]  WIDTH_LIMIT = GROUP_CHANNELS[6:0];

  // Pass registers
  reg [9:0] slice_words;
  reg [9:0] slice_last_word;
  reg [6:0] group_width;
  reg [8:0] channels;

  always @(posedge clk) begin
    if (reset) begin
      slice_words <= 10'd0;
      slice_last_word <= 10'd0;
      group_width <= 7'd0;
      channels <= 9'd0;
    end else if (pass_start) begin
      slice_words <= pass_words;
      slice_last_word <= pass_words - 10'd1;
      group_width <= pass_width;
      channels <= layer_channels;
    end
  end

  // Word buffer state, ahead of the unpack stage
  reg [63:0] buffer_word [0:WORD_BUFFER_DEPTH-1];
  reg [1:0]  buffer_head;
  reg [1:0]  buffer_tail;
  reg [2:0]  buffer_count;
  reg        read_stage1;
  reg        word_arrival;
  reg [9:0]  read_count;

  // Count words read but not yet unpacked against FIFO and buffer space
  wire [2:0] pending_words;
  reg        fifo_room;
  reg [4:0]  lane_need;
  wire       issue_read;

  assign pending_words = buffer_count + {2'd0, wbuf_rd_en} + {2'd0, read_stage1} + {2'd0, word_arrival};

  always @(*) begin : fifo_check
    integer lane;

    fifo_room = 1'b1;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      lane_need = {1'b0, lane_fifo_count[4*lane +: 4]} + {2'd0, pending_words};
      if (lane_need > 5'd7)
        fifo_room = 1'b0;
    end
  end

  assign issue_read = (read_count < slice_words) && fifo_room && (pending_words < WORD_BUFFER_DEPTH);

  // Issue weight reads
  always @(posedge clk) begin
    if (reset) begin
      read_count <= 10'd0;
      wbuf_rd_en <= 1'b0;
      wbuf_rd_addr <= 9'd0;
      read_stage1 <= 1'b0;
      word_arrival <= 1'b0;
    end else begin
      if (pass_start)
        read_count <= 10'd0;
      else if (issue_read)
        read_count <= read_count + 10'd1;
      wbuf_rd_en <= issue_read && !pass_start;
      if (issue_read)
        wbuf_rd_addr <= read_count[8:0];
      read_stage1 <= wbuf_rd_en;
      word_arrival <= read_stage1;
    end
  end

  // Window state
  reg [31:0] slot_data    [0:3];
  reg [3:0]  slot_loaded;
  reg [8:0]  slot_column  [0:3];
  reg [8:0]  column;
  reg [8:0]  prefetch_column;

  // Pick the oldest word and unpack it once its column's activation is in the window
  reg         from_buffer;
  reg         candidate_valid;
  reg  [63:0] candidate;
  wire [1:0]  column_slot;
  wire        column_in_layer;
  wire        unpack;

  always @(*) begin
    from_buffer = buffer_count != 3'd0;
    candidate_valid = from_buffer || word_arrival;
    candidate = from_buffer ? buffer_word[buffer_head] : wbuf_rd_data;
  end

  assign column_slot = column[1:0];
  assign column_in_layer = column < channels;
  assign unpack = candidate_valid && (!column_in_layer || slot_loaded[column_slot]);

  // Split the word into pairs
  reg [3:0] in_column;
  reg [3:0] live;
  reg [3:0] in_width;
  reg       closes;

  always @(*) begin : split_pairs
    integer lane;

    in_column[0] = 1'b1;
    for (lane = 1; lane < 4; lane = lane + 1) begin
      in_column[lane] = in_column[lane-1] && !candidate[16*(lane-1) + 14];
    end
    closes = 1'b0;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      live[lane] = in_column[lane] && (candidate[16*lane +: 8] != 8'd0);
      in_width[lane] = {1'b0, candidate[16*lane + 8 +: 6]} < group_width;
      closes = closes | (in_column[lane] && candidate[16*lane + 14]);
      lane_write[lane] = unpack && column_in_layer && live[lane] && in_width[lane];
      lane_write_weight[8*lane +: 8] = candidate[16*lane +: 8];
      lane_write_bank[2*lane +: 2] = candidate[16*lane + 8 +: 2];
      lane_write_row[4*lane +: 4] = candidate[16*lane + 10 +: 4];
    end
  end

  assign write_offer = candidate_valid;
  assign write_slot = column_slot;
  assign write_stamp = cycle_count - 4'd2;
  assign write_late = from_buffer;

  // Keep words that cannot be unpacked yet
  wire buffer_pop;
  wire buffer_push;

  assign buffer_pop = unpack && from_buffer;
  assign buffer_push = word_arrival && (from_buffer || !unpack);

  always @(posedge clk) begin
    if (buffer_push)
      buffer_word[buffer_tail] <= wbuf_rd_data;
  end

  always @(posedge clk) begin
    if (reset) begin
      buffer_head <= 2'd0;
      buffer_tail <= 2'd0;
      buffer_count <= 3'd0;
    end else begin
      buffer_head <= buffer_head + {1'b0, buffer_pop};
      buffer_tail <= buffer_tail + {1'b0, buffer_push};
      buffer_count <= buffer_count + {2'd0, buffer_push} - {2'd0, buffer_pop};
    end
  end

  // Count columns and words of the slice
  reg  [9:0] unpack_count;
  wire       last_word;
  wire [8:0] next_column;
  wire       restart_window;

  assign last_word = unpack_count == slice_last_word;
  assign next_column = (unpack && closes && (column != 9'h1ff)) ? column + 9'd1 : column;
  assign restart_window = pass_start && (pass_col_base != column);

  always @(posedge clk) begin
    if (reset) begin
      unpack_count <= 10'd0;
      column <= 9'd0;
      slice_done <= 1'b0;
      slice_columns <= 9'd0;
      error_channel <= 1'b0;
      error_column <= 1'b0;
      error_overrun <= 1'b0;
    end else begin
      if (pass_start)
        unpack_count <= 10'd0;
      else if (unpack)
        unpack_count <= unpack_count + 10'd1;
      if (restart_window)
        column <= pass_col_base;
      else
        column <= next_column;
      slice_done <= unpack && last_word;
      if (unpack && last_word)
        slice_columns <= next_column;
      error_channel <= unpack && column_in_layer && (|(live & ~in_width));
      error_column <= unpack && last_word && !closes;
      error_overrun <= unpack && !column_in_layer;
    end
  end

  // Flag the slots that lane FIFO entries still refer to
  wire [3:0] slot_referenced;

  assign slot_referenced = lane_slot_in_use[3:0] | lane_slot_in_use[7:4] | lane_slot_in_use[11:8]
                           | lane_slot_in_use[15:12];

  // Prefetch the activation of a column once its slot has no users left
  reg        activation_stage1;
  reg        activation_arrival;
  reg [1:0]  activation_stage1_slot;
  reg [1:0]  activation_arrival_slot;
  wire [1:0] prefetch_slot;
  wire       issue_activation;

  assign prefetch_slot = prefetch_column[1:0];
  assign issue_activation = (prefetch_column < channels)
                            && ({1'b0, prefetch_column} < ({1'b0, column} + 10'd4))
                            && !slot_referenced[prefetch_slot]
                            && !pass_start;

  always @(posedge clk) begin
    if (reset) begin
      prefetch_column <= 9'd0;
      abuf_rd_en <= 1'b0;
      abuf_rd_addr <= 8'd0;
      activation_stage1 <= 1'b0;
      activation_arrival <= 1'b0;
    end else begin
      if (restart_window)
        prefetch_column <= pass_col_base;
      else if (issue_activation)
        prefetch_column <= prefetch_column + 9'd1;
      abuf_rd_en <= issue_activation;
      if (issue_activation)
        abuf_rd_addr <= prefetch_column[7:0];
      activation_stage1 <= abuf_rd_en;
      activation_arrival <= activation_stage1;
    end
    activation_stage1_slot <= abuf_rd_addr[1:0];
    activation_arrival_slot <= activation_stage1_slot;
  end

  // Update the slots
  always @(posedge clk) begin : update_slots
    integer slot;

    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (reset) begin
        slot_loaded[slot] <= 1'b0;
      end else begin
        if (restart_window)
          slot_loaded[slot] <= 1'b0;
        else if (activation_arrival && (activation_arrival_slot == slot[1:0]))
          slot_loaded[slot] <= 1'b1;
        else if (unpack && closes && column_in_layer && (column_slot == slot[1:0]))
          slot_loaded[slot] <= 1'b0;
      end

      if (activation_arrival && (activation_arrival_slot == slot[1:0]))
        slot_data[slot] <= abuf_rd_data;
      if (issue_activation && (prefetch_slot == slot[1:0]))
        slot_column[slot] <= prefetch_column;
    end
  end

  assign window = {slot_data[3], slot_data[2], slot_data[1], slot_data[0]};

  assign busy = pass_start | (read_count < slice_words) | wbuf_rd_en | read_stage1 | word_arrival
                | (buffer_count != 3'd0) | abuf_rd_en | activation_stage1 | activation_arrival;

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // Check the window and the pass sequence
  always @(posedge clk) begin : check_window
    integer slot;

    if (!reset && reset_seen) begin
      for (slot = 0; slot < 4; slot = slot + 1)
        assert (!(activation_arrival && (activation_arrival_slot == slot[1:0])) || !slot_referenced[slot])
          else $error("window slot written while FIFO entries still refer to it");
      assert (!(unpack && column_in_layer) || (slot_loaded[column_slot] && (slot_column[column_slot] == column)))
        else $error("word unpacked before its slot holds its column");
      assert (!(buffer_push && (buffer_count == WORD_BUFFER_DEPTH) && !buffer_pop)) else $error("word buffer overflow");
      if (pass_start) begin
        assert (!(wbuf_rd_en | read_stage1 | word_arrival | (buffer_count != 3'd0) | (read_count < slice_words)))
          else $error("pass started before the previous slice was unpacked");
        assert ((pass_words != 10'd0) && (pass_words <= 10'd512)) else $error("pass word count out of range");
        assert ((pass_width != 7'd0) && (pass_width <= WIDTH_LIMIT)) else $error("pass width out of range");
      end
      if (restart_window) begin
        assert (slot_referenced == 4'd0) else $error("window restarted while lanes still hold entries");
        assert (!(abuf_rd_en | activation_stage1 | activation_arrival))
          else $error("window restarted with an activation read in flight");
      end
    end
  end
`endif

endmodule
