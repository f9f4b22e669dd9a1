// QAM slicer
module drx_tone_slicer (
  input  logic        clk_tone,
  input  logic [31:0] u,
  input  logic [3:0]  bits,
  output logic [33:0] error_next,
  output logic [27:0] error_sent
);

  logic [3:0]         bits_i;
  logic [3:0]         bits_q;
  logic signed [16:0] decision_re;
  logic signed [16:0] decision_im;
  logic signed [16:0] error_re;
  logic signed [16:0] error_im;
  logic [33:0]        error;

  // Decide one axis of n bits, outer levels held at the constellation edge
  function automatic logic signed [16:0] decide(input logic [15:0] value, input logic [3:0] n);
    logic [15:0] keep;
    logic [15:0] half_step;
    logic [15:0] edge_level;
    keep       = 16'hFFFF << (5'd15 - {1'b0, n});
    half_step  = 16'h4000 >> n;
    edge_level = 16'h4000 - half_step;
    if (n == 4'd0) begin
      return 17'sd0;
    end else if (value[15:14] == 2'b01) begin
      return $signed({1'b0, edge_level});
    end else if (value[15:14] == 2'b10) begin
      return -$signed({1'b0, edge_level});
    end
    return $signed({value[15], (value & keep) | half_step});
  endfunction

  // Split the bits between the axes, the odd bit on I
  assign bits_i = 4'((5'(bits) + 5'd1) >> 1);
  assign bits_q = bits >> 1;

  assign decision_re = decide(u[15:0], bits_i);
  assign decision_im = decide(u[31:16], bits_q);
  assign error_re    = $signed({u[15], u[15:0]}) - decision_re;
  assign error_im    = $signed({u[31], u[31:16]}) - decision_im;

  assign error_next = {error_im, error_re};

  always_ff @(posedge clk_tone) begin
    error <= error_next;
  end

  // Halve the error for the vectoring engine
  assign error_sent = {drx_tone_pkg::sat14(16'($signed(error[16:0]) >>> 1)),
                       drx_tone_pkg::sat14(16'($signed(error[33:17]) >>> 1))};

endmodule
