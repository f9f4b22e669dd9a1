// Line registers
module drx_line_regs #(
  parameter int TEQ_TAPS = 32
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      cfg_sel,
  input  logic                      cfg_we,
  input  logic [6:0]                cfg_addr,
  input  logic [31:0]               cfg_wdata,
  output logic [31:0]               cfg_rdata,
  output logic                      loop_enable,
  output logic                      preset_enable,
  output logic [8:0]                window_offset,
  output logic [8:0]                keep_offset,
  output logic [7:0]                kp,
  output logic [7:0]                ki,
  output logic [15:0]               pilot_gain,
  output logic [2:0]                log2_periods,
  output logic [TEQ_TAPS-1:0][15:0] taps,
  output logic                      move_write,
  output logic                      move_later,
  output logic                      freq_write,
  output logic signed [15:0]        freq_value,
  input  logic signed [15:0]        frequency,
  input  logic [20:0]               rate,
  input  logic signed [7:0]         adjust,
  input  logic signed [15:0]        phase,
  input  logic [1:0]                state,
  input  logic                      line_down,
  input  logic                      down,
  input  logic                      idle,
  input  logic                      overflow,
  input  logic                      underflow,
  input  logic                      restart,
  input  logic                      preset,
  input  logic                      wedge,
  input  logic                      sample_slip,
  input  logic                      loop_slip,
  input  logic                      move_made
);

  localparam logic [6:0] LCTRL   = 7'h00;
  localparam logic [6:0] WINDOW  = 7'h01;
  localparam logic [6:0] MOVE    = 7'h02;
  localparam logic [6:0] FREQ    = 7'h03;
  localparam logic [6:0] LOOP    = 7'h04;
  localparam logic [6:0] RATE    = 7'h05;
  localparam logic [6:0] LSTATUS = 7'h06;
  localparam logic [6:0] SLIPS   = 7'h07;
  localparam logic [6:0] ADJUST  = 7'h08;
  localparam logic [6:0] PHASE   = 7'h09;
  localparam logic [6:0] ACQ     = 7'h0A;

  logic        write;
  logic [8:0]  keep_written;
  logic [2:0]  log2_written;
  logic [6:0]  status;
  logic [6:0]  status_set;
  logic        down_before;
  logic        idle_before;
  logic [15:0] sample_slips;
  logic [7:0]  loop_slips;
  logic [7:0]  moves;
  logic [31:0] read_value;
  logic [15:0] tap_read [64];

  assign write = cfg_sel && cfg_we;

  // pass commands straight on from the registered access
  assign move_write = write && (cfg_addr == MOVE);
  assign move_later = cfg_wdata[0];
  assign freq_write = write && (cfg_addr == FREQ);
  assign freq_value = signed'(cfg_wdata[15:0]);

  // clamp c to 320 and N to 3 to 6
  assign keep_written = (cfg_wdata[24:16] > 9'd320) ? 9'd320 : cfg_wdata[24:16];
  assign log2_written = (cfg_wdata[2:0] < 3'd3) ? 3'd3 : (cfg_wdata[2:0] > 3'd6) ? 3'd6 : cfg_wdata[2:0];

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable   <= 1'b0;
      preset_enable <= 1'b1;
      window_offset <= '0;
      keep_offset   <= '0;
      kp            <= 8'd64;
      ki            <= 8'd16;
      pilot_gain    <= 16'd1024;
      log2_periods  <= 3'd6;
    end else if (write) begin
      case (cfg_addr)
        LCTRL: begin
          loop_enable   <= cfg_wdata[0];
          preset_enable <= cfg_wdata[1];
        end
        WINDOW: begin
          window_offset <= cfg_wdata[8:0];
          keep_offset   <= keep_written;
        end
        LOOP: begin
          kp         <= cfg_wdata[7:0];
          ki         <= cfg_wdata[15:8];
          pilot_gain <= cfg_wdata[31:16];
        end
        ACQ: begin
          log2_periods <= log2_written;
        end
        default: begin
        end
      endcase
    end
  end

  // equalizer taps, h[0] = 1.0 after reset
  for (genvar i = 0; i < TEQ_TAPS; i++) begin : g_tap
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        taps[i] <= (i == 0) ? 16'd16384 : 16'd0;
      end else if (write && (cfg_addr == 7'(64 + i))) begin
        taps[i] <= cfg_wdata[15:0];
      end
    end
  end

  // sticky status, where a hardware set wins over the clear
  assign status_set = {wedge, preset, idle && !idle_before, restart, down && !down_before, underflow, overflow};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status      <= '0;
      down_before <= 1'b1;
      idle_before <= 1'b0;
    end else begin
      down_before <= down;
      idle_before <= idle;
      if (write && (cfg_addr == LSTATUS)) begin
        status <= (status & ~cfg_wdata[6:0]) | status_set;
      end else begin
        status <= status | status_set;
      end
    end
  end

  // slip counters, saturating, cleared by a write that an increment overrides
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_slips <= '0;
      loop_slips   <= '0;
      moves        <= '0;
    end else if (write && (cfg_addr == SLIPS)) begin
      sample_slips <= {15'd0, sample_slip};
      loop_slips   <= {7'd0, loop_slip};
      moves        <= {7'd0, move_made};
    end else begin
      if (sample_slip && (sample_slips != 16'hFFFF)) begin
        sample_slips <= sample_slips + 16'd1;
      end
      if (loop_slip && (loop_slips != 8'hFF)) begin
        loop_slips <= loop_slips + 8'd1;
      end
      if (move_made && (moves != 8'hFF)) begin
        moves <= moves + 8'd1;
      end
    end
  end

  // pad the taps to the whole TEQ address range
  for (genvar i = 0; i < 64; i++) begin : g_tap_read
    if (i < TEQ_TAPS) begin : g_used
      assign tap_read[i] = taps[i];
    end else begin : g_unused
      assign tap_read[i] = '0;
    end
  end

  // answer a read in the cycle after the registered access
  always_comb begin
    read_value = '0;
    case (cfg_addr)
      LCTRL:   read_value = {30'd0, preset_enable, loop_enable};
      WINDOW:  read_value = {7'd0, keep_offset, 7'd0, window_offset};
      FREQ:    read_value = {16'd0, frequency};
      LOOP:    read_value = {pilot_gain, ki, kp};
      RATE:    read_value = {11'd0, rate};
      LSTATUS: read_value = {21'd0, line_down, state, 1'b0, status};
      SLIPS:   read_value = {moves, loop_slips, sample_slips};
      ADJUST:  read_value = {24'd0, adjust};
      PHASE:   read_value = {16'd0, phase};
      ACQ:     read_value = {29'd0, log2_periods};
      default: begin
        if (cfg_addr[6]) begin
          read_value = {16'd0, tap_read[cfg_addr[5:0]]};
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (cfg_sel && !cfg_we) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
