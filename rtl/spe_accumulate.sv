// Accumulation unit
module spe_accumulate #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,

  input  wire        pass_start,
  input  wire [9:0]  pass_words,
  input  wire [8:0]  pass_col_base,
  input  wire [6:0]  pass_width,
  input  wire [8:0]  layer_channels,

  output wire        wbuf_rd_en,
  output wire [8:0]  wbuf_rd_addr,
  input  wire [63:0] wbuf_rd_data,
  output wire        abuf_rd_en,
  output wire [7:0]  abuf_rd_addr,
  input  wire [31:0] abuf_rd_data,

  output wire        slice_done,
  output wire [8:0]  slice_columns,
  output reg         accumulate_idle,
  output wire        error_channel,
  output wire        error_column,
  output wire        error_overrun,

  input  wire        drain_en,
  input  wire        drain_clear,
  input  wire        drain_all,
  input  wire [1:0]  drain_bank,
  input  wire [3:0]  drain_row,
  output reg  [95:0] drain_data
);

  localparam ROWS = CHANNELS_PER_BANK;

  genvar  g;

  // Cycle count for the latency check
  reg [3:0] cycle_count;

  always @(posedge clk) begin
    if (reset)
      cycle_count <= 4'd0;
    else
      cycle_count <= cycle_count + 4'd1;
  end

  // Fetch, unpack and activation window
  wire         write_offer;
  wire [3:0]   lane_write;
  wire [31:0]  lane_write_weight;
  wire [7:0]   lane_write_bank;
  wire [15:0]  lane_write_row;
  wire [1:0]   write_slot;
  wire [3:0]   write_stamp;
  wire         write_late;
  wire [15:0]  lane_fifo_count;
  wire [15:0]  lane_request;
  wire [15:0]  lane_slot_in_use;
  wire [3:0]   grant;
  wire [3:0]   grant_port;
  wire [127:0] window;
  wire         fetch_busy;

  spe_fetch #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) u_fetch (
    .clk               (clk),
    .reset             (reset),
    .cycle_count       (cycle_count),
    .pass_start        (pass_start),
    .pass_words        (pass_words),
    .pass_col_base     (pass_col_base),
    .pass_width        (pass_width),
    .layer_channels    (layer_channels),
    .wbuf_rd_en        (wbuf_rd_en),
    .wbuf_rd_addr      (wbuf_rd_addr),
    .wbuf_rd_data      (wbuf_rd_data),
    .abuf_rd_en        (abuf_rd_en),
    .abuf_rd_addr      (abuf_rd_addr),
    .abuf_rd_data      (abuf_rd_data),
    .write_offer       (write_offer),
    .lane_write        (lane_write),
    .lane_write_weight (lane_write_weight),
    .lane_write_bank   (lane_write_bank),
    .lane_write_row    (lane_write_row),
    .write_slot        (write_slot),
    .write_stamp       (write_stamp),
    .write_late        (write_late),
    .lane_fifo_count   (lane_fifo_count),
    .lane_slot_in_use  (lane_slot_in_use),
    .window            (window),
    .slice_done        (slice_done),
    .slice_columns     (slice_columns),
    .error_channel     (error_channel),
    .error_column      (error_column),
    .error_overrun     (error_overrun),
    .busy              (fetch_busy)
  );

  // Lanes
  wire [31:0]  lane_destination;
  wire [15:0]  lane_row;
  wire [255:0] lane_products;
  wire [15:0]  lane_stamp;
  wire [3:0]   lane_waited;
  wire [3:0]   lane_busy;

  generate
    for (g = 0; g < 4; g = g + 1) begin : lane
      spe_lane u_lane (
        .clk                 (clk),
        .reset               (reset),
        .write_offer         (write_offer),
        .write               (lane_write[g]),
        .write_weight        (lane_write_weight[8*g +: 8]),
        .write_bank          (lane_write_bank[2*g +: 2]),
        .write_row           (lane_write_row[4*g +: 4]),
        .write_slot          (write_slot),
        .write_stamp         (write_stamp),
        .write_late          (write_late),
        .fifo_count          (lane_fifo_count[4*g +: 4]),
        .request             (lane_request[4*g +: 4]),
        .slot_in_use         (lane_slot_in_use[4*g +: 4]),
        .grant               (grant[g]),
        .grant_port          (grant_port[g]),
        .window              (window),
        .product_destination (lane_destination[8*g +: 8]),
        .product_row         (lane_row[4*g +: 4]),
        .product_data        (lane_products[64*g +: 64]),
        .product_stamp       (lane_stamp[4*g +: 4]),
        .product_waited      (lane_waited[g]),
        .busy                (lane_busy[g])
      );
    end
  endgenerate

  // Bank arbitration
  spe_bank_arbiter u_arbiter (
    .clk          (clk),
    .reset        (reset),
    .request    (lane_request),
    .grant      (grant),
    .grant_port (grant_port)
  );

  // Crossbar to the bank ports
  wire [8*ROWS-1:0] port_select;
  wire [511:0]      port_products;
  wire [31:0]       port_stamp;
  wire [7:0]        port_waited;
  wire [3:0]        bank_merge;

  spe_crossbar #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) u_crossbar (
    .lane_destination (lane_destination),
    .lane_row         (lane_row),
    .lane_products    (lane_products),
    .lane_stamp       (lane_stamp),
    .lane_waited      (lane_waited),
    .port_select      (port_select),
    .port_products    (port_products),
    .port_stamp       (port_stamp),
    .port_waited      (port_waited),
    .bank_merge       (bank_merge)
  );

  // Accumulator banks
  wire [383:0] bank_read_data;
  wire [3:0]   bank_busy;

  generate
    for (g = 0; g < 4; g = g + 1) begin : bank
      wire bank_clear;

      assign bank_clear = drain_all | (drain_en & drain_clear & (drain_bank == g));

      spe_acc_bank #(
        .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
      ) u_bank (
        .clk               (clk),
        .reset             (reset),
        .scan_en           (scan_en),
        .cycle_count       (cycle_count),
        .port0_select_in   (port_select[ROWS*(2*g) +: ROWS]),
        .port0_products_in (port_products[64*(2*g) +: 64]),
        .port0_stamp_in    (port_stamp[4*(2*g) +: 4]),
        .port0_waited_in   (port_waited[2*g]),
        .port1_select_in   (port_select[ROWS*(2*g+1) +: ROWS]),
        .port1_products_in (port_products[64*(2*g+1) +: 64]),
        .port1_stamp_in    (port_stamp[4*(2*g+1) +: 4]),
        .port1_waited_in   (port_waited[2*g+1]),
        .merge_in          (bank_merge[g]),
        .drain_en          (drain_en),
        .drain_clear       (bank_clear),
        .drain_row         (drain_row),
        .read_data         (bank_read_data[96*g +: 96]),
        .busy              (bank_busy[g])
      );
    end
  endgenerate

  // Drain read register
  always @(posedge clk) begin
    if (drain_en)
      drain_data <= bank_read_data[96*drain_bank +: 96];
  end

  // Report idle one cycle after the last pair has left every stage
  always @(posedge clk) begin
    if (reset)
      accumulate_idle <= 1'b1;
    else
      accumulate_idle <= !(fetch_busy | (|lane_busy) | (|bank_busy));
  end

  // Check that the arbiter never sends two lanes to one port
  reg [7:0] port_shared;

  always @(*) begin : check_ports
    integer port;

    for (port = 0; port < 8; port = port + 1) begin
      port_shared[port] = (lane_destination[port] & lane_destination[8+port])
                          | (lane_destination[port] & lane_destination[16+port])
                          | (lane_destination[port] & lane_destination[24+port])
                          | (lane_destination[8+port] & lane_destination[16+port])
                          | (lane_destination[8+port] & lane_destination[24+port])
                          | (lane_destination[16+port] & lane_destination[24+port]);
    end
  end

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (port_shared == 8'd0) else $error("two lanes routed to one bank port");
    end
  end
`endif

endmodule
