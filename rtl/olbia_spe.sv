// Sparse pointwise convolution engine
module olbia_spe #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,

  input  wire [63:0] dma_tdata,
  input  wire        dma_tuser,
  input  wire        dma_tlast,
  input  wire        dma_tvalid,
  output wire        dma_tready,

  input  wire [31:0] act_tdata,
  input  wire        act_tlast,
  input  wire        act_tvalid,
  output wire        act_tready,

  output wire [15:0] out_tdata,
  output wire [8:0]  out_tuser,
  output wire        out_tlast,
  output wire        out_tvalid,
  input  wire        out_tready,

  input  wire [15:0] ring_in_data,
  input  wire        ring_in_valid,
  output wire [15:0] ring_out_data,
  output wire        ring_out_valid,

  input  wire        scan_en,
  input  wire        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Ring node, registers, crossings and resets
  wire        core_reset;
  wire        layer_start;
  wire [7:0]  layer_in_channels_minus1;
  wire [7:0]  layer_out_channels_minus1;
  wire [15:0] layer_pixel_groups_minus1;
  wire        errors_clear;
  wire        core_start_allowed;
  wire        status_busy;
  wire        status_done;
  wire        status_ready;
  wire [6:0]  core_errors;
  wire [15:0] pass_count;
  wire        params_complete;

  spe_control #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) u_control (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .ring_clk                  (ring_clk),
    .ring_rst_n                (ring_rst_n),
    .test_mode                 (test_mode),
    .ring_in_data              (ring_in_data),
    .ring_in_valid             (ring_in_valid),
    .ring_out_data             (ring_out_data),
    .ring_out_valid            (ring_out_valid),
    .core_reset                (core_reset),
    .layer_start               (layer_start),
    .layer_in_channels_minus1  (layer_in_channels_minus1),
    .layer_out_channels_minus1 (layer_out_channels_minus1),
    .layer_pixel_groups_minus1 (layer_pixel_groups_minus1),
    .errors_clear              (errors_clear),
    .core_start_allowed        (core_start_allowed),
    .status_busy               (status_busy),
    .status_params_complete    (params_complete),
    .status_done               (status_done),
    .status_ready              (status_ready),
    .core_errors               (core_errors),
    .pass_count                (pass_count)
  );

  // North port
  wire        file_clearing;
  wire        dma_word_valid;
  wire [63:0] dma_word_data;
  wire        dma_word_last;
  wire        dma_word_param;
  wire        weight_ready;
  wire        param_ready;

  spe_dma_port u_dma_port (
    .clk          (clk),
    .reset        (core_reset),
    .hold         (file_clearing),
    .dma_tdata    (dma_tdata),
    .dma_tuser    (dma_tuser),
    .dma_tlast    (dma_tlast),
    .dma_tvalid   (dma_tvalid),
    .dma_tready   (dma_tready),
    .word_valid   (dma_word_valid),
    .word_data    (dma_word_data),
    .word_last    (dma_word_last),
    .word_param   (dma_word_param),
    .weight_ready (weight_ready),
    .param_ready  (param_ready)
  );

  // Weight tiles
  wire        tile_ready;
  wire [9:0]  tile_words;
  wire        slice_done;
  wire        wbuf_rd_en;
  wire [8:0]  wbuf_rd_addr;
  wire [63:0] wbuf_rd_data;
  wire        error_tile_length;

  spe_weight_buffer u_weight_buffer (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .word_valid        (dma_word_valid),
    .word_data         (dma_word_data),
    .word_last         (dma_word_last),
    .word_param        (dma_word_param),
    .weight_ready      (weight_ready),
    .tile_ready        (tile_ready),
    .tile_words        (tile_words),
    .tile_release      (slice_done),
    .wbuf_rd_en        (wbuf_rd_en),
    .wbuf_rd_addr      (wbuf_rd_addr),
    .wbuf_rd_data      (wbuf_rd_data),
    .error_tile_length (error_tile_length)
  );

  // Requantization parameters
  wire [8:0]  param_words;
  wire        param_overflow;
  wire        params_release;
  wire        pbuf_rd_en;
  wire [7:0]  pbuf_rd_addr;
  wire [63:0] pbuf_rd_data;
  wire        error_shift;

  spe_param_buffer u_param_buffer (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .word_valid      (dma_word_valid),
    .word_data       (dma_word_data),
    .word_last       (dma_word_last),
    .word_param      (dma_word_param),
    .param_ready     (param_ready),
    .params_complete (params_complete),
    .param_words     (param_words),
    .param_overflow  (param_overflow),
    .params_release  (params_release),
    .pbuf_rd_en      (pbuf_rd_en),
    .pbuf_rd_addr    (pbuf_rd_addr),
    .pbuf_rd_data    (pbuf_rd_data),
    .error_shift     (error_shift)
  );

  // West port
  wire        act_word_valid;
  wire [31:0] act_word_data;
  wire        act_word_last;
  wire        act_word_ready;

  spe_act_port u_act_port (
    .clk        (clk),
    .reset      (core_reset),
    .hold       (file_clearing),
    .act_tdata  (act_tdata),
    .act_tlast  (act_tlast),
    .act_tvalid (act_tvalid),
    .act_tready (act_tready),
    .word_valid (act_word_valid),
    .word_data  (act_word_data),
    .word_last  (act_word_last),
    .word_ready (act_word_ready)
  );

  // Activation banks
  wire        bank_ready;
  wire [8:0]  bank_words;
  wire        bank_overflow;
  wire        bank_claim;
  wire        bank_release;
  wire        abuf_rd_en;
  wire [7:0]  abuf_rd_addr;
  wire [31:0] abuf_rd_data;

  spe_act_buffer u_act_buffer (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .word_valid    (act_word_valid),
    .word_data     (act_word_data),
    .word_last     (act_word_last),
    .word_ready    (act_word_ready),
    .bank_ready    (bank_ready),
    .bank_words    (bank_words),
    .bank_overflow (bank_overflow),
    .bank_claim    (bank_claim),
    .bank_release  (bank_release),
    .abuf_rd_en    (abuf_rd_en),
    .abuf_rd_addr  (abuf_rd_addr),
    .abuf_rd_data  (abuf_rd_data)
  );

  // Pass order and status
  wire        pass_start;
  wire [9:0]  pass_words;
  wire [8:0]  pass_col_base;
  wire [6:0]  pass_width;
  wire [8:0]  layer_channels;
  wire [8:0]  slice_columns;
  wire        accumulate_idle;
  wire        drain_start;
  wire [6:0]  drain_width;
  wire [7:0]  drain_base;
  wire        drain_read_done;
  wire        drain_busy;
  wire        error_pixel_length;
  wire        error_param_length;

  spe_sequencer #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) u_sequencer (
    .clk                       (clk),
    .reset                     (core_reset),
    .layer_start               (layer_start),
    .layer_in_channels_minus1  (layer_in_channels_minus1),
    .layer_out_channels_minus1 (layer_out_channels_minus1),
    .layer_pixel_groups_minus1 (layer_pixel_groups_minus1),
    .core_start_allowed        (core_start_allowed),
    .status_busy               (status_busy),
    .status_done               (status_done),
    .status_ready              (status_ready),
    .pass_count                (pass_count),
    .tile_ready                (tile_ready),
    .tile_words                (tile_words),
    .bank_ready                (bank_ready),
    .bank_words                (bank_words),
    .bank_overflow             (bank_overflow),
    .bank_claim                (bank_claim),
    .bank_release              (bank_release),
    .params_complete           (params_complete),
    .param_words               (param_words),
    .param_overflow            (param_overflow),
    .params_release            (params_release),
    .pass_start                (pass_start),
    .pass_words                (pass_words),
    .pass_col_base             (pass_col_base),
    .pass_width                (pass_width),
    .layer_channels            (layer_channels),
    .slice_done                (slice_done),
    .slice_columns             (slice_columns),
    .accumulate_idle           (accumulate_idle),
    .drain_start               (drain_start),
    .drain_width               (drain_width),
    .drain_base                (drain_base),
    .drain_read_done           (drain_read_done),
    .drain_busy                (drain_busy),
    .file_clearing             (file_clearing),
    .error_pixel_length        (error_pixel_length),
    .error_param_length        (error_param_length)
  );

  // Fetch, lanes, crossbar and accumulator file
  wire        drain_en;
  wire        drain_clear;
  wire        drain_all;
  wire [1:0]  drain_bank;
  wire [3:0]  drain_row;
  wire [95:0] drain_data;
  wire        error_channel;
  wire        error_column;
  wire        error_overrun;

  spe_accumulate #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) u_accumulate (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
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

  // Drain and requantizers
  wire        result_valid;
  wire [15:0] result_data;
  wire [8:0]  result_user;
  wire        result_last;
  wire        skid_full;

  spe_drain #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) u_drain (
    .clk             (clk),
    .reset           (core_reset),
    .drain_start     (drain_start),
    .drain_width     (drain_width),
    .drain_base      (drain_base),
    .drain_read_done (drain_read_done),
    .drain_busy      (drain_busy),
    .file_clearing   (file_clearing),
    .drain_en        (drain_en),
    .drain_clear     (drain_clear),
    .drain_all       (drain_all),
    .drain_bank      (drain_bank),
    .drain_row       (drain_row),
    .drain_data      (drain_data),
    .pbuf_rd_en      (pbuf_rd_en),
    .pbuf_rd_addr    (pbuf_rd_addr),
    .pbuf_rd_data    (pbuf_rd_data),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_user     (result_user),
    .result_last     (result_last),
    .skid_full       (skid_full)
  );

  // East port
  spe_out_port u_out_port (
    .clk          (clk),
    .reset        (core_reset),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_user  (result_user),
    .result_last  (result_last),
    .skid_full    (skid_full),
    .out_tdata    (out_tdata),
    .out_tuser    (out_tuser),
    .out_tlast    (out_tlast),
    .out_tvalid   (out_tvalid),
    .out_tready   (out_tready)
  );

  // Sticky errors
  spe_error_status u_error_status (
    .clk          (clk),
    .reset        (core_reset),
    .errors_clear (errors_clear),
    .error_pulse  ({error_param_length, error_pixel_length, error_shift, error_overrun,
                    error_column, error_tile_length, error_channel}),
    .core_errors  (core_errors)
  );

endmodule
