// Line states and restarts
module drx_line_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       down,
  input  logic       idle,
  input  logic       freq_write,
  input  logic       preset,
  input  logic       slot_start,
  output logic [1:0] state,
  output logic       tracking,
  output logic       tracking_now,
  output logic       slot_restart,
  output logic       restart_request,
  output logic       line_down
);

  localparam logic [1:0] DOWN       = 2'd0;
  localparam logic [1:0] ACQUIRING  = 2'd1;
  localparam logic [1:0] RESTARTING = 2'd2;
  localparam logic [1:0] TRACKING   = 2'd3;

  localparam logic [12:0] WINDOW_TICKS = 13'd4416;

  logic        held;
  logic        held_before;
  logic        freq_set;
  logic        pending;
  logic [1:0]  pending_state;
  logic [12:0] restart_ticks;
  logic [12:0] ticks_now;
  logic        request;
  logic [1:0]  request_state;

  assign held = down || idle;

  // restart after a down period, a FREQ write or a preset
  assign request       = !held && (held_before || freq_write || preset);
  assign request_state = (freq_write || preset || freq_set) ? RESTARTING : ACQUIRING;

  assign tracking = !held && !pending && (state == TRACKING);

  // count one window of ticks from the restart to tracking
  assign ticks_now    = restart_ticks + 13'd1;
  assign tracking_now = !held && !pending
                     && ((state == TRACKING) || ((state == RESTARTING) && (ticks_now == WINDOW_TICKS)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_before     <= 1'b1;
      freq_set        <= 1'b0;
      pending         <= 1'b0;
      pending_state   <= ACQUIRING;
      state           <= DOWN;
      restart_ticks   <= '0;
      slot_restart    <= 1'b0;
      restart_request <= 1'b0;
      line_down       <= 1'b1;
    end else begin
      held_before     <= held;
      line_down       <= held;
      restart_request <= request;
      slot_restart    <= 1'b0;
      if (freq_write || preset) begin
        freq_set <= 1'b1;
      end
      if (held) begin
        state   <= DOWN;
        pending <= 1'b0;
      end else begin
        if (slot_start && pending) begin
          state         <= pending_state;
          restart_ticks <= '0;
          slot_restart  <= 1'b1;
          pending       <= 1'b0;
        end else if (slot_start && (state == RESTARTING)) begin
          restart_ticks <= ticks_now;
          if (ticks_now == WINDOW_TICKS) begin
            state <= TRACKING;
          end
        end
        if (request) begin
          pending       <= 1'b1;
          pending_state <= request_state;
        end
      end
    end
  end

endmodule
