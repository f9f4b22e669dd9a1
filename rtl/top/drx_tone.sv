// Tone unit
module drx_tone (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              tone_start,
  input  logic [1:0]        tone_line,
  input  logic [3:0]        tone_symbol,
  input  logic              tone_lms,
  output logic              tone_done,
  output logic              last_tone,
  input  logic              symbol_start,
  output logic [15:0]       stall_cycles,
  input  logic [3:0]        slip_valid,
  input  logic [3:0]        slip_dir,
  input  logic              turn_allow,
  output logic              turn_hold,
  output logic [3:0]        pilot_valid,
  output logic [15:0]       pilot_phase,

  output logic              z_req,
  output logic [10:0]       z_k,
  input  logic [31:0]       z_k_data,
  input  logic [31:0]       z_m_data,
  output logic              tw_req,
  output logic [11:0]       tw_e,
  input  logic [31:0]       tw_data,
  output logic              rot_req,
  output logic [11:0]       rot_e,
  input  logic [31:0]       rot_data,
  output logic              mul0_req,
  output logic [31:0]       mul0_x,
  output logic [31:0]       mul0_w,
  output logic              mul0_conj,
  input  logic [31:0]       mul0_p,
  output logic              mul1_req,
  output logic [31:0]       mul1_x,
  output logic [31:0]       mul1_w,
  output logic              mul1_conj,
  output logic              mul1_full,
  input  logic [31:0]       mul1_p,
  input  logic [67:0]       mul1_sum,
  output logic              mul2_req,
  output logic [33:0]       mul2_x,
  output logic [31:0]       mul2_w,
  output logic              mul2_conj,
  input  logic [67:0]       mul2_sum,
  output logic              cordic_req,
  output logic [31:0]       cordic_y,
  input  logic              cordic_busy,
  input  logic              cordic_valid,
  input  logic [15:0]       cordic_angle,

  input  logic              win_req,
  input  logic              win_we,
  input  logic [13:0]       win_addr,
  input  logic [31:0]       win_wdata,
  output logic              win_ack,
  output logic [31:0]       win_rdata,
  input  logic              fill_req,
  input  logic              fill_bits,
  input  logic [1:0]        fill_line,
  input  logic [31:0]       fill_value,
  output logic              fill_done,
  output logic              drop_inc,
  output logic              overwrite_inc,

  input  logic [15:0][26:0] band,
  input  logic [3:0][17:0]  pilot,
  input  logic [4:0]        lms_shift,
  input  logic [15:0]       stall_bound,

  output logic              dec_valid,
  input  logic              dec_ready,
  output logic [47:0]       dec_data,
  output logic              vec_valid,
  input  logic              vec_ready,
  output logic [39:0]       vec_data
);

  logic        clk_tone;
  logic        clk_rotation;

  logic        running;
  logic [1:0]  line;
  logic [3:0]  symbol;
  logic        lms;
  logic        last_missing;
  logic        credit_full;
  logic        fire_kept;
  logic [1:0]  tap_busy;
  logic        bits_busy;

  logic        turning;
  logic [1:0]  turn_line;
  logic        turn_start;
  logic        turn_take;
  logic        candidate;
  logic [8:0]  candidate_slot;
  logic [10:0] candidate_tone;
  logic        candidate_last;
  logic [3:0]  tap_fill;
  logic [1:0]  tap_hold;
  logic [3:0]  tap_lock;
  logic [1:0]  turn_busy;
  logic        turn_read;
  logic [7:0]  turn_read_word;
  logic        turn_write;
  logic [7:0]  turn_write_word;
  logic [63:0] turn_wdata;
  logic        turn_leg_req;
  logic        turn_conj;
  logic [31:0] turn_even_w;

  logic        valid5;
  logic        valid7;
  logic        valid8;
  logic        valid11;
  logic        valid13;
  logic        valid14;
  logic        valid17;
  logic [8:0]  slot5;
  logic [8:0]  slot7;
  logic        slot8;
  logic [1:0]  slot10;
  logic [8:0]  slot13;
  logic [8:0]  slot14;
  logic [8:0]  slot17;
  logic        last13;
  logic        last17;
  logic        drop13;
  logic        pilot11;
  logic        pilot13;

  logic [31:0] split_x;
  logic [31:0] split_w;
  logic [31:0] x_sum;
  logic [31:0] x;
  logic [31:0] x_held;
  logic [31:0] h_read;
  logic [31:0] h;
  logic [63:0] tap_word;
  logic [31:0] y;
  logic [11:0] gain;
  logic [3:0]  bits;
  logic [31:0] u;
  logic [33:0] error_next;
  logic [27:0] error_sent;
  logic        update;
  logic [31:0] h_next;
  logic        updated;

  logic        queue_write;
  logic        send_full;
  logic        send_take;
  logic        send_push;
  logic [39:0] send_data;

  logic [1:0]  window_tap_req;
  logic        window_bits_req;
  logic        window_queue_req;
  logic        window_we;
  logic [8:0]  window_addr;
  logic [63:0] window_wdata;
  logic        queue_grant;
  logic [63:0] tap_rdata [2];
  logic [63:0] bits_rdata;
  logic [31:0] queue_rdata;

  // Gate the tone stage while a slot runs and the rotation while a pass turns
  drx_clock_gate u_gate_tone (
    .clk     (clk),
    .enable  (running || tone_start),
    .scan_en (scan_en),
    .gclk    (clk_tone)
  );

  drx_clock_gate u_gate_rotation (
    .clk     (clk),
    .enable  (turning),
    .scan_en (scan_en),
    .gclk    (clk_rotation)
  );

  drx_tone_control u_control (
    .clk          (clk),
    .clk_tone     (clk_tone),
    .rst_n        (rst_n),
    .tone_start   (tone_start),
    .tone_line    (tone_line),
    .tone_symbol  (tone_symbol),
    .tone_lms     (tone_lms),
    .symbol_start (symbol_start),
    .tone_done    (tone_done),
    .stall_cycles (stall_cycles),
    .drop_inc     (drop_inc),
    .band         (band),
    .pilot        (pilot),
    .stall_bound  (stall_bound),
    .credit_full  (credit_full),
    .turn_start   (turn_start),
    .turn_line    (turn_line),
    .turn_take    (turn_take),
    .candidate    (candidate),
    .candidate_slot (candidate_slot),
    .candidate_tone (candidate_tone),
    .candidate_last (candidate_last),
    .running      (running),
    .line         (line),
    .symbol       (symbol),
    .lms          (lms),
    .last_missing (last_missing),
    .z_req        (z_req),
    .z_k          (z_k),
    .valid5       (valid5),
    .valid7       (valid7),
    .valid8       (valid8),
    .valid11      (valid11),
    .valid13      (valid13),
    .valid14      (valid14),
    .valid17      (valid17),
    .slot5        (slot5),
    .slot7        (slot7),
    .slot8        (slot8),
    .slot10       (slot10),
    .slot13       (slot13),
    .slot14       (slot14),
    .slot17       (slot17),
    .last13       (last13),
    .last17       (last17),
    .drop13       (drop13),
    .pilot11      (pilot11),
    .pilot13      (pilot13),
    .fire_kept    (fire_kept)
  );

  // Ask for the twiddle of the tone with its bins
  assign tw_req = z_req;
  assign tw_e   = {1'b0, z_k};

  // Keep the window off the memories of a running slot or pass
  assign tap_busy[0] = (running && !line[0]) || (tone_start && !tone_line[0]) || turn_busy[0];
  assign tap_busy[1] = (running && line[0]) || (tone_start && tone_line[0]) || turn_busy[1];
  assign bits_busy   = running || tone_start;

  drx_tone_split u_split (
    .clk_tone (clk_tone),
    .z_k_data (z_k_data),
    .z_m_data (z_m_data),
    .tw_data  (tw_data),
    .mul0_x   (split_x),
    .mul0_w   (split_w),
    .mul0_p   (mul0_p),
    .x_sum    (x_sum),
    .x        (x)
  );

  drx_tone_rotation u_rotation (
    .clk            (clk),
    .clk_rotation   (clk_rotation),
    .rst_n          (rst_n),
    .slip_valid     (slip_valid),
    .slip_dir       (slip_dir),
    .symbol_start   (symbol_start),
    .turn_allow     (turn_allow),
    .turn_hold      (turn_hold),
    .turning        (turning),
    .turn_line      (turn_line),
    .turn_start     (turn_start),
    .turn_take      (turn_take),
    .candidate      (candidate),
    .candidate_slot (candidate_slot),
    .candidate_tone (candidate_tone),
    .candidate_last (candidate_last),
    .tap_fill       (tap_fill),
    .tap_hold       (tap_hold),
    .tap_lock       (tap_lock),
    .busy           (turn_busy),
    .rot_req        (rot_req),
    .rot_e          (rot_e),
    .rot_data       (rot_data),
    .leg_req        (turn_leg_req),
    .leg_conj       (turn_conj),
    .leg_even_w     (turn_even_w),
    .even_p         (mul0_p),
    .odd_p          (mul1_p),
    .odd_tap        (tap_word[63:32]),
    .read           (turn_read),
    .read_word      (turn_read_word),
    .write          (turn_write),
    .write_word     (turn_write_word),
    .wdata          (turn_wdata)
  );

  // Lend the butterfly's legs to the slot, or to the pass between slots:
  // leg 1 the split or the even tap, leg 2 X * H or the odd tap, leg 3 the
  // LMS product E * conj(X)
  assign mul0_req  = valid5 || turn_leg_req;
  assign mul0_x    = turning ? tap_word[31:0] : split_x;
  assign mul0_w    = turning ? turn_even_w : split_w;
  assign mul0_conj = turning && turn_conj;

  assign mul1_req  = valid8 || turn_leg_req;
  assign mul1_x    = turning ? tap_word[63:32] : x_sum;
  assign mul1_w    = turning ? rot_data : h_read;
  assign mul1_conj = turning && turn_conj;
  assign mul1_full = !turning;

  assign mul2_req  = valid13;
  assign mul2_x    = error_next;
  assign mul2_w    = x_held;
  assign mul2_conj = 1'b1;

  drx_tone_taps u_taps (
    .clk          (clk),
    .clk_tone     (clk_tone),
    .rst_n        (rst_n),
    .line         (line),
    .busy         (tap_busy),
    .valid5       (valid5),
    .slot5        (slot5),
    .slot8        (slot8),
    .tap_word     (tap_word),
    .h_read       (h_read),
    .h            (h),
    .valid17      (valid17),
    .slot17       (slot17),
    .last17       (last17),
    .h_next       (h_next),
    .updated      (updated),
    .turn_read       (turn_read),
    .turn_read_word  (turn_read_word),
    .turn_write      (turn_write),
    .turn_write_word (turn_write_word),
    .turn_wdata      (turn_wdata),
    .window_req   (window_tap_req),
    .window_we    (window_we),
    .window_addr  (window_addr),
    .window_wdata (window_wdata),
    .rdata        (tap_rdata)
  );

  drx_tone_bits u_bits (
    .clk          (clk),
    .clk_tone     (clk_tone),
    .rst_n        (rst_n),
    .line         (line),
    .busy         (bits_busy),
    .valid7       (valid7),
    .slot7        (slot7),
    .slot10       (slot10),
    .gain         (gain),
    .bits         (bits),
    .window_req   (window_bits_req),
    .window_we    (window_we),
    .window_addr  (window_addr),
    .window_wdata (window_wdata),
    .rdata        (bits_rdata)
  );

  drx_tone_equalizer u_equalizer (
    .clk_tone (clk_tone),
    .product  (mul1_sum),
    .y        (y)
  );

  drx_tone_gain u_gain (
    .clk_tone (clk_tone),
    .y        (y),
    .gain     (gain),
    .u        (u)
  );

  drx_tone_slicer u_slicer (
    .clk_tone   (clk_tone),
    .u          (u),
    .bits       (bits),
    .error_next (error_next),
    .error_sent (error_sent)
  );

  // Adapt every loaded tone but the pilot
  assign update = lms && (bits != 4'd0) && !pilot13;

  drx_tone_lms u_lms (
    .clk_tone  (clk_tone),
    .x         (x),
    .h         (h),
    .product   (mul2_sum),
    .update    (update),
    .lms_shift (lms_shift),
    .x_held    (x_held),
    .h_next    (h_next),
    .updated   (updated)
  );

  drx_tone_decoder_port u_decoder_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .reserve      (fire_kept),
    .push         (valid13 && !drop13),
    .push_data    ({line, slot13 == 9'd0, slot13, bits, u[15:0], u[31:16]}),
    .push_last    (last13),
    .last_missing (last_missing),
    .credit_full  (credit_full),
    .last_tone    (last_tone),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data)
  );

  drx_tone_pilot u_pilot (
    .clk          (clk),
    .rst_n        (rst_n),
    .tone_start   (tone_start),
    .tone_done    (tone_done),
    .line         (line),
    .pilot        (pilot),
    .valid11      (valid11),
    .pilot11      (pilot11),
    .y            (y),
    .cordic_req   (cordic_req),
    .cordic_y     (cordic_y),
    .cordic_busy  (cordic_busy),
    .cordic_valid (cordic_valid),
    .cordic_angle (cordic_angle),
    .pilot_valid  (pilot_valid),
    .pilot_phase  (pilot_phase)
  );

  // Queue the error of one slot in four, chosen by the symbol number
  assign queue_write = valid14 && (slot14[1:0] == symbol[1:0]);

  drx_tone_error_queue u_error_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (queue_write),
    .write_addr    ({line, slot14[8:2]}),
    .write_data    ({symbol, error_sent}),
    .overwrite_inc (overwrite_inc),
    .send_full     (send_full),
    .send_take     (send_take),
    .send_push     (send_push),
    .send_data     (send_data),
    .window_req    (window_queue_req),
    .window_we     (window_we),
    .window_addr   (window_addr),
    .window_wdata  (window_wdata[31:0]),
    .window_grant  (queue_grant),
    .rdata         (queue_rdata)
  );

  drx_tone_vector_port u_vector_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .take      (send_take),
    .push      (send_push),
    .push_data (send_data),
    .full      (send_full),
    .vec_valid (vec_valid),
    .vec_ready (vec_ready),
    .vec_data  (vec_data)
  );

  drx_tone_window u_window (
    .clk         (clk),
    .rst_n       (rst_n),
    .win_req     (win_req),
    .win_we      (win_we),
    .win_addr    (win_addr),
    .win_wdata   (win_wdata),
    .win_ack     (win_ack),
    .win_rdata   (win_rdata),
    .fill_req    (fill_req),
    .fill_bits   (fill_bits),
    .fill_line   (fill_line),
    .fill_value  (fill_value),
    .fill_done   (fill_done),
    .tap_busy    (tap_busy),
    .bits_busy   (bits_busy),
    .tap_lock    (tap_lock),
    .tap_fill    (tap_fill),
    .tap_hold    (tap_hold),
    .queue_grant (queue_grant),
    .tap_req     (window_tap_req),
    .bits_req    (window_bits_req),
    .queue_req   (window_queue_req),
    .mem_we      (window_we),
    .mem_addr    (window_addr),
    .mem_wdata   (window_wdata),
    .tap_rdata   (tap_rdata),
    .bits_rdata  (bits_rdata),
    .queue_rdata (queue_rdata)
  );

endmodule
