// Pass-through register stage
module drx_passthrough_stage (
  input  logic         core_clk,
  input  logic [143:0] d,
  output logic [143:0] q
);

  // Leave the stage without reset, so a core reset does not disturb the bus.
  always_ff @(posedge core_clk) begin
    q <= d;
  end

endmodule
