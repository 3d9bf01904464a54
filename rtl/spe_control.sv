// Ring, registers, crossings and resets
module spe_control #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_rst_n,
  input  wire        test_mode,
  input  wire [15:0] ring_in_data,
  input  wire        ring_in_valid,
  output wire [15:0] ring_out_data,
  output wire        ring_out_valid,
  output wire        core_reset,
  output wire        layer_start,
  output wire [7:0]  layer_in_channels_minus1,
  output wire [7:0]  layer_out_channels_minus1,
  output wire [15:0] layer_pixel_groups_minus1,
  output wire        errors_clear,
  input  wire        core_start_allowed,
  input  wire        status_busy,
  input  wire        status_params_complete,
  input  wire        status_done,
  input  wire        status_ready,
  input  wire [6:0]  core_errors,
  input  wire [15:0] pass_count
);

  // Reset synchronizers, one per reset and clock
  wire ring_reset;
  wire core_reset_on_ring;
  wire ring_reset_on_core;

  spe_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset)
  );

  spe_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset)
  );

  spe_reset_sync u_core_reset_ring_sync (
    .clk        (ring_clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset      (core_reset_on_ring)
  );

  spe_reset_sync u_ring_reset_core_sync (
    .clk        (clk),
    .reset_n_in (ring_rst_n),
    .test_mode  (test_mode),
    .reset      (ring_reset_on_core)
  );

  // Ring node
  wire        access_valid;
  wire        access_write;
  wire [7:0]  access_address;
  wire [15:0] access_write_data;
  wire [15:0] access_read_data;
  wire        frame_error;

  spe_ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .reset             (ring_reset),
    .ring_in_data      (ring_in_data),
    .ring_in_valid     (ring_in_valid),
    .ring_out_data     (ring_out_data),
    .ring_out_valid    (ring_out_valid),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .frame_error       (frame_error)
  );

  // Status and core errors into the ring domain. They are registered on clk
  // first so that each synchronizer sees a single flop.
  reg  [10:0] status_level;
  wire [10:0] status_sync;

  always @(posedge clk) begin
    status_level <= {core_errors, status_ready, status_done, status_params_complete, status_busy};
  end

  spe_sync2 #(
    .WIDTH (11)
  ) u_status_sync (
    .clk      (ring_clk),
    .data_in  (status_level),
    .data_out (status_sync)
  );

  // Pass counter into the ring domain
  wire [15:0] passes;

  spe_cdc_value #(
    .WIDTH (16)
  ) u_passes (
    .source_clk        (clk),
    .source_reset      (ring_reset_on_core),
    .source_value      (pass_count),
    .destination_clk   (ring_clk),
    .destination_reset (ring_reset | core_reset_on_ring),
    .destination_value (passes)
  );

  // Register file
  wire        start_pending;
  wire        clear_pending;
  wire        start_write;
  wire        clear_write;
  wire [7:0]  in_channels_minus1;
  wire [7:0]  out_channels_minus1;
  wire [15:0] pixel_groups_minus1;

  spe_register_file #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) u_register_file (
    .ring_clk             (ring_clk),
    .reset                (ring_reset),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_address       (access_address),
    .access_write_data    (access_write_data),
    .access_read_data     (access_read_data),
    .frame_error          (frame_error),
    .start_pending        (start_pending),
    .clear_pending        (clear_pending),
    .core_busy            (status_sync[0]),
    .core_params_complete (status_sync[1]),
    .core_done            (status_sync[2]),
    .core_ready           (status_sync[3]),
    .core_errors          (status_sync[10:4]),
    .passes               (passes),
    .start_write          (start_write),
    .clear_write          (clear_write),
    .in_channels_minus1   (in_channels_minus1),
    .out_channels_minus1  (out_channels_minus1),
    .pixel_groups_minus1  (pixel_groups_minus1)
  );

  // Start and layer shape into the clk domain
  spe_cdc_start u_start (
    .ring_clk                  (ring_clk),
    .ring_reset                (ring_reset),
    .core_reset_on_ring        (core_reset_on_ring),
    .start_write               (start_write),
    .in_channels_minus1        (in_channels_minus1),
    .out_channels_minus1       (out_channels_minus1),
    .pixel_groups_minus1       (pixel_groups_minus1),
    .start_pending             (start_pending),
    .clk                       (clk),
    .core_reset                (core_reset),
    .ring_reset_on_core        (ring_reset_on_core),
    .core_start_allowed        (core_start_allowed),
    .layer_start               (layer_start),
    .layer_in_channels_minus1  (layer_in_channels_minus1),
    .layer_out_channels_minus1 (layer_out_channels_minus1),
    .layer_pixel_groups_minus1 (layer_pixel_groups_minus1)
  );

  // Error clear into the clk domain
  spe_cdc_pulse u_clear (
    .source_clk        (ring_clk),
    .source_reset      (ring_reset),
    .source_pulse      (clear_write),
    .source_pending    (clear_pending),
    .destination_clk   (clk),
    .destination_reset (ring_reset_on_core),
    .destination_hold  (core_reset),
    .destination_pulse (errors_clear)
  );

endmodule
