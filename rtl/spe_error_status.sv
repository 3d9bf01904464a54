// Sticky core errors
module spe_error_status (
  input  wire       clk,
  input  wire       reset,
  input  wire       errors_clear,
  input  wire [6:0] error_pulse,
  output reg  [6:0] core_errors
);

  // Keep each error until cleared, a new error wins over a clear
  always @(posedge clk) begin
    if (reset)
      core_errors <= 7'd0;
    else if (errors_clear)
      core_errors <= error_pulse;
    else
      core_errors <= core_errors | error_pulse;
  end

endmodule
