// Bit-loading memory
module drx_tone_bits (
  input  logic        clk,
  input  logic        clk_tone,
  input  logic        rst_n,

  input  logic [1:0]  line,
  input  logic        busy,
  input  logic        valid7,
  input  logic [8:0]  slot7,
  input  logic [1:0]  slot10,
  output logic [11:0] gain,
  output logic [3:0]  bits,

  input  logic        window_req,
  input  logic        window_we,
  input  logic [8:0]  window_addr,
  input  logic [63:0] window_wdata,
  output logic [63:0] rdata
);

  logic        read;
  logic [15:0] loading;
  logic [3:0]  bits_delay [2];

  logic        mem_en;
  logic        mem_we;
  logic [8:0]  mem_addr;
  logic [63:0] mem_wdata;

  // Read one word for every four slots
  assign read = valid7 && (slot7[1:0] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else if (busy) begin
      mem_en <= read;
      mem_we <= 1'b0;
    end else begin
      mem_en <= window_req;
      mem_we <= window_we;
    end
  end

  always_ff @(posedge clk) begin
    if (busy) begin
      if (read) begin
        mem_addr <= {line, slot7[8:2]};
      end
    end else if (window_req) begin
      mem_addr  <= window_addr;
      mem_wdata <= window_wdata;
    end
  end

  drx_sram_1p_512x64 u_sram (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (rdata)
  );

  // Pick the slot's gain and bits from the word
  assign loading = rdata[16*slot10 +: 16];

  always_ff @(posedge clk_tone) begin
    gain          <= loading[15:4];
    bits_delay[0] <= loading[3:0];
    bits_delay[1] <= bits_delay[0];
    bits          <= bits_delay[1];
  end

endmodule
