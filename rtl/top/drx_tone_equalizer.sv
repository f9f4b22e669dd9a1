// Tone equalizer
module drx_tone_equalizer (
  input  logic        clk_tone,
  input  logic [31:0] x,
  input  logic [31:0] h,
  output logic [31:0] y
);

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  logic signed [31:0] rr;
  logic signed [31:0] ii;
  logic signed [31:0] ri;
  logic signed [31:0] ir;
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;

  assign x_re = x[15:0];
  assign x_im = x[31:16];
  assign h_re = h[15:0];
  assign h_im = h[31:16];

  // Multiply by the tap
  always_ff @(posedge clk_tone) begin
    rr <= x_re * h_re;
    ii <= x_im * h_im;
    ri <= x_re * h_im;
    ir <= x_im * h_re;
  end

  // Round the Q3.13 products
  assign sum_re = 33'(rr) - 33'(ii) + 33'sd4096;
  assign sum_im = 33'(ri) + 33'(ir) + 33'sd4096;

  always_ff @(posedge clk_tone) begin
    y[15:0]  <= drx_tone_pkg::sat16(36'(sum_re >>> 13));
    y[31:16] <= drx_tone_pkg::sat16(36'(sum_im >>> 13));
  end

endmodule
