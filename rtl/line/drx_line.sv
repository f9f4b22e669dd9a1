// Line partition
module drx_line #(
  parameter int TEQ_TAPS = 8
) (
  input  logic               lane_clk,
  input  logic               lane_rst_n,
  input  logic [13:0]        lane_data,
  input  logic               core_clk,
  input  logic               core_rst_n,
  input  logic               sym_strobe,
  input  logic               cfg_sel,
  input  logic               cfg_we,
  input  logic [6:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic [31:0]        cfg_rdata,
  input  logic               sb_rd,
  input  logic [1:0]         sb_slot,
  input  logic [8:0]         sb_addr,
  output logic               sb_wait,
  output logic               sb_rvalid,
  output logic [127:0]       sb_rdata,
  output logic [1:0]         sb_last,
  output logic [3:0]         sb_seq,
  output logic               sb_ok,
  input  logic               pilot_valid,
  input  logic signed [15:0] pilot_phase,
  output logic               slip_valid,
  output logic               slip_dir,
  output logic [3:0]         slip_sym,
  output logic               line_down,
  // the chains are stitched after placement, so the RTL leaves these open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,
  input  logic [8:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               test_mode,
  output logic [8:0]         scan_out
);

  localparam logic [1:0] ACQUIRING = 2'd1;

  logic                 strobe;
  logic                 cfg_sel_q;
  logic                 cfg_we_q;
  logic [6:0]           cfg_addr_q;
  logic [31:0]          cfg_wdata_q;
  logic                 sb_rd_q;
  logic [1:0]           sb_slot_q;
  logic [8:0]           sb_addr_q;

  logic [15:0][13:0]    storage;
  logic [4:0]           wptr_gray;
  logic                 lane_down;
  logic                 core_hold;
  logic                 down;
  logic                 idle;
  logic                 moved;
  logic                 overflow;
  logic                 underflow;
  logic [1:0]           shift_count;
  logic signed [13:0]   word0;
  logic signed [13:0]   word1;

  logic                 slot_start;
  logic                 slot_strobe;
  logic [1:0]           state;
  logic                 tracking;
  logic                 tracking_now;
  logic                 slot_restart;
  logic                 restart_request;

  logic                 slot_valid;
  logic                 window_first;
  logic                 keep_window;
  logic                 keep_first_window;
  logic [1:0]           symbol_slot;
  logic [3:0]           symbol_seq;
  logic                 symbol_ok;
  logic signed [7:0]    adjust;
  logic                 wedge;
  logic                 loop_slip_made;
  logic                 move_made;
  logic                 loop_accept;

  logic                 pull;
  logic                 pull_restart;
  logic [1:0]           advance;
  logic [15:0]          mu;
  logic                 keep_pull;
  logic                 keep_first_pull;
  logic signed [15:0]   frequency;
  logic                 sample_slip;
  logic                 loop_applied;

  logic signed [15:0]   phase;
  logic                 loop_ready;
  logic                 loop_armed;
  logic signed [1:0]    loop_whole;
  logic signed [23:0]   loop_fraction;
  logic signed [15:0]   loop_frequency;

  logic [20:0]          rate;
  logic                 preset;
  logic signed [15:0]   preset_value;

  logic                 y_valid;
  logic signed [15:0]   y;
  logic                 keep_y;
  logic                 keep_first_y;
  logic                 t_valid;
  logic signed [15:0]   t;
  logic                 keep_t;
  logic                 keep_first_t;

  logic                 loop_enable;
  logic                 preset_enable;
  logic [8:0]           window_offset;
  logic [8:0]           keep_offset;
  logic [7:0]           kp;
  logic [7:0]           ki;
  logic [15:0]          pilot_gain;
  logic [2:0]           log2_periods;
  logic [TEQ_TAPS-1:0][15:0] taps;
  logic                 move_write;
  logic                 move_later;
  logic                 freq_write;
  logic signed [15:0]   freq_value;

  assign scan_out = '0;

  // register the strobe, register and read-request ports at the pins, so that
  // every unit sees one value of each per cycle
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe    <= 1'b0;
      cfg_sel_q <= 1'b0;
      sb_rd_q   <= 1'b0;
    end else begin
      strobe    <= sym_strobe;
      cfg_sel_q <= cfg_sel;
      sb_rd_q   <= sb_rd;
    end
  end

  always_ff @(posedge core_clk) begin
    cfg_we_q    <= cfg_we;
    cfg_addr_q  <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
    sb_slot_q   <= sb_slot;
    sb_addr_q   <= sb_addr;
  end

  // lane domain
  drx_lane_write u_lane_write (
    .lane_clk   (lane_clk),
    .lane_rst_n (lane_rst_n),
    .test_mode  (test_mode),
    .lane_data  (lane_data),
    .core_hold  (core_hold),
    .storage    (storage),
    .wptr_gray  (wptr_gray),
    .lane_down  (lane_down)
  );

  // core side of the elastic buffer
  drx_lane_read u_lane_read (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .storage      (storage),
    .wptr_gray    (wptr_gray),
    .lane_down    (lane_down),
    .core_hold    (core_hold),
    .down         (down),
    .idle         (idle),
    .moved        (moved),
    .pull         (pull),
    .pull_restart (pull_restart),
    .advance      (advance),
    .shift_count  (shift_count),
    .word0        (word0),
    .word1        (word1),
    .overflow     (overflow),
    .underflow    (underflow)
  );

  drx_tick u_tick (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .sym_strobe  (strobe),
    .slot_start  (slot_start),
    .slot_strobe (slot_strobe)
  );

  drx_line_control u_control (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .down            (down),
    .idle            (idle),
    .freq_write      (freq_write),
    .preset          (preset),
    .slot_start      (slot_start),
    .state           (state),
    .tracking        (tracking),
    .tracking_now    (tracking_now),
    .slot_restart    (slot_restart),
    .restart_request (restart_request),
    .line_down       (line_down)
  );

  drx_window u_window (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .sym_strobe     (strobe),
    .slot_start     (slot_start),
    .slot_strobe    (slot_strobe),
    .window_offset  (window_offset),
    .keep_offset    (keep_offset),
    .move_write     (move_write),
    .move_later     (move_later),
    .loop_ready     (loop_ready),
    .loop_enable    (loop_enable),
    .loop_slip      (loop_whole),
    .tracking       (tracking),
    .tracking_now   (tracking_now),
    .loop_accept    (loop_accept),
    .slot_valid     (slot_valid),
    .window_first   (window_first),
    .keep           (keep_window),
    .keep_first     (keep_first_window),
    .symbol_slot    (symbol_slot),
    .symbol_seq     (symbol_seq),
    .symbol_ok      (symbol_ok),
    .adjust         (adjust),
    .slip_valid     (slip_valid),
    .slip_dir       (slip_dir),
    .slip_sym       (slip_sym),
    .wedge          (wedge),
    .loop_slip_made (loop_slip_made),
    .move_made      (move_made)
  );

  drx_timing_accumulator u_accumulator (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .slot_valid     (slot_valid),
    .slot_restart   (slot_restart),
    .window_first   (window_first),
    .keep_in        (keep_window),
    .keep_first_in  (keep_first_window),
    .held           (line_down),
    .loop_ready     (loop_armed),
    .loop_fraction  (loop_fraction),
    .loop_frequency (loop_frequency),
    .freq_write     (freq_write),
    .freq_value     (freq_value),
    .preset_write   (preset),
    .preset_value   (preset_value),
    .pull           (pull),
    .pull_restart   (pull_restart),
    .advance        (advance),
    .mu             (mu),
    .keep_out       (keep_pull),
    .keep_first_out (keep_first_pull),
    .frequency      (frequency),
    .sample_slip    (sample_slip),
    .loop_applied   (loop_applied)
  );

  drx_timing_loop u_loop (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pilot_valid    (pilot_valid),
    .pilot_phase    (pilot_phase),
    .kp             (kp),
    .ki             (ki),
    .pilot_gain     (pilot_gain),
    .frequency      (frequency),
    .sym_strobe     (strobe),
    .accept         (loop_accept),
    .applied        (loop_applied),
    .restart        (restart_request),
    .phase          (phase),
    .ready          (loop_ready),
    .armed          (loop_armed),
    .whole          (loop_whole),
    .fraction       (loop_fraction),
    .next_frequency (loop_frequency)
  );

  drx_rate_counter u_rate (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .sym_strobe    (strobe),
    .acquiring     (state == ACQUIRING),
    .restart       (restart_request),
    .moved         (moved),
    .log2_periods  (log2_periods),
    .preset_enable (preset_enable),
    .rate          (rate),
    .preset        (preset),
    .preset_value  (preset_value)
  );

  drx_farrow u_farrow (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .pull           (pull),
    .shift_count    (shift_count),
    .word0          (word0),
    .word1          (word1),
    .mu             (mu),
    .keep_in        (keep_pull),
    .keep_first_in  (keep_first_pull),
    .sample_valid   (y_valid),
    .sample         (y),
    .keep_out       (keep_y),
    .keep_first_out (keep_first_y)
  );

  drx_teq #(
    .TEQ_TAPS (TEQ_TAPS)
  ) u_teq (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .taps           (taps),
    .sample_valid   (y_valid),
    .sample         (y),
    .keep_in        (keep_y),
    .keep_first_in  (keep_first_y),
    .out_valid      (t_valid),
    .out            (t),
    .keep_out       (keep_t),
    .keep_first_out (keep_first_t)
  );

  drx_symbol_buffer u_symbol_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .sample_valid (t_valid),
    .sample       (t),
    .keep         (keep_t),
    .keep_first   (keep_first_t),
    .symbol_slot  (symbol_slot),
    .symbol_seq   (symbol_seq),
    .symbol_ok    (symbol_ok),
    .sb_rd        (sb_rd_q),
    .sb_slot      (sb_slot_q),
    .sb_addr      (sb_addr_q),
    .sb_wait      (sb_wait),
    .sb_rvalid    (sb_rvalid),
    .sb_rdata     (sb_rdata),
    .sb_last      (sb_last),
    .sb_seq       (sb_seq),
    .sb_ok        (sb_ok)
  );

  drx_line_regs #(
    .TEQ_TAPS (TEQ_TAPS)
  ) u_regs (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .cfg_sel       (cfg_sel_q),
    .cfg_we        (cfg_we_q),
    .cfg_addr      (cfg_addr_q),
    .cfg_wdata     (cfg_wdata_q),
    .cfg_rdata     (cfg_rdata),
    .loop_enable   (loop_enable),
    .preset_enable (preset_enable),
    .window_offset (window_offset),
    .keep_offset   (keep_offset),
    .kp            (kp),
    .ki            (ki),
    .pilot_gain    (pilot_gain),
    .log2_periods  (log2_periods),
    .taps          (taps),
    .move_write    (move_write),
    .move_later    (move_later),
    .freq_write    (freq_write),
    .freq_value    (freq_value),
    .frequency     (frequency),
    .rate          (rate),
    .adjust        (adjust),
    .phase         (phase),
    .state         (state),
    .line_down     (line_down),
    .down          (down),
    .idle          (idle),
    .overflow      (overflow),
    .underflow     (underflow),
    .restart       (restart_request),
    .preset        (preset),
    .wedge         (wedge),
    .sample_slip   (sample_slip),
    .loop_slip     (loop_slip_made),
    .move_made     (move_made)
  );

endmodule
