// Tap memories
module drx_tone_taps (
  input  logic        clk,
  input  logic        clk_tone,
  input  logic        rst_n,

  input  logic [1:0]  line,
  input  logic [1:0]  busy,

  input  logic        valid5,
  input  logic [8:0]  slot5,
  input  logic        slot8,
  output logic [63:0] tap_word,
  output logic [31:0] h_read,
  output logic [31:0] h,

  input  logic        valid17,
  input  logic [8:0]  slot17,
  input  logic        last17,
  input  logic [31:0] h_next,
  input  logic        updated,

  input  logic        turn_read,
  input  logic [7:0]  turn_read_word,
  input  logic        turn_write,
  input  logic [7:0]  turn_write_word,
  input  logic [63:0] turn_wdata,

  input  logic [1:0]  window_req,
  input  logic        window_we,
  input  logic [8:0]  window_addr,
  input  logic [63:0] window_wdata,
  output logic [63:0] rdata [2]
);

  logic        read;
  logic        write;
  logic [7:0]  read_word;
  logic [7:0]  write_word;
  logic [63:0] write_data;
  logic        slot_write;
  logic [63:0] slot_data;
  logic [31:0] even_tap;
  logic        even_dirty;

  logic        mem_en    [2];
  logic        mem_we    [2];
  logic [8:0]  mem_addr  [2];
  logic [63:0] mem_wdata [2];

  // Read a tap pair on even slots
  assign tap_word = line[0] ? rdata[1] : rdata[0];
  assign h_read   = slot8 ? tap_word[63:32] : tap_word[31:0];

  always_ff @(posedge clk_tone) begin
    h <= h_read;
  end

  // Keep the even tap until its odd neighbour is done
  always_ff @(posedge clk_tone) begin
    if (valid17 && !slot17[0]) begin
      even_tap   <= h_next;
      even_dirty <= updated;
    end
  end

  // Write the pair back when a tap of it changed
  assign slot_write = valid17 && (slot17[0] || last17) && (updated || (slot17[0] && even_dirty));

  // A lone last even slot keeps the odd tap that is still in the read register
  assign slot_data = slot17[0] ? {h_next, even_tap} : {tap_word[63:32], h_next};

  // Take the slot's accesses or the rotation pass's, which never overlap
  assign read       = (valid5 && !slot5[0]) || turn_read;
  assign read_word  = turn_read ? turn_read_word : slot5[8:1];
  assign write      = slot_write || turn_write;
  assign write_word = turn_write ? turn_write_word : slot17[8:1];
  assign write_data = turn_write ? turn_wdata : slot_data;

  // Drive each memory from the tone stage or the pass while busy, else from the window
  for (genvar m = 0; m < 2; m++) begin : g_memory
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mem_en[m] <= 1'b0;
        mem_we[m] <= 1'b0;
      end else if (busy[m]) begin
        mem_en[m] <= (line[0] == m[0]) && (read || write);
        mem_we[m] <= write;
      end else begin
        mem_en[m] <= window_req[m];
        mem_we[m] <= window_we;
      end
    end

    always_ff @(posedge clk) begin
      if (busy[m]) begin
        if (write) begin
          mem_addr[m]  <= {line[1], write_word};
          mem_wdata[m] <= write_data;
        end else if (read) begin
          mem_addr[m] <= {line[1], read_word};
        end
      end else if (window_req[m]) begin
        mem_addr[m]  <= window_addr;
        mem_wdata[m] <= window_wdata;
      end
    end

    drx_sram_1p_512x64 u_sram (
      .clk   (clk),
      .en    (mem_en[m]),
      .we    (mem_we[m]),
      .addr  (mem_addr[m]),
      .wdata (mem_wdata[m]),
      .rdata (rdata[m])
    );
  end

endmodule
