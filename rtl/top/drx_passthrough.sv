// Precoder pass-through
module drx_passthrough (
  input  logic         core_clk,
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

  logic [143:0] west;

  // place the first stage by the west pins and the second by the east pins
  drx_passthrough_stage u_west (
    .core_clk (core_clk),
    .d        (pt_in),
    .q        (west)
  );

  drx_passthrough_stage u_east (
    .core_clk (core_clk),
    .d        (west),
    .q        (pt_out)
  );

endmodule
