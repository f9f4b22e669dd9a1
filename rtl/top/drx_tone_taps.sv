// Tap memories
module drx_tone_taps (
  input  logic        clk,
  input  logic        clk_tone,
  input  logic        rst_n,

  input  logic [1:0]  line,
  input  logic        rotate,
  input  logic [1:0]  busy,

  input  logic        valid1,
  input  logic [8:0]  slot1,
  input  logic        valid5,
  input  logic [8:0]  slot5,
  input  logic        slot8,
  input  logic [31:0] mul1_p,
  output logic [63:0] tap_word,
  output logic [31:0] h,

  input  logic        valid17,
  input  logic [8:0]  slot17,
  input  logic        last17,
  input  logic [31:0] h_next,
  input  logic        updated,

  input  logic [1:0]  window_req,
  input  logic        window_we,
  input  logic [8:0]  window_addr,
  input  logic [63:0] window_wdata,
  output logic [63:0] rdata [2]
);

  logic        read;
  logic [8:1]  read_slot;
  logic        write;
  logic [63:0] write_word;
  logic [31:0] even_tap;
  logic        even_dirty;

  logic        mem_en    [2];
  logic        mem_we    [2];
  logic [8:0]  mem_addr  [2];
  logic [63:0] mem_wdata [2];

  // Read a tap pair on even slots, early enough for the rotation when it runs
  assign read      = rotate ? (valid1 && !slot1[0]) : (valid5 && !slot5[0]);
  assign read_slot = rotate ? slot1[8:1] : slot5[8:1];
  assign tap_word  = line[0] ? rdata[1] : rdata[0];

  // Take the tap from the rotation or from the memory
  always_ff @(posedge clk_tone) begin
    if (rotate) begin
      h <= mul1_p;
    end else begin
      h <= slot8 ? tap_word[63:32] : tap_word[31:0];
    end
  end

  // Keep the even tap until its odd neighbour is done
  always_ff @(posedge clk_tone) begin
    if (valid17 && !slot17[0]) begin
      even_tap   <= h_next;
      even_dirty <= updated;
    end
  end

  // Write the pair back when a tap of it changed
  assign write = valid17 && (slot17[0] || last17) && (rotate || updated || (slot17[0] && even_dirty));

  // A lone last even slot keeps the odd tap that is still in the read register
  assign write_word = slot17[0] ? {h_next, even_tap} : {tap_word[63:32], h_next};

  // Drive each memory from the tone stage during its slot, else from the window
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
          mem_addr[m]  <= {line[1], slot17[8:1]};
          mem_wdata[m] <= write_word;
        end else if (read) begin
          mem_addr[m] <= {line[1], read_slot};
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
