// Register port
module drx_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        test_mode,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        core_clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic        cmd_we,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_done,
  input  logic [31:0] rsp_rdata
);

  logic        reg_rst_sync_n;
  logic        request_pin;
  logic        hold_we;
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        request_level;
  logic        ack_sync;
  logic        busy_sync;
  logic        core_up_sync;
  logic        take;

  logic        request_sync;
  logic        busy_level;
  logic        ack_level;
  logic        core_up;

  // reset the reg side on its own clock
  drx_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_rst_sync_n)
  );

  // bring acknowledge, busy and core-up levels to the reg side
  drx_sync2 #(.RESET_VALUE(1'b0)) u_ack_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (ack_level),
    .q     (ack_sync)
  );

  // Busy resets high and core-up resets low, so that after a reg reset no
  // request is raised before the core has been seen idle and out of reset.
  drx_sync2 #(.RESET_VALUE(1'b1)) u_busy_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (busy_level),
    .q     (busy_sync)
  );

  drx_sync2 #(.RESET_VALUE(1'b0)) u_core_up_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_sync_n),
    .d     (core_up),
    .q     (core_up_sync)
  );

  // register the request pin
  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      request_pin <= 1'b0;
    end else begin
      request_pin <= reg_req;
    end
  end

  // take a request once the previous handshake has ended in both domains
  assign take = request_pin & ~request_level & ~reg_ack & ~ack_sync & ~busy_sync & core_up_sync;

  // The access pins are registered only when a request is taken and then
  // held. They have no reset, so that a reg reset cannot change an access
  // that the core is copying at that moment.
  always_ff @(posedge reg_clk) begin
    if (take) begin
      hold_we    <= reg_we;
      hold_addr  <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // step the four-phase handshake on the reg side
  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      request_level <= 1'b0;
      reg_ack       <= 1'b0;
    end else begin
      if (take) begin
        request_level <= 1'b1;
      end else if (request_level && reg_ack && !request_pin) begin
        request_level <= 1'b0;
      end

      if (request_level && !reg_ack && ack_sync) begin
        reg_ack <= 1'b1;
      end else if (!request_level && reg_ack && !ack_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // capture the held read data when the acknowledge arrives
  always_ff @(posedge reg_clk or negedge reg_rst_sync_n) begin
    if (!reg_rst_sync_n) begin
      reg_rdata <= '0;
    end else if (request_level && !reg_ack && ack_sync) begin
      reg_rdata <= rsp_rdata;
    end
  end

  // show the reg side that the core is out of reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= 1'b1;
    end
  end

  // bring the request level to the core
  drx_sync2 #(.RESET_VALUE(1'b0)) u_request_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_sync)
  );

  // accept a request and copy the held access into the core
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_we    <= 1'b0;
      cmd_addr  <= '0;
      cmd_wdata <= '0;
    end else begin
      cmd_valid <= request_sync & ~busy_level;
      if (request_sync && !busy_level) begin
        cmd_we    <= hold_we;
        cmd_addr  <= hold_addr;
        cmd_wdata <= hold_wdata;
      end
    end
  end

  // Busy stays set from acceptance until the request has fallen and the
  // acknowledge is cleared. An access whose request fell during a reg reset
  // ends without an acknowledge.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_level <= 1'b0;
      ack_level  <= 1'b0;
    end else if (!busy_level) begin
      busy_level <= request_sync;
    end else if (!ack_level) begin
      if (rsp_done) begin
        ack_level  <= request_sync;
        busy_level <= request_sync;
      end
    end else if (!request_sync) begin
      ack_level  <= 1'b0;
      busy_level <= 1'b0;
    end
  end

endmodule
