// Accumulation unit testbench
`timescale 1ns/1ps
module accumulate_tb #(
  parameter CHANNELS_PER_BANK = 8
);

  localparam ROWS = CHANNELS_PER_BANK;
  localparam GROUP = 4 * CHANNELS_PER_BANK;

  // Clock and reset
  reg clk = 1'b0;
  reg reset = 1'b1;
  integer cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Unit under test
  reg         pass_start = 1'b0;
  reg  [9:0]  pass_words = 10'd0;
  reg  [8:0]  pass_col_base = 9'd0;
  reg  [6:0]  pass_width = 7'd0;
  reg  [8:0]  layer_channels = 9'd0;
  wire        wbuf_rd_en;
  wire [8:0]  wbuf_rd_addr;
  reg  [63:0] wbuf_rd_data;
  wire        abuf_rd_en;
  wire [7:0]  abuf_rd_addr;
  reg  [31:0] abuf_rd_data;
  wire        slice_done;
  wire [8:0]  slice_columns;
  wire        accumulate_idle;
  wire        error_channel;
  wire        error_column;
  wire        error_overrun;
  reg         drain_en = 1'b0;
  reg         drain_clear = 1'b0;
  reg         drain_all = 1'b0;
  reg  [1:0]  drain_bank = 2'd0;
  reg  [3:0]  drain_row = 4'd0;
  wire [95:0] drain_data;

  spe_accumulate #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .pass_start      (pass_start),
    .pass_words      (pass_words),
    .pass_col_base   (pass_col_base),
    .pass_width      (pass_width),
    .layer_channels  (layer_channels),
    .wbuf_rd_en      (wbuf_rd_en),
    .wbuf_rd_addr    (wbuf_rd_addr),
    .wbuf_rd_data    (wbuf_rd_data),
    .abuf_rd_en      (abuf_rd_en),
    .abuf_rd_addr    (abuf_rd_addr),
    .abuf_rd_data    (abuf_rd_data),
    .slice_done      (slice_done),
    .slice_columns   (slice_columns),
    .accumulate_idle (accumulate_idle),
    .error_channel   (error_channel),
    .error_column    (error_column),
    .error_overrun   (error_overrun),
    .drain_en        (drain_en),
    .drain_clear     (drain_clear),
    .drain_all       (drain_all),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_data      (drain_data)
  );

  // Random numbers, the same on every simulator
  reg [31:0] random_state = 32'h1234_5678;

  task next_random;
    begin
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
    end
  endtask

  // Buffer models: data of an enable in cycle t is valid in cycle t+2 only
  reg [63:0] weight_memory     [0:511];
  reg [31:0] activation_memory [0:255];
  reg        weight_stage;
  reg [8:0]  weight_stage_address;
  reg        activation_stage;
  reg [7:0]  activation_stage_address;
  reg [31:0] garbage_state = 32'h9e37_79b9;

  always @(posedge clk) begin
    garbage_state <= {garbage_state[30:0], garbage_state[31] ^ garbage_state[21] ^ garbage_state[1] ^ garbage_state[0]};
    weight_stage <= wbuf_rd_en;
    weight_stage_address <= wbuf_rd_addr;
    activation_stage <= abuf_rd_en;
    activation_stage_address <= abuf_rd_addr;
    wbuf_rd_data <= weight_stage ? weight_memory[weight_stage_address] : {garbage_state, ~garbage_state};
    abuf_rd_data <= activation_stage ? activation_memory[activation_stage_address] : garbage_state;
  end

  // Weight stream of one output group and its slices
  reg [63:0] stream [0:4095];
  integer    stream_length;
  integer    slice_end [0:31];
  integer    slice_count;
  integer    group_width;
  integer    group_channels;

  // Expected results and events
  reg [23:0] expected [0:4*48-1];
  integer    expected_slice_columns [0:31];
  integer    expected_channel_errors;
  integer    expected_column_errors;
  integer    expected_overrun_errors;
  integer    channel_errors;
  integer    column_errors;
  integer    overrun_errors;
  integer    failures = 0;

  always @(negedge clk) begin
    if (!reset) begin
      channel_errors = channel_errors + error_channel;
      column_errors = column_errors + error_column;
      overrun_errors = overrun_errors + error_overrun;
    end
  end

  // Record the first weight read of a slice
  integer first_read_cycle;
  reg     waiting_first_read = 1'b0;

  always @(negedge clk) begin
    if (waiting_first_read && wbuf_rd_en) begin
      first_read_cycle = cycle;
      waiting_first_read = 1'b0;
    end
  end

  // Build a pair
  function [15:0] make_pair;
    input integer weight;
    input integer channel;
    input         last;
    input         reserved;
    begin
      make_pair = {reserved, last, channel[5:0], weight[7:0]};
    end
  endfunction

  // Append one column of given pairs to the stream
  integer column_weight  [0:63];
  integer column_channel [0:63];
  integer column_size;
  reg     padding_garbage = 1'b0;

  task append_column;
    integer i;
    integer k;
    integer index;
    reg [63:0] word;
    reg [15:0] pair;
    begin
      if (column_size == 0) begin
        column_weight[0] = 0;
        column_channel[0] = 0;
        column_size = 1;
      end
      for (i = 0; i < column_size; i = i + 4) begin
        word = 64'd0;
        for (k = 0; k < 4; k = k + 1) begin
          index = i + k;
          next_random;
          if (index < column_size) begin
            pair = make_pair(column_weight[index], column_channel[index], index == column_size - 1, random_state[3]);
          end else if (padding_garbage) begin
            pair = {random_state[15], 1'b0, random_state[13:0]};
          end else begin
            pair = {random_state[15], 15'd0};
          end
          word[16*k +: 16] = pair;
        end
        stream[stream_length] = word;
        stream_length = stream_length + 1;
      end
    end
  endtask

  // Random column, each channel nonzero with probability one in four
  task random_column;
    input integer width;
    integer channel;
    begin
      column_size = 0;
      for (channel = 0; channel < width; channel = channel + 1) begin
        next_random;
        if (random_state[1:0] == 2'd0) begin
          next_random;
          column_weight[column_size] = (random_state[7:0] == 8'd0) ? 1 : $signed(random_state[7:0]);
          column_channel[column_size] = channel;
          column_size = column_size + 1;
        end
      end
    end
  endtask

  task random_activations;
    integer i;
    begin
      for (i = 0; i < 256; i = i + 1) begin
        next_random;
        activation_memory[i] = random_state;
      end
    end
  endtask

  // Split the stream into slices of at most 512 words
  task split_stream;
    input integer limit;
    integer start;
    begin
      slice_count = 0;
      start = 0;
      while (start < stream_length) begin
        start = (stream_length - start > limit) ? start + limit : stream_length;
        slice_end[slice_count] = start;
        slice_count = slice_count + 1;
      end
    end
  endtask

  // Decode the stream independently of the unit
  task build_reference;
    integer word_index;
    integer slice;
    integer column;
    integer k;
    integer p;
    integer weight;
    integer channel;
    integer product;
    reg     in_column;
    reg     closes;
    reg     bad_channel;
    reg [63:0] word;
    reg [31:0] activation;
    begin
      for (k = 0; k < 4 * 48; k = k + 1) begin
        expected[k] = 24'd0;
      end
      expected_channel_errors = 0;
      expected_column_errors = 0;
      expected_overrun_errors = 0;
      column = 0;
      slice = 0;
      for (word_index = 0; word_index < stream_length; word_index = word_index + 1) begin
        word = stream[word_index];
        in_column = 1'b1;
        closes = 1'b0;
        bad_channel = 1'b0;
        activation = activation_memory[column % 256];
        for (k = 0; k < 4; k = k + 1) begin
          if (in_column) begin
            weight = $signed(word[16*k +: 8]);
            channel = word[16*k + 8 +: 6];
            if (weight != 0 && channel >= group_width && column < group_channels)
              bad_channel = 1'b1;
            if (weight != 0 && channel < group_width && column < group_channels) begin
              for (p = 0; p < 4; p = p + 1) begin
                product = weight * $signed(activation[8*p +: 8]);
                expected[4*channel + p] = expected[4*channel + p] + product[23:0];
              end
            end
            if (word[16*k + 14]) begin
              closes = 1'b1;
              in_column = 1'b0;
            end
          end
        end
        if (bad_channel)
          expected_channel_errors = expected_channel_errors + 1;
        if (column >= group_channels)
          expected_overrun_errors = expected_overrun_errors + 1;
        if (closes)
          column = column + 1;
        if (word_index == slice_end[slice] - 1) begin
          if (!closes)
            expected_column_errors = expected_column_errors + 1;
          expected_slice_columns[slice] = column;
          slice = slice + 1;
        end
      end
    end
  endtask

  task fail;
    input [8*80-1:0] message;
    begin
      $display("FAIL: %0s", message);
      failures = failures + 1;
    end
  endtask

  // Clear the file after reset
  task clear_file;
    integer row;
    begin
      for (row = 0; row < ROWS; row = row + 1) begin
        @(negedge clk);
        drain_all = 1'b1;
        drain_row = row;
      end
      @(negedge clk);
      drain_all = 1'b0;
    end
  endtask

  // Drain every row of the group and compare, clearing as it goes
  task drain_and_check;
    integer channel;
    integer p;
    integer checked;
    begin
      for (channel = 0; channel <= GROUP; channel = channel + 1) begin
        @(negedge clk);
        if (channel > 0) begin
          checked = channel - 1;
          for (p = 0; p < 4; p = p + 1) begin
            if (drain_data[24*p +: 24] !== expected[4*checked + p]) begin
              $display("  channel %0d pixel %0d: got %0d expected %0d", checked, p,
                       $signed(drain_data[24*p +: 24]), $signed(expected[4*checked + p]));
              fail("accumulator mismatch");
            end
          end
        end
        drain_en = channel < GROUP;
        drain_clear = channel < GROUP;
        drain_bank = channel % 4;
        drain_row = channel / 4;
      end
      drain_en = 1'b0;
      drain_clear = 1'b0;
    end
  endtask

  // Run the slices of one group as the sequencer does, then drain it
  integer accumulate_cycles;
  integer pass_cycles;
  integer start_cycle;

  task run_group;
    integer slice;
    integer start;
    integer i;
    integer column_base;
    integer timeout;
    begin
      build_reference;
      channel_errors = 0;
      column_errors = 0;
      overrun_errors = 0;
      column_base = 0;
      start = 0;
      for (slice = 0; slice < slice_count; slice = slice + 1) begin
        for (i = start; i < slice_end[slice]; i = i + 1) begin
          weight_memory[i - start] = stream[i];
        end
        @(negedge clk);
        pass_start = 1'b1;
        pass_words = slice_end[slice] - start;
        pass_col_base = column_base;
        pass_width = group_width;
        layer_channels = group_channels;
        waiting_first_read = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        pass_start = 1'b0;
        next_random;
        pass_words = random_state[9:0];
        pass_col_base = random_state[18:10];
        pass_width = random_state[25:19];
        layer_channels = random_state[31:23];
        timeout = 0;
        while (!slice_done && timeout < 5000) begin
          @(negedge clk);
          timeout = timeout + 1;
        end
        if (!slice_done)
          fail("slice_done never came");
        if (slice_columns !== expected_slice_columns[slice][8:0]) begin
          $display("  slice %0d columns %0d expected %0d", slice, slice_columns, expected_slice_columns[slice]);
          fail("slice column count");
        end
        column_base = slice_columns;
        start = slice_end[slice];
      end
      @(negedge clk);
      timeout = 0;
      while (!accumulate_idle && timeout < 5000) begin
        @(negedge clk);
        timeout = timeout + 1;
      end
      if (!accumulate_idle)
        fail("unit never became idle");
      accumulate_cycles = cycle - first_read_cycle;
      pass_cycles = cycle - start_cycle;
      if (channel_errors != expected_channel_errors || column_errors != expected_column_errors
          || overrun_errors != expected_overrun_errors) begin
        $display("  errors channel %0d/%0d column %0d/%0d overrun %0d/%0d", channel_errors, expected_channel_errors,
                 column_errors, expected_column_errors, overrun_errors, expected_overrun_errors);
        fail("error pulses");
      end
      $display("  %0d words in %0d slices, %0d cycles from the last slice's first read to idle", stream_length,
               slice_count, accumulate_cycles);
      drain_and_check;
    end
  endtask

  // Cases
  integer test_case;
  integer repeat_index;
  integer column;
  integer i;
  integer tile;
  integer total_cycles;
  integer worst_cycles;
  integer tile_count;

  initial begin
    $display("accumulate_tb: CHANNELS_PER_BANK=%0d", CHANNELS_PER_BANK);
    repeat (4) @(negedge clk);
    reset = 1'b0;
    clear_file;

    // Same channel from every lane, in one cycle and on consecutive cycles
    $display("case: same channel from all lanes");
    random_activations;
    stream_length = 0;
    group_width = GROUP;
    group_channels = 40;
    for (column = 0; column < group_channels; column = column + 1) begin
      column_size = 12;
      for (i = 0; i < 12; i = i + 1) begin
        next_random;
        column_weight[i] = (column % 3 == 0) ? -128 : $signed({random_state[7:1], 1'b1});
        column_channel[i] = (column % 2 == 0) ? 0 : 4 * (i % 2) + 5;
      end
      append_column;
    end
    split_stream(512);
    run_group;

    // Extreme values near the largest legal sum
    $display("case: extreme values");
    for (i = 0; i < 256; i = i + 1) begin
      activation_memory[i] = (i % 2 == 0) ? 32'h8080_8080 : 32'h7f80_7f80;
    end
    stream_length = 0;
    group_channels = 256;
    for (column = 0; column < group_channels; column = column + 1) begin
      column_size = 4;
      for (i = 0; i < 4; i = i + 1) begin
        column_weight[i] = (column % 2 == 0) ? -128 : 127;
        column_channel[i] = i;
      end
      append_column;
    end
    split_stream(512);
    run_group;

    // Single-word columns that all land in bank 0
    $display("case: single-word columns in one bank");
    random_activations;
    stream_length = 0;
    group_channels = 200;
    for (column = 0; column < group_channels; column = column + 1) begin
      column_size = 4;
      for (i = 0; i < 4; i = i + 1) begin
        next_random;
        column_weight[i] = $signed({random_state[7:1], 1'b1});
        column_channel[i] = 4 * ((i + column) % ROWS);
      end
      append_column;
    end
    split_stream(512);
    run_group;

    // Lanes that lag behind a long column, followed by short columns
    $display("case: lagging lanes and short columns");
    random_activations;
    stream_length = 0;
    group_channels = 0;
    for (repeat_index = 0; repeat_index < 24; repeat_index = repeat_index + 1) begin
      column_size = 16;
      for (i = 0; i < 16; i = i + 1) begin
        next_random;
        column_weight[i] = $signed({random_state[7:1], 1'b1});
        column_channel[i] = (i % 4 == 3) ? 4 * (i % ROWS) + 1 : 4 * (i % ROWS);
      end
      append_column;
      group_channels = group_channels + 1;
      for (column = 0; column < 4; column = column + 1) begin
        next_random;
        column_size = (repeat_index % 3 == 0) ? 0 : 1;
        column_weight[0] = $signed({random_state[7:1], 1'b1});
        column_channel[0] = 4 * random_state[10:8] % GROUP;
        append_column;
        group_channels = group_channels + 1;
      end
    end
    split_stream(512);
    run_group;

    // Format errors: bad channels, padding garbage, a split column and columns past N
    $display("case: format errors");
    random_activations;
    stream_length = 0;
    group_width = GROUP - 3;
    group_channels = 30;
    padding_garbage = 1'b1;
    for (column = 0; column < 34; column = column + 1) begin
      random_column(GROUP);
      append_column;
    end
    padding_garbage = 1'b0;
    slice_count = 3;
    slice_end[0] = 7;
    slice_end[1] = 40;
    slice_end[2] = stream_length;
    run_group;
    if (expected_channel_errors == 0 || expected_column_errors == 0 || expected_overrun_errors == 0)
      fail("format error case did not produce every error");

    // Random groups of random width, several slices each
    for (test_case = 0; test_case < 4; test_case = test_case + 1) begin
      random_activations;
      next_random;
      group_width = 1 + random_state[15:0] % GROUP;
      next_random;
      group_channels = 1 + random_state[15:0] % 256;
      $display("case: random group width %0d channels %0d", group_width, group_channels);
      stream_length = 0;
      for (column = 0; column < group_channels; column = column + 1) begin
        random_column(group_width);
        append_column;
      end
      next_random;
      split_stream(64 + random_state[15:0] % 449);
      run_group;
    end

    // Throughput on full 512-word tiles of 25%-dense columns
    $display("case: throughput, 512-word tiles");
    group_width = GROUP;
    total_cycles = 0;
    worst_cycles = 0;
    tile_count = 12;
    for (tile = 0; tile < tile_count; tile = tile + 1) begin
      random_activations;
      stream_length = 0;
      group_channels = 0;
      while (stream_length < 512 && group_channels < 256) begin
        random_column(GROUP);
        if (stream_length + (column_size + 3) / 4 > 512)
          column_size = 0;
        append_column;
        group_channels = group_channels + 1;
      end
      split_stream(512);
      run_group;
      $display("  tile %0d: %0d columns, %0d cycles from pass_start to idle", tile, group_channels, pass_cycles);
      total_cycles = total_cycles + accumulate_cycles;
      if (accumulate_cycles > worst_cycles)
        worst_cycles = accumulate_cycles;
    end
    $display("accumulation cycles: mean %0d.%0d worst %0d over %0d tiles", total_cycles / tile_count,
             (10 * total_cycles / tile_count) % 10, worst_cycles, tile_count);

    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL: %0d failures", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
