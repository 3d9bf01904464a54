// Control unit testbench
`timescale 1ns / 1fs

module spe_control_tb;

  localparam CHANNELS_PER_BANK = 8;

  // The node serves a header sampled at the third ring_clk edge after
  // ring_rst_n rises when the release meets setup at the first edge
  localparam FIRST_SERVED_EDGE = 3;

  localparam [7:0] ADDRESS_ID           = 8'h00;
  localparam [7:0] ADDRESS_CONTROL      = 8'h01;
  localparam [7:0] ADDRESS_IN_CHANNELS  = 8'h02;
  localparam [7:0] ADDRESS_OUT_CHANNELS = 8'h03;
  localparam [7:0] ADDRESS_PIXEL_GROUPS = 8'h04;
  localparam [7:0] ADDRESS_STATUS       = 8'h05;
  localparam [7:0] ADDRESS_ERRORS       = 8'h06;
  localparam [7:0] ADDRESS_PASSES       = 8'h07;

  // Clocks: 937.5 ps and a ring period slightly off 10 ns so the phase drifts
  reg clk = 1'b0;
  reg ring_clk = 1'b0;

  always #0.46875 clk = ~clk;
  always #5.00185 ring_clk = ~ring_clk;

  reg        rst_n = 1'b0;
  reg        ring_rst_n = 1'b0;
  reg [15:0] ring_in_data = 16'd0;
  reg        ring_in_valid = 1'b0;
  wire [15:0] ring_out_data;
  wire        ring_out_valid;
  wire        core_reset;
  wire        layer_start;
  wire [7:0]  layer_in_channels_minus1;
  wire [7:0]  layer_out_channels_minus1;
  wire [15:0] layer_pixel_groups_minus1;
  wire        errors_clear;
  wire        core_start_allowed;

  reg        core_ready;
  reg        core_busy;
  reg        core_done;
  reg        core_params = 1'b0;
  reg [6:0]  core_errors;
  reg [15:0] pass_count;

  spe_control #(
    .CHANNELS_PER_BANK (CHANNELS_PER_BANK)
  ) dut (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .ring_clk                  (ring_clk),
    .ring_rst_n                (ring_rst_n),
    .test_mode                 (1'b0),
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
    .status_busy               (core_busy),
    .status_params_complete    (core_params),
    .status_done               (core_done),
    .status_ready              (core_ready),
    .core_errors               (core_errors),
    .pass_count                (pass_count)
  );

  integer failures = 0;

  task automatic fail(input [8*64-1:0] message, input integer got, input integer expected);
    begin
      failures = failures + 1;
      $display("ERROR at %0.3f ns: %0s: got 0x%0h, expected 0x%0h", $realtime, message, got, expected);
    end
  endtask

  // Core model: clears its file for C cycles after reset, runs a layer for
  // layer_length cycles, keeps sticky errors and counts passes
  reg        start_block = 1'b0;
  reg        pass_run = 1'b0;
  reg [6:0]  error_inject = 7'd0;
  reg [31:0] expected_shape;
  reg        check_shape = 1'b0;
  reg        core_checks = 1'b0;
  integer    clear_cycles;
  integer    layer_cycles;
  integer    start_count = 0;
  integer    layer_length = 40;
  integer    starts_at_reset;
  integer    clears_at_reset;
  integer    tally [0:3];
  integer    clear_count = 0;

  assign core_start_allowed = core_ready & ~core_busy & ~start_block;

  // Times of the first and last errors_clear while clears are watched
  localparam real ring_period = 10.0037;
  reg  watch_clears = 1'b0;
  real first_beat_time;
  real second_beat_time;
  real first_clear_time;
  real last_clear_time;

  always @(posedge clk) begin
    if (watch_clears && errors_clear === 1'b1) begin
      if (first_clear_time == 0.0)
        first_clear_time = $realtime;
      last_clear_time = $realtime;
    end
  end

  always @(posedge clk) begin
    if (core_checks) begin
      if (layer_start !== 1'b0 && layer_start !== 1'b1)
        fail("layer_start unknown", 0, 0);
      if (errors_clear !== 1'b0 && errors_clear !== 1'b1)
        fail("errors_clear unknown", 0, 0);
      if (layer_start === 1'b1 && (core_reset || !core_start_allowed))
        fail("layer_start while the core cannot take it", core_reset, 0);
      if (layer_start === 1'b1 && check_shape)
        if ({layer_in_channels_minus1, layer_out_channels_minus1, layer_pixel_groups_minus1} !== expected_shape)
          fail("layer shape", {layer_in_channels_minus1, layer_out_channels_minus1, layer_pixel_groups_minus1}, expected_shape);
    end
    if (layer_start === 1'b1 && !core_reset)
      start_count = start_count + 1;
    if (errors_clear === 1'b1)
      clear_count = clear_count + 1;
  end

  always @(posedge clk) begin
    if (core_reset) begin
      core_ready <= 1'b0;
      core_busy <= 1'b0;
      core_done <= 1'b0;
      core_errors <= 7'd0;
      pass_count <= 16'd0;
      clear_cycles <= 0;
      layer_cycles <= 0;
    end else begin
      if (!core_ready) begin
        clear_cycles <= clear_cycles + 1;
        if (clear_cycles == CHANNELS_PER_BANK - 1)
          core_ready <= 1'b1;
      end
      if (layer_start) begin
        core_busy <= 1'b1;
        core_done <= 1'b0;
        layer_cycles <= layer_length;
      end else if (core_busy) begin
        layer_cycles <= layer_cycles - 1;
        if (layer_cycles == 1) begin
          core_busy <= 1'b0;
          core_done <= 1'b1;
        end
      end
      if (errors_clear)
        core_errors <= 7'd0;
      else
        core_errors <= core_errors | error_inject;
      if (pass_run)
        pass_count <= pass_count + 16'd1;
    end
  end

  // Ring driver and capture. seen[i] holds the output at negedge i, which is
  // the beat driven at negedge i - 2 after one cycle in the node.
  reg [16:0] drive [0:15];
  reg [16:0] seen [0:15];

  task automatic run_beats(input integer count);
    integer i;
    begin
      for (i = 0; i < count + 3; i = i + 1) begin
        if (i > 0)
          @(negedge ring_clk);
        seen[i] = {ring_out_valid, ring_out_data};
        if (i < count) begin
          ring_in_valid = drive[i][16];
          ring_in_data = drive[i][15:0];
        end else begin
          ring_in_valid = 1'b0;
          ring_in_data = $urandom;
        end
      end
    end
  endtask

  function automatic [15:0] header(input [3:0] hop, input served, input write, input [7:0] address);
    header = {hop, write, served, 2'b00, address};
  endfunction

  task automatic frame(input [15:0] header_beat, input [15:0] data_beat);
    begin
      drive[0] = {1'b1, header_beat};
      drive[1] = {1'b1, data_beat};
      @(negedge ring_clk);
      run_beats(2);
    end
  endtask

  task automatic check_quiet(input integer first, input integer last);
    integer i;
    begin
      for (i = first; i <= last; i = i + 1)
        if (seen[i][16] !== 1'b0)
          fail("ring_out_valid outside a frame", i, 0);
    end
  endtask

  task automatic reg_write(input [7:0] address, input [15:0] value);
    begin
      frame(header(4'd0, 1'b0, 1'b1, address), value);
      check_quiet(1, 1);
      if (seen[2] !== {1'b1, header(4'd0, 1'b1, 1'b1, address)})
        fail("write header out", seen[2], {1'b1, header(4'd0, 1'b1, 1'b1, address)});
      if (seen[3] !== {1'b1, value})
        fail("write data out", seen[3], {1'b1, value});
      check_quiet(4, 4);
    end
  endtask

  task automatic reg_read(input [7:0] address, output [15:0] value);
    begin
      frame(header(4'd0, 1'b0, 1'b0, address), $urandom);
      check_quiet(1, 1);
      if (seen[2] !== {1'b1, header(4'd0, 1'b1, 1'b0, address)})
        fail("read header out", seen[2], {1'b1, header(4'd0, 1'b1, 1'b0, address)});
      if (seen[3][16] !== 1'b1)
        fail("read data valid", seen[3][16], 1);
      check_quiet(4, 4);
      value = seen[3][15:0];
    end
  endtask

  task automatic expect_read(input [7:0] address, input [15:0] mask, input [15:0] expected, input [8*64-1:0] message);
    reg [15:0] value;
    begin
      reg_read(address, value);
      if ((value & mask) !== (expected & mask))
        fail(message, value, expected);
    end
  endtask

  task automatic wait_idle;
    reg [15:0] status;
    integer polls;
    begin
      polls = 0;
      status = 16'hffff;
      while ((status[1] || status[0]) && polls < 100) begin
        reg_read(ADDRESS_STATUS, status);
        polls = polls + 1;
      end
      if (polls == 100)
        fail("start still pending or busy", status, 0);
    end
  endtask

  task automatic inject_errors(input [6:0] bits);
    begin
      @(negedge clk);
      error_inject = bits;
      @(negedge clk);
      error_inject = 7'd0;
    end
  endtask

  task automatic set_shape(input [31:0] shape);
    begin
      reg_write(ADDRESS_IN_CHANNELS, {8'd0, shape[31:24]});
      reg_write(ADDRESS_OUT_CHANNELS, {8'd0, shape[23:16]});
      reg_write(ADDRESS_PIXEL_GROUPS, shape[15:0]);
      expected_shape = shape;
    end
  endtask

  // Reset the ring alone for its 40 ns minimum
  task automatic pulse_ring_reset(input real delay);
    begin
      #(delay);
      starts_at_reset = start_count;
      clears_at_reset = clear_count;
      ring_rst_n = 1'b0;
      #40;
      ring_rst_n = 1'b1;
    end
  endtask

  task automatic pulse_core_reset(input real delay);
    begin
      #(delay);
      starts_at_reset = start_count;
      clears_at_reset = clear_count;
      rst_n = 1'b0;
      #40;
      rst_n = 1'b1;
    end
  endtask

  // Check every PASSES read against the counter: at most 300 counts old
  task automatic check_passes;
    reg [15:0] value;
    reg [15:0] age;
    begin
      reg_read(ADDRESS_PASSES, value);
      age = pass_count - value;
      if (age > 16'd300)
        fail("PASSES stale or unknown", value, pass_count);
    end
  endtask

  integer    step;
  integer    baseline;
  integer    k;
  integer    clears_before_ring_resets;
  reg [15:0] edge_data;
  reg [15:0] value;
  reg [31:0] shape;
  real       delay;

  initial begin
    #5000000;
    $display("ERROR: watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  initial begin
    // Power up with both resets
    #100;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #60;
    core_checks = 1'b1;

    $display("registers");
    expect_read(ADDRESS_ID, 16'hffff, 16'h5E10 + CHANNELS_PER_BANK, "ID");
    expect_read(ADDRESS_CONTROL, 16'hffff, 16'h0000, "CONTROL reads 0");
    expect_read(ADDRESS_IN_CHANNELS, 16'hffff, 16'h0000, "IN_CHANNELS reset");
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "ERRORS reset");
    expect_read(ADDRESS_PASSES, 16'hffff, 16'h0000, "PASSES reset");
    expect_read(ADDRESS_STATUS, 16'hffff, 16'h0010, "STATUS after reset");
    reg_write(ADDRESS_IN_CHANNELS, 16'hA5C3);
    reg_write(ADDRESS_OUT_CHANNELS, 16'h5A3C);
    reg_write(ADDRESS_PIXEL_GROUPS, 16'hBEEF);
    expect_read(ADDRESS_IN_CHANNELS, 16'hffff, 16'h00C3, "IN_CHANNELS");
    expect_read(ADDRESS_OUT_CHANNELS, 16'hffff, 16'h003C, "OUT_CHANNELS");
    expect_read(ADDRESS_PIXEL_GROUPS, 16'hffff, 16'hBEEF, "PIXEL_GROUPS");
    reg_write(ADDRESS_ID, 16'h1234);
    reg_write(ADDRESS_PASSES, 16'h1234);
    reg_write(8'h08, 16'h1234);
    reg_write(8'hF2, 16'h1234);
    expect_read(ADDRESS_ID, 16'hffff, 16'h5E10 + CHANNELS_PER_BANK, "ID after write");
    expect_read(ADDRESS_PASSES, 16'hffff, 16'h0000, "PASSES after write");
    expect_read(8'h08, 16'hffff, 16'h0000, "unused address");
    expect_read(8'hF2, 16'hffff, 16'h0000, "unused address high");
    expect_read(ADDRESS_IN_CHANNELS, 16'hffff, 16'h00C3, "IN_CHANNELS kept");

    $display("forwarding");
    frame(header(4'd3, 1'b0, 1'b1, ADDRESS_IN_CHANNELS), 16'h0011);
    if (seen[2] !== {1'b1, header(4'd2, 1'b0, 1'b1, ADDRESS_IN_CHANNELS)})
      fail("hop decrement", seen[2], {1'b1, header(4'd2, 1'b0, 1'b1, ADDRESS_IN_CHANNELS)});
    if (seen[3] !== {1'b1, 16'h0011})
      fail("forwarded data", seen[3], {1'b1, 16'h0011});
    frame(header(4'd15, 1'b0, 1'b0, ADDRESS_ID) | 16'h0300, 16'h7777);
    if (seen[2] !== {1'b1, header(4'd14, 1'b0, 1'b0, ADDRESS_ID) | 16'h0300})
      fail("hop 15 with reserved bits", seen[2], 0);
    if (seen[3] !== {1'b1, 16'h7777})
      fail("read for another node", seen[3], {1'b1, 16'h7777});
    frame(header(4'd0, 1'b1, 1'b1, ADDRESS_IN_CHANNELS), 16'h0022);
    if (seen[2] !== {1'b1, header(4'd0, 1'b1, 1'b1, ADDRESS_IN_CHANNELS)})
      fail("served header unchanged", seen[2], 0);
    if (seen[3] !== {1'b1, 16'h0022})
      fail("served data unchanged", seen[3], 0);
    frame(header(4'd5, 1'b1, 1'b0, ADDRESS_IN_CHANNELS), 16'h0033);
    if (seen[2] !== {1'b1, header(4'd5, 1'b1, 1'b0, ADDRESS_IN_CHANNELS)})
      fail("served header keeps hop", seen[2], 0);
    expect_read(ADDRESS_IN_CHANNELS, 16'hffff, 16'h00C3, "not written by other frames");

    // Two frames with the one-cycle gap, the second a read of the first's write
    drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_OUT_CHANNELS)};
    drive[1] = {1'b1, 16'h0077};
    drive[2] = {1'b0, 16'h0000};
    drive[3] = {1'b1, header(4'd0, 1'b0, 1'b0, ADDRESS_OUT_CHANNELS)};
    drive[4] = {1'b1, 16'hFFFF};
    @(negedge ring_clk);
    run_beats(5);
    if (seen[5] !== {1'b1, header(4'd0, 1'b1, 1'b0, ADDRESS_OUT_CHANNELS)})
      fail("second frame header", seen[5], 0);
    if (seen[6] !== {1'b1, 16'h0077})
      fail("read back in the next frame", seen[6], {1'b1, 16'h0077});
    check_quiet(4, 4);

    $display("long run");
    drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_PIXEL_GROUPS)};
    drive[1] = {1'b1, 16'h4321};
    drive[2] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_IN_CHANNELS)};
    drive[3] = {1'b1, 16'h0099};
    @(negedge ring_clk);
    run_beats(4);
    if (seen[4] !== {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_IN_CHANNELS)})
      fail("third beat forwarded unchanged", seen[4], 0);
    if (seen[5] !== {1'b1, 16'h0099})
      fail("fourth beat forwarded unchanged", seen[5], 0);
    expect_read(ADDRESS_PIXEL_GROUPS, 16'hffff, 16'h4321, "first two beats taken as a frame");
    expect_read(ADDRESS_IN_CHANNELS, 16'hffff, 16'h00C3, "third beat not taken as a header");
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0100, "ring_frame");
    reg_write(ADDRESS_CONTROL, 16'h0002);
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "ring_frame cleared");
    drive[2] = {1'b1, 16'h5555};
    @(negedge ring_clk);
    run_beats(3);
    if (seen[4] !== {1'b1, 16'h5555})
      fail("third beat of a short run", seen[4], {1'b1, 16'h5555});
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0100, "ring_frame on three beats");
    reg_write(ADDRESS_CONTROL, 16'h0002);

    $display("start");
    check_shape = 1'b1;
    set_shape(32'h1F3F_0102);
    baseline = start_count;
    reg_write(ADDRESS_CONTROL, 16'h0001);
    expect_read(ADDRESS_STATUS, 16'h0002, 16'h0002, "start_pending after start");
    wait_idle;
    if (start_count != baseline + 1)
      fail("one start taken", start_count - baseline, 1);
    expect_read(ADDRESS_STATUS, 16'h001B, 16'h0018, "done and ready after the layer");

    // Pending bit clears only once the new layer's busy bit is visible,
    // never with the previous layer's done bit alone
    layer_length = 2000;
    set_shape(32'h0203_0004);
    reg_write(ADDRESS_CONTROL, 16'h0001);
    value = 16'h0002;
    step = 0;
    while (value[1] && step < 50) begin
      reg_read(ADDRESS_STATUS, value);
      step = step + 1;
    end
    if (value[3:0] != 4'b0001)
      fail("busy shown when start_pending clears", value, 1);
    wait_idle;
    layer_length = 40;

    $display("overrun");
    start_block = 1'b1;
    set_shape(32'h0A0B_0C0D);
    baseline = start_count;
    reg_write(ADDRESS_CONTROL, 16'h0001);
    reg_write(ADDRESS_IN_CHANNELS, 16'h00EE);
    reg_write(ADDRESS_CONTROL, 16'h0001);
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0080, "start_overrun");
    expect_read(ADDRESS_STATUS, 16'h0002, 16'h0002, "still pending");
    reg_write(ADDRESS_CONTROL, 16'h0003);
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0080, "overrun kept against a clear in the same write");
    reg_write(ADDRESS_CONTROL, 16'h0002);
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "overrun cleared");
    #200;
    if (start_count != baseline)
      fail("start taken while the core refuses it", start_count - baseline, 0);
    start_block = 1'b0;
    wait_idle;
    if (start_count != baseline + 1)
      fail("held start taken once", start_count - baseline, 1);

    $display("errors and status");
    inject_errors(7'h55);
    core_params = 1'b1;
    #60;
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0055, "core errors");
    expect_read(ADDRESS_STATUS, 16'h0004, 16'h0004, "params_complete");
    baseline = clear_count;
    reg_write(ADDRESS_CONTROL, 16'h0002);
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "errors read 0 right after a clear");
    #100;
    if (clear_count != baseline + 1)
      fail("one errors_clear", clear_count - baseline, 1);
    if (core_errors != 7'd0)
      fail("core errors cleared", core_errors, 0);
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "errors after the clear");
    core_params = 1'b0;

    // Two clears 3 to 14 ring cycles apart, with an error taken after the first has acted
    $display("clears in a row");
    for (k = 3; k <= 14; k = k + 1) begin
      drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_CONTROL)};
      drive[1] = {1'b1, 16'h0002};
      for (step = 2; step < k; step = step + 1)
        drive[step] = {1'b0, 16'h0000};
      drive[k] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_CONTROL)};
      drive[k + 1] = {1'b1, 16'h0002};
      @(negedge ring_clk);
      first_beat_time = $realtime + 1.5 * ring_period;
      second_beat_time = first_beat_time + k * ring_period;
      first_clear_time = 0.0;
      last_clear_time = 0.0;
      watch_clears = 1'b1;
      fork
        run_beats(k + 2);
        begin
          wait (first_clear_time > 0.0);
          inject_errors(7'h10);
          if ($realtime >= second_beat_time)
            fail("error taken after the second clear's data beat", k, 0);
        end
      join
      #(12 * ring_period);
      watch_clears = 1'b0;
      if (core_errors != 7'd0)
        fail("error taken between two clears left set", k, 0);
      if (first_clear_time - first_beat_time > 10.0 * ring_period)
        fail("first clear acted late (ring cycles x 10)", (first_clear_time - first_beat_time) * 10.0 / ring_period, 100);
      if (last_clear_time < second_beat_time || last_clear_time - second_beat_time > 10.0 * ring_period)
        fail("second clear acted late or never (ring cycles x 10)", (last_clear_time - second_beat_time) * 10.0 / ring_period, 100);
      $display("  data beats %0d ring cycles apart: clears act %0.1f and %0.1f ring cycles after their data beats", k,
               (first_clear_time - first_beat_time) / ring_period, (last_clear_time - second_beat_time) / ring_period);
      expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "errors after two clears");
    end

    // Clear and start, each followed by a read after the one-cycle gap
    set_shape(32'h0C0D_0E0F);
    layer_length = 2000;
    inject_errors(7'h44);
    #60;
    drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_CONTROL)};
    drive[1] = {1'b1, 16'h0003};
    drive[2] = {1'b0, 16'h0000};
    drive[3] = {1'b1, header(4'd0, 1'b0, 1'b0, ADDRESS_ERRORS)};
    drive[4] = {1'b1, 16'h0000};
    drive[5] = {1'b0, 16'h0000};
    drive[6] = {1'b1, header(4'd0, 1'b0, 1'b0, ADDRESS_STATUS)};
    drive[7] = {1'b1, 16'h0000};
    @(negedge ring_clk);
    run_beats(8);
    if (seen[6] !== {1'b1, 16'h0000})
      fail("ERRORS read just after a clear", seen[6], {1'b1, 16'h0000});
    if (seen[9][16] !== 1'b1 || seen[9][1:0] == 2'b00)
      fail("STATUS read just after a start", seen[9], 2);
    wait_idle;
    layer_length = 40;

    $display("passes");
    pass_run = 1'b1;
    for (step = 0; step < 20; step = step + 1)
      check_passes;
    reg_read(ADDRESS_PASSES, value);
    if (value == 16'd0)
      fail("PASSES never moved", value, 1);

    $display("start during rst_n");
    set_shape(32'h3344_5566);
    rst_n = 1'b0;
    #30;
    baseline = start_count;
    reg_write(ADDRESS_CONTROL, 16'h0001);
    expect_read(ADDRESS_STATUS, 16'h0012, 16'h0002, "pending and not ready during rst_n");
    expect_read(ADDRESS_PASSES, 16'hffff, 16'h0000, "PASSES cleared by rst_n");
    #100;
    if (start_count != baseline)
      fail("start taken during rst_n", start_count - baseline, 0);
    rst_n = 1'b1;
    wait_idle;
    if (start_count != baseline + 1)
      fail("start written during rst_n taken once", start_count - baseline, 1);
    check_passes;

    $display("start released as the core reset begins");
    start_block = 1'b1;
    set_shape(32'h7172_7374);
    baseline = start_count;
    reg_write(ADDRESS_CONTROL, 16'h0001);
    #100;
    fork
      pulse_core_reset(0.0);
      begin
        @(posedge core_reset);
        start_block = 1'b0;
      end
    join
    wait_idle;
    if (start_count != baseline + 1)
      fail("start held across the core reset", start_count - baseline, 1);

    $display("PASSES across rst_n");
    for (step = 0; step < 12; step = step + 1) begin
      #(200 + step * 7);
      pulse_core_reset(0.0);
      for (k = 0; k < 8; k = k + 1)
        check_passes;
    end

    $display("rst_n alone across the start handshake");
    tally[0] = 0;
    tally[1] = 0;
    for (step = 0; step < 90; step = step + 1) begin
      shape = $urandom;
      set_shape(shape);
      baseline = start_count;
      delay = step * 1.13;
      fork
        reg_write(ADDRESS_CONTROL, 16'h0001);
        pulse_core_reset(delay);
      join
      #60;
      wait_idle;
      if (start_count != baseline + 1)
        fail("rst_n mid-handshake: starts taken", start_count - baseline, 1);
      if (starts_at_reset > baseline)
        tally[0] = tally[0] + 1;
      else
        tally[1] = tally[1] + 1;
      check_passes;
    end

    $display("  %0d taken before the reset, %0d held and taken after it", tally[0], tally[1]);

    $display("ring_rst_n alone across the start handshake");
    tally[0] = 0;
    tally[1] = 0;
    tally[2] = 0;
    inject_errors(7'h21);
    clears_before_ring_resets = clear_count;
    for (step = 0; step < 90; step = step + 1) begin
      shape = $urandom;
      set_shape(shape);
      baseline = start_count;
      delay = step * 1.13;
      drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_CONTROL)};
      drive[1] = {1'b1, 16'h0001};
      fork
        begin
          @(negedge ring_clk);
          run_beats(2);
        end
        pulse_ring_reset(delay);
      join
      #60;
      if (start_count > baseline + 1)
        fail("ring_rst_n mid-handshake: start repeated", start_count - baseline, 1);
      if (starts_at_reset > baseline)
        tally[0] = tally[0] + 1;
      else if (start_count > baseline)
        tally[1] = tally[1] + 1;
      else
        tally[2] = tally[2] + 1;
      expect_read(ADDRESS_IN_CHANNELS, 16'hffff, 16'h0000, "IN_CHANNELS after ring reset");
      expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0021, "core errors kept across ring reset");
      wait_idle;
      shape = $urandom;
      set_shape(shape);
      baseline = start_count;
      reg_write(ADDRESS_CONTROL, 16'h0001);
      wait_idle;
      if (start_count != baseline + 1)
        fail("start after ring reset", start_count - baseline, 1);
      check_passes;
    end
    if (clear_count != clears_before_ring_resets)
      fail("errors_clear from a ring reset", clear_count, clears_before_ring_resets);
    $display("  %0d taken before the reset, %0d during it, %0d dropped", tally[0], tally[1], tally[2]);

    $display("resets across the clear handshake");
    tally[0] = 0;
    tally[1] = 0;
    tally[2] = 0;
    for (step = 0; step < 60; step = step + 1) begin
      inject_errors(7'h0F);
      baseline = clear_count;
      delay = step * 1.37;
      drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_CONTROL)};
      drive[1] = {1'b1, 16'h0002};
      fork
        begin
          @(negedge ring_clk);
          run_beats(2);
        end
        if (step % 2 == 1)
          pulse_ring_reset(delay);
        else
          pulse_core_reset(delay);
      join
      #100;
      if (clear_count > baseline + 1)
        fail("errors_clear repeated", clear_count - baseline, 1);
      if (clears_at_reset > baseline)
        tally[0] = tally[0] + 1;
      else if (clear_count > baseline)
        tally[1] = tally[1] + 1;
      else
        tally[2] = tally[2] + 1;
      inject_errors(7'h30);
      #60;
      expect_read(ADDRESS_ERRORS, 16'h0030, 16'h0030, "errors seen again after the clear");
      baseline = clear_count;
      reg_write(ADDRESS_CONTROL, 16'h0002);
      expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "clear after reset");
      #100;
      if (clear_count != baseline + 1)
        fail("one errors_clear after reset", clear_count - baseline, 1);
    end

    $display("  %0d cleared before the reset, %0d after it, %0d consumed or dropped", tally[0], tally[1], tally[2]);

    // A layer of three cycles leaves the core free to take a repeated start
    $display("ring resets shorter than the minimum");
    tally[0] = 0;
    layer_length = 3;
    inject_errors(7'h12);
    for (step = 0; step < 80; step = step + 1) begin
      shape = $urandom;
      set_shape(shape);
      baseline = start_count;
      k = clear_count;
      delay = (step % 20) * 3.1;
      drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_CONTROL)};
      drive[1] = {1'b1, step[0] ? 16'h0002 : 16'h0001};
      fork
        begin
          @(negedge ring_clk);
          run_beats(2);
        end
        begin
          #(30 + delay);
          starts_at_reset = start_count;
          ring_rst_n = 1'b0;
          #(11 + (step / 20) * 7);
          ring_rst_n = 1'b1;
        end
      join
      #80;
      if (start_count > baseline + 1)
        fail("short ring reset: start repeated", start_count - baseline, 1);
      if (clear_count > k + step[0])
        fail("short ring reset: errors_clear repeated or spurious", clear_count - k, step[0]);
      if (starts_at_reset > baseline || clears_at_reset > k)
        tally[0] = tally[0] + 1;
      inject_errors(7'h12);
      #60;
      expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0012, "core errors after a short ring reset");
      wait_idle;
    end
    $display("  %0d of 80 taken before the reset", tally[0]);
    reg_write(ADDRESS_CONTROL, 16'h0002);
    layer_length = 40;

    $display("both resets from random states");
    for (step = 0; step < 40; step = step + 1) begin
      shape = $urandom;
      set_shape(shape);
      inject_errors($urandom);
      baseline = start_count;
      delay = $urandom % 60;
      drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_CONTROL)};
      drive[1] = {1'b1, 16'h0001 | {14'd0, step[1], 1'b0}};
      fork
        begin
          @(negedge ring_clk);
          run_beats(2);
        end
        begin
          #(delay);
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
          #40;
          rst_n = 1'b1;
          ring_rst_n = 1'b1;
        end
      join
      #80;
      if (start_count > baseline + 1)
        fail("start repeated across both resets", start_count - baseline, 1);
      expect_read(ADDRESS_STATUS, 16'h001F, 16'h0010, "STATUS after both resets");
      expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "ERRORS after both resets");
      expect_read(ADDRESS_PIXEL_GROUPS, 16'hffff, 16'h0000, "PIXEL_GROUPS after both resets");
      check_passes;
      shape = $urandom;
      set_shape(shape);
      baseline = start_count;
      reg_write(ADDRESS_CONTROL, 16'h0001);
      wait_idle;
      if (start_count != baseline + 1)
        fail("start after both resets", start_count - baseline, 1);
    end

    $display("frames in the first cycles after ring_rst_n");
    for (k = 0; k <= 6; k = k + 1) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      #45;
      drive[0] = {1'b1, header(4'd0, 1'b0, 1'b1, ADDRESS_IN_CHANNELS)};
      edge_data = 16'h0040 + k[15:0];
      drive[1] = {1'b1, edge_data};
      // Release 2 ns after an edge so that the first edge samples it cleanly
      @(negedge ring_clk);
      fork
        begin
          #7;
          ring_rst_n = 1'b1;
        end
        begin
          repeat (k) @(negedge ring_clk);
          run_beats(2);
        end
      join
      if (k >= FIRST_SERVED_EDGE) begin
        if (seen[2] !== {1'b1, header(4'd0, 1'b1, 1'b1, ADDRESS_IN_CHANNELS)})
          fail("header after reset served", k, FIRST_SERVED_EDGE);
        if (seen[3] !== {1'b1, edge_data})
          fail("data after reset forwarded", seen[3], {1'b1, edge_data});
        expect_read(ADDRESS_IN_CHANNELS, 16'hffff, edge_data, "frame after reset written");
      end else begin
        check_quiet(1, 4);
        expect_read(ADDRESS_IN_CHANNELS, 16'hffff, 16'h0000, "frame cut by reset dropped");
      end
      expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "no ring_frame after reset");
    end

    // A run held valid across the release is dropped until valid falls
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b1;
    ring_in_data = header(4'd0, 1'b0, 1'b1, ADDRESS_OUT_CHANNELS);
    #45;
    ring_rst_n = 1'b1;
    for (step = 0; step < 8; step = step + 1) begin
      @(negedge ring_clk);
      if (ring_out_valid !== 1'b0)
        fail("beat of an open run forwarded after reset", step, 0);
    end
    ring_in_valid = 1'b0;
    expect_read(ADDRESS_OUT_CHANNELS, 16'hffff, 16'h0000, "open run not taken");
    expect_read(ADDRESS_ERRORS, 16'hffff, 16'h0000, "open run no error");

    #200;
    if (failures == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL (%0d errors)", failures);
    $finish;
  end

endmodule
