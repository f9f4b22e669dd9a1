// Timing accumulator
module drx_timing_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               slot_valid,
  input  logic               slot_restart,
  input  logic               window_first,
  input  logic               keep_in,
  input  logic               keep_first_in,
  input  logic               held,
  input  logic               loop_ready,
  input  logic signed [23:0] loop_fraction,
  input  logic signed [15:0] loop_frequency,
  input  logic               freq_write,
  input  logic signed [15:0] freq_value,
  input  logic               preset_write,
  input  logic signed [15:0] preset_value,
  output logic               pull,
  output logic               pull_restart,
  output logic [1:0]         advance,
  output logic [15:0]        mu,
  output logic               keep_out,
  output logic               keep_first_out,
  output logic signed [15:0] frequency,
  output logic               sample_slip,
  output logic               loop_applied
);

  localparam logic signed [15:0] FREQ_LIMIT = 16'sd4300;
  localparam logic [25:0] ONE_SAMPLE = 26'd16777216;

  logic               apply;
  logic signed [15:0] applied_frequency;
  logic               written;
  logic signed [15:0] step;
  logic signed [23:0] fraction;
  logic [25:0]        sum;
  logic [23:0]        pfrac;
  logic [23:0]        pfrac_start;
  logic signed [15:0] freq_clamped;

  // add one sample, F and the loop fraction at each tick, whose sum is never
  // negative or above three samples, so 26 bits hold it
  assign apply    = slot_valid && window_first && loop_ready;
  assign step     = apply ? loop_frequency : (slot_valid && slot_restart) ? frequency : applied_frequency;
  assign fraction = apply ? loop_fraction : 24'sd0;
  assign pfrac_start = slot_restart ? 24'd0 : pfrac;
  assign sum         = {2'b00, pfrac_start} + ONE_SAMPLE + 26'(step) + 26'(fraction);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pfrac          <= '0;
      pull           <= 1'b0;
      pull_restart   <= 1'b0;
      advance        <= 2'd0;
      mu             <= '0;
      keep_out       <= 1'b0;
      keep_first_out <= 1'b0;
      sample_slip    <= 1'b0;
      loop_applied   <= 1'b0;
    end else begin
      pull         <= slot_valid;
      pull_restart <= slot_valid && slot_restart;
      loop_applied <= apply;
      if (slot_valid) begin
        pfrac          <= sum[23:0];
        advance        <= sum[25:24];
        mu             <= sum[23:8];
        keep_out       <= keep_in;
        keep_first_out <= keep_first_in;
      end
      sample_slip <= pull && !held && (advance != 2'd1);
    end
  end

  // clamp a software word to the tracking range
  assign freq_clamped = (freq_value > FREQ_LIMIT) ? FREQ_LIMIT
                      : (freq_value < -FREQ_LIMIT) ? -FREQ_LIMIT : freq_value;

  // take F from software or the preset, applied with the restart that both
  // cause, so that no tick before the restart sees the new F
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frequency <= '0;
      written   <= 1'b0;
    end else if (freq_write) begin
      frequency <= freq_clamped;
      written   <= 1'b1;
    end else if (preset_write) begin
      frequency <= preset_value;
      written   <= 1'b1;
    end else begin
      if (slot_valid && slot_restart) begin
        written <= 1'b0;
      end
      if (apply && !written) begin
        frequency <= loop_frequency;
      end
    end
  end

  // F in use by the ticks, from the loop at the window start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_frequency <= '0;
    end else if (slot_valid && slot_restart) begin
      applied_frequency <= frequency;
    end else if (apply) begin
      applied_frequency <= loop_frequency;
    end
  end

endmodule
