// Drain and East port unit test
`timescale 1ns/1ps
module drain_tb;

  parameter CHANNELS_PER_BANK = 8;
  localparam ROWS = CHANNELS_PER_BANK;
  localparam GROUP = 4 * CHANNELS_PER_BANK;
  localparam QUEUE = 16384;

  reg clk = 1'b0;
  reg reset = 1'b1;
  always #0.5 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // Sequencer side
  reg        drain_start = 1'b0;
  reg  [6:0] drain_width = 7'd0;
  reg  [7:0] drain_base = 8'd0;
  wire       drain_read_done;
  wire       drain_busy;
  wire       file_clearing;

  wire        drain_en;
  wire        drain_clear;
  wire        drain_all;
  wire [1:0]  drain_bank;
  wire [3:0]  drain_row;
  reg  [95:0] drain_data;
  wire        pbuf_rd_en;
  wire [7:0]  pbuf_rd_addr;
  reg  [63:0] pbuf_rd_data;

  wire        result_valid;
  wire [15:0] result_data;
  wire [8:0]  result_user;
  wire        result_last;
  wire        skid_full;

  wire [15:0] out_tdata;
  wire [8:0]  out_tuser;
  wire        out_tlast;
  wire        out_tvalid;
  reg         out_tready = 1'b0;

  spe_drain #(.CHANNELS_PER_BANK(CHANNELS_PER_BANK)) u_drain (
    .clk             (clk),
    .reset           (reset),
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

  spe_out_port u_port (
    .clk          (clk),
    .reset        (reset),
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

  integer errors = 0;
  integer seed = 7;

  task fail(input [8*80-1:0] message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("drain_tb: FAIL at cycle %0d: %0s", cycle, message);
    end
  endtask

  // Accumulator file: read data in the next cycle only, X otherwise
  reg [95:0] file [0:4*ROWS-1];
  integer    b;

  always @(posedge clk) begin
    if (drain_en) begin
      drain_data <= file[drain_bank * ROWS + drain_row];
      if (drain_all) begin
        for (b = 0; b < 4; b = b + 1)
          file[b * ROWS + drain_row] <= 96'd0;
      end else if (drain_clear) begin
        file[drain_bank * ROWS + drain_row] <= 96'd0;
      end
    end else begin
      drain_data <= 96'bx;
    end
  end

  // Parameter buffer: word valid exactly two cycles after the enable
  reg [63:0] params [0:255];
  reg [63:0] sram_out;

  always @(posedge clk) begin
    sram_out     <= pbuf_rd_en ? params[pbuf_rd_addr] : 64'bx;
    pbuf_rd_data <= sram_out;
  end

  task scramble_file;
    integer e;
    begin
      for (e = 0; e < 4 * ROWS; e = e + 1)
        file[e] = {$random(seed), $random(seed), $random(seed)};
    end
  endtask

  // Requantize one pixel by the written rule
  function automatic [7:0] reference(input [23:0] acc, input [63:0] word);
    reg [23:0] wrapped;
    reg [5:0]  shift;
    reg [7:0]  zp;
    longint    t;
    longint    p;
    longint    r;
    longint    y;
    begin
      wrapped = acc + word[23:0];
      shift = word[45:40];
      zp = word[53:46];
      t = {{40{wrapped[23]}}, wrapped};
      p = t * longint'({48'd0, word[39:24]});
      if (shift == 6'd0 || shift > 6'd39) begin
        reference = zp;
      end else begin
        r = (p + (longint'(1) <<< (shift - 1))) >>> shift;
        y = r + {{56{zp[7]}}, zp};
        if (y > 127)
          y = 127;
        if (y < -128)
          y = -128;
        reference = y[7:0];
      end
    end
  endfunction

  // Expected beats {last, user, data}
  reg [25:0] expected [0:QUEUE-1];
  integer    queue_head = 0;
  integer    queue_tail = 0;

  // Group being drained, as the bench sees it
  reg     group_active = 1'b0;
  integer group_width = 0;
  integer group_base = 0;
  integer group_reads = 0;
  integer start_cycle = 0;
  integer first_beat_cycle = -1;
  integer last_beat_cycle = -1;
  integer beats_seen = 0;

  // Check the file port: clear after reset, then one read per channel in order
  reg     reset_last = 1'b0;
  reg     clear_tracking = 1'b0;
  integer clear_count = 0;
  reg [15:0] rows_cleared = 16'd0;
  integer e;

  always @(posedge clk) begin
    if (reset) begin
      clear_tracking <= 1'b1;
      clear_count    <= 0;
      rows_cleared   <= 16'd0;
      if (reset_last && !file_clearing)
        fail("file_clearing low during reset");
    end else begin
      if (drain_all) begin
        if (!file_clearing || !drain_en || !drain_clear)
          fail("drain_all without file_clearing, drain_en and drain_clear");
        if (rows_cleared[drain_row])
          fail("row cleared twice after reset");
        rows_cleared[drain_row] <= 1'b1;
        clear_count <= clear_count + 1;
      end else if (drain_en) begin
        if (!group_active || file_clearing)
          fail("drain read outside a group");
        else if (group_reads >= group_width)
          fail("drain read past the group width");
        else if (drain_bank != group_reads % 4 || drain_row != group_reads / 4)
          fail("drain read out of order");
        if (!drain_clear)
          fail("drain read without clear");
        group_reads = group_reads + 1;
      end
      if ((drain_read_done === 1'b1) != (drain_en && !drain_all && group_active && group_reads == group_width))
        fail("drain_read_done not with the group's last read");
      if (pbuf_rd_en && (!group_active || pbuf_rd_addr < group_base || pbuf_rd_addr >= group_base + group_width))
        fail("parameter read outside the group");
      if (clear_tracking && !file_clearing) begin
        clear_tracking <= 1'b0;
        if (clear_count != ROWS || rows_cleared != (16'hffff >> (16 - ROWS)))
          fail("file clear did not visit every row once");
        for (e = 0; e < 4 * ROWS; e = e + 1)
          if (file[e] !== 96'd0)
            fail("file not clear when file_clearing fell");
      end
    end
  end

  // Check every East beat: order, content, hold while not ready
  reg        held = 1'b0;
  reg [25:0] held_beat;

  always @(posedge clk) begin
    reset_last <= reset;
    if ((reset_last || file_clearing) && out_tvalid)
      fail("out_tvalid during reset or file clear");
    if (result_valid && !drain_busy && !reset)
      fail("result outside drain_busy");
    if (held && !reset_last && (!out_tvalid || {out_tlast, out_tuser, out_tdata} !== held_beat))
      fail("beat changed or dropped while out_tready was low");
    held      <= out_tvalid & ~out_tready & ~reset;
    held_beat <= {out_tlast, out_tuser, out_tdata};
    if (!reset && out_tvalid && out_tready) begin
      if (queue_head == queue_tail) begin
        fail("beat with none expected");
      end else begin
        if ({out_tlast, out_tuser, out_tdata} !== expected[queue_head % QUEUE]) begin
          fail("beat differs from the reference");
          if (errors <= 20)
            $display("drain_tb:   got %07x expected %07x", {out_tlast, out_tuser, out_tdata},
                     expected[queue_head % QUEUE]);
        end
        queue_head = queue_head + 1;
      end
      if (beats_seen == 0)
        first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      beats_seen = beats_seen + 1;
    end
  end

  // Drive out_tready by pattern
  integer ready_mode = 0;
  integer stretch = 0;

  always @(negedge clk) begin
    case (ready_mode)
      0: out_tready <= 1'b1;
      1: out_tready <= $random(seed) & 1;
      2: begin
        if (stretch == 0) begin
          out_tready <= ~out_tready;
          stretch = out_tready ? 1 + ($random(seed) & 31) : 1 + ($random(seed) & 7);
        end else begin
          stretch = stretch - 1;
        end
      end
      default: out_tready <= ($random(seed) % 5) != 0;
    endcase
  end

  // Load one group, start it and queue its beats
  task begin_group(input integer width, input integer base);
    integer channel;
    integer pair;
    reg [95:0] row;
    reg [63:0] word;
    reg [23:0] low_pixel;
    reg [23:0] high_pixel;
    begin
      for (e = 0; e < 4 * ROWS; e = e + 1)
        if (file[e] !== 96'd0)
          fail("row not cleared by the previous drain");
      for (channel = 0; channel < width; channel = channel + 1) begin
        row = {$random(seed), $random(seed), $random(seed)};
        file[(channel % 4) * ROWS + channel / 4] = row;
        word = {$random(seed), $random(seed)};
        if (($random(seed) & 7) != 0)
          word[45:40] = 1 + {$random(seed)} % 39;
        params[base + channel] = word;
        for (pair = 0; pair < 2; pair = pair + 1) begin
          low_pixel  = row[48 * pair +: 24];
          high_pixel = row[48 * pair + 24 +: 24];
          expected[queue_tail % QUEUE] = {channel == width - 1 && pair == 1, pair[0], base[7:0] + channel[7:0],
                                          reference(high_pixel, word), reference(low_pixel, word)};
          queue_tail = queue_tail + 1;
        end
      end
      group_width = width;
      group_base = base;
      group_reads = 0;
      beats_seen = 0;
      group_active = 1'b1;
      drain_width = width;
      drain_base = base;
      drain_start = 1'b1;
      start_cycle = cycle;
      @(negedge clk);
      drain_start = 1'b0;
      drain_width = 7'bx;
      drain_base = 8'bx;
      if (!drain_busy)
        fail("drain_busy did not rise after drain_start");
    end
  endtask

  // Wait for the group to leave the port and check its timing
  task finish_group(input integer mode);
    integer timeout;
    begin
      timeout = 0;
      while ((drain_busy || queue_head != queue_tail) && timeout < 20000) begin
        @(negedge clk);
        timeout = timeout + 1;
        if (!drain_busy && queue_tail - queue_head > 2)
          fail("drain_busy fell with more than two beats left");
      end
      if (timeout >= 20000)
        fail("group did not finish");
      if (group_reads != group_width)
        fail("group not read completely");
      if (mode == 0) begin
        if (last_beat_cycle - first_beat_cycle != 2 * group_width - 1)
          fail("beats not back to back with out_tready high");
        if (last_beat_cycle - start_cycle > 2 * group_width + 9)
          fail("last beat later than 2 x width + 9 cycles after drain_start");
        if (group_width == GROUP)
          $display("drain_tb: full group, last beat %0d cycles after drain_start", last_beat_cycle - start_cycle);
      end
      group_active = 1'b0;
    end
  endtask

  // Wait until the file checker has seen the end of the clear
  task wait_clear;
    begin
      while (file_clearing)
        @(negedge clk);
      @(negedge clk);
    end
  endtask

  task run_group(input integer width, input integer base, input integer mode);
    begin
      ready_mode = mode;
      repeat ({$random(seed)} % 4)
        @(negedge clk);
      begin_group(width, base);
      finish_group(mode);
    end
  endtask

  // Reset in mid-group, then check that the file is cleared again
  task reset_in_group(input integer width);
    begin
      ready_mode = 1;
      begin_group(width, 0);
      repeat (5 + {$random(seed)} % 60)
        @(negedge clk);
      reset = 1'b1;
      queue_head = queue_tail;
      group_active = 1'b0;
      scramble_file;
      repeat (3)
        @(negedge clk);
      reset = 1'b0;
      wait_clear;
    end
  endtask

  integer group;
  integer width;

  initial begin
    scramble_file;
    for (e = 0; e < 256; e = e + 1)
      params[e] = 64'bx;
    repeat (4)
      @(negedge clk);
    reset = 1'b0;
    wait_clear;
    $display("drain_tb: C=%0d, file cleared at cycle %0d", CHANNELS_PER_BANK, cycle);

    // Full groups with out_tready high
    run_group(GROUP, 0, 0);
    run_group(GROUP, 256 - GROUP, 0);
    run_group(1, 17, 0);
    run_group(5, 200, 0);
    $display("drain_tb: back-to-back groups done, %0d errors", errors);

    // Every width under each out_tready pattern
    for (group = 0; group < 4 * GROUP; group = group + 1) begin
      width = 1 + group % GROUP;
      run_group(width, {$random(seed)} % (257 - width), 1 + group % 3);
    end
    $display("drain_tb: stalled groups done, %0d errors", errors);

    // Reset in mid-group, then drain normally
    reset_in_group(GROUP);
    run_group(GROUP, 3, 2);
    reset_in_group(7);
    run_group(GROUP, 9, 0);
    $display("drain_tb: reset cases done, %0d errors", errors);

    repeat (10)
      @(negedge clk);
    if (errors == 0)
      $display("drain_tb: PASS");
    else
      $display("drain_tb: FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("drain_tb: FAIL watchdog");
    $finish;
  end

endmodule
