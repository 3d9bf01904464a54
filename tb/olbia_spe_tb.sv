// olbia_spe testbench
`timescale 1ns/1ps

module olbia_spe_tb;

  localparam int DMA_DEPTH = 16384;
  localparam int ACT_DEPTH = 8192;
  localparam int EAST_DEPTH = 8192;
  localparam int LAYER_DEPTH = 256;
  localparam int CASE_DEPTH = 64;
  localparam int PASS_DEPTH = 4096;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_IN_CHANNELS = 8'h02;
  localparam logic [7:0] REG_OUT_CHANNELS = 8'h03;
  localparam logic [7:0] REG_PIXEL_GROUPS = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_ERRORS = 8'h06;
  localparam logic [7:0] REG_PASSES = 8'h07;

  // STATUS bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_PARAMS = 2;
  localparam int STATUS_READY = 4;

  // Case file codes, as written by the case generator
  localparam int GATE_CASE = 1;
  localparam int GATE_START = 2;
  localparam int START_AFTER_DONE = 1;
  localparam int START_TWICE = 2;
  localparam int START_AFTER_PARAMS = 4;
  localparam int START_DELAY = 8;
  localparam int START_ALREADY = 16;
  localparam int SHAPE_CHANGED_AFTER_START = 32;
  localparam int CLEAR_ERRORS = 1;
  localparam int RING_FRAME = 2;
  localparam int ROLE_CORE_ABORT = 1;
  localparam int ROLE_RING_RESET = 2;
  localparam int ROLE_CORE_MINIMUM = 3;
  localparam int ROLE_BOTH_MINIMUM = 4;
  localparam int ROLE_CORE_SWEEP = 5;
  localparam int ROLE_RING_SWEEP = 6;
  localparam int ROLE_BOTH_SWEEP = 7;
  localparam int ROLE_CLEAR_TWICE = 8;

  localparam int GATE_DELAY_CYCLES = 256;
  // A drained pass reaches PASSES within two handshakes of the counter crossing, about nine ring_clk cycles
  localparam int PASSES_LATENCY_RING = 12;
  // ring_rst_n is released 7.5 ns ahead of edge 1, which meets setup there, so a header at edge 3 is served
  localparam int RING_FIRST_EDGE = 3;
  localparam int START_DELAY_CYCLES = 1500;
  localparam real WAIT_LIMIT_NS = 100000.0;

  // Run options
  string test_name = "workload";
  string ready_mode = "high";
  int gap_percent = 0;
  int seed = 1;
  real period_ns = 0.9375;
  real ring_period_ns = 10.0;
  real reset_minimum_ns = 40.0;
  int failures = 0;
  bit measure_figure = 0;

  // Clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint clk_cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end

  // Start the ring clock off the core clock grid. Some runs stretch its period within 1% so that the two
  // clocks meet in other phase sequences, which the crossings must survive as well.
  initial begin
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // Design
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic [63:0] dma_tdata = '0;
  logic dma_tuser = 1'b0;
  logic dma_tlast = 1'b0;
  logic dma_tvalid = 1'b0;
  wire dma_tready;
  logic [31:0] act_tdata = '0;
  logic act_tlast = 1'b0;
  logic act_tvalid = 1'b0;
  wire act_tready;
  wire [15:0] out_tdata;
  wire [8:0] out_tuser;
  wire out_tlast;
  wire out_tvalid;
  logic out_tready = 1'b1;
  logic [15:0] ring_in_data = '0;
  logic ring_in_valid = 1'b0;
  wire [15:0] ring_out_data;
  wire ring_out_valid;
  wire [7:0] scan_out;

  olbia_spe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dma_tdata      (dma_tdata),
    .dma_tuser      (dma_tuser),
    .dma_tlast      (dma_tlast),
    .dma_tvalid     (dma_tvalid),
    .dma_tready     (dma_tready),
    .act_tdata      (act_tdata),
    .act_tlast      (act_tlast),
    .act_tvalid     (act_tvalid),
    .act_tready     (act_tready),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (test_mode),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Case data
  logic [95:0] dma_mem [DMA_DEPTH];
  logic [63:0] act_mem [ACT_DEPTH];
  logic [63:0] east_mem [EAST_DEPTH];
  logic [127:0] layer_mem [LAYER_DEPTH];
  logic [127:0] case_mem [CASE_DEPTH];
  logic [15:0] count_mem [8];
  int case_count = 0;
  int layer_count = 0;
  int dma_count = 0;
  int act_count = 0;
  int east_count = 0;
  int channels_per_bank = 0;

  // Sequencer state seen by the drivers
  int case_started = -1;
  int starts_written = 0;
  longint start_written_cycle [LAYER_DEPTH];
  bit params_done [LAYER_DEPTH];
  int abort_generation = 0;
  int abort_dma_index = 0;
  int abort_act_index = 0;
  int abort_east_index = 0;
  longint release_cycle = 0;
  bit dma_access_armed = 1'b0;
  bit act_access_armed = 1'b0;
  int passes_since_reset = 0;
  bit core_out_of_reset = 1'b0;
  logic [8:0] errors_expected = '0;

  // PASSES reads against the drained passes, judged only when no reset has acted within the crossing latency
  bit poll_passes = 1'b0;
  int reset_epoch = 0;
  realtime settled_time = 0.0;
  realtime passes_latency_ns = 0.0;
  realtime pass_accept_time [PASS_DEPTH];
  int passes_epoch = -1;
  int passes_previous = 0;
  int passes_reads = 0;
  realtime passes_lag_ns = 0.0;

  always @(rst_n or ring_rst_n) begin
    reset_epoch++;
    settled_time = $realtime;
  end

  // Pass timing
  longint tile_done_cycle [PASS_DEPTH];
  longint pixel_done_cycle [PASS_DEPTH];
  longint last_beat_cycle [PASS_DEPTH];
  int tile_done_count = 0;
  int pixel_done_count = 0;
  int worst_cycles = 0;
  int measured_passes = 0;

  // Fail and stop
  task automatic fail(input string message);
    failures++;
    if (failures <= 20)
      $display("FAIL at %0.1f ns: %s", $realtime, message);
    if (failures == 20) begin
      $display("stopping after 20 failures");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    failures++;
    $display("FAIL at %0.1f ns: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // Draw from a xorshift generator so that runs repeat exactly
  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned draw(input int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % range;
  endfunction

  function automatic bit gap_now();
    return gap_percent > 0 && draw(100) < gap_percent;
  endfunction

  // Case fields
  function automatic int case_first_dma(input int index);
    return index >= case_count ? dma_count : int'(case_mem[index][111:96]);
  endfunction

  function automatic int case_first_act(input int index);
    return index >= case_count ? act_count : int'(case_mem[index][127:112]);
  endfunction

  function automatic int case_first_east(input int index);
    return index >= case_count ? east_count : int'(case_mem[index][47:32]);
  endfunction

  function automatic bit gate_open(input logic [1:0] kind, input int gate_layer, input int entry_case);
    if (kind == 2'(GATE_CASE))
      return case_started >= entry_case;
    if (kind == 2'(GATE_START))
      return starts_written > gate_layer && clk_cycle - start_written_cycle[gate_layer] >= GATE_DELAY_CYCLES;
    return 1'b1;
  endfunction

  // North DMA driver
  int dma_index = 0;
  bit dma_packet_first = 1'b1;
  bit dma_packet_parameter = 1'b0;
  int dma_hold = 0;
  int dma_generation = 0;

  always @(posedge clk) begin
    logic [95:0] entry;

    if (dma_tvalid && dma_tready) begin
      entry = dma_mem[dma_index];
      if (dma_packet_first)
        dma_packet_parameter = entry[64];
      if (entry[65] && dma_packet_parameter)
        params_done[entry[83:76]] = 1'b1;
      if (entry[65] && entry[92] && tile_done_count < PASS_DEPTH) begin
        tile_done_cycle[tile_done_count] = clk_cycle;
        tile_done_count++;
      end
      dma_packet_first = entry[65];
      dma_index++;
      if (dma_access_armed) begin
        dma_access_armed = 1'b0;
        if (clk_cycle - release_cycle > longint'(channels_per_bank + 12))
          fail($sformatf("first DMA word after reset taken %0d cycles after release", clk_cycle - release_cycle));
      end
    end

    // Drop the open packet on a core reset
    if (dma_generation != abort_generation) begin
      dma_generation = abort_generation;
      dma_index = abort_dma_index;
      dma_packet_first = 1'b1;
      dma_hold = 4;
    end

    if (dma_hold > 0) begin
      dma_hold--;
      dma_tvalid <= 1'b0;
    end else if (!(dma_tvalid && !dma_tready)) begin
      entry = dma_mem[dma_index];
      if (dma_index < dma_count && gate_open(entry[67:66], int'(entry[75:68]), int'(entry[91:84])) && !gap_now()) begin
        if (dma_packet_first && !entry[64] && !params_done[entry[83:76]])
          fail($sformatf("DMA order: weight word %0d of layer %0d sent before its parameter block", dma_index, entry[83:76]));
        dma_tvalid <= 1'b1;
        dma_tdata <= entry[63:0];
        dma_tuser <= entry[64];
        dma_tlast <= entry[65];
      end else begin
        dma_tvalid <= 1'b0;
      end
    end
  end

  // West activation driver
  int act_index = 0;
  int act_hold = 0;
  int act_generation = 0;

  always @(posedge clk) begin
    logic [63:0] entry;

    if (act_tvalid && act_tready) begin
      entry = act_mem[act_index];
      if (entry[32] && pixel_done_count < PASS_DEPTH) begin
        pixel_done_cycle[pixel_done_count] = clk_cycle;
        pixel_done_count++;
      end
      act_index++;
      if (act_access_armed) begin
        act_access_armed = 1'b0;
        if (clk_cycle - release_cycle > longint'(channels_per_bank + 12))
          fail($sformatf("first activation word after reset taken %0d cycles after release", clk_cycle - release_cycle));
      end
    end

    if (act_generation != abort_generation) begin
      act_generation = abort_generation;
      act_index = abort_act_index;
      act_hold = 4;
    end

    if (act_hold > 0) begin
      act_hold--;
      act_tvalid <= 1'b0;
    end else if (!(act_tvalid && !act_tready)) begin
      entry = act_mem[act_index];
      if (act_index < act_count && gate_open(entry[34:33], int'(entry[42:35]), int'(entry[58:51])) && !gap_now()) begin
        act_tvalid <= 1'b1;
        act_tdata <= entry[31:0];
        act_tlast <= entry[32];
      end else begin
        act_tvalid <= 1'b0;
      end
    end
  end

  // East sink and scoreboard
  int east_index = 0;
  int east_pass = 0;
  int beat_in_pass = 0;
  int beats_checked = 0;
  int east_skip = 0;
  int east_generation = 0;
  int ready_low = 0;
  logic previous_stall = 1'b0;
  logic [15:0] previous_data = '0;
  logic [8:0] previous_user = '0;
  logic previous_last = 1'b0;

  task automatic measure_pass(input logic [63:0] expected);
    int layer;
    int pixel_group;
    int bound;
    longint start;
    int cycles;

    layer = int'(expected[34:27]);
    pixel_group = int'(expected[58:43]);
    bound = int'(layer_mem[layer][111:96]);
    if (bound == 0)
      return;
    if (east_pass >= tile_done_count || pixel_group >= pixel_done_count) begin
      fail($sformatf("pass %0d ended before its tile or pixel group was sent", east_pass));
      return;
    end

    // Count from the latest of tile loaded, pixel group loaded and previous pass out
    start = tile_done_cycle[east_pass];
    if (pixel_done_cycle[pixel_group] > start)
      start = pixel_done_cycle[pixel_group];
    if (east_pass > 0 && last_beat_cycle[east_pass - 1] > start)
      start = last_beat_cycle[east_pass - 1];
    cycles = int'(clk_cycle - start);
    measured_passes++;
    if (cycles > worst_cycles)
      worst_cycles = cycles;
    $display("pass %0d: %0d cycles", east_pass, cycles);
    if (cycles > bound)
      fail($sformatf("pass %0d took %0d cycles, bound %0d", east_pass, cycles, bound));
  endtask

  function automatic logic next_ready();
    int pattern;

    if (ready_low > 0) begin
      ready_low--;
      return 1'b0;
    end
    if (ready_mode == "random") begin
      if (draw(200) == 0)
        ready_low = 20 + int'(draw(100));
      return draw(100) >= 25;
    end
    if (ready_mode == "east") begin
      pattern = east_pass % 6;
      if (pattern == 0)
        return clk_cycle[0];
      if (pattern == 2)
        return clk_cycle % 5 != 0;
      if (pattern == 4)
        return draw(2) == 0;
      if (pattern == 5) begin
        if (draw(8) == 0)
          ready_low = 1 + int'(draw(64));
        return 1'b1;
      end
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    logic [63:0] expected;
    bit mismatch;

    if (east_generation != abort_generation) begin
      east_generation = abort_generation;
      east_skip = 4;
    end

    // Judge no beat before the reset has acted
    if (out_tvalid && out_tready && rst_n && core_out_of_reset) begin
      if (east_index >= east_count) begin
        fail($sformatf("unexpected East beat data %04x user %03x last %0d", out_tdata, out_tuser, out_tlast));
      end else begin
        expected = east_mem[east_index];
        mismatch = out_tuser != expected[24:16] || out_tlast != expected[25]
                   || (expected[26] && out_tdata != expected[15:0]);
        if (mismatch)
          fail($sformatf("pass %0d beat %0d: got data %04x user %03x last %0d, expected data %s user %03x last %0d",
                         east_pass, beat_in_pass, out_tdata, out_tuser, out_tlast,
                         expected[26] ? $sformatf("%04x", expected[15:0]) : "xxxx", expected[24:16], expected[25]));
        beats_checked++;
        beat_in_pass++;
        east_index++;
        if (out_tlast) begin
          if (east_pass < PASS_DEPTH)
            last_beat_cycle[east_pass] = clk_cycle;
          measure_pass(expected);
          east_pass++;
          if (passes_since_reset < PASS_DEPTH)
            pass_accept_time[passes_since_reset] = $realtime;
          passes_since_reset++;
          beat_in_pass = 0;
        end

        // Stall the drain in mid-pass for the east patterns
        if (ready_mode == "east" && east_pass % 6 == 1 && beat_in_pass == 10)
          ready_low = 300;
        if (ready_mode == "east" && east_pass % 6 == 2 && beat_in_pass == 30)
          ready_low = 40;
        if (ready_mode == "east" && east_pass % 6 == 3 && beat_in_pass == 60)
          ready_low = 25;
      end
    end

    // Skip the rest of an abandoned case once the port is quiet
    if (east_skip > 0) begin
      east_skip--;
      if (east_skip == 0) begin
        east_index = abort_east_index;
        beat_in_pass = 0;
      end
    end

    // Hold every East field while a beat waits
    if (previous_stall && rst_n) begin
      if (!out_tvalid)
        fail("out_tvalid fell before its beat was taken");
      else if (out_tdata != previous_data || out_tuser != previous_user || out_tlast != previous_last)
        fail($sformatf("East beat changed while stalled: %04x %03x %0d to %04x %03x %0d", previous_data,
                       previous_user, previous_last, out_tdata, out_tuser, out_tlast));
    end
    previous_stall = out_tvalid && !out_tready;
    previous_data = out_tdata;
    previous_user = out_tuser;
    previous_last = out_tlast;

    out_tready <= next_ready();
  end

  // Core reset: no transfer while the core is in reset or clearing its file
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_reset_seen = 1'b0;

  always @(posedge clk) begin
    bit quiet;

    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 4)
        core_reset_seen = 1'b1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    quiet = core_low_edges >= 4 || (core_reset_seen && rst_n && core_high_edges <= channels_per_bank + 2);
    if (quiet && (dma_tready || act_tready || out_tvalid))
      fail($sformatf("core port active in reset: dma_tready %0d act_tready %0d out_tvalid %0d",
                     dma_tready, act_tready, out_tvalid));
    if (rst_n && core_high_edges > channels_per_bank + 2)
      core_reset_seen = 1'b0;
    if (core_low_edges >= 4)
      core_out_of_reset = 1'b1;
  end

  // Ring reset: ring_out_valid stays 0 in reset and until the first frame can be taken
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_reset_seen = 1'b0;
  bit ring_check_off = 1'b1;
  logic ring_in_edge = 1'b0;
  logic ring_in_previous = 1'b0;

  // Sample the ring input at the edge, where the host keeps it stable
  always @(posedge ring_clk) begin
    ring_in_previous = ring_in_edge;
    ring_in_edge = ring_in_valid;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
      if (ring_low_edges >= 3)
        ring_reset_seen = 1'b1;
    end else begin
      ring_low_edges = 0;
      ring_high_edges++;
      if (ring_high_edges > RING_FIRST_EDGE)
        ring_reset_seen = 1'b0;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_low_edges >= 3 && ring_out_valid)
      fail("ring_out_valid high while the ring is in reset");
    if (ring_reset_seen && ring_rst_n && ring_high_edges <= RING_FIRST_EDGE - 1 && ring_out_valid)
      fail($sformatf("ring_out_valid high at edge %0d after ring reset, before a frame can be served", ring_high_edges));

    // Forward every beat exactly one cycle after it arrives
    if (!ring_check_off && ring_rst_n && ring_out_valid != ring_in_previous)
      fail($sformatf("ring_out_valid %0d, but the beat one cycle earlier had valid %0d", ring_out_valid, ring_in_previous));
  end

  // Ring host
  logic [15:0] ring_tx [8];
  logic [15:0] ring_rx_data [8];
  logic ring_rx_valid [8];
  bit ring_host_busy = 1'b0;

  function automatic logic [15:0] ring_header(input logic [7:0] address, input bit write,
                                              input logic [3:0] hop, input bit served);
    return {hop, write, served, 2'b00, address};
  endfunction

  // Drive count beats from ring_tx and collect what leaves the node one cycle later
  task automatic ring_run(input int count);
    ring_host_busy = 1'b1;
    for (int cycle = 0; cycle < count + 2; cycle++) begin
      @(negedge ring_clk);
      if (cycle >= 2) begin
        ring_rx_valid[cycle - 2] = ring_out_valid;
        ring_rx_data[cycle - 2] = ring_out_data;
      end
      if (cycle < count) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_tx[cycle];
      end else begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
      end
    end
    ring_host_busy = 1'b0;
  endtask

  task automatic ring_access(input logic [7:0] address, input bit write, input logic [15:0] data,
                             output logic [15:0] result);
    logic [15:0] header;

    header = ring_header(address, write, 4'd0, 1'b0);
    ring_tx[0] = header;
    ring_tx[1] = data;
    ring_run(2);
    if (!ring_rx_valid[0] || !ring_rx_valid[1] || ring_rx_data[0] != (header | 16'h0400))
      fail($sformatf("ring frame %04x %04x came back as %0d:%04x %0d:%04x", header, data, ring_rx_valid[0],
                     ring_rx_data[0], ring_rx_valid[1], ring_rx_data[1]));
    if (write && ring_rx_data[1] != data)
      fail($sformatf("ring write data %04x came back as %04x", data, ring_rx_data[1]));
    result = ring_rx_data[1];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] result;
    ring_access(address, 1'b1, data, result);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    ring_access(address, 1'b0, 16'h0000, data);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [15:0] expected, input logic [15:0] mask,
                             input string what);
    logic [15:0] data;
    ring_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register %02x reads %04x, expected %04x under mask %04x", what, address, data,
                     expected, mask));
  endtask

  // Send a run of three beats, which sets ERRORS.ring_frame
  task automatic ring_long_run();
    logic [15:0] header;

    header = ring_header(REG_ID, 1'b0, 4'd0, 1'b0);
    ring_tx[0] = header;
    ring_tx[1] = 16'h1111;
    ring_tx[2] = 16'h2222;
    ring_run(3);
    if (!ring_rx_valid[0] || ring_rx_data[0] != (header | 16'h0400) || !ring_rx_valid[1]
        || ring_rx_data[1] != 16'h5E10 + 16'(channels_per_bank) || !ring_rx_valid[2] || ring_rx_data[2] != 16'h2222)
      fail($sformatf("run of three beats came back as %0d:%04x %0d:%04x %0d:%04x", ring_rx_valid[0], ring_rx_data[0],
                     ring_rx_valid[1], ring_rx_data[1], ring_rx_valid[2], ring_rx_data[2]));
    errors_expected[8] = 1'b1;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic read_status(output logic [15:0] status);
    ring_read(REG_STATUS, status);
  endtask

  task automatic wait_core_ready();
    logic [15:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (status[STATUS_READY])
        return;
    end
    fatal("STATUS.ready never rose after reset");
  endtask

  task automatic wait_beats(input int target, input string what);
    realtime limit;
    limit = $realtime + WAIT_LIMIT_NS;
    while (east_index < target) begin
      if ($realtime > limit)
        fatal($sformatf("%s: %0d of %0d East beats after %0.0f ns", what, east_index, target, WAIT_LIMIT_NS));
      @(negedge ring_clk);
      if (poll_passes)
        check_passes_read();
    end
  endtask

  // Read PASSES while passes drain. Every value must be one that the counter held: never below a value read
  // before, never more than one pass ahead of the East port, and behind it by no pass that drained more than
  // the crossing latency before the read.
  task automatic check_passes_read();
    realtime start;
    int epoch;
    int seen;
    int floor;
    logic [15:0] value;

    if (!rst_n || !ring_rst_n || ring_check_off || ring_host_busy)
      return;
    start = $realtime;
    epoch = reset_epoch;
    seen = passes_since_reset;
    ring_read(REG_PASSES, value);
    if (epoch != reset_epoch || start < settled_time + passes_latency_ns)
      return;

    floor = 0;
    while (floor < seen && floor < PASS_DEPTH && pass_accept_time[floor] <= start - passes_latency_ns)
      floor++;
    if (passes_epoch == epoch && int'(value) < passes_previous)
      fail($sformatf("PASSES went back from %0d to %0d", passes_previous, value));
    if (int'(value) < floor)
      fail($sformatf("PASSES read %0d, but %0d passes had drained %0.0f ns before the read", value, floor,
                     passes_latency_ns));
    if (int'(value) > passes_since_reset + 1)
      fail($sformatf("PASSES read %0d with %0d passes drained", value, passes_since_reset));
    if (int'(value) < seen && int'(value) < PASS_DEPTH && start - pass_accept_time[value] > passes_lag_ns)
      passes_lag_ns = start - pass_accept_time[value];
    passes_epoch = epoch;
    passes_previous = int'(value);
    passes_reads++;
  endtask

  task automatic wait_idle(input string what);
    logic [15:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (!status[STATUS_BUSY] && !status[STATUS_PENDING])
        return;
    end
    fatal($sformatf("%s: the layer never went idle (STATUS %04x)", what, status));
  endtask

  task automatic wait_start_taken();
    logic [15:0] status;
    for (int poll = 0; poll < 400; poll++) begin
      read_status(status);
      if (!status[STATUS_PENDING])
        return;
    end
    fatal("a start stayed pending");
  endtask

  task automatic write_shape(input int layer);
    ring_write(REG_IN_CHANNELS, {8'h00, layer_mem[layer][7:0]});
    ring_write(REG_OUT_CHANNELS, {8'h00, layer_mem[layer][15:8]});
    ring_write(REG_PIXEL_GROUPS, layer_mem[layer][31:16]);
  endtask

  task automatic mark_start(input int layer);
    if (starts_written <= layer) begin
      start_written_cycle[layer] = clk_cycle;
      starts_written = layer + 1;
    end
  endtask

  // Abandon the streams of the current case and restart at case target
  task automatic abandon_to(input int target);
    abort_dma_index = case_first_dma(target);
    abort_act_index = case_first_act(target);
    abort_east_index = case_first_east(target);
    abort_generation++;
    case_started = target;
  endtask

  task automatic core_released();
    release_cycle = clk_cycle;
    dma_access_armed = 1'b1;
    act_access_armed = 1'b1;
    passes_since_reset = 0;
    errors_expected[6:0] = '0;
  endtask

  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * real'(draw(90)) / 100.0);
    rst_n = 1'b0;
  endtask

  // Hold ring_rst_n for length_ns and release it 2.5 ns after a rising edge
  task automatic pulse_ring_reset(input real length_ns);
    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    errors_expected[8:7] = '0;
  endtask

  // Core reset in mid-traffic with a start written while the core is held
  task automatic core_abort(input int target, input real length_ns, input bit ring_traffic);
    realtime fall;
    logic [15:0] status;
    int layer;

    assert_core_reset();
    fall = $realtime;
    $display("rst_n low for %0.0f ns in mid-traffic", length_ns);
    abandon_to(target);
    if (ring_traffic) begin
      wait_ring(6);
      read_status(status);
      if (status[STATUS_READY])
        fail($sformatf("STATUS.ready still set in core reset (STATUS %04x)", status));
      layer = int'(case_mem[target][71:64]);
      write_shape(layer);
      ring_write(REG_CONTROL, 16'h0001);
      mark_start(layer);
      read_status(status);
      if (!status[STATUS_PENDING])
        fail($sformatf("start written in core reset is not pending (STATUS %04x)", status));
    end
    if ($realtime < fall + length_ns)
      #(fall + length_ns - $realtime);
    rst_n = 1'b1;
    core_released();
  endtask

  // Both resets together at the minimum length
  task automatic both_abort(input int target);
    @(posedge ring_clk);
    #2.5;
    $display("rst_n and ring_rst_n low for %0.0f ns in mid-traffic", reset_minimum_ns);
    ring_check_off = 1'b1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    abandon_to(target);
    #(reset_minimum_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_released();
    errors_expected[8:7] = '0;
    wait_ring(6);
    ring_check_off = 1'b0;
  endtask

  // Ring reset under a running layer, with an access at the first edge that may take one
  task automatic ring_reset_under_layer();
    logic [15:0] header;

    ring_long_run();
    wait_ring(6);
    ring_expect(REG_ERRORS, 16'h0100, 16'h0100, "ring_frame before ring reset");
    ring_check_off = 1'b1;
    $display("ring_rst_n low for %0.0f ns under a running layer", reset_minimum_ns);
    pulse_ring_reset_with_traffic();
    while (ring_high_edges < RING_FIRST_EDGE - 2)
      @(negedge ring_clk);
    header = ring_header(REG_IN_CHANNELS, 1'b0, 4'd0, 1'b0);
    ring_tx[0] = header;
    ring_tx[1] = 16'h0000;
    ring_run(2);
    if (!ring_rx_valid[0] || ring_rx_data[0] != (header | 16'h0400) || !ring_rx_valid[1] || ring_rx_data[1] != 16'h0000)
      fail($sformatf("read at the first edge that takes a frame after ring reset came back as %0d:%04x %0d:%04x", ring_rx_valid[0],
                     ring_rx_data[0], ring_rx_valid[1], ring_rx_data[1]));
    ring_check_off = 1'b0;
    ring_expect(REG_OUT_CHANNELS, 16'h0000, 16'hFFFF, "OUT_CHANNELS after ring reset");
    ring_expect(REG_PIXEL_GROUPS, 16'h0000, 16'hFFFF, "PIXEL_GROUPS after ring reset");
    ring_expect(REG_ERRORS, {7'h00, errors_expected}, 16'hFFFF, "ERRORS after ring reset");
  endtask

  task automatic pulse_ring_reset_with_traffic();
    realtime fall;

    @(posedge ring_clk);
    #2.5;
    ring_rst_n = 1'b0;
    fall = $realtime;

    // Send a frame at the third and fourth edges in reset, which must be dropped
    repeat (2) @(posedge ring_clk);
    ring_tx[0] = ring_header(REG_IN_CHANNELS, 1'b1, 4'd0, 1'b0);
    ring_tx[1] = 16'h0055;
    fork
      ring_run(2);
    join_none
    #(fall + reset_minimum_ns - $realtime);
    ring_rst_n = 1'b1;
    errors_expected[8:7] = '0;
    while (ring_host_busy)
      @(negedge ring_clk);
    if (ring_rx_valid[0] || ring_rx_valid[1])
      fail("ring beats sent in reset were forwarded");
  endtask

  // Run one case of the loaded run
  bit check_pending = 1'b0;

  task automatic run_case(input int index);
    logic [127:0] info;
    logic [15:0] status;
    logic [15:0] value;
    int first_layer;
    int layers;
    int flags;
    int role;
    int first_east;
    int beats;
    int layer_flags;
    string name;

    info = case_mem[index];
    first_layer = int'(info[71:64]);
    layers = int'(info[79:72]);
    flags = int'(info[95:80]);
    role = (flags >> 8) & 15;
    first_east = int'(info[47:32]);
    beats = int'(info[63:48]);
    $display("case %0d: %0d layers, %0d beats, errors %03x", index, layers, beats, info[8:0]);

    if ((flags & CLEAR_ERRORS) != 0) begin
      ring_write(REG_CONTROL, 16'h0002);
      errors_expected = '0;
    end
    if (role == ROLE_CLEAR_TWICE)
      clear_twice(index, (flags >> 12) & 15);
    case_started = index;

    // Shape and start of each layer
    for (int layer = first_layer; layer < first_layer + layers; layer++) begin
      layer_flags = int'(layer_mem[layer][47:40]);
      if (layer > first_layer) begin
        if ((layer_flags & START_AFTER_DONE) != 0) begin
          wait_beats(int'(layer_mem[layer - 1][79:64]) + int'(layer_mem[layer - 1][95:80]), "previous layer");
          wait_idle("previous layer");
        end else begin
          wait_start_taken();
        end
      end
      if ((layer_flags & START_ALREADY) == 0) begin
        write_shape(layer);
        if ((layer_flags & START_AFTER_PARAMS) != 0) begin
          while (!params_done[layer])
            @(negedge ring_clk);
          wait_ring(8);
          read_status(status);
          if (!status[STATUS_PARAMS] || status[STATUS_BUSY])
            fail($sformatf("parameters sent before start: STATUS %04x", status));
        end
        if ((layer_flags & START_DELAY) != 0)
          wait_clk(START_DELAY_CYCLES);
        ring_write(REG_CONTROL, 16'h0001);
        // A second start with the clear still sets start_overrun
        if ((layer_flags & START_TWICE) != 0)
          ring_write(REG_CONTROL, 16'h0003);

        // The layer keeps the shape it had when start was written
        if ((layer_flags & SHAPE_CHANGED_AFTER_START) != 0) begin
          ring_write(REG_IN_CHANNELS, {8'h00, ~layer_mem[layer][7:0]});
          ring_write(REG_OUT_CHANNELS, {8'h00, ~layer_mem[layer][15:8]});
          ring_write(REG_PIXEL_GROUPS, ~layer_mem[layer][31:16]);
        end
      end
      mark_start(layer);
      if (check_pending && layer > first_layer) begin
        read_status(status);
        if (!status[STATUS_PENDING] || !status[STATUS_BUSY])
          fail($sformatf("start written under a running layer: STATUS %04x", status));
      end
    end

    if ((flags & RING_FRAME) != 0)
      ring_long_run();

    // Disturb the case in mid-traffic
    if (role == ROLE_CORE_ABORT) begin
      wait_beats(first_east + beats / 3, "core reset victim");
      core_abort(index + 1, 400.0, 1'b1);
      return;
    end
    if (role == ROLE_CORE_MINIMUM) begin
      wait_clk(300);
      core_abort(index + 1, reset_minimum_ns, 1'b0);
      return;
    end
    if (role == ROLE_BOTH_MINIMUM) begin
      wait_clk(300);
      both_abort(index + 1);
      return;
    end
    if (role == ROLE_RING_RESET) begin
      wait_beats(first_east + beats / 3, "ring reset victim");
      ring_reset_under_layer();
    end

    finish_case(index);
  endtask

  // Two clears whose data beats are gap ring_clk cycles apart. The case's parameter block, whose
  // first word has S = 0, is released about 30 clk cycles after the first clear's data beat, once that
  // clear has acted, so its shift error is taken before the second clear is written. The second clear
  // must remove it.
  task automatic clear_twice(input int index, input int gap);
    if (gap < 4)
      fatal($sformatf("case %0d: clears %0d ring cycles apart, at least 4 needed", index, gap));
    // ring_write drives the data beat at its second negedge and returns two negedges later
    ring_write(REG_CONTROL, 16'h0002);
    errors_expected = '0;
    fork
      begin
        wait_clk(10);
        case_started = index;
      end
    join_none
    wait_ring(gap - 4);
    ring_write(REG_CONTROL, 16'h0002);
    wait_ring(20);
    ring_expect(REG_ERRORS, 16'h0000, 16'hFFFF,
                $sformatf("ERRORS after a second clear %0d ring cycles after the first", gap));
  endtask

  task automatic finish_case(input int index);
    logic [127:0] info;
    logic [15:0] value;

    info = case_mem[index];
    wait_beats(int'(info[47:32]) + int'(info[63:48]), $sformatf("case %0d", index));
    wait_idle($sformatf("case %0d", index));
    if (dma_index != case_first_dma(index + 1))
      fail($sformatf("case %0d: DMA at word %0d, expected %0d", index, dma_index, case_first_dma(index + 1)));
    if (act_index != case_first_act(index + 1))
      fail($sformatf("case %0d: West at word %0d, expected %0d", index, act_index, case_first_act(index + 1)));
    if (dma_access_armed || act_access_armed)
      fail($sformatf("case %0d: no word taken after the reset", index));

    // Status, errors and pass count
    wait_ring(8);
    read_status(value);
    if (value != 16'h0018)
      fail($sformatf("case %0d: STATUS %04x after the last layer, expected ready and done", index, value));
    errors_expected = errors_expected | info[8:0];
    ring_read(REG_ERRORS, value);
    if (value != {7'h00, errors_expected})
      fail($sformatf("case %0d: ERRORS %03x, expected %03x", index, value, errors_expected));
    ring_read(REG_PASSES, value);
    if (value != 16'(passes_since_reset))
      fail($sformatf("case %0d: PASSES %0d, expected %0d", index, value, passes_since_reset));
  endtask

  // Reset across the start crossing: reset a fixed time after the start frame's header
  task automatic run_sweep_case(input int index);
    logic [127:0] info;
    logic [15:0] status;
    int layer;
    int role;
    int offset;
    real delay;

    info = case_mem[index];
    layer = int'(info[71:64]);
    role = int'(info[91:88]);
    offset = int'(info[95:92]);
    delay = 10.0 + 2.5 * real'(offset);
    $display("case %0d: %s reset %0.0f ns into the start frame", index,
             role == ROLE_CORE_SWEEP ? "core" : role == ROLE_RING_SWEEP ? "ring" : "both", delay);

    write_shape(layer);
    @(posedge ring_clk);
    #1.0;
    ring_check_off = 1'b1;
    ring_tx[0] = ring_header(REG_CONTROL, 1'b1, 4'd0, 1'b0);
    ring_tx[1] = 16'h0001;
    fork
      ring_run(2);
    join_none
    #(delay);
    if (role != ROLE_RING_SWEEP)
      rst_n = 1'b0;
    if (role != ROLE_CORE_SWEEP)
      ring_rst_n = 1'b0;
    #(reset_minimum_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    if (role != ROLE_RING_SWEEP)
      core_released();
    if (role != ROLE_CORE_SWEEP)
      errors_expected[8:7] = '0;
    while (ring_host_busy)
      @(negedge ring_clk);
    wait_ring(10);
    ring_check_off = 1'b0;
    wait_core_ready();

    // The start was either kept or lost whole
    read_status(status);
    if (role == ROLE_BOTH_SWEEP && (status[STATUS_BUSY] || status[STATUS_PENDING]))
      fail($sformatf("start survived both resets: STATUS %04x", status));
    if (!status[STATUS_BUSY] && !status[STATUS_PENDING]) begin
      $display("start lost whole, written again");
      if (role != ROLE_CORE_SWEEP)
        write_shape(layer);
      ring_write(REG_CONTROL, 16'h0001);
    end else begin
      $display("start kept (STATUS %02x)", status[7:0]);
    end
    mark_start(layer);
    case_started = index;
    if (role != ROLE_RING_SWEEP) begin
      dma_access_armed = 1'b0;
      act_access_armed = 1'b0;
    end
    finish_case(index);
  endtask

  // Register, forwarding and frame checks
  task automatic ring_tests();
    logic [15:0] header;
    logic [15:0] id;
    logic [15:0] value;

    id = 16'h5E10 + 16'(channels_per_bank);
    $display("ring: reset values");
    ring_expect(REG_ID, id, 16'hFFFF, "ID");
    ring_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL");
    ring_expect(REG_IN_CHANNELS, 16'h0000, 16'hFFFF, "IN_CHANNELS");
    ring_expect(REG_OUT_CHANNELS, 16'h0000, 16'hFFFF, "OUT_CHANNELS");
    ring_expect(REG_PIXEL_GROUPS, 16'h0000, 16'hFFFF, "PIXEL_GROUPS");
    ring_expect(REG_STATUS, 16'h0010, 16'hFFFF, "STATUS");
    ring_expect(REG_ERRORS, 16'h0000, 16'hFFFF, "ERRORS");
    ring_expect(REG_PASSES, 16'h0000, 16'hFFFF, "PASSES");
    ring_expect(8'h08, 16'h0000, 16'hFFFF, "unused address 08");
    ring_expect(8'h80, 16'h0000, 16'hFFFF, "unused address 80");
    ring_expect(8'hFF, 16'h0000, 16'hFFFF, "unused address FF");

    $display("ring: writes");
    ring_write(REG_IN_CHANNELS, 16'hA5C3);
    ring_write(REG_OUT_CHANNELS, 16'hFF5A);
    ring_write(REG_PIXEL_GROUPS, 16'hBEEF);
    ring_write(REG_ID, 16'h0000);
    ring_write(REG_STATUS, 16'hFFFF);
    ring_write(REG_ERRORS, 16'hFFFF);
    ring_write(REG_PASSES, 16'h1234);
    ring_write(8'h20, 16'hFFFF);
    ring_write(REG_CONTROL, 16'hFFFC);
    ring_expect(REG_IN_CHANNELS, 16'h00C3, 16'hFFFF, "IN_CHANNELS written A5C3");
    ring_expect(REG_OUT_CHANNELS, 16'h005A, 16'hFFFF, "OUT_CHANNELS written FF5A");
    ring_expect(REG_PIXEL_GROUPS, 16'hBEEF, 16'hFFFF, "PIXEL_GROUPS written BEEF");
    ring_expect(REG_ID, id, 16'hFFFF, "ID after a write");
    ring_expect(REG_STATUS, 16'h0010, 16'hFFFF, "STATUS after writes");
    ring_expect(REG_ERRORS, 16'h0000, 16'hFFFF, "ERRORS after a write");
    ring_expect(REG_PASSES, 16'h0000, 16'hFFFF, "PASSES after a write");
    ring_expect(8'h20, 16'h0000, 16'hFFFF, "unused address 20 after a write");
    ring_expect(REG_CONTROL, 16'h0000, 16'hFFFF, "CONTROL after a write");

    // Frames for other nodes
    $display("ring: forwarding");
    header = ring_header(REG_IN_CHANNELS, 1'b1, 4'd2, 1'b0);
    ring_tx[0] = header;
    ring_tx[1] = 16'h0011;
    ring_run(2);
    if (!ring_rx_valid[0] || ring_rx_data[0] != ring_header(REG_IN_CHANNELS, 1'b1, 4'd1, 1'b0)
        || !ring_rx_valid[1] || ring_rx_data[1] != 16'h0011)
      fail($sformatf("hop 2 write came back as %04x %04x", ring_rx_data[0], ring_rx_data[1]));
    header = ring_header(REG_ID, 1'b0, 4'd15, 1'b0);
    ring_tx[0] = header;
    ring_tx[1] = 16'hCAFE;
    ring_run(2);
    if (!ring_rx_valid[0] || ring_rx_data[0] != ring_header(REG_ID, 1'b0, 4'd14, 1'b0)
        || !ring_rx_valid[1] || ring_rx_data[1] != 16'hCAFE)
      fail($sformatf("hop 15 read came back as %04x %04x", ring_rx_data[0], ring_rx_data[1]));
    header = ring_header(REG_IN_CHANNELS, 1'b1, 4'd0, 1'b1);
    ring_tx[0] = header;
    ring_tx[1] = 16'h0022;
    ring_run(2);
    if (!ring_rx_valid[0] || ring_rx_data[0] != header || !ring_rx_valid[1] || ring_rx_data[1] != 16'h0022)
      fail($sformatf("served write came back as %04x %04x", ring_rx_data[0], ring_rx_data[1]));
    header = ring_header(REG_ID, 1'b0, 4'd3, 1'b1);
    ring_tx[0] = header;
    ring_tx[1] = 16'h0033;
    ring_run(2);
    if (!ring_rx_valid[0] || ring_rx_data[0] != header || !ring_rx_valid[1] || ring_rx_data[1] != 16'h0033)
      fail($sformatf("served read came back as %04x %04x", ring_rx_data[0], ring_rx_data[1]));
    ring_expect(REG_IN_CHANNELS, 16'h00C3, 16'hFFFF, "IN_CHANNELS after frames for other nodes");

    // Runs longer than a frame
    $display("ring: long runs");
    ring_long_run();
    wait_ring(6);
    ring_expect(REG_ERRORS, 16'h0100, 16'hFFFF, "ERRORS after a run of three beats");
    ring_write(REG_CONTROL, 16'h0002);
    errors_expected = '0;
    ring_expect(REG_ERRORS, 16'h0000, 16'hFFFF, "ERRORS after clear");
    header = ring_header(REG_PIXEL_GROUPS, 1'b1, 4'd0, 1'b0);
    ring_tx[0] = header;
    ring_tx[1] = 16'h0077;
    ring_tx[2] = 16'h3333;
    ring_tx[3] = ring_header(REG_IN_CHANNELS, 1'b1, 4'd0, 1'b0);
    ring_run(4);
    if (!ring_rx_valid[0] || ring_rx_data[0] != (header | 16'h0400) || ring_rx_data[1] != 16'h0077
        || !ring_rx_valid[2] || ring_rx_data[2] != 16'h3333 || !ring_rx_valid[3] || ring_rx_data[3] != ring_tx[3])
      fail($sformatf("run of four beats came back as %04x %04x %04x %04x", ring_rx_data[0], ring_rx_data[1],
                     ring_rx_data[2], ring_rx_data[3]));
    wait_ring(6);
    ring_expect(REG_PIXEL_GROUPS, 16'h0077, 16'hFFFF, "PIXEL_GROUPS after a run of four beats");
    ring_expect(REG_IN_CHANNELS, 16'h00C3, 16'hFFFF, "IN_CHANNELS after a run of four beats");
    ring_expect(REG_ERRORS, 16'h0100, 16'hFFFF, "ERRORS after a run of four beats");

    // Check the addresses one bit away from a register, with ring_frame set so that a stray clear shows
    $display("ring: unused addresses next to the registers");
    for (int address = 0; address < 8; address++) begin
      for (int bit_index = 3; bit_index < 8; bit_index++) begin
        ring_write(8'(address) ^ (8'd1 << bit_index), 16'hFFFF);
        ring_expect(8'(address) ^ (8'd1 << bit_index), 16'h0000, 16'hFFFF, "unused address after a write");
      end
    end
    ring_expect(REG_IN_CHANNELS, 16'h00C3, 16'hFFFF, "IN_CHANNELS after writes to unused addresses");
    ring_expect(REG_OUT_CHANNELS, 16'h005A, 16'hFFFF, "OUT_CHANNELS after writes to unused addresses");
    ring_expect(REG_PIXEL_GROUPS, 16'h0077, 16'hFFFF, "PIXEL_GROUPS after writes to unused addresses");
    ring_expect(REG_STATUS, 16'h0010, 16'hFFFF, "STATUS after writes to unused addresses");
    ring_expect(REG_ERRORS, 16'h0100, 16'hFFFF, "ERRORS after writes to unused addresses");
    ring_write(REG_CONTROL, 16'h0002);
    errors_expected = '0;
  endtask

  // Frames whose header arrives at each of the first eight edges after ring reset
  task automatic ring_reset_edges();
    logic [15:0] header;
    logic [15:0] value;
    logic [15:0] data;
    logic [15:0] header_out;
    logic [15:0] data_out;
    bit header_valid;
    bit data_valid;
    bit taken;
    bit dropped;
    string outcome;

    for (int edge_index = 1; edge_index <= 8; edge_index++) begin
      ring_check_off = 1'b1;
      pulse_ring_reset(reset_minimum_ns);
      repeat (edge_index - 1) @(posedge ring_clk);
      header = ring_header(REG_IN_CHANNELS, 1'b1, 4'd0, 1'b0);
      data = 16'h0040 + 16'(edge_index);
      ring_tx[0] = header;
      ring_tx[1] = data;
      ring_run(2);
      header_valid = ring_rx_valid[0];
      header_out = ring_rx_data[0];
      data_valid = ring_rx_valid[1];
      data_out = ring_rx_data[1];
      wait_ring(2);
      ring_check_off = 1'b0;
      ring_read(REG_IN_CHANNELS, value);
      taken = header_valid && data_valid && header_out == (header | 16'h0400) && data_out == data
              && value == data;
      dropped = !header_valid && !data_valid && value == 16'h0000;
      outcome = taken ? "taken" : dropped ? "dropped" : "cut";
      $display("ring: frame at edge %0d after ring reset %s", edge_index, outcome);
      if (!taken && !dropped)
        fail($sformatf("frame at edge %0d after ring reset cut: %0d:%04x %0d:%04x, IN_CHANNELS %04x",
                       edge_index, header_valid, header_out, data_valid, data_out, value));
      if (edge_index >= RING_FIRST_EDGE && !taken)
        fail($sformatf("frame at edge %0d after ring reset not served: %0d:%04x %0d:%04x, IN_CHANNELS %04x",
                       edge_index, header_valid, header_out, data_valid, data_out, value));
      if (edge_index < RING_FIRST_EDGE && !dropped)
        fail($sformatf("frame at edge %0d after ring reset not dropped whole: %0d:%04x %0d:%04x, IN_CHANNELS %04x",
                       edge_index, header_valid, header_out, data_valid, data_out, value));
    end
  endtask

  // Run a layer with test_mode set, in which both resets act without their synchronizers
  task automatic test_mode_case(input int index);
    $display("test mode: both resets drive the logic directly");
    ring_check_off = 1'b1;
    test_mode = 1'b1;
    @(negedge clk);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_minimum_ns);

    // Release between the edges of both clocks, because nothing synchronizes it
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_released();
    dma_access_armed = 1'b0;
    act_access_armed = 1'b0;
    errors_expected = '0;
    wait_ring(6);
    ring_check_off = 1'b0;
    wait_core_ready();
    ring_expect(REG_ID, 16'h5E10 + 16'(channels_per_bank), 16'hFFFF, "ID in test mode");
    ring_expect(REG_IN_CHANNELS, 16'h0000, 16'hFFFF, "IN_CHANNELS after reset in test mode");
    run_case(index);
    test_mode = 1'b0;
  endtask

  // Load the run
  task automatic load_cases();
    string prefix;

    prefix = {"tests/cases/", test_name};
    for (int index = 0; index < 8; index++)
      count_mem[index] = '0;
    $readmemh({prefix, "_counts.hex"}, count_mem);
    case_count = int'(count_mem[0]);
    layer_count = int'(count_mem[1]);
    dma_count = int'(count_mem[2]);
    act_count = int'(count_mem[3]);
    east_count = int'(count_mem[4]);
    channels_per_bank = int'(count_mem[5]);
    if (case_count == 0 || east_count == 0 || channels_per_bank == 0)
      fatal($sformatf("no cases loaded from %s_counts.hex", prefix));
    $readmemh({prefix, "_dma.hex"}, dma_mem, 0, dma_count - 1);
    $readmemh({prefix, "_act.hex"}, act_mem, 0, act_count - 1);
    $readmemh({prefix, "_east.hex"}, east_mem, 0, east_count - 1);
    $readmemh({prefix, "_layers.hex"}, layer_mem, 0, layer_count - 1);
    $readmemh({prefix, "_cases.hex"}, case_mem, 0, case_count - 1);
    $display("loaded %s: %0d cases, %0d layers, %0d DMA words, %0d activation words, %0d beats", test_name,
             case_count, layer_count, dma_count, act_count, east_count);
  endtask

  // Watchdog
  initial begin
    #500000.0;
    fatal("watchdog: the run did not finish in 500 us");
  end

  // Main sequence
  initial begin
    logic [15:0] value;

    void'($value$plusargs("test=%s", test_name));

    // Pick each run's stream pattern, which plusargs can override
    if (test_name == "groups")
      gap_percent = 10;
    if (test_name == "east")
      ready_mode = "east";
    if (test_name == "errors")
      gap_percent = 5;
    if (test_name == "order") begin
      ready_mode = "random";
      seed = 3;
    end
    if (test_name == "random") begin
      ready_mode = "random";
      gap_percent = 30;
      seed = 7;
    end
    if (test_name == "groups" || test_name == "random")
      ring_period_ns = 10.09;
    poll_passes = test_name != "workload";
    void'($value$plusargs("ring_ns=%f", ring_period_ns));
    void'($value$plusargs("poll=%d", poll_passes));
    reset_minimum_ns = ring_period_ns > 10.0 ? 4.0 * ring_period_ns : 40.0;
    passes_latency_ns = real'(PASSES_LATENCY_RING) * ring_period_ns;
    void'($value$plusargs("ready=%s", ready_mode));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    for (int index = 0; index < LAYER_DEPTH; index++) begin
      start_written_cycle[index] = 0;
      params_done[index] = 1'b0;
    end
    for (int index = 0; index < 8; index++) begin
      ring_tx[index] = '0;
      ring_rx_data[index] = '0;
      ring_rx_valid[index] = 1'b0;
    end
    $display("run %s: clk %0.4f ns, ring_clk %0.2f ns, ready %s, gaps %0d%%, seed %0d", test_name, period_ns,
             ring_period_ns, ready_mode, gap_percent, seed);
    load_cases();
    measure_figure = test_name == "workload";

    // Both resets at the minimum length from power-up
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(reset_minimum_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring(6);
    ring_check_off = 1'b0;
    wait_core_ready();
    ring_expect(REG_ID, 16'h5E10 + 16'(channels_per_bank), 16'hFFFF, "ID");

    if (test_name == "ring") begin
      ring_tests();
      run_case(0);
      ring_expect(REG_STATUS, 16'h0018, 16'hFFFF, "STATUS after a layer");
      check_pending = 1'b1;
      for (int index = 1; index < case_count - 1; index++)
        run_case(index);
      check_pending = 1'b0;
      ring_reset_edges();
      test_mode_case(case_count - 1);
    end else begin
      for (int index = 0; index < case_count; index++) begin
        if (int'(case_mem[index][91:88]) >= ROLE_CORE_SWEEP && int'(case_mem[index][91:88]) <= ROLE_BOTH_SWEEP)
          run_sweep_case(index);
        else
          run_case(index);
      end
    end

    // Every stream used up and every beat checked
    if (east_index != east_count)
      fail($sformatf("%0d of %0d East beats checked", east_index, east_count));
    if (dma_index != dma_count || act_index != act_count)
      fail($sformatf("streams stopped at DMA %0d of %0d, West %0d of %0d", dma_index, dma_count, act_index, act_count));
    if (beats_checked == 0)
      fail("no East beat was checked");
    if (measure_figure) begin
      if (measured_passes < 16)
        fail($sformatf("only %0d passes measured", measured_passes));
      $display("worst of %0d passes: %0d cycles", measured_passes, worst_cycles);
      $display("FIGURE tile_cycles %0d", worst_cycles);
    end
    if (poll_passes) begin
      if (passes_reads == 0)
        fail("PASSES was never read while passes drained");
      $display("PASSES read %0d times in traffic, at most %0.0f ns behind the East port", passes_reads,
               passes_lag_ns);
    end
    $display("%0d beats in %0d passes checked, %0.1f us", beats_checked, east_pass, $realtime / 1000.0);
    if (failures != 0) begin
      $display("%0d failures", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
