// Reset check of the top level
`timescale 1ns/1ps

module x_top_tb;

  localparam real CORE_HALF = 4.0;
  localparam real REG_HALF  = 10.0;
  localparam int  CORE_RESET_CYCLES = 8;
  localparam int  LANE_RESET_CYCLES = 4;
  localparam int  REG_RESET_CYCLES  = 4;
  localparam int  WATCH_CYCLES = 45000;
  localparam int  STROBE_GAP = 31250;
  localparam int  ACK_LIMIT = 2000;

  // Lane clocks near 17.664 MHz, a little apart in rate and phase
  localparam real LANE_HALF [4] = '{28.3031, 28.3087, 28.3059, 28.3115};
  localparam real LANE_START [4] = '{3.1, 17.9, 31.3, 44.7};

  logic         core_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic [3:0]   lane_clk = '0;
  logic         core_rst_n = 1'b1;
  logic [3:0]   lane_rst_n = '1;
  logic         reg_rst_n = 1'b1;
  logic [13:0]  lane_data [4] = '{default: '0};
  logic         sym_strobe = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [143:0] pt_in = '0;
  logic [143:0] pt_out;
  logic         dec_valid;
  logic         dec_ready = 1'b1;
  logic [47:0]  dec_data;
  logic         vec_valid;
  logic         vec_ready = 1'b1;
  logic [39:0]  vec_data;
  logic [48:0]  scan_out;

  drx_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .sym_strobe  (sym_strobe),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_data    (vec_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (49'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(REG_HALF) reg_clk = ~reg_clk;

  // Run each lane clock and drive a known sample after its edges
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    initial begin
      #(LANE_START[lane]);
      forever #(LANE_HALF[lane]) lane_clk[lane] = ~lane_clk[lane];
    end
    always @(posedge lane_clk[lane]) begin
      lane_data[lane] <= #(10.0) 14'($urandom);
    end
  end

  // Drive a known precoder word every core cycle
  always @(posedge core_clk) begin
    pt_in <= #(1.0) {$urandom, $urandom, $urandom, $urandom, $urandom};
  end

  bit    watching = 1'b0;
  int    faults = 0;
  int    core_cycle = 0;
  string reported [string];

  // Report one unknown port, once for each port
  task automatic flag(string port, logic [143:0] value);
    faults++;
    if (!reported.exists(port)) begin
      reported[port] = "";
      $display("x_top: cycle %0d after release: %s is unknown (%h)", core_cycle, port, value);
    end
  endtask

  // Check the core-side ports, and data only while it is valid
  always @(negedge core_clk) begin
    if (watching) begin
      core_cycle++;
      if ($isunknown(dec_valid)) flag("dec_valid", 144'(dec_valid));
      if ($isunknown(vec_valid)) flag("vec_valid", 144'(vec_valid));
      if ($isunknown(scan_out))  flag("scan_out", 144'(scan_out));
      if ($isunknown(pt_out))    flag("pt_out", pt_out);
      if (dec_valid === 1'b1 && $isunknown(dec_data)) flag("dec_data with dec_valid", 144'(dec_data));
      if (vec_valid === 1'b1 && $isunknown(vec_data)) flag("vec_data with vec_valid", 144'(vec_data));
    end
  end

  // Check the reg-side ports
  always @(negedge reg_clk) begin
    if (watching) begin
      if ($isunknown(reg_ack)) flag("reg_ack", 144'(reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        flag($sformatf("reg_rdata of 0x%04h", reg_addr), 144'(reg_rdata));
    end
  end

  // Read one register through the four-phase handshake
  logic [31:0] read_data [logic [15:0]];
  task automatic read_register(logic [15:0] address);
    int waited = 0;
    @(negedge reg_clk);
    reg_we   = 1'b0;
    reg_addr = address;
    reg_req  = 1'b1;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (waited == ACK_LIMIT) begin
      flag($sformatf("reg_ack of 0x%04h, never raised", address), 144'(reg_ack));
    end
    read_data[address] = reg_rdata;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // Read the global and line registers
  task automatic read_registers();
    for (int address = 'h0000; address <= 'h000C; address++) read_register(16'(address));
    for (int address = 'h0020; address <= 'h0033; address++) read_register(16'(address));
    for (int line = 0; line < 4; line++) begin
      for (int offset = 0; offset <= 'h0A; offset++) read_register(16'('h0100 + 'h80 * line + offset));
      read_register(16'('h0100 + 'h80 * line + 'h40));
    end
  endtask

  // Release one lane reset after its minimum length
  task automatic release_lane(int lane);
    repeat (LANE_RESET_CYCLES) @(posedge lane_clk[lane]);
    #(5.3) lane_rst_n[lane] = 1'b1;
  endtask

  // One strobe cycle
  task automatic strobe();
    @(negedge core_clk);
    sym_strobe = 1'b1;
    @(negedge core_clk);
    sym_strobe = 1'b0;
  endtask

  initial begin
    $display("x_top: running from an unknown state, resets high");
    repeat (20) @(negedge core_clk);

    // Assert every reset together, each for its minimum length
    $display("x_top: core reset for %0d core cycles, lane resets for %0d lane cycles, reg reset for %0d reg cycles",
             CORE_RESET_CYCLES, LANE_RESET_CYCLES, REG_RESET_CYCLES);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    #(0.9) reg_rst_n = 1'b0;
    #(0.8) lane_rst_n = '0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(1.3) core_rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(2.9) reg_rst_n = 1'b1;
      end
      release_lane(0);
      release_lane(1);
      release_lane(2);
      release_lane(3);
    join
    watching = 1'b1;
    $display("x_top: resets released at %.1f ns, watching the ports for %0d core cycles",
             $realtime, WATCH_CYCLES);

    // Read the registers while the tables are written
    $display("x_top: reading the registers");
    read_registers();
    $display("x_top: ID 0x%08h, CTRL 0x%08h, DESKEW %0d, line 0 LCTRL 0x%08h",
             read_data['h0000], read_data['h0001], read_data['h0002], read_data['h0100]);

    // Run two symbol periods after the tables are complete
    while (core_cycle < 9000) @(negedge core_clk);
    $display("x_top: strobes at cycle %0d and one period later", core_cycle);
    strobe();
    repeat (STROBE_GAP - 1) @(negedge core_clk);
    strobe();
    while (core_cycle < WATCH_CYCLES) @(negedge core_clk);
    $display("x_top: reading the registers again");
    read_registers();
    $display("x_top: STATUS 0x%08h, SYMBOL %0d, line 0 LSTATUS 0x%08h",
             read_data['h0006], read_data['h000A], read_data['h0106]);

    $display("x_top: %0d unknown samples on %0d ports in %0d core cycles",
             faults, reported.size(), core_cycle);
    if (faults == 0) begin
      $display("x_top: PASS");
    end else begin
      $error("x_top: FAIL");
    end
    $finish;
  end

endmodule
