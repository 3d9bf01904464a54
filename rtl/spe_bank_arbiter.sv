// Bank arbiter
module spe_bank_arbiter (
  input  wire        clk,
  input  wire        reset,
  input  wire [15:0] request,
  output reg  [3:0]  grant,
  output reg  [3:0]  grant_port
);

  // Lane j is served before lane k when it comes first counting from the priority lane
  function ahead;
    input [1:0] lane_j;
    input [1:0] lane_k;
    input [1:0] first;
    begin
      ahead = (lane_j - first) < (lane_k - first);
    end
  endfunction

  reg [1:0] priority_lane      [0:3];
  reg [1:0] next_priority_lane [0:3];

  // Grant a lane when fewer than two lanes ahead of it want its bank
  reg [3:0] bank_request [0:3];
  reg [3:0] first_served [0:3];
  reg [3:0] second_served [0:3];

  always @(*) begin : grant_lanes
    integer bank;
    integer lane;
    integer other;
    reg [1:0] waiting;

    for (bank = 0; bank < 4; bank = bank + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        bank_request[bank][lane] = request[4*lane + bank];
      end
    end

    for (bank = 0; bank < 4; bank = bank + 1) begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        waiting = 2'd0;
        for (other = 0; other < 4; other = other + 1) begin
          if (other != lane && bank_request[bank][other] && ahead(other[1:0], lane[1:0], priority_lane[bank]))
            waiting = (waiting == 2'd0) ? 2'd1 : 2'd2;
        end
        first_served[bank][lane] = bank_request[bank][lane] && (waiting == 2'd0);
        second_served[bank][lane] = bank_request[bank][lane] && (waiting == 2'd1);
      end
    end

    for (lane = 0; lane < 4; lane = lane + 1) begin
      grant[lane] = 1'b0;
      grant_port[lane] = 1'b0;
      for (bank = 0; bank < 4; bank = bank + 1) begin
        grant[lane] = grant[lane] | first_served[bank][lane] | second_served[bank][lane];
        grant_port[lane] = grant_port[lane] | second_served[bank][lane];
      end
    end
  end

  // Give the first lane that lost the highest priority next cycle
  always @(*) begin : rotate
    integer bank;
    integer offset;
    reg [1:0] lane;
    reg       found;

    for (bank = 0; bank < 4; bank = bank + 1) begin
      next_priority_lane[bank] = priority_lane[bank];
      found = 1'b0;
      for (offset = 0; offset < 4; offset = offset + 1) begin
        lane = priority_lane[bank] + offset[1:0];
        if (!found && bank_request[bank][lane] && !first_served[bank][lane] && !second_served[bank][lane]) begin
          found = 1'b1;
          next_priority_lane[bank] = lane;
        end
      end
    end
  end

  always @(posedge clk) begin : hold_priority
    integer bank;

    for (bank = 0; bank < 4; bank = bank + 1) begin
      if (reset)
        priority_lane[bank] <= 2'd0;
      else
        priority_lane[bank] <= next_priority_lane[bank];
    end
  end

endmodule
