// FFT engine
module drx_fft (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,

  input  logic         fft_start,
  input  logic [1:0]   fft_slot,
  input  logic [11:0]  fft_scale,
  output logic         fft_done,
  output logic         fft_busy,
  output logic         tables_ready,

  output logic         sb_rd,
  output logic [1:0]   sb_slot,
  output logic [8:0]   sb_addr,
  input  logic         sb_wait,
  input  logic         sb_rvalid,
  input  logic [127:0] sb_rdata,

  input  logic         z_req,
  input  logic [10:0]  z_k,
  output logic         z_valid,
  output logic [31:0]  z_k_data,
  output logic [31:0]  z_m_data,

  input  logic         tw_req,
  input  logic [11:0]  tw_e,
  output logic         tw_valid,
  output logic [31:0]  tw_data,

  input  logic         rot_req,
  input  logic [11:0]  rot_e,
  output logic         rot_valid,
  output logic [31:0]  rot_data,

  input  logic         mul0_req,
  input  logic [31:0]  mul0_x,
  input  logic [31:0]  mul0_w,
  input  logic         mul0_conj,
  output logic         mul0_valid,
  output logic [31:0]  mul0_p,
  input  logic         mul1_req,
  input  logic [31:0]  mul1_x,
  input  logic [31:0]  mul1_w,
  input  logic         mul1_conj,
  input  logic         mul1_full,
  output logic         mul1_valid,
  output logic [31:0]  mul1_p,
  output logic [67:0]  mul1_sum,
  input  logic         mul2_req,
  input  logic [33:0]  mul2_x,
  input  logic [31:0]  mul2_w,
  input  logic         mul2_conj,
  output logic         mul2_valid,
  output logic [67:0]  mul2_sum,

  input  logic         vec_req,
  input  logic [31:0]  vec_y,
  output logic         vec_valid,
  output logic [15:0]  vec_angle,
  output logic         vec_busy,

  input  logic         win_req,
  input  logic         win_we,
  input  logic [13:0]  win_addr,
  input  logic [31:0]  win_wdata,
  output logic         win_ack,
  output logic [31:0]  win_rdata
);

  localparam logic [1:0] TARGET_TWIDDLE = 2'd0;
  localparam logic [1:0] TARGET_ROTATION = 2'd1;
  localparam logic [1:0] TARGET_BANK = 2'd2;
  localparam logic [1:0] TARGET_NONE = 2'd3;

  logic             gclk;
  logic             gate_enable;
  logic             start;
  logic [11:0]      scale;
  logic [1:0]       shift;
  logic [2:0]       stage;

  logic             load_fetch;
  logic [11:0]      load_twiddle_angle;
  logic [11:0]      load_rotation_angle;
  logic             load_last;
  logic             load_ready;
  logic [3:0][31:0] load_data;

  logic             read;
  logic [8:0]       read_index;
  logic [1:0]       leg_bank;
  logic             operand;
  logic             fetch_twiddle;
  logic [11:0]      twiddle_angle;
  logic             fetch_rotation;
  logic [11:0]      rotation_angle;
  logic             group_next;
  logic             group_load;

  logic [3:1]       tag_valid;
  logic [3:1]       tag_load;
  logic [8:0]       write_count;
  logic [1:0]       mul0_pending;
  logic [1:0]       mul1_pending;
  logic [1:0]       mul2_pending;

  logic [3:0][31:0] bank_data;
  logic [3:0][31:0] result;
  logic [3:0]       bank_use;
  logic [31:0]      twiddle_w;
  logic [31:0]      rotation_w;
  logic [31:0]      twiddle_word;
  logic [31:0]      rotation_word;
  logic             twiddle_use;
  logic             rotation_use;

  logic             table_write;
  logic [8:0]       table_addr;
  logic [31:0]      table_data;

  logic             window_pending;
  logic             window_we;
  logic [13:0]      window_addr;
  logic [31:0]      window_wdata;
  logic [1:0]       window_target;
  logic             window_free;
  logic             window_grant;
  logic             window_done;

  // tie off test mode
  // The unit has no reset synchronizer and its gate opens on scan_en, so
  // test_mode only keeps the unit interface uniform.
  // verilator lint_off UNUSEDSIGNAL
  logic             unused_test_mode;
  // verilator lint_on UNUSEDSIGNAL
  assign unused_test_mode = test_mode;

  // gate the butterfly clock
  // The gate also opens for the three legs that the tone stage borrows while
  // no transform runs.
  assign gate_enable = fft_busy | mul0_req | mul1_req | mul2_req | (|mul0_pending) | (|mul1_pending) |
                       (|mul2_pending);

  drx_clock_gate u_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // latch the scale at the start
  assign start = fft_start & ~fft_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale <= 12'd0;
    end else if (start) begin
      scale <= fft_scale;
    end
  end

  // register the running stage's shift
  // The first butterfly of a stage needs it two cycles after the stage
  // changes, so the register only takes the stage decode off the adders.
  always_ff @(posedge clk) begin
    case (stage)
      3'd1:    shift <= scale[3:2];
      3'd2:    shift <= scale[5:4];
      3'd3:    shift <= scale[7:6];
      3'd4:    shift <= scale[9:8];
      default: shift <= scale[11:10];
    endcase
  end

  // sequence the stages
  drx_fft_address u_address (
    .clk            (clk),
    .rst_n          (rst_n),
    .start          (start),
    .load_last      (load_last),
    .busy           (fft_busy),
    .done           (fft_done),
    .stage          (stage),
    .read           (read),
    .read_index     (read_index),
    .leg_bank       (leg_bank),
    .operand        (operand),
    .fetch_twiddle  (fetch_twiddle),
    .twiddle_angle  (twiddle_angle),
    .fetch_rotation (fetch_rotation),
    .rotation_angle (rotation_angle),
    .group_next     (group_next),
    .group_load     (group_load)
  );

  // load the symbol
  drx_fft_load u_load (
    .clk            (clk),
    .gclk           (gclk),
    .rst_n          (rst_n),
    .start          (start),
    .slot           (fft_slot),
    .shift          (scale[1:0]),
    .sb_rd          (sb_rd),
    .sb_slot        (sb_slot),
    .sb_addr        (sb_addr),
    .sb_wait        (sb_wait),
    .sb_rvalid      (sb_rvalid),
    .sb_rdata       (sb_rdata),
    .fetch          (load_fetch),
    .twiddle_angle  (load_twiddle_angle),
    .rotation_angle (load_rotation_angle),
    .last           (load_last),
    .ready          (load_ready),
    .ready_data     (load_data)
  );

  // tag the shared pipeline
  // Butterflies and load words share the pipeline from the operand registers
  // on, so one tag chain carries both to the bank write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
      tag_load <= 3'd0;
      mul0_pending <= 2'd0;
      mul1_pending <= 2'd0;
      mul2_pending <= 2'd0;
      mul0_valid <= 1'b0;
      mul1_valid <= 1'b0;
      mul2_valid <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[2:1], operand | load_ready};
      tag_load <= {tag_load[2:1], load_ready};
      mul0_pending <= {mul0_pending[0], mul0_req};
      mul1_pending <= {mul1_pending[0], mul1_req};
      mul2_pending <= {mul2_pending[0], mul2_req};
      mul0_valid <= mul0_pending[1];
      mul1_valid <= mul1_pending[1];
      mul2_valid <= mul2_pending[1];
    end
  end

  // count bank writes
  // The load and every stage write their 512 indices in order from 0, so
  // the count of writes since the start is the index being written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 9'd0;
    end else if (start) begin
      write_count <= 9'd0;
    end else if (tag_valid[3]) begin
      write_count <= write_count + 9'd1;
    end
  end

  // compute butterflies
  drx_fft_butterfly u_butterfly (
    .clk        (gclk),
    .shift      (shift),
    .bank_data  (bank_data),
    .first_bank (leg_bank),
    .load       (load_ready),
    .load_data  (load_data),
    .load_leg   (tag_load[2]),
    .group_next (group_next),
    .group_load (group_load),
    .twiddle_w  (twiddle_w),
    .rotation_w (rotation_w),
    .mul0_req   (mul0_req),
    .mul0_x     (mul0_x),
    .mul0_w     (mul0_w),
    .mul0_conj  (mul0_conj),
    .mul1_req   (mul1_req),
    .mul1_x     (mul1_x),
    .mul1_w     (mul1_w),
    .mul1_conj  (mul1_conj),
    .mul1_full  (mul1_full),
    .mul2_req   (mul2_req),
    .mul2_x     (mul2_x),
    .mul2_w     (mul2_w),
    .mul2_conj  (mul2_conj),
    .result     (result),
    .mul1_sum   (mul1_sum),
    .mul2_sum   (mul2_sum)
  );

  assign mul0_p = result[1];
  assign mul1_p = result[2];

  // hold the points
  drx_fft_banks u_banks (
    .clk          (clk),
    .rst_n        (rst_n),
    .stage        (stage),
    .read         (read),
    .read_index   (read_index),
    .read_data    (bank_data),
    .write        (tag_valid[3]),
    .write_load   (tag_load[3]),
    .write_index  (write_count),
    .write_data   (result),
    .z_req        (z_req),
    .z_k          (z_k),
    .z_valid      (z_valid),
    .z_k_data     (z_k_data),
    .z_m_data     (z_m_data),
    .engine_use   (bank_use),
    .window_en    (window_grant & (window_target == TARGET_BANK)),
    .window_we    (window_we),
    .window_addr  (window_addr[10:0]),
    .window_wdata (window_wdata)
  );

  // read the twiddle table
  drx_fft_twiddle u_twiddle (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (load_fetch | fetch_twiddle),
    .read_angle    (load_fetch ? load_twiddle_angle : twiddle_angle),
    .twiddle       (twiddle_w),
    .service_req   (tw_req),
    .service_angle (tw_e),
    .service_valid (tw_valid),
    .write         (table_write),
    .write_addr    (table_addr),
    .write_data    (table_data),
    .engine_use    (twiddle_use),
    .window_en     (window_grant & (window_target == TARGET_TWIDDLE)),
    .window_we     (window_we),
    .window_addr   (window_addr[8:0]),
    .window_wdata  (window_wdata),
    .word          (twiddle_word)
  );

  assign tw_data = twiddle_w;

  // read the rotation table
  drx_fft_twiddle u_rotation (
    .clk           (clk),
    .rst_n         (rst_n),
    .read          (load_fetch | fetch_rotation),
    .read_angle    (load_fetch ? load_rotation_angle : rotation_angle),
    .twiddle       (rotation_w),
    .service_req   (rot_req),
    .service_angle (rot_e),
    .service_valid (rot_valid),
    .write         (table_write),
    .write_addr    (table_addr),
    .write_data    (table_data),
    .engine_use    (rotation_use),
    .window_en     (window_grant & (window_target == TARGET_ROTATION)),
    .window_we     (window_we),
    .window_addr   (window_addr[8:0]),
    .window_wdata  (window_wdata),
    .word          (rotation_word)
  );

  assign rot_data = rotation_w;

  // write the tables, serve vectoring
  drx_fft_cordic u_cordic (
    .clk          (clk),
    .rst_n        (rst_n),
    .tables_ready (tables_ready),
    .table_write  (table_write),
    .table_addr   (table_addr),
    .table_data   (table_data),
    .vec_req      (vec_req),
    .vec_y        (vec_y),
    .vec_valid    (vec_valid),
    .vec_angle    (vec_angle),
    .vec_busy     (vec_busy)
  );

  // hold one window access
  // The access waits until its memory has a cycle that the engine leaves free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_pending <= 1'b0;
    end else if (win_req) begin
      window_pending <= 1'b1;
    end else if (window_grant) begin
      window_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (win_req) begin
      window_we <= win_we;
      window_addr <= win_addr;
      window_wdata <= win_wdata;
    end
  end

  // decode the window target
  always_comb begin
    if (window_addr[13:10] == 4'b0000) begin
      window_target = window_addr[9] ? TARGET_ROTATION : TARGET_TWIDDLE;
    end else if (window_addr[13:11] == 3'b010) begin
      window_target = TARGET_BANK;
    end else begin
      window_target = TARGET_NONE;
    end
  end

  // grant a free cycle
  always_comb begin
    case (window_target)
      TARGET_TWIDDLE:  window_free = ~twiddle_use;
      TARGET_ROTATION: window_free = ~rotation_use;
      TARGET_BANK:     window_free = ~bank_use[window_addr[10:9]];
      default:         window_free = 1'b1;
    endcase
  end

  assign window_grant = window_pending & window_free;

  // acknowledge with the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_done <= 1'b0;
      win_ack <= 1'b0;
    end else begin
      window_done <= window_grant;
      win_ack <= window_done;
    end
  end

  // select window read data
  // The access stays held until it is acknowledged, so its target and bank
  // still name the memory that answers.
  always_comb begin
    case (window_target)
      TARGET_TWIDDLE:  win_rdata = twiddle_word;
      TARGET_ROTATION: win_rdata = rotation_word;
      TARGET_BANK:     win_rdata = bank_data[window_addr[10:9]];
      default:         win_rdata = 32'd0;
    endcase
  end

endmodule
