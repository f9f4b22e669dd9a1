// LMS tap update
module drx_tone_lms (
  input  logic        clk_tone,
  input  logic [31:0] x,
  input  logic [31:0] h,
  input  logic [67:0] product,
  input  logic        update,
  input  logic [4:0]  lms_shift,
  output logic [31:0] x_held,
  output logic [31:0] h_next,
  output logic        updated
);

  logic [31:0]        x_delay [4];
  logic [31:0]        h_delay [7];
  logic [2:0]         update_delay;
  logic signed [33:0] p_re;
  logic signed [33:0] p_im;
  logic [4:0]         fine_shift;
  logic signed [22:0] shifted_re;
  logic signed [22:0] shifted_im;
  logic signed [23:0] step_re;
  logic signed [23:0] step_im;
  logic signed [15:0] h_re;
  logic signed [15:0] h_im;

  // Hold the split tone until the error is known, and the tap until the step
  always_ff @(posedge clk_tone) begin
    x_delay[0]   <= x;
    h_delay[0]   <= h;
    update_delay <= {update_delay[1:0], update};
    for (int s = 1; s < 4; s++) begin
      x_delay[s] <= x_delay[s-1];
    end
    for (int s = 1; s < 7; s++) begin
      h_delay[s] <= h_delay[s-1];
    end
  end

  // The butterfly's third leg forms E * conj(X)
  assign x_held = x_delay[3];

  // Take the slot's shift, m below 12 counting as 12
  always_ff @(posedge clk_tone) begin
    fine_shift <= (lms_shift < 5'd12) ? 5'd0 : lms_shift - 5'd12;
  end

  // Shift the full product by m - 1
  assign p_re = product[33:0];
  assign p_im = product[67:34];

  always_ff @(posedge clk_tone) begin
    shifted_re <= 23'(p_re >>> 11) >>> fine_shift;
    shifted_im <= 23'(p_im >>> 11) >>> fine_shift;
  end

  // Add one and halve, which rounds the product as a shift by m
  assign step_re = (24'(shifted_re) + 24'sd1) >>> 1;
  assign step_im = (24'(shifted_im) + 24'sd1) >>> 1;
  assign h_re    = h_delay[6][15:0];
  assign h_im    = h_delay[6][31:16];

  always_ff @(posedge clk_tone) begin
    updated <= update_delay[2];
    if (update_delay[2]) begin
      h_next[15:0]  <= drx_tone_pkg::sat16(36'(h_re) - 36'(step_re));
      h_next[31:16] <= drx_tone_pkg::sat16(36'(h_im) - 36'(step_im));
    end else begin
      h_next <= h_delay[6];
    end
  end

endmodule
