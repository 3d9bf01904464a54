// Register ring node
module spe_ring_node (
  input  wire        ring_clk,
  input  wire        reset,
  input  wire [15:0] ring_in_data,
  input  wire        ring_in_valid,
  output reg  [15:0] ring_out_data,
  output reg         ring_out_valid,
  output wire        access_valid,
  output wire        access_write,
  output wire [7:0]  access_address,
  output wire [15:0] access_write_data,
  input  wire [15:0] access_read_data,
  output wire        frame_error
);

  localparam POSITION_IDLE   = 2'd0;
  localparam POSITION_HEADER = 2'd1;
  localparam POSITION_DATA   = 2'd2;
  localparam POSITION_EXTRA  = 2'd3;

  // Pin registers
  reg [15:0] beat_data;
  reg        beat_valid;

  always @(posedge ring_clk) begin
    beat_data <= ring_in_data;
    beat_valid <= ring_in_valid;
  end

  // Link and frame state
  reg       link_ready;
  reg [1:0] position;
  reg       frame_target;
  reg       frame_write;
  reg [7:0] frame_address;

  wire beat_live = beat_valid & link_ready;
  wire header_beat = beat_live & (position == POSITION_IDLE);
  wire data_beat = beat_live & (position == POSITION_HEADER);

  // Header fields
  wire [3:0] header_hop = beat_data[15:12];
  wire       header_write = beat_data[11];
  wire       header_served = beat_data[10];
  wire [7:0] header_address = beat_data[7:0];
  wire       header_target = ~header_served & (header_hop == 4'd0);

  // Modify the beat on its way through
  reg [15:0] forward_data;

  always @(*) begin
    forward_data = beat_data;
    if (header_beat & ~header_served) begin
      if (header_hop == 4'd0)
        forward_data[10] = 1'b1;
      else
        forward_data[15:12] = header_hop - 4'd1;
    end
    if (data_beat & frame_target & ~frame_write)
      forward_data = access_read_data;
  end

  // Track the position in a run of valid beats. After reset the link stays
  // closed until a low valid has been seen, so a frame cut by the reset is
  // dropped whole instead of having its data beat taken as a header.
  always @(posedge ring_clk) begin
    if (reset) begin
      link_ready <= 1'b0;
      position <= POSITION_IDLE;
      ring_out_valid <= 1'b0;
    end else begin
      if (!beat_valid)
        link_ready <= 1'b1;
      if (!beat_valid)
        position <= POSITION_IDLE;
      else if (link_ready && position != POSITION_EXTRA)
        position <= position + 2'd1;
      ring_out_valid <= beat_live;
    end
  end

  // Keep the header of the frame in flight
  always @(posedge ring_clk) begin
    if (header_beat) begin
      frame_target <= header_target;
      frame_write <= header_write;
      frame_address <= header_address;
    end
  end

  // Output register
  always @(posedge ring_clk) begin
    ring_out_data <= forward_data;
  end

  // Register access on the data beat of a frame for this node
  assign access_valid = data_beat & frame_target;
  assign access_write = frame_write;
  assign access_address = frame_address;
  assign access_write_data = beat_data;

  // A third beat in one run
  assign frame_error = beat_live & (position == POSITION_DATA);

endmodule
