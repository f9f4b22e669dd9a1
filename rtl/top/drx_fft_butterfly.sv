// Radix-4 butterfly and shared multipliers
module drx_fft_butterfly (
  input  logic             clk,
  input  logic [1:0]       shift,

  input  logic [3:0][31:0] bank_data,
  input  logic [1:0]       first_bank,

  input  logic             load,
  input  logic [3:0][31:0] load_data,
  input  logic             load_leg,

  input  logic             group_next,
  input  logic             group_load,
  input  logic [31:0]      twiddle_w,
  input  logic [31:0]      rotation_w,

  input  logic             mul0_req,
  input  logic [31:0]      mul0_x,
  input  logic [31:0]      mul0_w,
  input  logic             mul0_conj,
  input  logic             mul1_req,
  input  logic [31:0]      mul1_x,
  input  logic [31:0]      mul1_w,
  input  logic             mul1_conj,
  input  logic             mul1_full,
  input  logic             mul2_req,
  input  logic [33:0]      mul2_x,
  input  logic [31:0]      mul2_w,
  input  logic             mul2_conj,

  output logic [3:0][31:0] result,
  output logic [67:0]      mul1_sum,
  output logic [67:0]      mul2_sum
);

  import drx_fft_pkg::*;

  logic signed [15:0] leg_re [4];
  logic signed [15:0] leg_im [4];
  logic signed [17:0] round;
  logic signed [17:0] even_sum_re;
  logic signed [17:0] even_sum_im;
  logic signed [17:0] even_diff_re;
  logic signed [17:0] even_diff_im;
  logic signed [16:0] odd_sum_re;
  logic signed [16:0] odd_sum_im;
  logic signed [16:0] odd_diff_re;
  logic signed [16:0] odd_diff_im;
  logic signed [18:0] y_re [4];
  logic signed [18:0] y_im [4];
  logic [3:0][31:0]   y;
  logic [2:0][31:0]   operand;
  logic [33:0]        operand_wide;
  logic [3:1]         conj;
  logic [3:2]         full;
  logic [3:1][31:0]   coef;
  logic [31:0]        third;
  logic [3:1][31:0]   product;
  logic [1:0][31:0]   passed;
  // Leg 1 lends only its rounded product.
  // verilator lint_off UNUSEDSIGNAL
  logic [67:0]        unused_sum;
  // verilator lint_on UNUSEDSIGNAL

  // route banks to legs
  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      leg_re[leg] = bank_data[2'(first_bank + 2'(leg))][15:0];
      leg_im[leg] = bank_data[2'(first_bank + 2'(leg))][31:16];
    end
  end

  // add and subtract leg pairs
  // The rounding constant of rs() enters here, on the even pair only, so that
  // the next level needs no third operand.
  assign round = {15'd0, round_bit(shift)};

  always_ff @(posedge clk) begin
    even_sum_re <= 18'(leg_re[0]) + 18'(leg_re[2]) + round;
    even_sum_im <= 18'(leg_im[0]) + 18'(leg_im[2]) + round;
    even_diff_re <= 18'(leg_re[0]) - 18'(leg_re[2]) + round;
    even_diff_im <= 18'(leg_im[0]) - 18'(leg_im[2]) + round;
    odd_sum_re <= 17'(leg_re[1]) + 17'(leg_re[3]);
    odd_sum_im <= 17'(leg_im[1]) + 17'(leg_im[3]);
    odd_diff_re <= 17'(leg_re[1]) - 17'(leg_re[3]);
    odd_diff_im <= 17'(leg_im[1]) - 17'(leg_im[3]);
  end

  // combine into y0 to y3
  always_comb begin
    y_re[0] = 19'(even_sum_re) + 19'(odd_sum_re);
    y_im[0] = 19'(even_sum_im) + 19'(odd_sum_im);
    y_re[2] = 19'(even_sum_re) - 19'(odd_sum_re);
    y_im[2] = 19'(even_sum_im) - 19'(odd_sum_im);
    y_re[1] = 19'(even_diff_re) + 19'(odd_diff_im);
    y_im[1] = 19'(even_diff_im) - 19'(odd_diff_re);
    y_re[3] = 19'(even_diff_re) - 19'(odd_diff_im);
    y_im[3] = 19'(even_diff_im) + 19'(odd_diff_re);
  end

  // scale and clamp
  always_comb begin
    for (int leg = 0; leg < 4; leg++) begin
      y[leg][15:0] = saturate(20'(y_re[leg] >>> shift));
      y[leg][31:16] = saturate(20'(y_im[leg] >>> shift));
    end
  end

  // select multiplier operands
  // Leg 3 is a bit wider for the tone stage's 17-bit error.
  always_ff @(posedge clk) begin
    if (load) begin
      operand      <= load_data[2:0];
      operand_wide <= {load_data[3][31], load_data[3][31:16], load_data[3][15], load_data[3][15:0]};
    end else begin
      operand[0]   <= y[0];
      operand[1]   <= mul0_req ? mul0_x : y[1];
      operand[2]   <= mul1_req ? mul1_x : y[2];
      operand_wide <= mul2_req ? mul2_x : {y[3][31], y[3][31:16], y[3][15], y[3][15:0]};
    end
    conj <= {mul2_req & mul2_conj, mul1_req & mul1_conj, mul0_req & mul0_conj};
    full <= {mul2_req, mul1_req & mul1_full};
  end

  // hold the twiddle triple
  // The third twiddle is read a cycle ahead of the other two and waits in its
  // own register.
  always_ff @(posedge clk) begin
    if (group_next) begin
      third <= twiddle_w;
    end
    if (load) begin
      coef[2] <= twiddle_w;
      coef[3] <= rotation_w;
    end else if (group_load) begin
      coef[1] <= twiddle_w;
      coef[2] <= rotation_w;
      coef[3] <= third;
    end else begin
      if (mul0_req) begin
        coef[1] <= mul0_w;
      end
      if (mul1_req) begin
        coef[2] <= mul1_w;
      end
      if (mul2_req) begin
        coef[3] <= mul2_w;
      end
    end
  end

  // multiply legs 1 to 3
  drx_fft_cmul u_cmul_1 (
    .clk  (clk),
    .x    (operand[1]),
    .w    (coef[1]),
    .conj (conj[1]),
    .full (1'b0),
    .p    (product[1]),
    .sum  (unused_sum)
  );

  drx_fft_cmul #(.FULL_BIAS(4096)) u_cmul_2 (
    .clk  (clk),
    .x    (operand[2]),
    .w    (coef[2]),
    .conj (conj[2]),
    .full (full[2]),
    .p    (product[2]),
    .sum  (mul1_sum)
  );

  drx_fft_cmul #(.XW(17)) u_cmul_3 (
    .clk  (clk),
    .x    (operand_wide),
    .w    (coef[3]),
    .conj (conj[3]),
    .full (full[3]),
    .p    (product[3]),
    .sum  (mul2_sum)
  );

  // delay unmultiplied legs
  always_ff @(posedge clk) begin
    passed <= operand[1:0];
  end

  // select results
  // Leg 1 carries the second sum of a load word past its multiplier.
  always_ff @(posedge clk) begin
    result[0] <= passed[0];
    result[1] <= load_leg ? passed[1] : product[1];
    result[2] <= product[2];
    result[3] <= product[3];
  end

endmodule
