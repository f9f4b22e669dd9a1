// Time-domain equalizer
module drx_teq #(
  parameter int TEQ_TAPS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [TEQ_TAPS-1:0][15:0]    taps,
  input  logic                         sample_valid,
  input  logic signed [15:0]           sample,
  input  logic                         keep_in,
  input  logic                         keep_first_in,
  output logic                         out_valid,
  output logic signed [15:0]           out,
  output logic                         keep_out,
  output logic                         keep_first_out
);

  localparam int MACS  = (TEQ_TAPS + 6) / 7;
  localparam int SLOTS = 7 * MACS;

  localparam logic signed [36:0] OUT_ROUND = 37'sd8192;

  logic signed [15:0] history [TEQ_TAPS];
  logic signed [15:0] tap_slot [SLOTS + 1];
  logic signed [15:0] history_slot [SLOTS + 1];

  logic               load_active;
  logic [2:0]         load_index;
  logic               operand_valid;
  logic [2:0]         operand_index;
  logic signed [15:0] coefficient [MACS];
  logic signed [15:0] operand [MACS];
  logic               product_valid;
  logic [2:0]         product_index;
  logic signed [31:0] product [MACS];
  logic signed [34:0] partial [MACS];
  logic               sums_done;

  logic signed [34:0] held [MACS - 1];
  logic signed [36:0] total;
  logic [2:0]         reduce_index;
  logic               reduce_active;
  logic               reduce_last;
  logic               total_done;

  logic [1:0]         tag_load;
  logic [1:0]         tag_sum;
  logic [1:0]         tag_total;

  function automatic logic signed [15:0] saturate16(input logic signed [22:0] value);
    if (value > 23'sd32767) begin
      return 16'sd32767;
    end else if (value < -23'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // pad taps and history to whole multiplier rounds
  for (genvar i = 0; i <= SLOTS; i++) begin : g_slot
    if (i < TEQ_TAPS) begin : g_used
      assign tap_slot[i]     = signed'(taps[i]);
      assign history_slot[i] = history[i];
    end else begin : g_unused
      assign tap_slot[i]     = '0;
      assign history_slot[i] = '0;
    end
  end

  // shift the new sample into the history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < TEQ_TAPS; i++) begin
        history[i] <= '0;
      end
    end else if (sample_valid) begin
      history[0] <= sample;
      for (int i = 1; i < TEQ_TAPS; i++) begin
        history[i] <= history[i - 1];
      end
    end
  end

  // step every multiplier through its seven taps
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
      if (sample_valid) begin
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

  // load multiplier j with tap 7j + index. The multipliers are busy in all but
  // about one cycle of 14, so the pipeline registers run without enables.
  always_ff @(posedge clk) begin
    for (int j = 0; j < MACS; j++) begin
      coefficient[j] <= tap_slot[7 * j + int'(load_index)];
      operand[j]     <= history_slot[7 * j + int'(load_index)];
    end
  end

  // multiply
  always_ff @(posedge clk) begin
    for (int j = 0; j < MACS; j++) begin
      product[j] <= coefficient[j] * operand[j];
    end
  end

  // accumulate each multiplier's products, read out in the cycle after the last
  always_ff @(posedge clk) begin
    for (int j = 0; j < MACS; j++) begin
      partial[j] <= ((product_index == 3'd0) ? 35'sd0 : partial[j]) + 35'(product[j]);
    end
  end

  // add the partial sums one a cycle, starting with the first and the rounding,
  // shifting the others past one adder
  assign reduce_last = reduce_index == 3'(MACS - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reduce_active <= 1'b0;
      reduce_index  <= '0;
    end else if (sums_done) begin
      reduce_active <= 1'b1;
      reduce_index  <= 3'd1;
    end else if (reduce_active) begin
      reduce_active <= !reduce_last;
      reduce_index  <= reduce_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (sums_done) begin
      total <= OUT_ROUND + 37'(partial[0]);
      for (int j = 1; j < MACS; j++) begin
        held[j - 1] <= partial[j];
      end
    end else if (reduce_active) begin
      total <= total + 37'(held[0]);
      for (int j = 1; j < MACS - 1; j++) begin
        held[j - 1] <= held[j];
      end
    end
  end

  // carry the tags along with the sums
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_load  <= '0;
      tag_sum   <= '0;
      tag_total <= '0;
    end else begin
      if (sample_valid) begin
        tag_load <= {keep_first_in, keep_in};
      end
      if (product_valid && (product_index == 3'd0)) begin
        tag_sum <= tag_load;
      end
      if (sums_done) begin
        tag_total <= tag_sum;
      end
    end
  end

  // round, scale and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_done     <= 1'b0;
      out_valid      <= 1'b0;
      out            <= '0;
      keep_out       <= 1'b0;
      keep_first_out <= 1'b0;
    end else begin
      total_done <= reduce_active && reduce_last;
      out_valid  <= total_done;
      if (total_done) begin
        out            <= saturate16(23'(total >>> 14));
        keep_out       <= tag_total[0];
        keep_first_out <= tag_total[1];
      end
    end
  end

endmodule
