// Error queue
module drx_tone_error_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,
  output logic        overwrite_inc,

  input  logic        send_full,
  output logic        send_take,
  output logic        send_push,
  output logic [39:0] send_data,

  input  logic        window_req,
  input  logic        window_we,
  input  logic [8:0]  window_addr,
  input  logic [31:0] window_wdata,
  output logic        window_grant,
  output logic [31:0] rdata
);

  logic [511:0] flag;
  logic [8:0]   scan;
  logic         scan_flag;
  logic [8:0]   read_addr [2];
  logic [2:0]   read_pending;

  logic         mem_en;
  logic         mem_we;
  logic [8:0]   mem_addr;
  logic [31:0]  mem_wdata;

  // Take the flagged entry under the scan pointer when the memory is free.
  // The window goes before the reader to keep the grant off the long scan path.
  assign scan_flag    = flag[scan];
  assign send_take    = scan_flag && !write && !window_req && !send_full;
  assign window_grant = !write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan <= 9'd0;
    end else if (send_take || (!scan_flag && (|flag))) begin
      scan <= scan + 9'd1;
    end
  end

  // Set a flag on every write and clear it when the reader takes the entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag          <= 512'd0;
      overwrite_inc <= 1'b0;
    end else begin
      overwrite_inc <= write && flag[write_addr];
      if (write) begin
        flag[write_addr] <= 1'b1;
      end
      if (send_take) begin
        flag[scan] <= 1'b0;
      end
    end
  end

  // Serve the writer first, then the window, then the reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_en <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_en <= write || window_req || send_take;
      mem_we <= write || (window_req && window_we);
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      mem_addr  <= write_addr;
      mem_wdata <= write_data;
    end else if (window_req) begin
      mem_addr  <= window_addr;
      mem_wdata <= window_wdata;
    end else if (send_take) begin
      mem_addr <= scan;
    end
  end

  drx_sram_1p_512x32 u_sram (
    .clk   (clk),
    .en    (mem_en),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata),
    .rdata (rdata)
  );

  // Follow each read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 3'd0;
    end else begin
      read_pending <= {read_pending[1:0], send_take};
    end
  end

  // The memory address holds the entry for the cycle after the take, so the
  // entry is carried on from there.
  always_ff @(posedge clk) begin
    read_addr[0] <= mem_addr;
    read_addr[1] <= read_addr[0];
  end

  // Rebuild the slot from the entry and the symbol it was written in
  assign send_push = read_pending[2];
  assign send_data = {read_addr[1][8:7], read_addr[1][6:0], rdata[29:28], rdata[28], rdata[27:0]};

endmodule
