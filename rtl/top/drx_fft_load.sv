// Symbol load with the radix-2 stage
module drx_fft_load (
  input  logic             clk,
  input  logic             gclk,
  input  logic             rst_n,

  input  logic             start,
  input  logic [1:0]       slot,
  input  logic [1:0]       shift,

  output logic             sb_rd,
  output logic [1:0]       sb_slot,
  output logic [8:0]       sb_addr,
  input  logic             sb_wait,
  input  logic             sb_rvalid,
  input  logic [127:0]     sb_rdata,

  output logic             fetch,
  output logic [11:0]      twiddle_angle,
  output logic [11:0]      rotation_angle,
  output logic             last,

  output logic             ready,
  output logic [3:0][31:0] ready_data
);

  import drx_fft_pkg::*;

  logic               requesting;
  logic [8:0]         request_word;
  logic [8:0]         response_word;
  logic               valid_1;
  logic [127:0]       data_1;
  logic signed [17:0] round;
  logic signed [17:0] sum [4];
  logic signed [17:0] diff [4];

  // request one word a cycle
  // The request is registered, so none follows the cycle in which sb_wait is
  // seen high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requesting <= 1'b0;
      request_word <= 9'd0;
      sb_rd <= 1'b0;
      sb_slot <= 2'd0;
      sb_addr <= 9'd0;
    end else begin
      sb_rd <= 1'b0;
      if (start) begin
        requesting <= 1'b1;
        request_word <= 9'd1;
        sb_rd <= 1'b1;
        sb_addr <= 9'd0;
        sb_slot <= slot;
      end else if (requesting & ~sb_wait) begin
        sb_rd <= 1'b1;
        sb_addr <= request_word;
        request_word <= request_word + 9'd1;
        if (request_word == 9'd511) begin
          requesting <= 1'b0;
        end
      end
    end
  end

  // count answers, fetch W(4w), W(4w+2)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_word <= 9'd0;
    end else if (start) begin
      response_word <= 9'd0;
    end else if (sb_rvalid) begin
      response_word <= response_word + 9'd1;
    end
  end

  assign fetch = sb_rvalid;
  assign twiddle_angle = {1'b0, response_word, 2'b00};
  assign rotation_angle = {1'b0, response_word, 2'b10};
  assign last = sb_rvalid & (response_word == 9'd511);

  // delay the answer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      ready <= 1'b0;
    end else begin
      valid_1 <= sb_rvalid;
      ready <= valid_1;
    end
  end

  always_ff @(posedge gclk) begin
    data_1 <= sb_rdata;
  end

  // add and subtract the halves
  assign round = {15'd0, round_bit(shift)};

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      sum[part] = 18'(signed'(data_1[16*part +: 16])) + 18'(signed'(data_1[64 + 16*part +: 16])) + round;
      diff[part] = 18'(signed'(data_1[16*part +: 16])) - 18'(signed'(data_1[64 + 16*part +: 16])) + round;
    end
  end

  // scale and clamp
  // Legs leave in bank order, points 2w, 2w+1, 2w+1024 and 2w+1025.
  always_ff @(posedge gclk) begin
    ready_data[0] <= {saturate(20'(sum[1] >>> shift)), saturate(20'(sum[0] >>> shift))};
    ready_data[1] <= {saturate(20'(sum[3] >>> shift)), saturate(20'(sum[2] >>> shift))};
    ready_data[2] <= {saturate(20'(diff[1] >>> shift)), saturate(20'(diff[0] >>> shift))};
    ready_data[3] <= {saturate(20'(diff[3] >>> shift)), saturate(20'(diff[2] >>> shift))};
  end

endmodule
