// Symbol buffer ring
module drx_symbol_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               sample_valid,
  input  logic signed [15:0] sample,
  input  logic               keep,
  input  logic               keep_first,
  input  logic [1:0]         symbol_slot,
  input  logic [3:0]         symbol_seq,
  input  logic               symbol_ok,
  input  logic               sb_rd,
  input  logic [1:0]         sb_slot,
  input  logic [8:0]         sb_addr,
  output logic               sb_wait,
  output logic               sb_rvalid,
  output logic [127:0]       sb_rdata,
  output logic [1:0]         sb_last,
  output logic [3:0]         sb_seq,
  output logic               sb_ok
);

  logic [63:0]       pack;
  logic [11:0]       index;
  logic [11:0]       index_now;
  logic [1:0]        write_slot;
  logic [3:0]        write_seq;
  logic              write_pending;
  logic              write_last;
  logic [1:0]        write_bank;
  logic [8:0]        write_addr;

  logic [10:0]       queue [8];
  logic [2:0]        head;
  logic [2:0]        tail;
  logic [3:0]        waiting;
  logic [3:0]        waiting_next;
  logic              candidate_valid;
  logic [1:0]        candidate_slot;
  logic [8:0]        candidate_addr;
  logic [1:0]        low_bank;
  logic [1:0]        high_bank;
  logic              conflict;
  logic              issue;
  logic              push;
  logic              pop;

  logic [2:0]        bank_en;
  logic [2:0]        bank_we;
  logic [8:0]        bank_addr [3];
  logic [63:0]       bank_rdata [3];
  logic [2:0]        read_valid;
  logic [1:0]        read_slot [3];

  // map half h of ring slot s to SRAM (2s + h) mod 3
  function automatic logic [1:0] bank_of(input logic [1:0] slot, input logic half);
    case ({slot, half})
      3'b000: return 2'd0;
      3'b001: return 2'd1;
      3'b010: return 2'd2;
      3'b011: return 2'd0;
      3'b100: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // pack four kept samples into a word
  assign index_now = keep_first ? 12'd0 : index + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack          <= '0;
      index         <= '0;
      write_slot    <= '0;
      write_seq     <= '0;
      write_pending <= 1'b0;
      write_last    <= 1'b0;
      write_bank    <= '0;
      write_addr    <= '0;
    end else begin
      write_pending <= 1'b0;
      if (sample_valid && keep) begin
        index                           <= index_now;
        case (index_now[1:0])
          2'd0: pack[15:0] <= sample;
          2'd1: pack[31:16] <= sample;
          2'd2: pack[47:32] <= sample;
          default: pack[63:48] <= sample;
        endcase
        if (keep_first) begin
          write_slot <= symbol_slot;
          write_seq  <= symbol_seq;
        end
        if (index_now[1:0] == 2'd3) begin
          write_pending <= 1'b1;
          write_last    <= index_now == 12'd4095;
          write_bank    <= bank_of(keep_first ? symbol_slot : write_slot, index_now[11]);
          write_addr    <= index_now[10:2];
        end
      end
    end
  end

  // show the completed symbol with its last word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_last <= '0;
      sb_seq  <= '0;
      sb_ok   <= 1'b0;
    end else if (write_pending && write_last) begin
      sb_last <= write_slot;
      sb_seq  <= write_seq;
      sb_ok   <= symbol_ok;
    end
  end

  // issue the oldest request, or a new one at once, unless the write takes its SRAM
  assign candidate_valid = (waiting != 4'd0) || sb_rd;
  assign candidate_slot  = (waiting != 4'd0) ? queue[head][10:9] : sb_slot;
  assign candidate_addr  = (waiting != 4'd0) ? queue[head][8:0] : sb_addr;
  assign low_bank        = bank_of(candidate_slot, 1'b0);
  assign high_bank       = bank_of(candidate_slot, 1'b1);
  assign conflict        = write_pending && ((write_bank == low_bank) || (write_bank == high_bank));
  assign issue           = candidate_valid && !conflict;
  assign pop             = issue && (waiting != 4'd0);
  assign push            = sb_rd && !(issue && (waiting == 4'd0));
  assign waiting_next    = waiting + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head    <= '0;
      tail    <= '0;
      waiting <= '0;
      sb_wait <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 3'd1;
      end
      if (pop) begin
        head <= head + 3'd1;
      end
      waiting <= waiting_next;
      sb_wait <= waiting_next >= 4'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= {sb_slot, sb_addr};
    end
  end

  // drive every SRAM input from flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_en <= '0;
      bank_we <= '0;
      for (int b = 0; b < 3; b++) begin
        bank_addr[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 3; b++) begin
        bank_en[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        if (write_pending && (write_bank == 2'(b))) begin
          bank_en[b]   <= 1'b1;
          bank_we[b]   <= 1'b1;
          bank_addr[b] <= write_addr;
        end else if (issue && ((low_bank == 2'(b)) || (high_bank == 2'(b)))) begin
          bank_en[b]   <= 1'b1;
          bank_addr[b] <= candidate_addr;
        end
      end
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_bank
    drx_sram_1p_512x64 u_sram (
      .clk   (clk),
      .en    (bank_en[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (pack),
      .rdata (bank_rdata[b])
    );
  end

  // return both words three cycles after the SRAM inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
      sb_rvalid  <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        read_slot[k] <= '0;
      end
    end else begin
      read_valid   <= {read_valid[1:0], issue};
      read_slot[0] <= candidate_slot;
      read_slot[1] <= read_slot[0];
      read_slot[2] <= read_slot[1];
      sb_rvalid    <= read_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    sb_rdata <= {bank_rdata[bank_of(read_slot[2], 1'b1)], bank_rdata[bank_of(read_slot[2], 1'b0)]};
  end

endmodule
