// Cyclic-extension removal
module drx_window (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              sym_strobe,
  input  logic              slot_start,
  input  logic              slot_strobe,
  input  logic [8:0]        window_offset,
  input  logic [8:0]        keep_offset,
  input  logic              move_write,
  input  logic              move_later,
  input  logic              loop_ready,
  input  logic              loop_enable,
  input  logic signed [1:0] loop_slip,
  input  logic              tracking,
  input  logic              tracking_now,
  output logic              loop_accept,
  output logic              slot_valid,
  output logic              window_first,
  output logic              keep,
  output logic              keep_first,
  output logic [1:0]        symbol_slot,
  output logic [3:0]        symbol_seq,
  output logic              symbol_ok,
  output logic signed [7:0] adjust,
  output logic              slip_valid,
  output logic              slip_dir,
  output logic [3:0]        slip_sym,
  output logic              wedge,
  output logic              loop_slip_made,
  output logic              move_made
);

  logic [3:0]        next_seq;
  logic [1:0]        next_slot;
  logic [3:0]        window_seq;
  logic [1:0]        window_slot;
  logic [8:0]        offset_latched;
  logic [8:0]        keep_latched;
  logic              move_pending;
  logic              move_pending_later;
  logic [3:0]        symbol_valid;
  logic [1:0]        measured;

  logic signed [2:0] move_step;
  logic signed [2:0] both_step;
  logic signed [8:0] loop_target;
  logic signed [8:0] move_target;
  logic signed [8:0] both_target;
  logic              loop_wanted;
  logic              loop_ok;
  logic              move_ok;
  logic              both_ok;
  logic              loop_taken;
  logic              move_taken;
  logic signed [7:0] after_move;

  logic signed [10:0] start_sum;
  logic [8:0]        window_start;
  logic [9:0]        keep_start;
  logic [9:0]        count;
  logic [9:0]        count_now;
  logic              window_armed;
  logic              keep_armed;
  logic              window_now;
  logic              keep_first_now;
  logic              keeping;
  logic [11:0]       keep_index;
  logic [11:0]       index_now;
  logic              keep_now;
  logic              last_now;
  logic              bad_now;
  logic              window_open;
  logic              window_bad;
  logic              window_bad_now;
  logic              keep_bad;
  logic              keep_bad_now;

  // take a loop step only if its pilot came from a valid symbol two back
  assign measured    = next_seq[1:0] - 2'd2;
  assign loop_accept = loop_ready && loop_enable && tracking && symbol_valid[measured];

  // check whether A + step keeps A and d + A in range
  function automatic logic in_range(input logic signed [8:0] target, input logic [8:0] offset);
    logic signed [9:0] start;
    start = signed'({1'b0, offset}) + 10'(target);
    return (target >= -9'sd128) && (target <= 9'sd127) && (start >= 10'sd0) && (start <= 10'sd511);
  endfunction

  // try the loop slip, then the commanded move, with every outcome checked at once
  assign move_step   = move_pending_later ? 3'sd1 : -3'sd1;
  assign both_step   = 3'(loop_slip) + move_step;
  assign loop_target = 9'(adjust) + 9'(loop_slip);
  assign move_target = 9'(adjust) + 9'(move_step);
  assign both_target = 9'(adjust) + 9'(both_step);

  assign loop_ok = in_range(loop_target, window_offset);
  assign move_ok = in_range(move_target, window_offset);
  assign both_ok = in_range(both_target, window_offset);

  assign loop_wanted = loop_accept && (loop_slip != 2'sd0);
  assign loop_taken  = loop_wanted && loop_ok;
  assign move_taken  = move_pending && (loop_taken ? both_ok : move_ok);

  always_comb begin
    case ({loop_taken, move_taken})
      2'b11: after_move = both_target[7:0];
      2'b10: after_move = loop_target[7:0];
      2'b01: after_move = move_target[7:0];
      default: after_move = adjust;
    endcase
  end

  // update the adjustment and latch the window at the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adjust         <= '0;
      offset_latched <= '0;
      keep_latched   <= '0;
      next_seq       <= '0;
      next_slot      <= '0;
      window_seq     <= '0;
      window_slot    <= '0;
      slip_valid     <= 1'b0;
      slip_dir       <= 1'b0;
      slip_sym       <= '0;
      wedge          <= 1'b0;
      loop_slip_made <= 1'b0;
      move_made      <= 1'b0;
    end else begin
      slip_valid     <= 1'b0;
      wedge          <= 1'b0;
      loop_slip_made <= 1'b0;
      move_made      <= 1'b0;
      if (sym_strobe) begin
        adjust         <= after_move;
        offset_latched <= window_offset;
        keep_latched   <= keep_offset;
        window_seq     <= next_seq;
        window_slot    <= next_slot;
        next_seq       <= next_seq + 4'd1;
        next_slot      <= (next_slot == 2'd2) ? 2'd0 : next_slot + 2'd1;
        slip_valid     <= move_taken;
        slip_dir       <= move_pending_later;
        slip_sym       <= next_seq;
        wedge          <= (loop_wanted && !loop_ok) || (move_pending && !move_taken);
        loop_slip_made <= loop_taken;
        move_made      <= move_taken;
      end
    end
  end

  // hold one commanded move until the strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_pending       <= 1'b0;
      move_pending_later <= 1'b0;
    end else if (move_write) begin
      move_pending       <= 1'b1;
      move_pending_later <= move_later;
    end else if (sym_strobe) begin
      move_pending <= 1'b0;
    end
  end

  // place the window and the kept samples after the strobe tick
  // widen the sum so that d + A up to 638 clamps at 511 rather than wrapping
  assign start_sum    = signed'({2'b0, offset_latched}) + 11'(adjust);
  assign window_start = (start_sum < 11'sd0) ? 9'd0 : (start_sum > 11'sd511) ? 9'd511 : start_sum[8:0];
  assign keep_start   = {1'b0, window_start} + {1'b0, keep_latched};

  assign count_now      = slot_strobe ? 10'd0 : count + 10'd1;
  assign window_now     = (slot_strobe || window_armed) && (count_now == {1'b0, window_start});
  assign keep_first_now = (slot_strobe || keep_armed) && (count_now == keep_start);

  always_comb begin
    keep_now  = 1'b0;
    index_now = keep_index;
    if (keep_first_now) begin
      keep_now  = 1'b1;
      index_now = '0;
    end else if (keeping) begin
      keep_now  = 1'b1;
      index_now = keep_index + 12'd1;
    end
  end

  assign last_now = keep_now && (index_now == 12'd4095);

  // gather validity from the window start to the last kept sample
  assign bad_now        = !tracking_now;
  assign window_bad_now = window_now ? bad_now : (window_bad || bad_now);
  assign keep_bad_now   = keep_first_now ? ((window_open || window_now) && window_bad_now) || bad_now
                                         : (keep_bad || bad_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      window_armed <= 1'b0;
      keep_armed   <= 1'b0;
      keeping      <= 1'b0;
      keep_index   <= '0;
      window_open  <= 1'b0;
      window_bad   <= 1'b0;
      keep_bad     <= 1'b0;
      symbol_ok    <= 1'b0;
      symbol_seq   <= '0;
      symbol_slot  <= '0;
      symbol_valid <= '0;
      slot_valid   <= 1'b0;
      window_first <= 1'b0;
      keep         <= 1'b0;
      keep_first   <= 1'b0;
    end else begin
      slot_valid <= slot_start;
      if (slot_start) begin
        count        <= count_now;
        window_armed <= (slot_strobe || window_armed) && !window_now;
        keep_armed   <= (slot_strobe || keep_armed) && !keep_first_now;
        keeping      <= keep_now && !last_now;
        keep_index   <= index_now;
        window_open  <= (window_open || window_now) && !keep_first_now;
        window_bad   <= window_bad_now;
        keep_bad     <= keep_bad_now;
        window_first <= window_now;
        keep         <= keep_now;
        keep_first   <= keep_first_now;
        if (keep_first_now) begin
          symbol_seq  <= window_seq;
          symbol_slot <= window_slot;
        end
        if (last_now) begin
          symbol_ok                     <= !keep_bad_now;
          symbol_valid[symbol_seq[1:0]] <= !keep_bad_now;
        end
      end
      if (sym_strobe) begin
        symbol_valid[next_seq[1:0]] <= 1'b0;
      end
    end
  end

endmodule
