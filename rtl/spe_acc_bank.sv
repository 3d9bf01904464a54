// Accumulator bank
module spe_acc_bank #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire                         clk,
  input  wire                         reset,
  input  wire                         scan_en,
  input  wire [3:0]                   cycle_count,

  input  wire [CHANNELS_PER_BANK-1:0] port0_select_in,
  input  wire [63:0]                  port0_products_in,
  input  wire [3:0]                   port0_stamp_in,
  input  wire                         port0_waited_in,
  input  wire [CHANNELS_PER_BANK-1:0] port1_select_in,
  input  wire [63:0]                  port1_products_in,
  input  wire [3:0]                   port1_stamp_in,
  input  wire                         port1_waited_in,
  input  wire                         merge_in,

  input  wire                         drain_en,
  input  wire                         drain_clear,
  input  wire [3:0]                   drain_row,
  output reg  [95:0]                  read_data,
  output wire                         busy
);

  localparam ROWS = CHANNELS_PER_BANK;

  genvar  g;

  // Port registers
  reg [ROWS-1:0] port0_select;
  reg [ROWS-1:0] port1_select;
  reg            merge;
  reg [63:0]     port0_products;
  reg [63:0]     port1_products;
  reg [3:0]      port0_stamp;
  reg [3:0]      port1_stamp;
  reg            port0_waited;
  reg            port1_waited;

  always @(posedge clk) begin
    if (reset) begin
      port0_select <= {ROWS{1'b0}};
      port1_select <= {ROWS{1'b0}};
      merge <= 1'b0;
    end else begin
      port0_select <= port0_select_in;
      port1_select <= port1_select_in;
      merge <= merge_in;
    end
    port0_products <= port0_products_in;
    port1_products <= port1_products_in;
    port0_stamp <= port0_stamp_in;
    port1_stamp <= port1_stamp_in;
    port0_waited <= port0_waited_in;
    port1_waited <= port1_waited_in;
  end

  assign busy = (|port0_select) | (|port1_select);

  // Decode drain row
  reg [ROWS-1:0] drain_select;
  reg [ROWS-1:0] clear_select;

  always @(*) begin : decode_drain
    integer r;

    for (r = 0; r < ROWS; r = r + 1) begin
      drain_select[r] = drain_en && (drain_row == r[3:0]);
      clear_select[r] = drain_clear && (drain_row == r[3:0]);
    end
  end

  // Accumulator rows
  wire [96*ROWS-1:0] row_value;

  // Read both ports; the drain shares the port 1 mux, whose add is the shorter one, because the file is
  // idle while it drains
  reg [ROWS-1:0] read1_select;
  reg [95:0]     read0_data;

  always @(*) begin : read_rows
    integer r;

    read1_select = port1_select | drain_select;
    read0_data = 96'd0;
    read_data = 96'd0;
    for (r = 0; r < ROWS; r = r + 1) begin
      read0_data = read0_data | ({96{port0_select[r]}} & row_value[96*r +: 96]);
      read_data = read_data | ({96{read1_select[r]}} & row_value[96*r +: 96]);
    end
  end

  // Add products, merged into one three-input add when both ports hit one row
  reg [95:0] sum0;
  reg [95:0] sum1;

  always @(*) begin : add_products
    integer p;
    reg [23:0] product0;
    reg [23:0] product1;
    reg [23:0] partner;

    for (p = 0; p < 4; p = p + 1) begin
      product0 = {{8{port0_products[16*p+15]}}, port0_products[16*p +: 16]};
      product1 = {{8{port1_products[16*p+15]}}, port1_products[16*p +: 16]};
      partner = merge ? product1 : 24'd0;
      sum0[24*p +: 24] = read0_data[24*p +: 24] + product0 + partner;
      sum1[24*p +: 24] = read_data[24*p +: 24] + product1;
    end
  end

  // Gate and write each row
  generate
    for (g = 0; g < ROWS; g = g + 1) begin : row
      wire       row_enable;
      wire       row_clock;
      reg [95:0] value;

      assign row_enable = port0_select[g] | port1_select[g] | clear_select[g];

      spe_clock_gate u_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always @(posedge row_clock) begin
        if (clear_select[g])
          value <= 96'd0;
        else if (port0_select[g])
          value <= sum0;
        else
          value <= sum1;
      end

      assign row_value[96*g +: 96] = value;
    end
  endgenerate

  // Check port use and latency
  wire [3:0] port0_age;
  wire [3:0] port1_age;

  assign port0_age = cycle_count - port0_stamp;
  assign port1_age = cycle_count - port1_stamp;

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!((drain_en | drain_clear) && busy)) else $error("drain while a bank port is active");
      assert ((port0_select & (port0_select - 1'b1)) == {ROWS{1'b0}}) else $error("port 0 selects two rows");
      assert ((port1_select & (port1_select - 1'b1)) == {ROWS{1'b0}}) else $error("port 1 selects two rows");
      assert ((port0_select & port1_select) == {ROWS{1'b0}}) else $error("both ports select one row");
      assert (!merge || (|port0_select) || (port1_select == {ROWS{1'b0}})) else $error("merged port 1 still selects a row");
      assert (!(|port0_select) || port0_waited || (port0_age <= 4'd8))
        else $error("weight read to update took more than 8 cycles without a wait");
      assert (!((|port1_select) || merge) || port1_waited || (port1_age <= 4'd8))
        else $error("weight read to update took more than 8 cycles without a wait");
    end
  end
`endif

endmodule
