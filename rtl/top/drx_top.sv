// Lobito-DRX top level
module drx_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [13:0]  lane0_data,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [13:0]  lane1_data,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [13:0]  lane2_data,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [13:0]  lane3_data,
  input  logic         sym_strobe,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out,
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [47:0]  dec_data,
  output logic         vec_valid,
  input  logic         vec_ready,
  output logic [39:0]  vec_data,
  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains, scan_in[48:36], are stitched after placement.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [48:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [48:0]  scan_out
);

  logic core_reset_sync_n;
  logic core_reset_q;
  logic rst_n;
  logic [3:0] line_reset_q;
  logic [3:0] line_rst_n;

  logic [3:0]        line_strobe;
  logic [3:0]        cfg_sel;
  logic [3:0]        cfg_we;
  logic [3:0][6:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        line_sb_rd;
  logic [3:0][1:0]   line_sb_slot;
  logic [3:0][8:0]   line_sb_addr;
  logic [3:0]        line_sb_wait;
  logic [3:0]        line_sb_rvalid;
  logic [3:0][127:0] line_sb_rdata;
  logic [3:0][1:0]   line_sb_last;
  logic [3:0][3:0]   line_sb_seq;
  logic [3:0]        line_sb_ok;
  logic [3:0]        pilot_valid;
  logic [15:0]       pilot_phase;
  logic [3:0]        slip_valid;
  logic [3:0]        slip_dir;
  // The move's symbol is not needed here, because a move always takes
  // effect from the symbol of the strobe that reports it.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0][3:0]   slip_sym;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]        line_down;

  logic        cmd_valid;
  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_done;
  logic [31:0] rsp_rdata;

  logic              fft_win_req;
  logic              fft_win_we;
  logic [13:0]       fft_win_addr;
  logic [31:0]       fft_win_wdata;
  logic              fft_win_ack;
  logic [31:0]       fft_win_rdata;
  logic              tone_win_req;
  logic              tone_win_we;
  logic [13:0]       tone_win_addr;
  logic [31:0]       tone_win_wdata;
  logic              tone_win_ack;
  logic [31:0]       tone_win_rdata;
  logic              fill_req;
  logic              fill_bits;
  logic [1:0]        fill_line;
  logic [31:0]       fill_value;
  logic              fill_done;
  logic              drop_inc;
  logic              overwrite_inc;
  logic [3:0]        line_enable;
  logic [3:0]        lms_enable;
  logic [15:0]       deskew;
  logic [15:0]       stall_bound;
  logic [11:0]       fft_scale;
  logic [4:0]        lms_shift;
  logic [15:0][26:0] band;
  logic [3:0][17:0]  pilot;

  logic        strobe;
  logic        strobe_started;
  logic [14:0] strobe_count;
  logic        strobe_ignored;
  logic        strobe_replaced;
  logic [15:0] symbol;
  logic [15:0] symbol_cycles;
  logic [15:0] stall_cycles_last;

  logic         fft_start;
  logic [1:0]   fft_slot;
  logic         fft_done;
  logic         tables_ready;
  logic         fft_sb_rd;
  logic [1:0]   fft_sb_slot;
  logic [8:0]   fft_sb_addr;
  logic         fft_sb_wait;
  logic         fft_sb_rvalid;
  logic [127:0] fft_sb_rdata;

  logic         tone_start;
  logic [1:0]   tone_line;
  logic [3:0]   tone_symbol;
  logic         tone_lms;
  logic         tone_done;
  logic         last_tone;
  logic         symbol_start;
  logic [15:0]  stall_cycles;

  logic         z_req;
  logic [10:0]  z_k;
  logic [31:0]  z_k_data;
  logic [31:0]  z_m_data;
  logic         tw_req;
  logic [11:0]  tw_e;
  logic [31:0]  tw_data;
  logic         rot_req;
  logic [11:0]  rot_e;
  logic [31:0]  rot_data;
  logic         mul0_req;
  logic [31:0]  mul0_x;
  logic [31:0]  mul0_w;
  logic [31:0]  mul0_p;
  logic         mul0_conj;
  logic         mul1_req;
  logic [31:0]  mul1_x;
  logic [31:0]  mul1_w;
  logic         mul1_conj;
  logic         mul1_full;
  logic [31:0]  mul1_p;
  logic [67:0]  mul1_sum;
  logic         mul2_req;
  logic [33:0]  mul2_x;
  logic [31:0]  mul2_w;
  logic         mul2_conj;
  logic [67:0]  mul2_sum;
  logic         turn_allow;
  logic         turn_hold;
  // The tone stage times these answers by their fixed latencies, and starts
  // only on the scheduler's tone_start, which follows fft_done.
  // verilator lint_off UNUSEDSIGNAL
  logic         fft_busy;
  logic         z_valid;
  logic         tw_valid;
  logic         rot_valid;
  logic         mul0_valid;
  logic         mul1_valid;
  logic         mul2_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic         cordic_req;
  logic [31:0]  cordic_y;
  logic         cordic_valid;
  logic [15:0]  cordic_angle;
  logic         cordic_busy;

  // synchronize the core reset once
  drx_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_sync_n)
  );

  // Send one registered copy to the partitions and to the top's units, so
  // both levels leave reset in the same cycle. Test mode bypasses it as it
  // bypasses the synchronizer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_q <= 1'b0;
    end else begin
      core_reset_q <= core_reset_sync_n;
    end
  end

  assign rst_n = test_mode ? core_rst_n : core_reset_q;

  // Give each partition its own copy, loaded in the same cycle as the top's.
  // A single register spread over four partitions missed the partitions'
  // reset budget by 1.9 ns once the clock trees were built.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      line_reset_q <= '0;
    end else begin
      line_reset_q <= {4{core_reset_sync_n}};
    end
  end

  assign line_rst_n = test_mode ? {4{core_rst_n}} : line_reset_q;

  // tie off the top's own chains until they are stitched
  assign scan_out[48:36] = '0;

  // line partitions
  drx_line u_line0 (
    .lane_clk    (lane0_clk),
    .lane_rst_n  (lane0_rst_n),
    .lane_data   (lane0_data),
    .core_clk    (core_clk),
    .core_rst_n  (line_rst_n[0]),
    .sym_strobe  (line_strobe[0]),
    .cfg_sel     (cfg_sel[0]),
    .cfg_we      (cfg_we[0]),
    .cfg_addr    (cfg_addr[0]),
    .cfg_wdata   (cfg_wdata[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .sb_rd       (line_sb_rd[0]),
    .sb_slot     (line_sb_slot[0]),
    .sb_addr     (line_sb_addr[0]),
    .sb_wait     (line_sb_wait[0]),
    .sb_rvalid   (line_sb_rvalid[0]),
    .sb_rdata    (line_sb_rdata[0]),
    .sb_last     (line_sb_last[0]),
    .sb_seq      (line_sb_seq[0]),
    .sb_ok       (line_sb_ok[0]),
    .pilot_valid (pilot_valid[0]),
    .pilot_phase (pilot_phase),
    .slip_valid  (slip_valid[0]),
    .slip_dir    (slip_dir[0]),
    .slip_sym    (slip_sym[0]),
    .line_down   (line_down[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[8:0]),
    .scan_out    (scan_out[8:0])
  );

  drx_line u_line1 (
    .lane_clk    (lane1_clk),
    .lane_rst_n  (lane1_rst_n),
    .lane_data   (lane1_data),
    .core_clk    (core_clk),
    .core_rst_n  (line_rst_n[1]),
    .sym_strobe  (line_strobe[1]),
    .cfg_sel     (cfg_sel[1]),
    .cfg_we      (cfg_we[1]),
    .cfg_addr    (cfg_addr[1]),
    .cfg_wdata   (cfg_wdata[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .sb_rd       (line_sb_rd[1]),
    .sb_slot     (line_sb_slot[1]),
    .sb_addr     (line_sb_addr[1]),
    .sb_wait     (line_sb_wait[1]),
    .sb_rvalid   (line_sb_rvalid[1]),
    .sb_rdata    (line_sb_rdata[1]),
    .sb_last     (line_sb_last[1]),
    .sb_seq      (line_sb_seq[1]),
    .sb_ok       (line_sb_ok[1]),
    .pilot_valid (pilot_valid[1]),
    .pilot_phase (pilot_phase),
    .slip_valid  (slip_valid[1]),
    .slip_dir    (slip_dir[1]),
    .slip_sym    (slip_sym[1]),
    .line_down   (line_down[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[17:9]),
    .scan_out    (scan_out[17:9])
  );

  drx_line u_line2 (
    .lane_clk    (lane2_clk),
    .lane_rst_n  (lane2_rst_n),
    .lane_data   (lane2_data),
    .core_clk    (core_clk),
    .core_rst_n  (line_rst_n[2]),
    .sym_strobe  (line_strobe[2]),
    .cfg_sel     (cfg_sel[2]),
    .cfg_we      (cfg_we[2]),
    .cfg_addr    (cfg_addr[2]),
    .cfg_wdata   (cfg_wdata[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .sb_rd       (line_sb_rd[2]),
    .sb_slot     (line_sb_slot[2]),
    .sb_addr     (line_sb_addr[2]),
    .sb_wait     (line_sb_wait[2]),
    .sb_rvalid   (line_sb_rvalid[2]),
    .sb_rdata    (line_sb_rdata[2]),
    .sb_last     (line_sb_last[2]),
    .sb_seq      (line_sb_seq[2]),
    .sb_ok       (line_sb_ok[2]),
    .pilot_valid (pilot_valid[2]),
    .pilot_phase (pilot_phase),
    .slip_valid  (slip_valid[2]),
    .slip_dir    (slip_dir[2]),
    .slip_sym    (slip_sym[2]),
    .line_down   (line_down[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[26:18]),
    .scan_out    (scan_out[26:18])
  );

  drx_line u_line3 (
    .lane_clk    (lane3_clk),
    .lane_rst_n  (lane3_rst_n),
    .lane_data   (lane3_data),
    .core_clk    (core_clk),
    .core_rst_n  (line_rst_n[3]),
    .sym_strobe  (line_strobe[3]),
    .cfg_sel     (cfg_sel[3]),
    .cfg_we      (cfg_we[3]),
    .cfg_addr    (cfg_addr[3]),
    .cfg_wdata   (cfg_wdata[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .sb_rd       (line_sb_rd[3]),
    .sb_slot     (line_sb_slot[3]),
    .sb_addr     (line_sb_addr[3]),
    .sb_wait     (line_sb_wait[3]),
    .sb_rvalid   (line_sb_rvalid[3]),
    .sb_rdata    (line_sb_rdata[3]),
    .sb_last     (line_sb_last[3]),
    .sb_seq      (line_sb_seq[3]),
    .sb_ok       (line_sb_ok[3]),
    .pilot_valid (pilot_valid[3]),
    .pilot_phase (pilot_phase),
    .slip_valid  (slip_valid[3]),
    .slip_dir    (slip_dir[3]),
    .slip_sym    (slip_sym[3]),
    .line_down   (line_down[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[35:27]),
    .scan_out    (scan_out[35:27])
  );

  // register port and decoder
  drx_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .test_mode (test_mode),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .core_clk  (core_clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_we    (cmd_we),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .rsp_done  (rsp_done),
    .rsp_rdata (rsp_rdata)
  );

  drx_reg_decoder u_decoder (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_we          (cmd_we),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .rsp_done        (rsp_done),
    .rsp_rdata       (rsp_rdata),
    .cfg_sel         (cfg_sel),
    .cfg_we          (cfg_we),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .fft_win_req     (fft_win_req),
    .fft_win_we      (fft_win_we),
    .fft_win_addr    (fft_win_addr),
    .fft_win_wdata   (fft_win_wdata),
    .fft_win_ack     (fft_win_ack),
    .fft_win_rdata   (fft_win_rdata),
    .tone_win_req    (tone_win_req),
    .tone_win_we     (tone_win_we),
    .tone_win_addr   (tone_win_addr),
    .tone_win_wdata  (tone_win_wdata),
    .tone_win_ack    (tone_win_ack),
    .tone_win_rdata  (tone_win_rdata),
    .fill_req        (fill_req),
    .fill_bits       (fill_bits),
    .fill_line       (fill_line),
    .fill_value      (fill_value),
    .fill_done       (fill_done),
    .tables_ready    (tables_ready),
    .strobe_ignored  (strobe_ignored),
    .strobe_replaced (strobe_replaced),
    .drop_inc        (drop_inc),
    .overwrite_inc   (overwrite_inc),
    .symbol          (symbol),
    .symbol_cycles   (symbol_cycles),
    .stall_cycles    (stall_cycles_last),
    .line_enable     (line_enable),
    .lms_enable      (lms_enable),
    .deskew          (deskew),
    .stall_bound     (stall_bound),
    .fft_scale       (fft_scale),
    .lms_shift       (lms_shift),
    .band            (band),
    .pilot           (pilot)
  );

  // strobe checking and distribution
  drx_strobe u_strobe (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .strobe_pin      (sym_strobe),
    .sym_strobe      (strobe),
    .started         (strobe_started),
    .strobe_count    (strobe_count),
    .strobe_ignored  (strobe_ignored),
    .strobe_replaced (strobe_replaced),
    .symbol          (symbol)
  );

  assign line_strobe = {4{strobe}};

  // slot scheduling and symbol-buffer selection
  drx_scheduler u_scheduler (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .started           (strobe_started),
    .strobe_count      (strobe_count),
    .deskew            (deskew),
    .line_enable       (line_enable),
    .lms_enable        (lms_enable),
    .line_sb_last      (line_sb_last),
    .line_sb_seq       (line_sb_seq),
    .line_sb_ok        (line_sb_ok),
    .line_down         (line_down),
    .line_sb_rd        (line_sb_rd),
    .line_sb_slot      (line_sb_slot),
    .line_sb_addr      (line_sb_addr),
    .line_sb_wait      (line_sb_wait),
    .line_sb_rvalid    (line_sb_rvalid),
    .line_sb_rdata     (line_sb_rdata),
    .fft_start         (fft_start),
    .fft_slot          (fft_slot),
    .fft_done          (fft_done),
    .tables_ready      (tables_ready),
    .fft_sb_rd         (fft_sb_rd),
    .fft_sb_slot       (fft_sb_slot),
    .fft_sb_addr       (fft_sb_addr),
    .fft_sb_wait       (fft_sb_wait),
    .fft_sb_rvalid     (fft_sb_rvalid),
    .fft_sb_rdata      (fft_sb_rdata),
    .tone_start        (tone_start),
    .tone_line         (tone_line),
    .tone_symbol       (tone_symbol),
    .tone_lms          (tone_lms),
    .symbol_start      (symbol_start),
    .tone_done         (tone_done),
    .last_tone         (last_tone),
    .stall_cycles      (stall_cycles),
    .turn_allow        (turn_allow),
    .turn_hold         (turn_hold),
    .symbol_cycles     (symbol_cycles),
    .stall_cycles_last (stall_cycles_last)
  );

  // FFT
  drx_fft u_fft (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .fft_start    (fft_start),
    .fft_slot     (fft_slot),
    .fft_scale    (fft_scale),
    .fft_done     (fft_done),
    .fft_busy     (fft_busy),
    .tables_ready (tables_ready),
    .sb_rd        (fft_sb_rd),
    .sb_slot      (fft_sb_slot),
    .sb_addr      (fft_sb_addr),
    .sb_wait      (fft_sb_wait),
    .sb_rvalid    (fft_sb_rvalid),
    .sb_rdata     (fft_sb_rdata),
    .z_req        (z_req),
    .z_k          (z_k),
    .z_valid      (z_valid),
    .z_k_data     (z_k_data),
    .z_m_data     (z_m_data),
    .tw_req       (tw_req),
    .tw_e         (tw_e),
    .tw_valid     (tw_valid),
    .tw_data      (tw_data),
    .rot_req      (rot_req),
    .rot_e        (rot_e),
    .rot_valid    (rot_valid),
    .rot_data     (rot_data),
    .mul0_req     (mul0_req),
    .mul0_x       (mul0_x),
    .mul0_w       (mul0_w),
    .mul0_conj    (mul0_conj),
    .mul0_valid   (mul0_valid),
    .mul0_p       (mul0_p),
    .mul1_req     (mul1_req),
    .mul1_x       (mul1_x),
    .mul1_w       (mul1_w),
    .mul1_conj    (mul1_conj),
    .mul1_full    (mul1_full),
    .mul1_valid   (mul1_valid),
    .mul1_p       (mul1_p),
    .mul1_sum     (mul1_sum),
    .mul2_req     (mul2_req),
    .mul2_x       (mul2_x),
    .mul2_w       (mul2_w),
    .mul2_conj    (mul2_conj),
    .mul2_valid   (mul2_valid),
    .mul2_sum     (mul2_sum),
    .vec_req      (cordic_req),
    .vec_y        (cordic_y),
    .vec_valid    (cordic_valid),
    .vec_angle    (cordic_angle),
    .vec_busy     (cordic_busy),
    .win_req      (fft_win_req),
    .win_we       (fft_win_we),
    .win_addr     (fft_win_addr),
    .win_wdata    (fft_win_wdata),
    .win_ack      (fft_win_ack),
    .win_rdata    (fft_win_rdata)
  );

  // tone stage
  drx_tone u_tone (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tone_start    (tone_start),
    .tone_line     (tone_line),
    .tone_symbol   (tone_symbol),
    .tone_lms      (tone_lms),
    .tone_done     (tone_done),
    .last_tone     (last_tone),
    .symbol_start  (symbol_start),
    .stall_cycles  (stall_cycles),
    .slip_valid    (slip_valid),
    .slip_dir      (slip_dir),
    .turn_allow    (turn_allow),
    .turn_hold     (turn_hold),
    .pilot_valid   (pilot_valid),
    .pilot_phase   (pilot_phase),
    .z_req         (z_req),
    .z_k           (z_k),
    .z_k_data      (z_k_data),
    .z_m_data      (z_m_data),
    .tw_req        (tw_req),
    .tw_e          (tw_e),
    .tw_data       (tw_data),
    .rot_req       (rot_req),
    .rot_e         (rot_e),
    .rot_data      (rot_data),
    .mul0_req      (mul0_req),
    .mul0_x        (mul0_x),
    .mul0_w        (mul0_w),
    .mul0_conj     (mul0_conj),
    .mul0_p        (mul0_p),
    .mul1_req      (mul1_req),
    .mul1_x        (mul1_x),
    .mul1_w        (mul1_w),
    .mul1_conj     (mul1_conj),
    .mul1_full     (mul1_full),
    .mul1_p        (mul1_p),
    .mul1_sum      (mul1_sum),
    .mul2_req      (mul2_req),
    .mul2_x        (mul2_x),
    .mul2_w        (mul2_w),
    .mul2_conj     (mul2_conj),
    .mul2_sum      (mul2_sum),
    .cordic_req    (cordic_req),
    .cordic_y      (cordic_y),
    .cordic_valid  (cordic_valid),
    .cordic_angle  (cordic_angle),
    .cordic_busy   (cordic_busy),
    .win_req       (tone_win_req),
    .win_we        (tone_win_we),
    .win_addr      (tone_win_addr),
    .win_wdata     (tone_win_wdata),
    .win_ack       (tone_win_ack),
    .win_rdata     (tone_win_rdata),
    .fill_req      (fill_req),
    .fill_bits     (fill_bits),
    .fill_line     (fill_line),
    .fill_value    (fill_value),
    .fill_done     (fill_done),
    .drop_inc      (drop_inc),
    .overwrite_inc (overwrite_inc),
    .band          (band),
    .pilot         (pilot),
    .lms_shift     (lms_shift),
    .stall_bound   (stall_bound),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data)
  );

  // precoder bus
  drx_passthrough u_passthrough (
    .core_clk (core_clk),
    .pt_in    (pt_in),
    .pt_out   (pt_out)
  );

endmodule
