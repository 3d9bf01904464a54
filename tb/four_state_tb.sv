// Four-state reset testbench
`timescale 1ns/1fs

module four_state_tb;

  localparam real CLK_PERIOD = 0.9375;
  localparam real RING_PERIOD = 10.0;
  // Start ring_clk off the core clock's grid, so that no edge meets the reset release
  localparam real RING_PHASE = 1.3;

  // Run options, in picoseconds
  int reset_ps = 40000;
  int check_ps = 2000000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  int x_count = 0;
  int core_checks = 0;
  int ring_checks = 0;

  wire act_tready;
  wire dma_tready;
  wire out_tlast;
  wire out_tvalid;
  wire ring_out_valid;
  wire [15:0] out_tdata;
  wire [8:0] out_tuser;
  wire [15:0] ring_out_data;
  wire [7:0] scan_out;

  // Hold every input at its idle value in functional mode
  olbia_spe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dma_tdata      (64'd0),
    .dma_tuser      (1'b0),
    .dma_tlast      (1'b0),
    .dma_tvalid     (1'b0),
    .dma_tready     (dma_tready),
    .act_tdata      (32'd0),
    .act_tlast      (1'b0),
    .act_tvalid     (1'b0),
    .act_tready     (act_tready),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (1'b1),
    .ring_in_data   (16'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Report an unknown control output once a check is due
  task automatic check(input string name, input logic value, input string clock);
    if (value !== 1'b0 && value !== 1'b1) begin
      x_count = x_count + 1;
      if (x_count <= 20)
        $display("four_state_tb: %s is %b at %0.3f ns, %0.3f ns after release (%s)", name, value, $realtime,
                 $realtime - reset_ps / 1000.0, clock);
    end
  endtask

  // Sample the core outputs in the middle of each clk cycle
  always @(negedge clk) begin
    if (checking) begin
      core_checks = core_checks + 1;
      check("dma_tready", dma_tready, "clk");
      check("act_tready", act_tready, "clk");
      check("out_tvalid", out_tvalid, "clk");
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      ring_checks = ring_checks + 1;
      check("ring_out_valid", ring_out_valid, "ring_clk");
    end
  end

  // Hold both resets from the start, then release them together
  initial begin
    if (!$value$plusargs("reset_ps=%d", reset_ps))
      reset_ps = 40000;
    if (!$value$plusargs("check_ps=%d", check_ps))
      check_ps = 2000000;
    $display("four_state_tb: both resets asserted for %0.3f ns, checking for %0.3f ns after release",
             reset_ps / 1000.0, check_ps / 1000.0);
    #(reset_ps / 1000.0);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state_tb: released at %0.3f ns with dma_tready %b act_tready %b out_tvalid %b ring_out_valid %b",
             $realtime, dma_tready, act_tready, out_tvalid, ring_out_valid);
    #(check_ps / 1000.0);
    checking = 1'b0;

    // Show the payload outputs as information
    $display("four_state_tb: at %0.3f ns dma_tready %b act_tready %b out_tvalid %b ring_out_valid %b", $realtime,
             dma_tready, act_tready, out_tvalid, ring_out_valid);
    $display("four_state_tb: payload out_tdata %h out_tuser %h out_tlast %b ring_out_data %h scan_out %b", out_tdata,
             out_tuser, out_tlast, ring_out_data, scan_out);
    $display("four_state_tb: %0d clk and %0d ring_clk checks, %0d unknown", core_checks, ring_checks, x_count);
    if (x_count == 0 && core_checks > 0 && ring_checks > 0)
      $display("four_state_tb: PASS");
    else
      $display("four_state_tb: FAIL");
    $finish;
  end

endmodule
