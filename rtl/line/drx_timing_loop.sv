// Pilot timing loop
module drx_timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               pilot_valid,
  input  logic signed [15:0] pilot_phase,
  input  logic [7:0]         kp,
  input  logic [7:0]         ki,
  input  logic [15:0]        pilot_gain,
  input  logic signed [15:0] frequency,
  input  logic               sym_strobe,
  input  logic               accept,
  input  logic               applied,
  input  logic               restart,
  output logic signed [15:0] phase,
  output logic               ready,
  output logic               armed,
  output logic signed [1:0]  whole,
  output logic signed [23:0] fraction,
  output logic signed [15:0] next_frequency
);

  localparam logic [3:0] IDLE          = 4'd0;
  localparam logic [3:0] ERROR         = 4'd1;
  localparam logic [3:0] STEP_LOAD     = 4'd2;
  localparam logic [3:0] STEP          = 4'd3;
  localparam logic [3:0] INTEGRAL_LOAD = 4'd4;
  localparam logic [3:0] INTEGRAL      = 4'd5;
  localparam logic [3:0] FINISH        = 4'd6;
  localparam logic [3:0] READY         = 4'd7;
  localparam logic [3:0] ARMED         = 4'd8;
  localparam logic [3:0] CLAMP         = 4'd9;

  localparam logic signed [33:0] STEP_HIGH = 34'sd25165823;
  localparam logic signed [33:0] STEP_LOW  = -34'sd25165824;
  localparam logic signed [21:0] FREQ_HIGH = 22'sd4300;
  localparam logic signed [21:0] FREQ_LOW  = -22'sd4300;

  logic [3:0]         state;
  logic               pilot_seen;
  logic [3:0]         count;
  logic               counting;
  logic               last_step;
  logic signed [32:0] multiplicand;
  logic signed [33:0] high;
  logic [15:0]        low;
  logic signed [33:0] partial;
  logic signed [25:0] step_clamped;
  logic signed [1:0]  step_whole;
  logic signed [21:0] frequency_sum;

  // keep the latest pilot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (pilot_valid) begin
      phase <= pilot_phase;
    end
  end

  // multiply serially, one multiplier bit a cycle from the low end
  assign partial   = high + (low[0] ? 34'(multiplicand) : 34'sd0);
  assign counting  = (state == ERROR) || (state == STEP) || (state == INTEGRAL);
  assign last_step = (state == ERROR) ? (count == 4'd15) : (count == 4'd7);

  // split the clamped step S into J and f
  assign step_clamped = (high > STEP_HIGH) ? 26'(STEP_HIGH) : (high < STEP_LOW) ? 26'(STEP_LOW) : 26'(high);
  assign step_whole   = 2'((step_clamped + 26'sd8388608) >>> 24);

  // add (e * KI + 2^19) >>> 20 to F, rounded so that F carries no bias
  assign frequency_sum = 22'(frequency) + 22'((high + 34'sd2048) >>> 12);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      pilot_seen     <= 1'b0;
      count          <= '0;
      multiplicand   <= '0;
      high           <= '0;
      low            <= '0;
      whole          <= '0;
      fraction       <= '0;
      next_frequency <= '0;
    end else begin
      if (pilot_valid) begin
        pilot_seen <= 1'b1;
      end else if (sym_strobe) begin
        pilot_seen <= 1'b0;
      end

      if (counting) begin
        high  <= partial >>> 1;
        low   <= {partial[0], low[15:1]};
        count <= count + 4'd1;
      end

      case (state)
        IDLE, READY: begin
          if (pilot_seen && !sym_strobe) begin
            pilot_seen   <= pilot_valid;
            multiplicand <= -33'(phase);
            high         <= '0;
            low          <= pilot_gain;
            count        <= '0;
            state        <= ERROR;
          end
        end
        ERROR: begin
          if (last_step) begin
            state <= STEP_LOAD;
          end
        end
        STEP_LOAD: begin
          multiplicand <= signed'({high[16:0], low});
          high         <= '0;
          low          <= {8'd0, kp};
          count        <= '0;
          state        <= STEP;
        end
        STEP: begin
          if (last_step) begin
            state <= INTEGRAL_LOAD;
          end
        end
        INTEGRAL_LOAD: begin
          whole    <= step_whole;
          fraction <= 24'(step_clamped - 26'(step_whole) * 26'sd16777216);
          high     <= '0;
          low      <= {8'd0, ki};
          count    <= '0;
          state    <= INTEGRAL;
        end
        INTEGRAL: begin
          if (last_step) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          high  <= 34'(frequency_sum);
          state <= CLAMP;
        end
        CLAMP: begin
          next_frequency <= 16'((high > 34'(FREQ_HIGH)) ? FREQ_HIGH
                              : (high < 34'(FREQ_LOW)) ? FREQ_LOW : 22'(high));
          state          <= READY;
        end
        default: begin
        end
      endcase

      // use the result at the next strobe or drop it
      if (sym_strobe && (state != ARMED)) begin
        state <= ((state == READY) && accept) ? ARMED : IDLE;
      end
      if (applied || restart) begin
        state <= IDLE;
      end
    end
  end

  assign ready = state == READY;
  assign armed = state == ARMED;

endmodule
