// Real-symbol split
module drx_tone_split (
  input  logic        clk_tone,
  input  logic [31:0] z_k_data,
  input  logic [31:0] z_m_data,
  input  logic [31:0] tw_data,
  output logic [31:0] mul0_x,
  output logic [31:0] mul0_w,
  input  logic [31:0] mul0_p,
  output logic [31:0] x_sum,
  output logic [31:0] x
);

  logic signed [15:0] zk_re;
  logic signed [15:0] zk_im;
  logic signed [15:0] zm_re;
  logic signed [15:0] zm_im;
  logic signed [17:0] even_re;
  logic signed [17:0] even_im;
  logic signed [17:0] odd_re;
  logic signed [17:0] odd_im;
  logic [31:0]        even_delay [4];
  logic signed [15:0] fe_re;
  logic signed [15:0] fe_im;
  logic signed [15:0] t_re;
  logic signed [15:0] t_im;
  logic signed [16:0] x_re;
  logic signed [16:0] x_im;

  // Form the even and odd parts, the mirror tone conjugated
  assign zk_re = z_k_data[15:0];
  assign zk_im = z_k_data[31:16];
  assign zm_re = z_m_data[15:0];
  assign zm_im = z_m_data[31:16];

  assign even_re = 18'(zk_re) + 18'(zm_re) + 18'sd1;
  assign even_im = 18'(zk_im) - 18'(zm_im) + 18'sd1;
  assign odd_re  = 18'(zk_re) - 18'(zm_re) + 18'sd1;
  assign odd_im  = 18'(zk_im) + 18'(zm_im) + 18'sd1;

  // Send the odd part to the butterfly multiplier and hold the even part
  always_ff @(posedge clk_tone) begin
    mul0_x        <= {drx_tone_pkg::sat16(36'(odd_im >>> 1)), drx_tone_pkg::sat16(36'(odd_re >>> 1))};
    mul0_w        <= tw_data;
    even_delay[0] <= {drx_tone_pkg::sat16(36'(even_im >>> 1)), drx_tone_pkg::sat16(36'(even_re >>> 1))};
    for (int s = 1; s < 4; s++) begin
      even_delay[s] <= even_delay[s-1];
    end
  end

  // Add the twiddled odd part turned by -j
  assign fe_re = even_delay[3][15:0];
  assign fe_im = even_delay[3][31:16];
  assign t_re  = mul0_p[15:0];
  assign t_im  = mul0_p[31:16];
  assign x_re  = 17'(fe_re) + 17'(t_im);
  assign x_im  = 17'(fe_im) - 17'(t_re);

  assign x_sum = {drx_tone_pkg::sat16(36'(x_im)), drx_tone_pkg::sat16(36'(x_re))};

  always_ff @(posedge clk_tone) begin
    x <= x_sum;
  end

endmodule
