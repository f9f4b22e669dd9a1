// Complex multiplier, Q1.15 coefficient
module drx_fft_cmul (
  input  logic        clk,
  input  logic [31:0] x,
  input  logic [31:0] w,
  output logic [31:0] p
);

  import drx_fft_pkg::*;

  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [31:0] product_rr;
  logic signed [31:0] product_ii;
  logic signed [31:0] product_ri;
  logic signed [31:0] product_ir;
  // The low sum bits only carry into the rounded part.
  // verilator lint_off UNUSEDSIGNAL
  logic signed [32:0] sum_re;
  logic signed [32:0] sum_im;
  // verilator lint_on UNUSEDSIGNAL

  assign x_re = x[15:0];
  assign x_im = x[31:16];
  assign w_re = w[15:0];
  assign w_im = w[31:16];

  // multiply
  // The rounding constant joins the product tree, so the next stage adds two
  // operands only.
  always_ff @(posedge clk) begin
    product_rr <= x_re * w_re + 32'sd16384;
    product_ii <= x_im * w_im;
    product_ri <= x_re * w_im + 32'sd16384;
    product_ir <= x_im * w_re;
  end

  // combine and clamp
  assign sum_re = product_rr - product_ii;
  assign sum_im = product_ri + product_ir;
  assign p[15:0] = saturate({{2{sum_re[32]}}, sum_re[32:15]});
  assign p[31:16] = saturate({{2{sum_im[32]}}, sum_im[32:15]});

endmodule
