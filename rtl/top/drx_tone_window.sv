// Memory window and fills
module drx_tone_window (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        win_req,
  input  logic        win_we,
  input  logic [13:0] win_addr,
  input  logic [31:0] win_wdata,
  output logic        win_ack,
  output logic [31:0] win_rdata,
  input  logic        fill_req,
  input  logic        fill_bits,
  input  logic [1:0]  fill_line,
  input  logic [31:0] fill_value,
  output logic        fill_done,

  input  logic [1:0]  tap_busy,
  input  logic        bits_busy,
  input  logic [3:0]  tap_lock,
  output logic [3:0]  tap_fill,
  output logic [1:0]  tap_hold,
  input  logic        queue_grant,
  output logic [1:0]  tap_req,
  output logic        bits_req,
  output logic        queue_req,
  output logic        mem_we,
  output logic [8:0]  mem_addr,
  output logic [63:0] mem_wdata,
  input  logic [63:0] tap_rdata [2],
  input  logic [63:0] bits_rdata,
  input  logic [31:0] queue_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    FILL,
    READ,
    READ_WAIT,
    WRITE
  } state_t;

  localparam logic [1:0] TAPS0 = 2'd0;
  localparam logic [1:0] TAPS1 = 2'd1;
  localparam logic [1:0] BITS  = 2'd2;
  localparam logic [1:0] QUEUE = 2'd3;

  state_t      state;
  logic        access_pending;
  logic        access_we;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        fill_pending;
  logic        fill_to_bits;
  logic [1:0]  fill_to_line;
  logic [31:0] fill_word;
  logic [7:0]  fill_count;
  logic [1:0]  read_wait;
  logic [63:0] word;

  logic        access_none;
  logic [1:0]  access_target;
  logic [1:0]  target;
  logic        request;
  logic        granted;
  logic [63:0] read_word;
  logic [31:0] read_half;
  logic        fill_last;
  logic        fill_go;
  logic        access_taps;

  // Decode the window address
  assign access_none   = (access_addr[13:12] != 2'd0) || (access_addr[11:9] == 3'b111);
  assign access_target = access_addr[11:10];

  assign target  = (state == FILL) ? (fill_to_bits ? BITS : {1'b0, fill_to_line[0]}) : access_target;
  assign request = (state == FILL) || (state == READ) || (state == WRITE);

  always_comb begin
    case (target)
      TAPS0:   granted = !tap_busy[0];
      TAPS1:   granted = !tap_busy[1];
      BITS:    granted = !bits_busy;
      default: granted = queue_grant;
    endcase
  end

  assign tap_req[0] = request && (target == TAPS0);
  assign tap_req[1] = request && (target == TAPS1);
  assign bits_req   = request && (target == BITS);
  assign queue_req  = request && (target == QUEUE);
  assign mem_we     = (state != READ);

  // Form the address and data of the request
  always_comb begin
    if (state == FILL) begin
      if (fill_to_bits) begin
        mem_addr  = {fill_to_line, fill_count[6:0]};
        mem_wdata = {4{fill_word[15:0]}};
      end else begin
        mem_addr  = {fill_to_line[1], fill_count};
        mem_wdata = {2{fill_word}};
      end
    end else if (access_target == QUEUE) begin
      mem_addr  = access_addr[8:0];
      mem_wdata = {32'd0, access_wdata};
    end else begin
      mem_addr  = access_addr[9:1];
      mem_wdata = access_addr[0] ? {access_wdata, word[31:0]} : {word[63:32], access_wdata};
    end
  end

  always_comb begin
    case (access_target)
      TAPS0:   read_word = tap_rdata[0];
      TAPS1:   read_word = tap_rdata[1];
      BITS:    read_word = bits_rdata;
      default: read_word = {32'd0, queue_rdata};
    endcase
  end

  assign read_half = (access_target == QUEUE || !access_addr[0]) ? read_word[31:0] : read_word[63:32];
  assign fill_last = fill_to_bits ? (fill_count == 8'd127) : (fill_count == 8'd255);

  // A tap fill waits while the rotation pass turns its line, and the pass
  // waits for a fill of the line that runs or starts in this cycle
  assign fill_go = fill_pending && (fill_to_bits || !tap_lock[fill_to_line]);

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      tap_fill[l] = !fill_to_bits && fill_to_line == 2'(l) &&
                    ((state == FILL) || (state == IDLE && fill_go));
    end
  end

  // Ask the pass to stop between tap pairs while the window uses its memory
  assign access_taps = (state == READ) || (state == READ_WAIT) || (state == WRITE);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      tap_hold[m] = (state == FILL && !fill_to_bits && fill_to_line[0] == m[0]) ||
                    (access_taps && access_target == 2'(m));
    end
  end

  // Hold one access and one fill until they can start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      fill_pending   <= 1'b0;
    end else begin
      if (win_req) begin
        access_pending <= 1'b1;
      end else if (state == IDLE && !fill_go) begin
        access_pending <= 1'b0;
      end
      if (fill_req) begin
        fill_pending <= 1'b1;
      end else if (state == IDLE && fill_go) begin
        fill_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_req) begin
      access_we    <= win_we;
      access_addr  <= win_addr;
      access_wdata <= win_wdata;
    end
    if (fill_req) begin
      fill_to_bits <= fill_bits;
      fill_to_line <= fill_line;
      fill_word    <= fill_value;
    end
  end

  // Run fills first, then single accesses; a write of one half reads the word first.
  // A fill held back by the pass lets single accesses by.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      fill_count <= 8'd0;
      read_wait  <= 2'd0;
      win_ack    <= 1'b0;
      fill_done  <= 1'b0;
    end else begin
      win_ack   <= 1'b0;
      fill_done <= 1'b0;
      case (state)
        IDLE: begin
          if (fill_go) begin
            state      <= FILL;
            fill_count <= 8'd0;
          end else if (access_pending) begin
            if (access_none) begin
              win_ack <= 1'b1;
            end else if (access_we && access_target == QUEUE) begin
              state <= WRITE;
            end else begin
              state <= READ;
            end
          end
        end
        FILL: begin
          if (granted) begin
            fill_count <= fill_count + 8'd1;
            if (fill_last) begin
              state     <= IDLE;
              fill_done <= 1'b1;
            end
          end
        end
        READ: begin
          if (granted) begin
            state     <= READ_WAIT;
            read_wait <= 2'd0;
          end
        end
        READ_WAIT: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd2) begin
            if (access_we) begin
              state <= WRITE;
            end else begin
              state   <= IDLE;
              win_ack <= 1'b1;
            end
          end
        end
        WRITE: begin
          if (granted) begin
            state   <= IDLE;
            win_ack <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep the word read and the data returned
  always_ff @(posedge clk) begin
    if (state == READ_WAIT && read_wait == 2'd2) begin
      word <= read_word;
    end
    if (state == READ_WAIT && read_wait == 2'd2 && !access_we) begin
      win_rdata <= read_half;
    end else if (state == IDLE && access_pending && !fill_go && access_none) begin
      win_rdata <= 32'd0;
    end
  end

endmodule
