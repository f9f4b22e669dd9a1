// Register decoder
module drx_reg_decoder (
  input  logic              core_clk,
  input  logic              rst_n,

  input  logic              cmd_valid,
  input  logic              cmd_we,
  input  logic [15:0]       cmd_addr,
  input  logic [31:0]       cmd_wdata,
  output logic              rsp_done,
  output logic [31:0]       rsp_rdata,

  output logic [3:0]        cfg_sel,
  output logic [3:0]        cfg_we,
  output logic [3:0][6:0]   cfg_addr,
  output logic [3:0][31:0]  cfg_wdata,
  input  logic [3:0][31:0]  cfg_rdata,

  output logic              fft_win_req,
  output logic              fft_win_we,
  output logic [13:0]       fft_win_addr,
  output logic [31:0]       fft_win_wdata,
  input  logic              fft_win_ack,
  input  logic [31:0]       fft_win_rdata,

  output logic              tone_win_req,
  output logic              tone_win_we,
  output logic [13:0]       tone_win_addr,
  output logic [31:0]       tone_win_wdata,
  input  logic              tone_win_ack,
  input  logic [31:0]       tone_win_rdata,

  output logic              fill_req,
  output logic              fill_bits,
  output logic [1:0]        fill_line,
  output logic [31:0]       fill_value,
  input  logic              fill_done,

  input  logic              tables_ready,
  input  logic              strobe_ignored,
  input  logic              strobe_replaced,
  input  logic              drop_inc,
  input  logic              overwrite_inc,
  input  logic [15:0]       symbol,
  input  logic [15:0]       symbol_cycles,
  input  logic [15:0]       stall_cycles,

  output logic [3:0]        line_enable,
  output logic [3:0]        lms_enable,
  output logic [15:0]       deskew,
  output logic [15:0]       stall_bound,
  output logic [11:0]       fft_scale,
  output logic [4:0]        lms_shift,
  output logic [15:0][26:0] band,
  output logic [3:0][17:0]  pilot
);

  localparam logic [31:0] ID_VALUE = 32'h4C445258;

  localparam logic [5:0] ADDR_ID              = 6'h00;
  localparam logic [5:0] ADDR_CTRL            = 6'h01;
  localparam logic [5:0] ADDR_DESKEW          = 6'h02;
  localparam logic [5:0] ADDR_STALL_BOUND     = 6'h03;
  localparam logic [5:0] ADDR_FFT_SCALE       = 6'h04;
  localparam logic [5:0] ADDR_LMS_SHIFT       = 6'h05;
  localparam logic [5:0] ADDR_STATUS          = 6'h06;
  localparam logic [5:0] ADDR_STROBE_FAULTS   = 6'h07;
  localparam logic [5:0] ADDR_DEC_DROPS       = 6'h08;
  localparam logic [5:0] ADDR_ERRQ_OVERWRITES = 6'h09;
  localparam logic [5:0] ADDR_SYMBOL          = 6'h0A;
  localparam logic [5:0] ADDR_SYMBOL_CYCLES   = 6'h0B;
  localparam logic [5:0] ADDR_STALL_CYCLES    = 6'h0C;

  typedef enum logic [1:0] {
    IDLE,
    LINE,
    WINDOW,
    FILL
  } state_t;

  state_t      state;
  logic [1:0]  line_wait;
  logic        fill_busy;

  logic        global_access;
  logic        fill_access;
  logic        line_access;
  logic        fft_access;
  logic        tone_access;
  logic [1:0]  line_index;
  logic        global_write;
  logic [31:0] global_rdata;
  logic        window_ack;
  logic [31:0] window_rdata;
  logic        response;
  logic [31:0] response_data;

  logic [3:0]       status;
  logic [15:0]      strobe_faults;
  logic [15:0]      dec_drops;
  logic [15:0]      errq_overwrites;
  logic [15:0][10:0] band_start;
  logic [15:0][10:0] band_stop;
  logic [3:0][10:0]  pilot_tone;
  logic [3:0][1:0]   pilot_quadrant;

  // decode the held address
  assign global_access = cmd_addr[15:6] == 10'd0;
  assign fill_access   = global_access && cmd_addr[5:3] == 3'b010;
  assign line_access   = cmd_addr[15:10] == 6'd0 && (cmd_addr[9:8] == 2'b01 || cmd_addr[9:8] == 2'b10);
  assign fft_access    = cmd_addr[15:10] == 6'b000100 || cmd_addr[15:11] == 5'b00100;
  assign tone_access   = cmd_addr[15:12] == 4'b0011 && cmd_addr[11:9] != 3'b111;
  assign line_index    = {cmd_addr[9], cmd_addr[7]};
  assign global_write  = cmd_valid && cmd_we && global_access;

  // drive the window and fill ports from the held command
  assign fft_win_we     = cmd_we;
  assign fft_win_addr   = {cmd_addr[13:12] - 2'd1, cmd_addr[11:0]};
  assign fft_win_wdata  = cmd_wdata;
  assign tone_win_we    = cmd_we;
  assign tone_win_addr  = {2'b00, cmd_addr[11:0]};
  assign tone_win_wdata = cmd_wdata;
  assign fill_bits      = cmd_addr[2];
  assign fill_line      = cmd_addr[1:0];
  assign fill_value     = cmd_wdata;

  // sequence one access at a time
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      line_wait    <= 2'd0;
      fill_busy    <= 1'b0;
      fft_win_req  <= 1'b0;
      tone_win_req <= 1'b0;
      fill_req     <= 1'b0;
      rsp_done     <= 1'b0;
    end else begin
      fft_win_req  <= 1'b0;
      tone_win_req <= 1'b0;
      fill_req     <= 1'b0;
      rsp_done     <= response;

      case (state)
        IDLE: begin
          line_wait <= 2'd0;
          if (cmd_valid) begin
            if (fill_access && cmd_we) begin
              state     <= FILL;
              fill_req  <= 1'b1;
              fill_busy <= 1'b1;
            end else if (line_access) begin
              state <= LINE;
            end else if (fft_access) begin
              state       <= WINDOW;
              fft_win_req <= 1'b1;
            end else if (tone_access) begin
              state        <= WINDOW;
              tone_win_req <= 1'b1;
            end
          end
        end

        LINE: begin
          line_wait <= line_wait + 2'd1;
          if (line_wait == 2'd2) begin
            state <= IDLE;
          end
        end

        WINDOW: begin
          if (window_ack) begin
            state <= IDLE;
          end
        end

        FILL: begin
          if (fill_done) begin
            state     <= IDLE;
            fill_busy <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // pick the answering window
  assign window_ack   = fft_access ? fft_win_ack : tone_win_ack;
  assign window_rdata = fft_access ? fft_win_rdata : tone_win_rdata;

  // finish global and unlisted accesses at once, others when they answer
  always_comb begin
    response      = 1'b0;
    response_data = '0;
    case (state)
      IDLE: begin
        response      = cmd_valid && !(fill_access && cmd_we) && !line_access && !fft_access && !tone_access;
        response_data = global_access ? global_rdata : 32'd0;
      end
      LINE: begin
        response      = line_wait == 2'd2;
        response_data = cfg_rdata[line_index];
      end
      WINDOW: begin
        response      = window_ack;
        response_data = window_rdata;
      end
      FILL: begin
        response = fill_done;
      end
      default: begin
        response = 1'b0;
      end
    endcase
  end

  // Read data has no reset and is held until the next access ends, so a core
  // reset cannot change it while the reg side is sampling it.
  always_ff @(posedge core_clk) begin
    if (response) begin
      rsp_rdata <= response_data;
    end
  end

  // forward line accesses on the addressed cfg bus
  // Only the select is registered. The register port holds the command until
  // the access is answered, and a partition reads its bus only under its own
  // select, so every line is given the held command itself.
  for (genvar line = 0; line < 4; line++) begin : g_cfg
    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        cfg_sel[line] <= 1'b0;
      end else begin
        cfg_sel[line] <= cmd_valid && line_access && line_index == line;
      end
    end

    assign cfg_we[line]    = cmd_we;
    assign cfg_addr[line]  = cmd_addr[6:0];
    assign cfg_wdata[line] = cmd_wdata;
  end

  // write the configuration registers
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_enable <= 4'hF;
      lms_enable  <= 4'h0;
      deskew      <= 16'd1900;
      stall_bound <= 16'd1600;
      fft_scale   <= 12'hAA9;
      lms_shift   <= 5'd24;
    end else if (global_write) begin
      case (cmd_addr[5:0])
        ADDR_CTRL: begin
          line_enable <= cmd_wdata[3:0];
          lms_enable  <= cmd_wdata[11:8];
        end
        ADDR_DESKEW: begin
          deskew <= cmd_wdata[15:0];
        end
        ADDR_STALL_BOUND: begin
          stall_bound <= cmd_wdata[15:0];
        end
        ADDR_FFT_SCALE: begin
          fft_scale <= cmd_wdata[11:0];
        end
        ADDR_LMS_SHIFT: begin
          lms_shift <= cmd_wdata[4:0] < 5'd12 ? 5'd12 : cmd_wdata[4:0];
        end
        default: begin
        end
      endcase
    end
  end

  // write the band and pilot tables
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      band_start     <= '0;
      band_stop      <= '0;
      pilot_tone     <= '0;
      pilot_quadrant <= '0;
    end else if (global_write) begin
      if (cmd_addr[5:4] == 2'b10) begin
        band_start[cmd_addr[3:0]] <= cmd_wdata[10:0];
        band_stop[cmd_addr[3:0]]  <= cmd_wdata[26:16];
      end
      if (cmd_addr[5:2] == 4'b1100) begin
        pilot_tone[cmd_addr[1:0]]     <= cmd_wdata[10:0];
        pilot_quadrant[cmd_addr[1:0]] <= cmd_wdata[17:16];
      end
    end
  end

  for (genvar index = 0; index < 16; index++) begin : g_band
    assign band[index] = {band_stop[index], 5'd0, band_start[index]};
  end

  for (genvar index = 0; index < 4; index++) begin : g_pilot
    assign pilot[index] = {pilot_quadrant[index], 5'd0, pilot_tone[index]};
  end

  // count events, where a clear in the same cycle as an increment leaves 1
  function automatic logic [15:0] counter_next(
    input logic [15:0] value,
    input logic        clear,
    input logic        increment
  );
    if (clear) begin
      return {15'd0, increment};
    end
    if (increment && value != 16'hFFFF) begin
      return value + 16'd1;
    end
    return value;
  endfunction

  // update status bits and counters, a hardware set winning over a clear
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      status          <= '0;
      strobe_faults   <= '0;
      dec_drops       <= '0;
      errq_overwrites <= '0;
    end else begin
      status <= (status & ~(global_write && cmd_addr[5:0] == ADDR_STATUS ? cmd_wdata[3:0] : 4'd0))
              | {overwrite_inc, drop_inc, strobe_replaced, strobe_ignored};
      strobe_faults   <= counter_next(strobe_faults,
                                      global_write && cmd_addr[5:0] == ADDR_STROBE_FAULTS,
                                      strobe_ignored | strobe_replaced);
      dec_drops       <= counter_next(dec_drops,
                                      global_write && cmd_addr[5:0] == ADDR_DEC_DROPS,
                                      drop_inc);
      errq_overwrites <= counter_next(errq_overwrites,
                                      global_write && cmd_addr[5:0] == ADDR_ERRQ_OVERWRITES,
                                      overwrite_inc);
    end
  end

  // read the global registers
  always_comb begin
    global_rdata = '0;
    case (cmd_addr[5:0])
      ADDR_ID:              global_rdata = ID_VALUE;
      ADDR_CTRL:            global_rdata = {20'd0, lms_enable, 4'd0, line_enable};
      ADDR_DESKEW:          global_rdata = {16'd0, deskew};
      ADDR_STALL_BOUND:     global_rdata = {16'd0, stall_bound};
      ADDR_FFT_SCALE:       global_rdata = {20'd0, fft_scale};
      ADDR_LMS_SHIFT:       global_rdata = {27'd0, lms_shift};
      ADDR_STATUS:          global_rdata = {22'd0, tables_ready, fill_busy, 4'd0, status};
      ADDR_STROBE_FAULTS:   global_rdata = {16'd0, strobe_faults};
      ADDR_DEC_DROPS:       global_rdata = {16'd0, dec_drops};
      ADDR_ERRQ_OVERWRITES: global_rdata = {16'd0, errq_overwrites};
      ADDR_SYMBOL:          global_rdata = {16'd0, symbol};
      ADDR_SYMBOL_CYCLES:   global_rdata = {16'd0, symbol_cycles};
      ADDR_STALL_CYCLES:    global_rdata = {16'd0, stall_cycles};
      default: begin
        if (cmd_addr[5:4] == 2'b10) begin
          global_rdata = {5'd0, band[cmd_addr[3:0]]};
        end else if (cmd_addr[5:2] == 4'b1100) begin
          global_rdata = {14'd0, pilot[cmd_addr[1:0]]};
        end
      end
    endcase
  end

endmodule
