// Requantizer unit test
`timescale 1ns/1ps
module requant_tb;

  reg         clk = 1'b0;
  reg         enable = 1'b0;
  reg  [23:0] accumulator = 24'd0;
  reg  [23:0] bias = 24'd0;
  reg  [15:0] scale = 16'd0;
  reg  [5:0]  shift = 6'd0;
  reg  [7:0]  zero_point = 8'd0;
  wire [7:0]  result;

  spe_requant dut (
    .clk         (clk),
    .enable      (enable),
    .accumulator (accumulator),
    .bias        (bias),
    .scale       (scale),
    .shift       (shift),
    .zero_point  (zero_point),
    .result      (result)
  );

  always #0.5 clk = ~clk;

  // Compute one result from the written rule in 64-bit arithmetic
  function automatic [7:0] reference(input [23:0] acc, input [23:0] b, input [15:0] s, input [5:0] sh,
                                     input [7:0] zp);
    reg [23:0] wrapped;
    longint    t;
    longint    p;
    longint    r;
    longint    y;
    begin
      wrapped = acc + b;
      t = {{40{wrapped[23]}}, wrapped};
      p = t * longint'({48'd0, s});
      if (sh == 6'd0 || sh > 6'd39) begin
        reference = zp;
      end else begin
        r = (p + (longint'(1) <<< (sh - 1))) >>> sh;
        y = r + {{56{zp[7]}}, zp};
        if (y > 127)
          y = 127;
        if (y < -128)
          y = -128;
        reference = y[7:0];
      end
    end
  endfunction

  // Vectors in order, with the expected result of each
  localparam MAX_VECTORS = 40000;
  reg [77:0] vectors [0:MAX_VECTORS-1];
  integer    vector_count = 0;

  task add_vector(input [23:0] acc, input [23:0] b, input [15:0] s, input [5:0] sh, input [7:0] zp);
    begin
      vectors[vector_count] = {acc, b, s, sh, zp};
      vector_count = vector_count + 1;
    end
  endtask

  integer seed = 1;
  integer i;
  integer a_index;
  integer b_index;
  integer s_index;
  integer h_index;
  integer z_index;
  reg [23:0] acc_values [0:5];
  reg [23:0] bias_values [0:3];
  reg [15:0] scale_values [0:4];
  reg [5:0]  shift_values [0:9];
  reg [7:0]  zp_values [0:3];

  // Build the directed corner set and the random sets
  initial begin
    acc_values[0] = 24'h000000;
    acc_values[1] = 24'h000001;
    acc_values[2] = 24'hffffff;
    acc_values[3] = 24'h7fffff;
    acc_values[4] = 24'h800000;
    acc_values[5] = 24'h400001;
    bias_values[0] = 24'h000000;
    bias_values[1] = 24'h7fffff;
    bias_values[2] = 24'h800000;
    bias_values[3] = 24'hffffff;
    scale_values[0] = 16'h0000;
    scale_values[1] = 16'h0001;
    scale_values[2] = 16'hffff;
    scale_values[3] = 16'h8000;
    scale_values[4] = 16'h00ff;
    shift_values[0] = 6'd0;
    shift_values[1] = 6'd1;
    shift_values[2] = 6'd2;
    shift_values[3] = 6'd8;
    shift_values[4] = 6'd23;
    shift_values[5] = 6'd38;
    shift_values[6] = 6'd39;
    shift_values[7] = 6'd40;
    shift_values[8] = 6'd63;
    shift_values[9] = 6'd16;
    zp_values[0] = 8'h00;
    zp_values[1] = 8'h80;
    zp_values[2] = 8'h7f;
    zp_values[3] = 8'h05;
    for (a_index = 0; a_index < 6; a_index = a_index + 1)
      for (b_index = 0; b_index < 4; b_index = b_index + 1)
        for (s_index = 0; s_index < 5; s_index = s_index + 1)
          for (h_index = 0; h_index < 10; h_index = h_index + 1)
            for (z_index = 0; z_index < 4; z_index = z_index + 1)
              add_vector(acc_values[a_index], bias_values[b_index], scale_values[s_index],
                         shift_values[h_index], zp_values[z_index]);

    // Small sums with small shifts sit on the saturation and rounding edges
    for (i = 0; i < 8000; i = i + 1)
      add_vector($random(seed) % 700, 24'd0, 16'd1 + ($random(seed) & 3), 6'd1 + ($random(seed) & 1),
                 $random(seed));
    for (i = 0; i < 20000; i = i + 1)
      add_vector($random(seed), $random(seed), $random(seed), $random(seed), $random(seed));

    // Shifts of 0 and 39 to 63 with full-scale products
    for (i = 0; i < 4000; i = i + 1)
      add_vector($random(seed), $random(seed), 16'hff00 | $random(seed), (i % 26 == 25) ? 6'd0 : 6'd39 + i % 26,
                 $random(seed));
  end

  // Remember whether the last edge moved the pipeline
  reg enable_last = 1'b0;
  always @(posedge clk)
    enable_last <= enable;

  // Expected results in flight, shifted with the enable
  reg [7:0] expected [0:4];
  reg [4:0] expected_valid = 5'd0;
  integer   sent = 0;
  integer   checked = 0;
  integer   errors = 0;
  integer   stage;
  reg       offer;

  initial begin
    #2;
    $display("requant_tb: %0d vectors", vector_count);
    while (checked < vector_count) begin
      @(negedge clk);

      // Compare the last stage after the previous edge
      if (expected_valid[4] && enable_last) begin
        if (result !== expected[4]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("requant_tb: FAIL vector %0d got %02x expected %02x", checked, result, expected[4]);
        end
        checked = checked + 1;
        if (checked % 10000 == 0)
          $display("requant_tb: %0d checked", checked);
      end

      // Offer the next vector with a random stall
      enable = ($random(seed) & 3) != 0;
      offer = sent < vector_count;
      if (offer)
        {accumulator, bias, scale, shift, zero_point} = vectors[sent];
      else
        {accumulator, bias, scale, shift, zero_point} = 78'd0;
      if (enable) begin
        for (stage = 4; stage > 0; stage = stage - 1)
          expected[stage] = expected[stage - 1];
        expected[0] = reference(accumulator, bias, scale, shift, zero_point);
        expected_valid = {expected_valid[3:0], offer};
        if (offer)
          sent = sent + 1;
      end
    end
    if (errors == 0)
      $display("requant_tb: PASS %0d results", checked);
    else
      $display("requant_tb: FAIL %0d of %0d results wrong", errors, checked);
    $finish;
  end

  initial begin
    #200000;
    $display("requant_tb: FAIL watchdog");
    $finish;
  end

endmodule
