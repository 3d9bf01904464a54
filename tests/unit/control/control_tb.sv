// Control path unit bench
`timescale 1ns/1ps
module control_tb;

  localparam C          = 8;
  localparam GROUP      = 4 * C;
  localparam DMA_MAX    = 4096;
  localparam TILE_MAX   = 128;
  localparam ACT_MAX    = 2048;
  localparam DRAIN_MAX  = 64;
  localparam LAYERS     = 3;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  integer seed = 1;
  integer failures = 0;

  reg reset   = 1'b1;
  reg scan_en = 1'b0;

  // Pins and stand-in signals
  reg  [63:0] dma_tdata  = 64'd0;
  reg         dma_tuser  = 1'b0;
  reg         dma_tlast  = 1'b0;
  reg         dma_tvalid = 1'b0;
  wire        dma_tready;
  reg  [31:0] act_tdata  = 32'd0;
  reg         act_tlast  = 1'b0;
  reg         act_tvalid = 1'b0;
  wire        act_tready;

  reg         layer_start  = 1'b0;
  reg  [7:0]  in_minus1    = 8'd0;
  reg  [7:0]  out_minus1   = 8'd0;
  reg  [15:0] pixel_minus1 = 16'd0;
  reg         errors_clear = 1'b0;
  wire        core_start_allowed;
  wire        status_busy;
  wire        status_done;
  wire        status_ready;
  wire [15:0] pass_count;
  wire [6:0]  core_errors;

  reg         wbuf_rd_en      = 1'b0;
  reg  [8:0]  wbuf_rd_addr    = 9'd0;
  wire [63:0] wbuf_rd_data;
  reg         abuf_rd_en      = 1'b0;
  reg  [7:0]  abuf_rd_addr    = 8'd0;
  wire [31:0] abuf_rd_data;
  reg         slice_done      = 1'b0;
  reg  [8:0]  slice_columns   = 9'd0;
  reg         accumulate_idle = 1'b1;

  reg         drain_read_done = 1'b0;
  reg         drain_busy      = 1'b0;
  reg         file_clearing   = 1'b0;
  reg         pbuf_rd_en      = 1'b0;
  reg  [7:0]  pbuf_rd_addr    = 8'd0;
  wire [63:0] pbuf_rd_data;

  // Units under test, wired as in the top
  wire        dma_word_valid;
  wire [63:0] dma_word_data;
  wire        dma_word_last;
  wire        dma_word_param;
  wire        weight_ready;
  wire        param_ready;
  wire        tile_ready;
  wire [9:0]  tile_words;
  wire        error_tile_length;
  wire        params_complete;
  wire [8:0]  param_words;
  wire        param_overflow;
  wire        params_release;
  wire        error_shift;
  wire        act_word_valid;
  wire [31:0] act_word_data;
  wire        act_word_last;
  wire        act_word_ready;
  wire        bank_ready;
  wire [8:0]  bank_words;
  wire        bank_overflow;
  wire        bank_claim;
  wire        bank_release;
  wire        pass_start;
  wire [9:0]  pass_words;
  wire [8:0]  pass_col_base;
  wire [6:0]  pass_width;
  wire [8:0]  layer_channels;
  wire        drain_start;
  wire [6:0]  drain_width;
  wire [7:0]  drain_base;
  wire        error_pixel_length;
  wire        error_param_length;

  spe_dma_port u_dma_port (
    .clk (clk), .reset (reset), .hold (file_clearing),
    .dma_tdata (dma_tdata), .dma_tuser (dma_tuser), .dma_tlast (dma_tlast),
    .dma_tvalid (dma_tvalid), .dma_tready (dma_tready),
    .word_valid (dma_word_valid), .word_data (dma_word_data), .word_last (dma_word_last),
    .word_param (dma_word_param), .weight_ready (weight_ready), .param_ready (param_ready)
  );

  spe_weight_buffer u_weight_buffer (
    .clk (clk), .reset (reset), .scan_en (scan_en),
    .word_valid (dma_word_valid), .word_data (dma_word_data), .word_last (dma_word_last),
    .word_param (dma_word_param), .weight_ready (weight_ready),
    .tile_ready (tile_ready), .tile_words (tile_words), .tile_release (slice_done),
    .wbuf_rd_en (wbuf_rd_en), .wbuf_rd_addr (wbuf_rd_addr), .wbuf_rd_data (wbuf_rd_data),
    .error_tile_length (error_tile_length)
  );

  spe_param_buffer u_param_buffer (
    .clk (clk), .reset (reset), .scan_en (scan_en),
    .word_valid (dma_word_valid), .word_data (dma_word_data), .word_last (dma_word_last),
    .word_param (dma_word_param), .param_ready (param_ready),
    .params_complete (params_complete), .param_words (param_words),
    .param_overflow (param_overflow), .params_release (params_release),
    .pbuf_rd_en (pbuf_rd_en), .pbuf_rd_addr (pbuf_rd_addr), .pbuf_rd_data (pbuf_rd_data),
    .error_shift (error_shift)
  );

  spe_act_port u_act_port (
    .clk (clk), .reset (reset), .hold (file_clearing),
    .act_tdata (act_tdata), .act_tlast (act_tlast), .act_tvalid (act_tvalid),
    .act_tready (act_tready), .word_valid (act_word_valid), .word_data (act_word_data),
    .word_last (act_word_last), .word_ready (act_word_ready)
  );

  spe_act_buffer u_act_buffer (
    .clk (clk), .reset (reset), .scan_en (scan_en),
    .word_valid (act_word_valid), .word_data (act_word_data), .word_last (act_word_last),
    .word_ready (act_word_ready), .bank_ready (bank_ready), .bank_words (bank_words),
    .bank_overflow (bank_overflow), .bank_claim (bank_claim), .bank_release (bank_release),
    .abuf_rd_en (abuf_rd_en), .abuf_rd_addr (abuf_rd_addr), .abuf_rd_data (abuf_rd_data)
  );

  spe_sequencer #(.CHANNELS_PER_BANK (C)) u_sequencer (
    .clk (clk), .reset (reset),
    .layer_start (layer_start), .layer_in_channels_minus1 (in_minus1),
    .layer_out_channels_minus1 (out_minus1), .layer_pixel_groups_minus1 (pixel_minus1),
    .core_start_allowed (core_start_allowed), .status_busy (status_busy),
    .status_done (status_done), .status_ready (status_ready), .pass_count (pass_count),
    .tile_ready (tile_ready), .tile_words (tile_words),
    .bank_ready (bank_ready), .bank_words (bank_words), .bank_overflow (bank_overflow),
    .bank_claim (bank_claim), .bank_release (bank_release),
    .params_complete (params_complete), .param_words (param_words),
    .param_overflow (param_overflow), .params_release (params_release),
    .pass_start (pass_start), .pass_words (pass_words), .pass_col_base (pass_col_base),
    .pass_width (pass_width), .layer_channels (layer_channels),
    .slice_done (slice_done), .slice_columns (slice_columns), .accumulate_idle (accumulate_idle),
    .drain_start (drain_start), .drain_width (drain_width), .drain_base (drain_base),
    .drain_read_done (drain_read_done), .drain_busy (drain_busy), .file_clearing (file_clearing),
    .error_pixel_length (error_pixel_length), .error_param_length (error_param_length)
  );

  spe_error_status u_error_status (
    .clk (clk), .reset (reset), .errors_clear (errors_clear),
    .error_pulse ({error_param_length, error_pixel_length, error_shift, 1'b0,
                   1'b0, error_tile_length, 1'b0}),
    .core_errors (core_errors)
  );

  // Streams and what each pass and drain must see
  reg  [63:0] dma_word [0:DMA_MAX-1];
  reg         dma_user [0:DMA_MAX-1];
  reg         dma_last [0:DMA_MAX-1];
  integer     dma_count = 0;
  reg  [31:0] act_word [0:ACT_MAX-1];
  reg         act_last [0:ACT_MAX-1];
  integer     act_count = 0;

  integer tile_first   [0:TILE_MAX-1];
  integer tile_length  [0:TILE_MAX-1];
  integer tile_base    [0:TILE_MAX-1];
  integer tile_end     [0:TILE_MAX-1];
  integer tile_width   [0:TILE_MAX-1];
  integer tile_pixels  [0:TILE_MAX-1];
  integer tile_count = 0;

  integer drain_group_base  [0:DRAIN_MAX-1];
  integer drain_group_width [0:DRAIN_MAX-1];
  integer drain_params      [0:DRAIN_MAX-1];
  integer drain_count = 0;

  integer pixel_first [0:255];
  integer pixel_count = 0;

  integer layer_n [0:LAYERS-1];
  integer layer_k [0:LAYERS-1];
  integer layer_p [0:LAYERS-1];

  function integer random_below(input integer limit);
    begin
      random_below = ($random(seed) & 32'h7fffffff) % limit;
    end
  endfunction

  // Append one beat to the DMA stream, the tag is random after the first word
  task push_dma(input [63:0] data, input param, input first, input last);
    begin
      dma_word[dma_count] = data;
      dma_user[dma_count] = first ? param : random_below(2);
      dma_last[dma_count] = last;
      dma_count = dma_count + 1;
    end
  endtask

  // Build one weight word of a column
  function [63:0] weight_word(input integer width, input last);
    integer k;
    reg [15:0] pair;
    begin
      weight_word = 64'd0;
      for (k = 0; k < 4; k = k + 1) begin
        pair[7:0]  = random_below(256);
        pair[13:8] = random_below(width);
        pair[14]   = last && k == 3;
        pair[15]   = 1'b0;
        weight_word[16*k +: 16] = pair;
      end
    end
  endfunction

  // Generate a layer: parameters, then the tiles, and its pixel groups
  task build_layer(input integer layer, input integer n, input integer k, input integer p,
                   input integer max_slice, input bad);
    integer pixel;
    integer group;
    integer width;
    integer column;
    integer words;
    integer w;
    integer slice_words;
    integer param_first;
    integer first_pixel;
    integer column_words [0:255];
    reg [63:0] param;
    begin
      layer_n[layer] = n;
      layer_k[layer] = k;
      layer_p[layer] = p;

      // Parameter block, one word too many and a bad shift when asked
      param_first = dma_count;
      for (w = 0; w < k + bad; w = w + 1) begin
        param = {$random(seed), $random(seed)};
        param[45:40] = 1 + random_below(39);
        if (bad && w == 2)
          param[45:40] = 6'd45;
        push_dma(param, 1'b1, w == 0, w == k + bad - 1);
      end

      // Pixel groups, one word too many when asked
      first_pixel = pixel_count;
      for (pixel = 0; pixel < p; pixel = pixel + 1) begin
        pixel_first[pixel_count] = act_count;
        pixel_count = pixel_count + 1;
        for (w = 0; w < n + bad; w = w + 1) begin
          act_word[act_count] = $random(seed);
          act_last[act_count] = w == n + bad - 1;
          act_count = act_count + 1;
        end
      end

      // Tiles of every output group of every pixel group
      for (pixel = 0; pixel < p; pixel = pixel + 1) begin
        for (group = 0; group * GROUP < k; group = group + 1) begin
          width = (k - group * GROUP > GROUP) ? GROUP : k - group * GROUP;
          for (column = 0; column < n; column = column + 1) begin
            if (bad)
              column_words[column] = (column < 112) ? 3 : 2;
            else
              column_words[column] = 1 + random_below(3);
          end

          drain_group_base[drain_count]  = group * GROUP;
          drain_group_width[drain_count] = width;
          drain_params[drain_count]      = param_first;
          drain_count = drain_count + 1;

          slice_words = 0;
          for (column = 0; column < n; column = column + 1) begin
            if (slice_words == 0 || slice_words + column_words[column] > max_slice) begin
              if (slice_words != 0)
                dma_last[dma_count - 1] = 1'b1;
              tile_first[tile_count]  = dma_count;
              tile_base[tile_count]   = column;
              tile_width[tile_count]  = width;
              tile_pixels[tile_count] = first_pixel + pixel;
              tile_count = tile_count + 1;
              slice_words = 0;
            end
            for (words = 0; words < column_words[column]; words = words + 1) begin
              push_dma(weight_word(width, words == column_words[column] - 1), 1'b0,
                       slice_words == 0, 1'b0);
              slice_words = slice_words + 1;
            end
            tile_length[tile_count - 1] = slice_words;
            tile_end[tile_count - 1]    = column + 1;
          end

          // Two words past the 512th in the bad tile, then its last
          if (bad) begin
            push_dma(weight_word(width, 1'b0), 1'b0, 1'b0, 1'b0);
            push_dma(weight_word(width, 1'b1), 1'b0, 1'b0, 1'b0);
          end
          dma_last[dma_count - 1] = 1'b1;
        end
      end
    end
  endtask

  // Drive the DMA with random gaps, holding each beat until taken
  integer dma_index = 0;

  always @(posedge clk) begin
    if (dma_tvalid && dma_tready)
      dma_index = dma_index + 1;
    if (!dma_tvalid || dma_tready) begin
      if (!reset && dma_index < dma_count && random_below(4) != 0) begin
        dma_tvalid <= 1'b1;
        dma_tdata  <= dma_word[dma_index];
        dma_tuser  <= dma_user[dma_index];
        dma_tlast  <= dma_last[dma_index];
      end else begin
        dma_tvalid <= 1'b0;
      end
    end
  end

  // Drive the West port the same way
  integer act_index = 0;

  always @(posedge clk) begin
    if (act_tvalid && act_tready)
      act_index = act_index + 1;
    if (!act_tvalid || act_tready) begin
      if (!reset && act_index < act_count && random_below(3) != 0) begin
        act_tvalid <= 1'b1;
        act_tdata  <= act_word[act_index];
        act_tlast  <= act_last[act_index];
      end else begin
        act_tvalid <= 1'b0;
      end
    end
  end

  // Check that no port is ready in reset or while the file clears
  always @(posedge clk) begin
    if ((reset || file_clearing) && (dma_tready || act_tready)) begin
      $display("FAIL ready high in reset or file clear");
      failures = failures + 1;
    end
  end

  // Check read data two cycles after each read
  reg        weight_read1;
  reg        weight_read2;
  reg [8:0]  weight_address1;
  reg [8:0]  weight_address2;
  reg        act_read1;
  reg        act_read2;
  reg [7:0]  act_address1;
  reg [7:0]  act_address2;
  reg        param_read1;
  reg        param_read2;
  reg [7:0]  param_address1;
  reg [7:0]  param_address2;
  integer    current_tile = 0;
  integer    current_drain = 0;
  reg [63:0] expected_weight;
  reg [31:0] expected_act;
  reg [63:0] expected_param;

  always @(posedge clk) begin
    weight_read1    <= wbuf_rd_en;
    weight_read2    <= weight_read1;
    weight_address1 <= wbuf_rd_addr;
    weight_address2 <= weight_address1;
    act_read1       <= abuf_rd_en;
    act_read2       <= act_read1;
    act_address1    <= abuf_rd_addr;
    act_address2    <= act_address1;
    param_read1     <= pbuf_rd_en;
    param_read2     <= param_read1;
    param_address1  <= pbuf_rd_addr;
    param_address2  <= param_address1;

    if (weight_read2) begin
      expected_weight = dma_word[tile_first[current_tile] + weight_address2];
      if (wbuf_rd_data !== expected_weight) begin
        $display("FAIL tile %0d word %0d: %h, expected %h", current_tile, weight_address2,
                 wbuf_rd_data, expected_weight);
        failures = failures + 1;
      end
    end
    if (act_read2) begin
      expected_act = act_word[pixel_first[tile_pixels[current_tile]] + act_address2];
      if (abuf_rd_data !== expected_act) begin
        $display("FAIL pixel group %0d channel %0d: %h, expected %h", tile_pixels[current_tile],
                 act_address2, abuf_rd_data, expected_act);
        failures = failures + 1;
      end
    end
    if (param_read2) begin
      expected_param = dma_word[drain_params[current_drain] + param_address2];
      if (pbuf_rd_data !== expected_param) begin
        $display("FAIL parameter %0d: %h, expected %h", param_address2, pbuf_rd_data, expected_param);
        failures = failures + 1;
      end
    end
  end

  // Stand in for the accumulation: read the tile and the columns it closes
  reg     drain_reading = 1'b0;
  reg     pass_pending  = 1'b0;
  reg     pass_active   = 1'b0;
  integer idle_delay    = 0;
  integer word_index;
  integer closed;
  integer column_index;
  integer words_now;
  integer base_now;

  always @(posedge clk) begin
    if (pass_start) begin
      if (pass_pending || pass_active) begin
        $display("FAIL pass_start before slice_done");
        failures = failures + 1;
      end
      if (drain_reading) begin
        $display("FAIL pass %0d started before the drain read its last row", current_tile);
        failures = failures + 1;
      end
      if (pass_words != (tile_length[current_tile] > 512 ? 512 : tile_length[current_tile])
          || pass_col_base != tile_base[current_tile] || pass_width != tile_width[current_tile]) begin
        $display("FAIL pass %0d fields words %0d base %0d width %0d", current_tile,
                 pass_words, pass_col_base, pass_width);
        failures = failures + 1;
      end
      pass_pending = 1'b1;
      words_now    = pass_words;
      base_now     = pass_col_base;
    end
  end

  // Report idle some cycles after the last slice ends
  always @(posedge clk) begin
    if (pass_active || pass_pending)
      accumulate_idle <= 1'b0;
    else if (idle_delay > 0)
      idle_delay = idle_delay - 1;
    else
      accumulate_idle <= 1'b1;
  end

  initial begin
    forever begin
      @(posedge clk);
      if (pass_pending) begin
        pass_pending = 1'b0;
        pass_active  = 1'b1;
        closed = 0;
        for (word_index = 0; word_index < words_now; word_index = word_index + 1) begin
          wbuf_rd_en   <= 1'b1;
          wbuf_rd_addr <= word_index;
          if (dma_word[tile_first[current_tile] + word_index][62])
            closed = closed + 1;
          @(posedge clk);
          wbuf_rd_en <= 1'b0;
          while (random_below(3) == 0)
            @(posedge clk);
        end
        for (column_index = base_now; column_index < base_now + closed;
             column_index = column_index + 1) begin
          abuf_rd_en   <= 1'b1;
          abuf_rd_addr <= column_index;
          @(posedge clk);
          abuf_rd_en <= 1'b0;
        end
        repeat (3) @(posedge clk);
        if (base_now + closed != tile_end[current_tile]) begin
          $display("FAIL pass %0d closed %0d columns", current_tile, closed);
          failures = failures + 1;
        end
        slice_done    <= 1'b1;
        slice_columns <= base_now + closed;
        idle_delay    = random_below(8);
        @(posedge clk);
        slice_done   <= 1'b0;
        pass_active  = 1'b0;
        current_tile = current_tile + 1;
      end
    end
  end

  // Stand in for the drain: read the group's parameters, then finish late
  reg     drain_pending = 1'b0;
  integer channel;
  integer width_now;
  integer group_base_now;

  always @(posedge clk) begin
    if (drain_start) begin
      if (drain_pending || drain_busy || !accumulate_idle
          || drain_base != drain_group_base[current_drain]
          || drain_width != drain_group_width[current_drain]) begin
        $display("FAIL drain %0d base %0d width %0d idle %0d", current_drain, drain_base,
                 drain_width, accumulate_idle);
        failures = failures + 1;
      end
      drain_pending  = 1'b1;
      drain_reading  = 1'b1;
      width_now      = drain_width;
      group_base_now = drain_base;
      drain_busy <= 1'b1;
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (drain_pending) begin
        drain_pending = 1'b0;
        for (channel = 0; channel < width_now; channel = channel + 1) begin
          pbuf_rd_en   <= 1'b1;
          pbuf_rd_addr <= group_base_now + channel;
          @(posedge clk);
          pbuf_rd_en <= 1'b0;
          repeat (random_below(2)) @(posedge clk);
        end
        repeat (3) @(posedge clk);
        drain_read_done <= 1'b1;
        @(posedge clk);
        drain_read_done <= 1'b0;
        drain_reading = 1'b0;
        repeat (random_below(20)) @(posedge clk);
        drain_busy <= 1'b0;
        current_drain = current_drain + 1;
      end
    end
  end

  // Give a start whenever the core allows one
  task start_layer(input integer layer);
    begin
      while (!core_start_allowed)
        @(posedge clk);
      layer_start  <= 1'b1;
      in_minus1    <= layer_n[layer] - 1;
      out_minus1   <= layer_k[layer] - 1;
      pixel_minus1 <= layer_p[layer] - 1;
      @(posedge clk);
      layer_start <= 1'b0;
      @(posedge clk);
    end
  endtask

  task wait_done(input integer layer);
    integer cycles;
    begin
      cycles = 0;
      while (!status_done && cycles < 100000) begin
        @(posedge clk);
        cycles = cycles + 1;
      end
      if (!status_done) begin
        $display("FAIL layer %0d did not finish", layer);
        failures = failures + 1;
      end
      $display("layer %0d done, passes %0d, errors %b", layer, pass_count, core_errors);
    end
  endtask

  task check(input condition, input [8*40-1:0] what);
    begin
      if (!condition) begin
        $display("FAIL %0s", what);
        failures = failures + 1;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    $display("control bench, seed %0d", seed);

    build_layer(0, 40, 70, 3, 30, 1'b0);
    build_layer(1, 7, 32, 5, 512, 1'b0);
    build_layer(2, 200, 5, 1, 512, 1'b1);
    $display("built %0d DMA words, %0d tiles, %0d activation words, %0d drains",
             dma_count, tile_count, act_count, drain_count);

    // Reset, then clear the file with both ports held
    repeat (10) @(posedge clk);
    reset <= 1'b0;
    file_clearing <= 1'b1;
    repeat (8) @(posedge clk);
    check(!status_ready, "status_ready high while the file clears");
    file_clearing <= 1'b0;
    repeat (2) @(posedge clk);
    check(status_ready, "status_ready low after the file clear");

    // Start the first layer before its parameters are in
    start_layer(0);
    check(status_busy, "busy after start");
    wait_done(0);
    check(pass_count == 9, "nine passes in layer 0");
    check(core_errors == 7'd0, "no errors in layer 0");

    start_layer(1);
    check(!status_done, "done cleared by start");
    wait_done(1);
    check(pass_count == 14, "fourteen passes after layer 1");
    check(core_errors == 7'd0, "no errors in layer 1");

    $display("error layer");
    start_layer(2);
    wait_done(2);
    check(core_errors == 7'b1110010, "tile, shift, pixel and parameter errors");
    check(current_tile == tile_count, "every tile used");
    check(dma_index == dma_count && act_index == act_count, "every word taken");
    check(!params_complete, "parameter buffer empty after the last layer");

    errors_clear <= 1'b1;
    @(posedge clk);
    errors_clear <= 1'b0;
    @(posedge clk);
    check(core_errors == 7'd0, "errors cleared");

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL, %0d failures", failures);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $display("BENCH FAIL, watchdog");
    $finish;
  end

endmodule
