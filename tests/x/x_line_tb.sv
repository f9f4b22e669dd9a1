// Reset check of the line partition
`timescale 1ns/1ps

module x_line_tb;

  localparam real CORE_HALF = 4.0;
  localparam real LANE_HALF = 28.306;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  LANE_RESET_CYCLES = 4;
  localparam int  WATCH_CYCLES = 40000;
  localparam int  STROBE_GAP = 31250;
  localparam int  TAP_ADDRESSES = 32;

  logic               core_clk = 1'b0;
  logic               lane_clk = 1'b0;
  logic               core_rst_n = 1'b1;
  logic               lane_rst_n = 1'b1;
  logic [13:0]        lane_data = '0;
  logic               sym_strobe = 1'b0;
  logic               cfg_sel = 1'b0;
  logic               cfg_we = 1'b0;
  logic [6:0]         cfg_addr = '0;
  logic [31:0]        cfg_wdata = '0;
  logic [31:0]        cfg_rdata;
  logic               sb_rd = 1'b0;
  logic [1:0]         sb_slot = '0;
  logic [8:0]         sb_addr = '0;
  logic               sb_wait;
  logic               sb_rvalid;
  logic [127:0]       sb_rdata;
  logic [1:0]         sb_last;
  logic [3:0]         sb_seq;
  logic               sb_ok;
  logic               pilot_valid = 1'b0;
  logic signed [15:0] pilot_phase = '0;
  logic               slip_valid;
  logic               slip_dir;
  logic [3:0]         slip_sym;
  logic               line_down;
  logic [8:0]         scan_out;

  drx_line dut (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .lane_data   (lane_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sym_strobe  (sym_strobe),
    .cfg_sel     (cfg_sel),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .sb_rd       (sb_rd),
    .sb_slot     (sb_slot),
    .sb_addr     (sb_addr),
    .sb_wait     (sb_wait),
    .sb_rvalid   (sb_rvalid),
    .sb_rdata    (sb_rdata),
    .sb_last     (sb_last),
    .sb_seq      (sb_seq),
    .sb_ok       (sb_ok),
    .pilot_valid (pilot_valid),
    .pilot_phase (pilot_phase),
    .slip_valid  (slip_valid),
    .slip_dir    (slip_dir),
    .slip_sym    (slip_sym),
    .line_down   (line_down),
    .scan_en     (1'b0),
    .scan_in     (9'd0),
    .test_mode   (1'b0),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  // Start the lane clock at a phase unrelated to the core clock
  initial begin
    #(3.1);
    forever #(LANE_HALF) lane_clk = ~lane_clk;
  end

  // Drive a known AFE sample after every lane edge
  always @(posedge lane_clk) begin
    lane_data <= #(10.0) 14'($urandom);
  end

  bit     watching = 1'b0;
  int     faults = 0;
  int     core_cycle = 0;

  // Report one unknown port, once for each port
  string  reported [string];
  task automatic flag(string port, logic [127:0] value);
    faults++;
    if (!reported.exists(port)) begin
      reported[port] = "";
      $display("x_line: cycle %0d after release: %s is unknown (%h)", core_cycle, port, value);
    end
  endtask

  // Check the control ports, and data only while it is valid
  always @(negedge core_clk) begin
    if (watching) begin
      core_cycle++;
      if ($isunknown(sb_wait))    flag("sb_wait", 128'(sb_wait));
      if ($isunknown(sb_rvalid))  flag("sb_rvalid", 128'(sb_rvalid));
      if ($isunknown(sb_last))    flag("sb_last", 128'(sb_last));
      if ($isunknown(sb_seq))     flag("sb_seq", 128'(sb_seq));
      if ($isunknown(sb_ok))      flag("sb_ok", 128'(sb_ok));
      if ($isunknown(slip_valid)) flag("slip_valid", 128'(slip_valid));
      if ($isunknown(line_down))  flag("line_down", 128'(line_down));
      if ($isunknown(scan_out))   flag("scan_out", 128'(scan_out));
      if (slip_valid === 1'b1 && $isunknown({slip_dir, slip_sym}))
        flag("slip_dir/slip_sym with slip_valid", 128'({slip_dir, slip_sym}));
      if (sb_rvalid === 1'b1 && $isunknown(sb_rdata))
        flag("sb_rdata with sb_rvalid", sb_rdata);
    end
  end

  // Follow each read to its data, two cycles after cfg_sel
  logic [1:0] cfg_read_pipe = '0;
  logic [6:0] cfg_address_pipe [2];
  always @(posedge core_clk) begin
    cfg_read_pipe <= {cfg_read_pipe[0], cfg_sel & ~cfg_we};
    cfg_address_pipe[1] <= cfg_address_pipe[0];
    cfg_address_pipe[0] <= cfg_addr;
  end
  always @(negedge core_clk) begin
    if (watching && cfg_read_pipe[1] === 1'b1 && $isunknown(cfg_rdata))
      flag($sformatf("cfg_rdata of offset 0x%02h", cfg_address_pipe[1]), 128'(cfg_rdata));
  end

  // Read one line register
  task automatic read_register(logic [6:0] address);
    @(negedge core_clk);
    cfg_sel  = 1'b1;
    cfg_we   = 1'b0;
    cfg_addr = address;
    @(negedge core_clk);
    cfg_sel  = 1'b0;
    repeat (3) @(negedge core_clk);
  endtask

  // One strobe cycle
  task automatic strobe();
    @(negedge core_clk);
    sym_strobe = 1'b1;
    @(negedge core_clk);
    sym_strobe = 1'b0;
  endtask

  initial begin
    $display("x_line: running from an unknown state, resets high");
    repeat (20) @(negedge core_clk);

    // Assert both resets together, each for its minimum length
    $display("x_line: core reset for %0d core cycles, lane reset for %0d lane cycles",
             CORE_RESET_CYCLES, LANE_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(1.7) lane_rst_n = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        repeat (LANE_RESET_CYCLES) @(posedge lane_clk);
        #(5.3) lane_rst_n = 1'b1;
      end
    join
    watching = 1'b1;
    $display("x_line: resets released at %.1f ns, watching the ports for %0d core cycles",
             $realtime, WATCH_CYCLES);

    // Read every line register once the core side runs
    repeat (64) @(negedge core_clk);
    $display("x_line: reading the line registers");
    for (int offset = 0; offset <= 'h0A; offset++) read_register(7'(offset));
    for (int tap = 0; tap < TAP_ADDRESSES; tap++) read_register(7'('h40 + tap));

    // Run two symbol periods so that a window completes
    $display("x_line: strobes at cycle %0d and one period later", core_cycle);
    strobe();
    repeat (STROBE_GAP - 1) @(negedge core_clk);
    strobe();
    while (core_cycle < WATCH_CYCLES) @(negedge core_clk);
    for (int offset = 0; offset <= 'h0A; offset++) read_register(7'(offset));

    $display("x_line: %0d unknown samples on %0d ports in %0d core cycles",
             faults, reported.size(), core_cycle);
    if (faults == 0) begin
      $display("x_line: PASS");
    end else begin
      $error("x_line: FAIL");
    end
    $finish;
  end

endmodule
