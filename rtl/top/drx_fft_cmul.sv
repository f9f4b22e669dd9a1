// Complex multiplier, Q1.15 coefficient
module drx_fft_cmul #(
  parameter int XW        = 16,
  parameter int FULL_BIAS = 0
) (
  input  logic            clk,
  input  logic [2*XW-1:0] x,
  input  logic [31:0]     w,
  input  logic            conj,
  input  logic            full,
  output logic [31:0]     p,
  output logic [67:0]     sum
);

  import drx_fft_pkg::*;

  logic signed [XW-1:0]   x_re;
  logic signed [XW-1:0]   x_im;
  logic signed [15:0]     w_re;
  logic signed [15:0]     w_im;
  logic signed [XW+15:0]  product_rr;
  logic signed [XW+15:0]  product_ii;
  logic signed [XW+15:0]  product_ri;
  logic signed [XW+15:0]  product_ir;
  logic signed [XW+15:0]  bias;
  logic                   conj_q;
  logic signed [33:0]     sum_re;
  logic signed [33:0]     sum_im;

  assign x_re = x[XW-1:0];
  assign x_im = x[2*XW-1:XW];
  assign w_re = w[15:0];
  assign w_im = w[31:16];

  // multiply
  // The rounding constant joins the two products that are always added, so
  // the conjugate only flips the other two. A full product takes its user's
  // constant instead, which keeps a second carry chain off the user's path.
  assign bias = full ? (XW+16)'(FULL_BIAS) : (XW+16)'(16384);

  always_ff @(posedge clk) begin
    product_rr <= x_re * w_re + bias;
    product_ii <= x_im * w_im;
    product_ri <= x_re * w_im;
    product_ir <= x_im * w_re + bias;
    conj_q     <= conj;
  end

  // combine with the sign the conjugate asks for
  assign sum_re = conj_q ? 34'(product_rr) + 34'(product_ii) : 34'(product_rr) - 34'(product_ii);
  assign sum_im = conj_q ? 34'(product_ir) - 34'(product_ri) : 34'(product_ir) + 34'(product_ri);
  assign sum    = {sum_im, sum_re};

  // clamp the rounded part
  assign p[15:0]  = saturate(20'(sum_re >>> 15));
  assign p[31:16] = saturate(20'(sum_im >>> 15));

endmodule
