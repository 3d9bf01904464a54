// Pass sequencer
module spe_sequencer #(
  parameter CHANNELS_PER_BANK = 8
) (
  input  wire        clk,
  input  wire        reset,

  input  wire        layer_start,
  input  wire [7:0]  layer_in_channels_minus1,
  input  wire [7:0]  layer_out_channels_minus1,
  input  wire [15:0] layer_pixel_groups_minus1,
  output wire        core_start_allowed,
  output wire        status_busy,
  output reg         status_done,
  output reg         status_ready,
  output reg  [15:0] pass_count,

  input  wire        tile_ready,
  input  wire [9:0]  tile_words,

  input  wire        bank_ready,
  input  wire [8:0]  bank_words,
  input  wire        bank_overflow,
  output wire        bank_claim,
  output wire        bank_release,

  input  wire        params_complete,
  input  wire [8:0]  param_words,
  input  wire        param_overflow,
  output wire        params_release,

  output reg         pass_start,
  output reg  [9:0]  pass_words,
  output reg  [8:0]  pass_col_base,
  output reg  [6:0]  pass_width,
  output reg  [8:0]  layer_channels,
  input  wire        slice_done,
  input  wire [8:0]  slice_columns,
  input  wire        accumulate_idle,

  output reg         drain_start,
  output reg  [6:0]  drain_width,
  output reg  [7:0]  drain_base,
  input  wire        drain_read_done,
  input  wire        drain_busy,
  input  wire        file_clearing,

  output reg         error_pixel_length,
  output reg         error_param_length
);

  localparam integer GROUP_CHANNELS = 4 * CHANNELS_PER_BANK;
  localparam [8:0]   GROUP_WIDTH    = GROUP_CHANNELS[8:0];

  localparam [1:0] IDLE       = 2'd0;
  localparam [1:0] PASS_WAIT  = 2'd1;
  localparam [1:0] SLICE_WAIT = 2'd2;
  localparam [1:0] DRAIN_WAIT = 2'd3;

  reg [1:0]  state;
  reg        layer_running;
  reg [8:0]  out_channels;
  reg [15:0] last_pixel_group;
  reg [15:0] pixel_group;
  reg [8:0]  group_base;
  reg [8:0]  remaining;
  reg [8:0]  column_base;
  reg        first_of_layer;
  reg        first_of_pixel_group;

  // Track the drain in progress
  reg drain_active;
  reg drain_read_seen;
  reg drain_last_of_pixel_group;
  reg drain_last_of_layer;

  wire drain_reading  = drain_active & ~drain_read_seen;
  wire drain_finished = drain_active & drain_read_seen & ~drain_busy;

  // Find the group width and position
  wire       last_group           = remaining <= GROUP_WIDTH;
  wire [6:0] group_width          = last_group ? remaining[6:0] : GROUP_WIDTH[6:0];
  wire       last_pixel_group_now = pixel_group == last_pixel_group;

  // Start a pass once its tile, bank and parameters are in and the last drain
  // has read the file. Start a drain only after the previous one has sent its
  // last result, because the drain unit holds one group at a time.
  wire pass_go  = (state == PASS_WAIT) & tile_ready & bank_ready & params_complete & ~drain_reading;
  wire drain_go = (state == DRAIN_WAIT) & accumulate_idle & ~drain_active;

  assign status_busy        = layer_running;
  assign core_start_allowed = ~reset & ~file_clearing & ~layer_running;
  assign bank_claim         = pass_go & first_of_pixel_group;
  assign bank_release       = drain_read_done & drain_active & drain_last_of_pixel_group;
  assign params_release     = drain_finished & drain_last_of_layer;

  // Walk pixel groups, output groups and slices
  always @(posedge clk) begin
    if (reset) begin
      state                <= IDLE;
      layer_running        <= 1'b0;
      status_done          <= 1'b0;
      out_channels         <= 9'd0;
      last_pixel_group     <= 16'd0;
      layer_channels       <= 9'd0;
      pixel_group          <= 16'd0;
      group_base           <= 9'd0;
      remaining            <= 9'd0;
      column_base          <= 9'd0;
      first_of_layer       <= 1'b0;
      first_of_pixel_group <= 1'b0;
      pass_start           <= 1'b0;
      drain_start          <= 1'b0;
      error_pixel_length   <= 1'b0;
      error_param_length   <= 1'b0;
    end else begin
      pass_start         <= 1'b0;
      drain_start        <= 1'b0;
      error_pixel_length <= 1'b0;
      error_param_length <= 1'b0;

      case (state)
        IDLE: begin
          if (layer_start) begin
            state                <= PASS_WAIT;
            layer_running        <= 1'b1;
            status_done          <= 1'b0;
            layer_channels       <= {1'b0, layer_in_channels_minus1} + 9'd1;
            out_channels         <= {1'b0, layer_out_channels_minus1} + 9'd1;
            remaining            <= {1'b0, layer_out_channels_minus1} + 9'd1;
            last_pixel_group     <= layer_pixel_groups_minus1;
            pixel_group          <= 16'd0;
            group_base           <= 9'd0;
            column_base          <= 9'd0;
            first_of_layer       <= 1'b1;
            first_of_pixel_group <= 1'b1;
          end
        end

        PASS_WAIT: begin
          if (pass_go) begin
            state                <= SLICE_WAIT;
            pass_start           <= 1'b1;
            first_of_layer       <= 1'b0;
            first_of_pixel_group <= 1'b0;
            error_param_length   <= first_of_layer & (param_overflow | (param_words != out_channels));
            error_pixel_length   <= first_of_pixel_group & (bank_overflow | (bank_words != layer_channels));
          end
        end

        SLICE_WAIT: begin
          if (slice_done) begin
            column_base <= slice_columns;
            if (slice_columns >= layer_channels)
              state <= DRAIN_WAIT;
            else
              state <= PASS_WAIT;
          end
        end

        default: begin
          if (drain_go) begin
            drain_start <= 1'b1;
            column_base <= 9'd0;
            if (!last_group) begin
              state      <= PASS_WAIT;
              group_base <= group_base + GROUP_WIDTH;
              remaining  <= remaining - GROUP_WIDTH;
            end else if (!last_pixel_group_now) begin
              state                <= PASS_WAIT;
              pixel_group          <= pixel_group + 16'd1;
              group_base           <= 9'd0;
              remaining            <= out_channels;
              first_of_pixel_group <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
      endcase

      if (params_release) begin
        layer_running <= 1'b0;
        status_done   <= 1'b1;
      end
    end
  end

  // Hold the pass and drain fields with their start pulses
  always @(posedge clk) begin
    if (pass_go) begin
      pass_words    <= tile_words;
      pass_col_base <= column_base;
      pass_width    <= group_width;
    end
    if (drain_go) begin
      drain_width <= group_width;
      drain_base  <= group_base[7:0];
    end
  end

  // Follow each drain until its last result has left
  always @(posedge clk) begin
    if (reset) begin
      drain_active              <= 1'b0;
      drain_read_seen           <= 1'b0;
      drain_last_of_pixel_group <= 1'b0;
      drain_last_of_layer       <= 1'b0;
      pass_count                <= 16'd0;
    end else begin
      if (drain_go) begin
        drain_active              <= 1'b1;
        drain_read_seen           <= 1'b0;
        drain_last_of_pixel_group <= last_group;
        drain_last_of_layer       <= last_group & last_pixel_group_now;
      end

      if (drain_active && drain_read_done)
        drain_read_seen <= 1'b1;

      if (drain_finished) begin
        drain_active <= 1'b0;
        pass_count   <= pass_count + 16'd1;
      end
    end
  end

  // Report ready from a register, since it crosses to the ring
  always @(posedge clk) begin
    if (reset)
      status_ready <= 1'b0;
    else
      status_ready <= ~file_clearing;
  end

`ifndef SYNTHESIS
  // Hold the checks until reset has been clocked in, because the registers start random
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset)
      reset_seen <= 1'b1;
  end

  // Check the pass ordering
  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(slice_done && state != SLICE_WAIT)) else $error("slice_done outside a pass");
      assert (!(drain_read_done && !drain_active)) else $error("drain_read_done without a drain");
    end
  end
`endif

endmodule
