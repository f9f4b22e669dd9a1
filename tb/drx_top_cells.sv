// Clock-gate cell for simulation

// The kit's model clocks only through the delayed signals of its timing checks, which a
// simulator without timing checks leaves undriven, so the benches take this one instead.
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable;

  // open the latch while the clock is low
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
