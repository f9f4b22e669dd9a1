// Control unit testbench
`timescale 1ns/1ps

module drx_control_tb;

  localparam real CORE_HALF = 4.0;
  localparam real REG_HALF  = 10.07;
  localparam int  ACK_LIMIT = 4000;

  logic        core_clk = 1'b0;
  logic        reg_clk  = 1'b0;
  logic        core_rst_pin = 1'b0;
  logic        reg_rst_pin  = 1'b0;
  logic        test_mode = 1'b0;

  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        core_reset_sync_n;
  logic        core_reset_q;
  logic        rst_n;

  logic        cmd_valid;
  logic        cmd_we;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_done;
  logic [31:0] rsp_rdata;

  logic [3:0]        cfg_sel;
  logic [3:0]        cfg_we;
  logic [3:0][6:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0][31:0]  cfg_rdata;

  logic        fft_win_req;
  logic        fft_win_we;
  logic [13:0] fft_win_addr;
  logic [31:0] fft_win_wdata;
  logic        fft_win_ack;
  logic [31:0] fft_win_rdata;
  logic        tone_win_req;
  logic        tone_win_we;
  logic [13:0] tone_win_addr;
  logic [31:0] tone_win_wdata;
  logic        tone_win_ack;
  logic [31:0] tone_win_rdata;

  logic        fill_req;
  logic        fill_bits;
  logic [1:0]  fill_line;
  logic [31:0] fill_value;
  logic        fill_done;

  logic        tables_ready;
  logic        drop_inc;
  logic        overwrite_inc;
  logic        drop_hold = 1'b0;
  logic        collide_status = 1'b0;
  logic        collide_counter = 1'b0;

  logic        strobe_pin = 1'b0;
  logic        sym_strobe;
  logic        strobe_started;
  logic [14:0] strobe_count;
  logic        strobe_ignored;
  logic        strobe_replaced;
  logic [15:0] symbol;

  logic [3:0]        line_enable;
  logic [3:0]        lms_enable;
  logic [15:0]       deskew;
  logic [15:0]       stall_bound;
  logic [11:0]       fft_scale;
  logic [4:0]        lms_shift;
  logic [15:0][26:0] band;
  logic [3:0][17:0]  pilot;

  int errors = 0;

  // run the clocks
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // build the core reset as the top does
  drx_reset_sync u_core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_pin),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_sync_n)
  );

  always @(posedge core_clk or negedge core_rst_pin) begin
    if (!core_rst_pin) begin
      core_reset_q <= 1'b0;
    end else begin
      core_reset_q <= core_reset_sync_n;
    end
  end

  assign rst_n = test_mode ? core_rst_pin : core_reset_q;

  // units under test
  drx_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_pin),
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
    .symbol_cycles   (16'h5A5A),
    .stall_cycles    (16'hA5A5),
    .line_enable     (line_enable),
    .lms_enable      (lms_enable),
    .deskew          (deskew),
    .stall_bound     (stall_bound),
    .fft_scale       (fft_scale),
    .lms_shift       (lms_shift),
    .band            (band),
    .pilot           (pilot)
  );

  drx_strobe u_strobe (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .strobe_pin      (strobe_pin),
    .sym_strobe      (sym_strobe),
    .started         (strobe_started),
    .strobe_count    (strobe_count),
    .strobe_ignored  (strobe_ignored),
    .strobe_replaced (strobe_replaced),
    .symbol          (symbol)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // model the line registers, answering two cycles after cfg_sel
  logic [3:0][127:0][31:0] line_regs;
  logic [3:0]              line_stage;
  logic [3:0][31:0]        line_stage_data;
  logic [3:0]              line_answer;
  logic [3:0][31:0]        line_answer_data;
  int                      cfg_accesses = 0;
  logic [1:0]              cfg_last_line;
  logic [6:0]              cfg_last_addr;

  always @(posedge core_clk) begin
    for (int line = 0; line < 4; line++) begin
      line_stage[line]       <= cfg_sel[line];
      line_stage_data[line]  <= line_regs[line][cfg_addr[line]];
      line_answer[line]      <= line_stage[line];
      line_answer_data[line] <= line_stage_data[line];
      if (cfg_sel[line]) begin
        cfg_accesses++;
        cfg_last_line = 2'(line);
        cfg_last_addr = cfg_addr[line];
        if (cfg_we[line]) begin
          line_regs[line][cfg_addr[line]] <= cfg_wdata[line];
        end
      end
    end
  end

  for (genvar line = 0; line < 4; line++) begin : g_line_model
    assign cfg_rdata[line] = line_answer[line] ? line_answer_data[line] : 32'hBAD0_0000 | 32'(line);
  end

  // fill model state, which the tone window model also checks
  logic        fill_pending;
  int          fill_wait;
  int          fills = 0;
  logic        fill_last_bits;
  logic [1:0]  fill_last_line;
  logic [31:0] fill_last_value;
  realtime     fill_done_time = 0;
  int          table_wait;

  // model a window with a programmable latency, cleared by the core reset
  logic [13:0] fft_mem_addr;
  logic [31:0] fft_mem [0:16383];
  int          fft_latency = 3;
  int          fft_wait;
  logic        fft_pending;
  logic        fft_pending_we;
  logic [13:0] fft_pending_addr;
  logic [31:0] fft_pending_wdata;
  int          fft_requests = 0;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_pending <= 1'b0;
      fft_win_ack <= 1'b0;
      fft_wait    <= 0;
    end else begin
      fft_win_ack <= 1'b0;
      if (fft_win_req) begin
        if (fft_pending) begin
          fail("window request to the FFT while one is open");
        end
        fft_requests++;
        fft_pending       <= 1'b1;
        fft_pending_we    <= fft_win_we;
        fft_pending_addr  <= fft_win_addr;
        fft_pending_wdata <= fft_win_wdata;
        fft_wait          <= fft_latency;
      end else if (fft_pending) begin
        if (fft_wait > 1) begin
          fft_wait <= fft_wait - 1;
        end else begin
          fft_pending   <= 1'b0;
          fft_win_ack   <= 1'b1;
          fft_win_rdata <= fft_mem[fft_pending_addr];
          fft_mem_addr  <= fft_pending_addr;
          if (fft_pending_we) begin
            fft_mem[fft_pending_addr] <= fft_pending_wdata;
          end
        end
      end
    end
  end

  logic [13:0] tone_mem_addr;
  logic [31:0] tone_mem [0:16383];
  int          tone_wait;
  logic        tone_pending;
  logic        tone_pending_we;
  logic [13:0] tone_pending_addr;
  logic [31:0] tone_pending_wdata;
  int          tone_requests = 0;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_pending <= 1'b0;
      tone_win_ack <= 1'b0;
      tone_wait    <= 0;
    end else begin
      tone_win_ack <= 1'b0;
      if (tone_win_req) begin
        if (tone_pending) begin
          fail("window request to the tone stage while one is open");
        end
        if (fill_pending) begin
          fail("window request to the tone stage during a fill");
        end
        tone_requests++;
        tone_pending       <= 1'b1;
        tone_pending_we    <= tone_win_we;
        tone_pending_addr  <= tone_win_addr;
        tone_pending_wdata <= tone_win_wdata;
        tone_wait          <= 7;
      end else if (tone_pending) begin
        if (tone_wait > 1) begin
          tone_wait <= tone_wait - 1;
        end else begin
          tone_pending   <= 1'b0;
          tone_win_ack   <= 1'b1;
          tone_win_rdata <= tone_mem[tone_pending_addr];
          tone_mem_addr  <= tone_pending_addr;
          if (tone_pending_we) begin
            tone_mem[tone_pending_addr] <= tone_pending_wdata;
          end
        end
      end
    end
  end

  // model fills of 512 cycles and the table start-up
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pending <= 1'b0;
      fill_done    <= 1'b0;
      fill_wait    <= 0;
      tables_ready <= 1'b0;
      table_wait   <= 512;
    end else begin
      fill_done <= 1'b0;
      if (table_wait > 0) begin
        table_wait <= table_wait - 1;
      end else begin
        tables_ready <= 1'b1;
      end
      if (fill_req) begin
        if (fill_pending) begin
          fail("fill request while a fill runs");
        end
        fills++;
        fill_pending    <= 1'b1;
        fill_wait       <= 512;
        fill_last_bits  <= fill_bits;
        fill_last_line  <= fill_line;
        fill_last_value <= fill_value;
      end else if (fill_pending) begin
        if (fill_wait > 1) begin
          fill_wait <= fill_wait - 1;
        end else begin
          fill_pending   <= 1'b0;
          fill_done      <= 1'b1;
          fill_done_time = $realtime;
        end
      end
    end
  end

  // raise counter and status events, optionally in the cycle of a clear
  assign drop_inc      = drop_hold
                       || (collide_counter && cmd_valid && cmd_we && cmd_addr == 16'h0008)
                       || (collide_status && cmd_valid && cmd_we && cmd_addr == 16'h0006);
  assign overwrite_inc = 1'b0;

  // Follow each access into the core, so that an acknowledge can be checked
  // against the access that it answers.
  int          access_id = 0;
  int          performed_id = -1;
  int          completed_id = -1;
  int          access_runs = 0;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  int          watched_id = -1;

  always @(posedge core_clk) begin
    if (rst_n && cmd_valid && cmd_we == access_we && cmd_addr == access_addr
        && (!access_we || cmd_wdata == access_wdata)) begin
      performed_id = access_id;
      access_runs++;
    end
    if (rst_n && rsp_done && performed_id == access_id) begin
      completed_id = performed_id;
    end
  end

  // Check the acknowledge against the access and the handshake. The request
  // is sampled at the rising edge and the acknowledge at the falling edge,
  // where each is stable.
  logic reg_ack_prev = 1'b0;
  logic request_seen = 1'b0;

  always @(posedge reg_clk) begin
    request_seen = reg_req;
  end

  always @(negedge reg_clk) begin
    if (reg_ack && !reg_ack_prev) begin
      if (completed_id != access_id) begin
        fail($sformatf("reg_ack rose for access %0d before it was performed", access_id));
      end
      if (!request_seen) begin
        fail("reg_ack rose without a request");
      end
    end
    reg_ack_prev = reg_ack;
  end

  // open an access in the reg domain
  task automatic begin_access(input logic we, input logic [15:0] addr, input logic [31:0] wdata);
    access_id++;
    access_we    = we;
    access_addr  = addr;
    access_wdata = wdata;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
  endtask

  // wait for the acknowledge, then close the handshake
  task automatic finish_access(output logic [31:0] rdata);
    int waited;
    waited = 0;
    while (!reg_ack && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (!reg_ack) begin
      fail($sformatf("no acknowledge for address %h", reg_addr));
    end
    rdata   = reg_rdata;
    reg_req = 1'b0;
    reg_addr  = 16'hFFFF;
    reg_wdata = 32'hFFFF_FFFF;
    waited = 0;
    while (reg_ack && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack) begin
      fail("reg_ack stays high after the request fell");
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] ignored;
    @(negedge reg_clk);
    begin_access(1'b1, addr, wdata);
    finish_access(ignored);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    @(negedge reg_clk);
    begin_access(1'b0, addr, 32'd0);
    finish_access(rdata);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("%s at %h reads %h, expected %h", name, addr, value, expected));
    end
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset_core(input int cycles);
    @(negedge core_clk);
    core_rst_pin = 1'b0;
    core_cycles(cycles);
    @(negedge core_clk);
    core_rst_pin = 1'b1;
  endtask

  // record the strobes sent to the lines
  longint core_cycle = 0;
  longint strobe_times [$];

  always @(posedge core_clk) begin
    core_cycle++;
    if (rst_n && sym_strobe) begin
      strobe_times.push_back(core_cycle);
    end
  end

  task automatic pulse_strobe_after(input int cycles);
    repeat (cycles - 1) @(posedge core_clk);
    strobe_pin <= 1'b1;
    @(posedge core_clk);
    strobe_pin <= 1'b0;
  endtask

  // test sequence
  initial begin
    logic [31:0] value;
    int          requests_before;
    int          cfg_before;
    realtime     ack_time;
    int          runs_before;
    logic        early_ack;
    logic        raised_in_reset;

    for (int index = 0; index < 16384; index++) begin
      fft_mem[index]  = 32'h1000_0000 + 32'(index);
      tone_mem[index] = 32'h3000_0000 + 32'(index);
    end
    for (int line = 0; line < 4; line++) begin
      for (int offset = 0; offset < 128; offset++) begin
        line_regs[line][offset] = {8'h40 + 8'(line), 8'd0, 16'(offset)};
      end
    end

    $timeformat(-9, 0, " ns", 0);
    #50;
    core_rst_pin = 1'b1;
    reg_rst_pin  = 1'b1;
    core_cycles(600);

    $display("test: reset values");
    expect_read(16'h0000, 32'h4C445258, "ID");
    expect_read(16'h0001, 32'h0000000F, "CTRL");
    expect_read(16'h0002, 32'd1900, "DESKEW");
    expect_read(16'h0003, 32'd1600, "STALL_BOUND");
    expect_read(16'h0004, 32'h00000AA9, "FFT_SCALE");
    expect_read(16'h0005, 32'd24, "LMS_SHIFT");
    expect_read(16'h0006, 32'h00000200, "STATUS");
    expect_read(16'h0007, 32'd0, "STROBE_FAULTS");
    expect_read(16'h0008, 32'd0, "DEC_DROPS");
    expect_read(16'h0009, 32'd0, "ERRQ_OVERWRITES");
    expect_read(16'h000A, 32'd0, "SYMBOL");
    expect_read(16'h000B, 32'h5A5A, "SYMBOL_CYCLES");
    expect_read(16'h000C, 32'hA5A5, "STALL_CYCLES");
    expect_read(16'h0023, 32'd0, "BAND[0][3]");
    expect_read(16'h0032, 32'd0, "PILOT[2]");

    $display("test: global registers");
    reg_write(16'h0001, 32'hFFFF_FFFF);
    expect_read(16'h0001, 32'h00000F0F, "CTRL fields");
    if (line_enable !== 4'hF || lms_enable !== 4'hF) begin
      fail("CTRL does not reach the enables");
    end
    reg_write(16'h0001, 32'h0000_0A05);
    if (line_enable !== 4'h5 || lms_enable !== 4'hA) begin
      fail("CTRL does not reach the enables");
    end
    reg_write(16'h0002, 32'hFFFF_1234);
    expect_read(16'h0002, 32'h00001234, "DESKEW");
    reg_write(16'h0003, 32'h0001_0640);
    expect_read(16'h0003, 32'h00000640, "STALL_BOUND");
    reg_write(16'h0004, 32'hFFFF_F555);
    expect_read(16'h0004, 32'h00000555, "FFT_SCALE");
    reg_write(16'h0005, 32'd5);
    expect_read(16'h0005, 32'd12, "LMS_SHIFT below 12");
    reg_write(16'h0005, 32'hFFFF_FFFF);
    expect_read(16'h0005, 32'd31, "LMS_SHIFT");
    if (deskew !== 16'h1234 || stall_bound !== 16'h0640 || fft_scale !== 12'h555 || lms_shift !== 5'd31) begin
      fail("configuration outputs differ from the registers");
    end
    for (int index = 0; index < 16; index++) begin
      reg_write(16'h0020 + 16'(index), 32'hF800_F800 | (32'(index) << 16) | 32'(index + 100));
    end
    for (int index = 0; index < 4; index++) begin
      reg_write(16'h0030 + 16'(index), 32'hFFFC_F800 | (32'(index) << 16) | 32'(index + 7));
    end
    for (int index = 0; index < 16; index++) begin
      expect_read(16'h0020 + 16'(index), (32'(index) << 16) | 32'(index + 100), "BAND");
      if (band[index] !== 27'((index << 16) | (index + 100))) begin
        fail($sformatf("band output %0d is %h", index, band[index]));
      end
    end
    for (int index = 0; index < 4; index++) begin
      expect_read(16'h0030 + 16'(index), (32'(index) << 16) | 32'(index + 7), "PILOT");
      if (pilot[index] !== 18'((index << 16) | (index + 7))) begin
        fail($sformatf("pilot output %0d is %h", index, pilot[index]));
      end
    end
    reg_write(16'h000A, 32'h1234);
    expect_read(16'h000A, 32'd0, "SYMBOL after a write");

    $display("test: unlisted addresses");
    requests_before = fft_requests + tone_requests;
    cfg_before = cfg_accesses;
    for (int index = 0; index < 9; index++) begin
      logic [15:0] addr;
      case (index)
        0: addr = 16'h000D;
        1: addr = 16'h001F;
        2: addr = 16'h0034;
        3: addr = 16'h0040;
        4: addr = 16'h0300;
        5: addr = 16'h1400;
        6: addr = 16'h2800;
        7: addr = 16'h3E00;
        default: addr = 16'hFFFF;
      endcase
      reg_write(addr, 32'hFFFF_FFFF);
      expect_read(addr, 32'd0, "unlisted address");
    end
    expect_read(16'h0010, 32'd0, "FILL_TAPS[0] read");
    if (fft_requests + tone_requests != requests_before || cfg_accesses != cfg_before || fills != 0) begin
      fail("an unlisted address or a fill read reached a unit");
    end
    expect_read(16'h0001, 32'h00000A05, "CTRL after unlisted writes");

    $display("test: line registers");
    for (int line = 0; line < 4; line++) begin
      logic [15:0] base;
      base = 16'h0100 + 16'(line) * 16'h0080;
      expect_read(base + 16'h0005, {8'h40 + 8'(line), 8'd0, 16'h0005}, "line register");
      if (cfg_last_line != 2'(line) || cfg_last_addr != 7'h05) begin
        fail("line read went to the wrong bus or offset");
      end
      reg_write(base + 16'h007F, 32'hC0DE_0000 + 32'(line));
      if (cfg_last_line != 2'(line) || cfg_last_addr != 7'h7F) begin
        fail("line write went to the wrong bus or offset");
      end
      expect_read(base + 16'h007F, 32'hC0DE_0000 + 32'(line), "line register write");
    end

    $display("test: memory windows");
    expect_read(16'h1000, 32'h1000_0000, "twiddle table word 0");
    if (fft_mem_addr != 14'h0000) begin
      fail("twiddle window address");
    end
    expect_read(16'h13FF, 32'h1000_03FF, "rotation table word 511");
    reg_write(16'h2000, 32'h1234_5678);
    expect_read(16'h2000, 32'h1234_5678, "FFT bank 0 word 0");
    if (fft_mem_addr != 14'h1000) begin
      fail("FFT bank window address");
    end
    fft_latency = 40;
    reg_write(16'h27FF, 32'h8765_4321);
    expect_read(16'h27FF, 32'h8765_4321, "FFT bank 3 word 511, slow");
    fft_latency = 3;
    expect_read(16'h3000, 32'h3000_0000, "taps word 0");
    reg_write(16'h3DFF, 32'hCAFE_F00D);
    expect_read(16'h3DFF, 32'hCAFE_F00D, "error queue entry 511");
    if (tone_mem_addr != 14'h0DFF) begin
      fail("tone window address");
    end

    $display("test: status and counters");
    @(negedge core_clk);
    drop_hold = 1'b1;
    core_cycles(5);
    @(negedge core_clk);
    drop_hold = 1'b0;
    expect_read(16'h0008, 32'd5, "DEC_DROPS after 5");
    expect_read(16'h0006, 32'h00000204, "STATUS drop");
    reg_write(16'h0006, 32'h0000_0004);
    expect_read(16'h0006, 32'h00000200, "STATUS after clear");
    collide_status = 1'b1;
    reg_write(16'h0006, 32'h0000_000F);
    collide_status = 1'b0;
    expect_read(16'h0006, 32'h00000204, "STATUS set and clear together");
    collide_counter = 1'b1;
    reg_write(16'h0008, 32'd0);
    collide_counter = 1'b0;
    expect_read(16'h0008, 32'd1, "DEC_DROPS clear and increment together");
    reg_write(16'h0008, 32'd0);
    expect_read(16'h0008, 32'd0, "DEC_DROPS after clear");
    @(negedge core_clk);
    drop_hold = 1'b1;
    core_cycles(65540);
    @(negedge core_clk);
    drop_hold = 1'b0;
    expect_read(16'h0008, 32'h0000FFFF, "DEC_DROPS saturated");
    reg_write(16'h0008, 32'd0);
    reg_write(16'h0006, 32'h0000_000F);

    $display("test: fill commands");
    reg_write(16'h0012, 32'hABCD_1234);
    ack_time = $realtime;
    if (fills != 1 || fill_last_bits !== 1'b0 || fill_last_line !== 2'd2 || fill_last_value !== 32'hABCD_1234) begin
      fail("FILL_TAPS[2] did not start the right fill");
    end
    if (fill_done_time == 0 || ack_time < fill_done_time) begin
      fail("fill acknowledged before fill_done");
    end
    reg_write(16'h0015, 32'h0000_7FF3);
    if (fills != 2 || fill_last_bits !== 1'b1 || fill_last_line !== 2'd1) begin
      fail("FILL_BITS[1] did not start the right fill");
    end
    expect_read(16'h3800, 32'h3000_0800, "bit loading word 0 after a fill");
    expect_read(16'h0006, 32'h00000200, "STATUS after fills");

    $display("test: reg reset during a fill");
    @(negedge reg_clk);
    begin_access(1'b1, 16'h0013, 32'h0101_0202);
    while (!fill_pending) begin
      @(negedge reg_clk);
    end
    if (!u_decoder.fill_busy) begin
      fail("fill busy is not set while the fill runs");
    end
    repeat (40) @(negedge reg_clk);
    reg_rst_pin = 1'b0;
    reg_req     = 1'b0;
    repeat (4) @(negedge reg_clk);
    reg_rst_pin = 1'b1;
    begin_access(1'b1, 16'h0001, 32'h0000_0305);
    finish_access(value);
    ack_time = $realtime;
    if (ack_time < fill_done_time || fill_pending) begin
      fail("access after the reg reset acknowledged before the fill ended");
    end
    if (fills != 3) begin
      fail("the fill ran other than once");
    end
    expect_read(16'h0001, 32'h00000305, "CTRL written right after the reg reset");

    $display("test: core reset during an access");
    fft_latency = 300;
    requests_before = fft_requests;
    @(negedge reg_clk);
    begin_access(1'b0, 16'h1005, 32'd0);
    while (fft_requests == requests_before) begin
      @(negedge core_clk);
    end
    core_cycles(50);
    early_ack = 1'b0;
    @(negedge core_clk);
    core_rst_pin = 1'b0;
    repeat (10) begin
      @(negedge core_clk);
      early_ack |= reg_ack;
    end
    core_rst_pin = 1'b1;
    repeat (40) begin
      @(negedge core_clk);
      early_ack |= reg_ack;
    end
    finish_access(value);
    fft_latency = 3;
    if (early_ack) begin
      fail("acknowledge during the core reset");
    end
    if (value !== 32'h1000_0005) begin
      fail($sformatf("read across a core reset returns %h", value));
    end
    if (fft_requests - requests_before != 2) begin
      fail("access in flight at the core reset was not performed again");
    end

    $display("test: access while the core is in reset");
    @(negedge core_clk);
    core_rst_pin = 1'b0;
    repeat (10) @(negedge reg_clk);
    runs_before = access_runs;
    begin_access(1'b1, 16'h0002, 32'h0000_0777);
    raised_in_reset = 1'b0;
    early_ack = 1'b0;
    repeat (100) begin
      @(negedge reg_clk);
      raised_in_reset |= u_reg_port.request_level;
      early_ack |= reg_ack;
    end
    if (raised_in_reset) begin
      fail("request raised while the core is in reset");
    end
    if (early_ack) begin
      fail("acknowledge while the core is in reset");
    end
    @(negedge core_clk);
    core_rst_pin = 1'b1;
    finish_access(value);
    if (access_runs - runs_before != 1) begin
      fail("access waiting for the core ran other than once");
    end
    expect_read(16'h0002, 32'h00000777, "DESKEW written during the core reset");

    $display("test: strobe window and missing strobes");
    reset_core(10);
    core_cycles(20);
    strobe_times.delete();
    pulse_strobe_after(1000);
    pulse_strobe_after(31250);
    pulse_strobe_after(31266);
    pulse_strobe_after(31234);
    pulse_strobe_after(31233);
    pulse_strobe_after(34);
    pulse_strobe_after(31249);
    core_cycles(100);
    if (strobe_times.size() != 6) begin
      fail($sformatf("%0d strobes sent, expected 6", strobe_times.size()));
    end else begin
      int spacing [5];
      int expected [5];
      expected = '{31250, 31266, 31234, 31266, 31250};
      for (int index = 0; index < 5; index++) begin
        spacing[index] = int'(strobe_times[index + 1] - strobe_times[index]);
        if (spacing[index] != expected[index]) begin
          fail($sformatf("strobe spacing %0d is %0d, expected %0d", index, spacing[index], expected[index]));
        end
      end
    end
    expect_read(16'h000A, 32'd6, "SYMBOL");
    expect_read(16'h0007, 32'd3, "STROBE_FAULTS");
    expect_read(16'h0006, 32'h00000203, "STATUS strobe bits");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

  // stop a bench that hangs
  initial begin
    #10ms;
    $display("timeout");
    $display("BENCH FAIL");
    $fatal(1);
  end

endmodule
