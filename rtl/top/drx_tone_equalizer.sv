// Tone equalizer
module drx_tone_equalizer (
  input  logic        clk_tone,
  input  logic [67:0] product,
  output logic [31:0] y
);

  logic signed [33:0] product_re;
  logic signed [33:0] product_im;

  // Shift the Q3.13 product from the butterfly's second leg, which already
  // holds the rounding constant 2^12
  assign product_re = product[33:0];
  assign product_im = product[67:34];

  always_ff @(posedge clk_tone) begin
    y[15:0]  <= drx_tone_pkg::sat16(36'(product_re >>> 13));
    y[31:16] <= drx_tone_pkg::sat16(36'(product_im >>> 13));
  end

endmodule
