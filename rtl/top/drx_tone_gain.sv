// Tone gain
module drx_tone_gain (
  input  logic        clk_tone,
  input  logic [31:0] y,
  input  logic [11:0] gain,
  output logic [31:0] u
);

  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [12:0] g;
  logic signed [28:0] scaled_re;
  logic signed [28:0] scaled_im;
  logic signed [28:0] round_re;
  logic signed [28:0] round_im;

  assign y_re = y[15:0];
  assign y_im = y[31:16];
  assign g    = {1'b0, gain};

  // Multiply by the Q2.10 gain
  always_ff @(posedge clk_tone) begin
    scaled_re <= y_re * g;
    scaled_im <= y_im * g;
  end

  // Round to the decision scale
  assign round_re = scaled_re + 29'sd512;
  assign round_im = scaled_im + 29'sd512;

  always_ff @(posedge clk_tone) begin
    u[15:0]  <= drx_tone_pkg::sat16(36'(round_re >>> 10));
    u[31:16] <= drx_tone_pkg::sat16(36'(round_im >>> 10));
  end

endmodule
