// Lane-rate counter and frequency preset
module drx_rate_counter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sym_strobe,
  input  logic               acquiring,
  input  logic               restart,
  input  logic               moved,
  input  logic [2:0]         log2_periods,
  input  logic               preset_enable,
  output logic [20:0]        rate,
  output logic               preset,
  output logic signed [15:0] preset_value
);

  localparam logic signed [30:0] FREQ_HIGH = 31'sd4300;
  localparam logic signed [30:0] FREQ_LOW  = -31'sd4300;

  logic               counting;
  logic [2:0]         periods_log2;
  logic [6:0]         periods;
  logic               last_period;
  logic [20:0]        count;
  logic signed [38:0] product;
  logic signed [38:0] product_start;
  logic [16:0]        factor;
  logic [16:0]        factor_start;
  logic signed [38:0] product_one;
  logic signed [30:0] scaled;

  // round(2^32 / (4416 * 2^N)) and the product for a count of zero or one
  always_comb begin
    case (log2_periods)
      3'd3: begin
        factor_start  = 17'd121574;
        product_start = -39'sd4294966272;
        product_one   = -39'sd4294844698;
      end
      3'd4: begin
        factor_start  = 17'd60787;
        product_start = -39'sd4294966272;
        product_one   = -39'sd4294905485;
      end
      3'd5: begin
        factor_start  = 17'd30394;
        product_start = -39'sd4295036928;
        product_one   = -39'sd4295006534;
      end
      default: begin
        factor_start  = 17'd15197;
        product_start = -39'sd4295036928;
        product_one   = -39'sd4295021731;
      end
    endcase
  end

  // keep (R - 4416 * 2^N) * factor as the samples arrive, so the preset is ready at the strobe
  assign last_period = periods == ((7'd1 << periods_log2) - 7'd1);
  assign scaled      = 31'(product >>> 8);
  assign preset      = sym_strobe && acquiring && counting && last_period && preset_enable;

  always_comb begin
    if (scaled > FREQ_HIGH) begin
      preset_value = 16'(FREQ_HIGH);
    end else if (scaled < FREQ_LOW) begin
      preset_value = 16'(FREQ_LOW);
    end else begin
      preset_value = 16'(scaled);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counting     <= 1'b0;
      factor       <= 17'd15197;
      periods_log2 <= 3'd6;
      periods      <= '0;
      count        <= '0;
      product      <= '0;
      rate         <= '0;
    end else if (!acquiring || restart) begin
      counting <= 1'b0;
    end else if (sym_strobe && (!counting || last_period)) begin
      counting     <= !preset;
      factor       <= factor_start;
      periods_log2 <= log2_periods;
      periods      <= '0;
      count        <= {20'd0, moved};
      product      <= moved ? product_one : product_start;
      if (counting) begin
        rate <= count;
      end
    end else begin
      if (sym_strobe) begin
        periods <= periods + 7'd1;
      end
      if (moved) begin
        count   <= count + 21'd1;
        product <= product + 39'(factor);
      end
    end
  end

endmodule
