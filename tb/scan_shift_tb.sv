// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 8;
  parameter int CYCLES = 4096;
  parameter int RING_CHAINS = 128;

  localparam logic [CHAINS-1:0] RING_MASK = RING_CHAINS[CHAINS-1:0];
  localparam real CLK_PERIOD = 10.0;
  // Run ring_clk at another period, so that a chain shifted by the wrong clock shows as a mismatch
  localparam real RING_PERIOD = 13.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] core_seen [CYCLES];
  logic [CHAINS-1:0] ring_seen [CYCLES];
  int core_cycle = 0;
  int ring_cycle = 0;

  wire act_tready;
  wire dma_tready;
  wire out_tlast;
  wire out_tvalid;
  wire ring_out_valid;
  wire [15:0] out_tdata;
  wire [8:0] out_tuser;
  wire [15:0] ring_out_data;

  // Hold the functional inputs idle, the resets released and the block in shift
  olbia_spe dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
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
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    $readmemb("pattern.mem", pattern);
    scan_in = pattern[0];
    $display("scan_shift_tb: shifting %0d cycles, ring chains %b", CYCLES, RING_MASK);
  end

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Record each chain after its clock's rising edge, then present the next bit
  always @(negedge clk) begin
    if (core_cycle < CYCLES) begin
      core_seen[core_cycle] = scan_out;
      core_cycle = core_cycle + 1;
      if (core_cycle < CYCLES)
        scan_in = (scan_in & RING_MASK) | (pattern[core_cycle] & ~RING_MASK);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_cycle < CYCLES) begin
      ring_seen[ring_cycle] = scan_out;
      ring_cycle = ring_cycle + 1;
      if (ring_cycle < CYCLES)
        scan_in = (scan_in & ~RING_MASK) | (pattern[ring_cycle] & RING_MASK);
    end
  end

  // Stop once both clocks have shifted every cycle
  initial begin
    wait (core_cycle == CYCLES && ring_cycle == CYCLES);
    $writememb("core_seen.mem", core_seen);
    $writememb("ring_seen.mem", ring_seen);
    $display("scan_shift_tb: done at %0d ns", $time);
    $finish;
  end

endmodule
