// Farrow interpolator
module drx_farrow (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pull,
  input  logic [1:0]         shift_count,
  input  logic signed [13:0] word0,
  input  logic signed [13:0] word1,
  input  logic [15:0]        mu,
  input  logic               keep_in,
  input  logic               keep_first_in,
  output logic               sample_valid,
  output logic signed [15:0] sample,
  output logic               keep_out,
  output logic               keep_first_out
);

  import drx_tables_pkg::FARROW_COEF;

  localparam logic signed [32:0] BRANCH_ROUND = 33'sd2048;

  logic signed [13:0] delay_line [8];

  logic               load_active;
  logic [2:0]         load_index;
  logic               operand_valid;
  logic [2:0]         operand_index;
  logic signed [13:0] operand;
  logic signed [15:0] coefficient [4];
  logic signed [15:0] last_coefficient;
  logic               product_valid;
  logic [2:0]         product_index;
  logic signed [29:0] product [4];
  logic signed [29:0] last_product;
  logic signed [32:0] branch_sum [4];
  logic               sums_done;

  logic signed [19:0] branch [3];
  logic signed [19:0] horner;
  logic signed [36:0] horner_product;
  logic signed [21:0] horner_sum;
  logic [2:0]         horner_phase;

  logic [15:0]        mu_load;
  logic [15:0]        mu_sum;
  logic [15:0]        mu_horner;
  logic [1:0]         tag_load;
  logic [1:0]         tag_sum;
  logic [1:0]         tag_horner;

  function automatic logic signed [19:0] saturate20(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'sd524287;
    end else if (value < -22'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [21:0] value);
    if (value > 22'sd32767) begin
      return 16'sd32767;
    end else if (value < -22'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // shift the pulled samples into the delay line
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        delay_line[k] <= '0;
      end
    end else if (pull && (shift_count == 2'd1)) begin
      for (int k = 0; k < 7; k++) begin
        delay_line[k] <= delay_line[k + 1];
      end
      delay_line[7] <= word0;
    end else if (pull && (shift_count == 2'd2)) begin
      for (int k = 0; k < 6; k++) begin
        delay_line[k] <= delay_line[k + 2];
      end
      delay_line[6] <= word0;
      delay_line[7] <= word1;
    end
  end

  // step through the seven taps of every branch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_active   <= 1'b0;
      load_index    <= '0;
      operand_valid <= 1'b0;
      operand_index <= '0;
      product_valid <= 1'b0;
      product_index <= '0;
      sums_done     <= 1'b0;
    end else begin
      if (pull) begin
        load_active <= 1'b1;
        load_index  <= '0;
      end else if (load_active) begin
        load_active <= load_index != 3'd6;
        load_index  <= load_index + 3'd1;
      end
      operand_valid <= load_active;
      operand_index <= load_index;
      product_valid <= operand_valid;
      product_index <= operand_index;
      sums_done     <= product_valid && (product_index == 3'd6);
    end
  end

  // load the multiplier inputs, with tap 7 of branch p on the fifth multiplier.
  // The multipliers are busy in all but about one cycle of 14, so the pipeline
  // registers run without enables.
  always_ff @(posedge clk) begin
    operand <= delay_line[load_index];
    for (int p = 0; p < 4; p++) begin
      coefficient[p] <= FARROW_COEF[p][load_index];
    end
    last_coefficient <= FARROW_COEF[load_index[1:0]][7];
  end

  // multiply
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      product[p] <= coefficient[p] * operand;
    end
    last_product <= last_coefficient * delay_line[7];
  end

  // accumulate the branch sums with the rounding constant, read out in the
  // cycle after the last product
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      branch_sum[p] <= ((product_index == 3'd0) ? BRANCH_ROUND : branch_sum[p])
                     + 33'(product[p])
                     + ((product_index == 3'(p)) ? 33'(last_product) : 33'sd0);
    end
  end

  // carry mu and the tags along with the sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mu_load    <= '0;
      mu_sum     <= '0;
      mu_horner  <= '0;
      tag_load   <= '0;
      tag_sum    <= '0;
      tag_horner <= '0;
    end else begin
      if (pull) begin
        mu_load  <= mu;
        tag_load <= {keep_first_in, keep_in};
      end
      if (product_valid && (product_index == 3'd0)) begin
        mu_sum  <= mu_load;
        tag_sum <= tag_load;
      end
      if (sums_done) begin
        mu_horner  <= mu_sum;
        tag_horner <= tag_sum;
      end
    end
  end

  // evaluate the cubic in mu by Horner's rule on one multiplier
  assign horner_sum = 22'(branch[(horner_phase == 3'd2) ? 2 : (horner_phase == 3'd4) ? 1 : 0])
                    + 22'(horner_product >>> 16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      horner_phase   <= '0;
      sample_valid   <= 1'b0;
      keep_out       <= 1'b0;
      keep_first_out <= 1'b0;
    end else begin
      sample_valid <= 1'b0;
      if (sums_done) begin
        horner_phase <= 3'd1;
      end else if (horner_phase == 3'd6) begin
        horner_phase   <= '0;
        sample_valid   <= 1'b1;
        keep_out       <= tag_horner[0];
        keep_first_out <= tag_horner[1];
      end else if (horner_phase != 3'd0) begin
        horner_phase <= horner_phase + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sums_done) begin
      for (int p = 0; p < 3; p++) begin
        branch[p] <= saturate20(22'(branch_sum[p] >>> 12));
      end
      horner <= saturate20(22'(branch_sum[3] >>> 12));
    end else if ((horner_phase == 3'd2) || (horner_phase == 3'd4)) begin
      horner <= saturate20(horner_sum);
    end
    if ((horner_phase == 3'd1) || (horner_phase == 3'd3) || (horner_phase == 3'd5)) begin
      horner_product <= horner * signed'({1'b0, mu_horner});
    end
    if (horner_phase == 3'd6) begin
      sample <= saturate16(horner_sum);
    end
  end

endmodule
