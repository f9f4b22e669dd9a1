// Twiddle table with octant mapping
module drx_fft_twiddle (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        read,
  input  logic [11:0] read_angle,
  output logic [31:0] twiddle,

  input  logic        service_req,
  input  logic [11:0] service_angle,
  output logic        service_valid,

  input  logic        write,
  input  logic [8:0]  write_addr,
  input  logic [31:0] write_data,

  output logic        engine_use,
  input  logic        window_en,
  input  logic        window_we,
  input  logic [8:0]  window_addr,
  input  logic [31:0] window_wdata,
  output logic [31:0] word
);

  localparam logic [15:0] CORNER = 16'd23170;

  logic [2:0]  service_pending;
  logic [11:0] service_angle_1;
  logic [11:0] service_angle_2;
  logic        service_issue;
  logic [11:0] angle;
  logic [8:0]  mirror;
  logic [8:0]  table_addr;
  logic        en;
  logic        we;
  logic [8:0]  addr;
  logic [31:0] wdata;
  logic [2:0]  octant_1;
  logic [2:0]  octant_2;
  logic        corner_1;
  logic        corner_2;
  logic [15:0] c;
  logic [15:0] s;
  logic        swap;
  logic [15:0] part_re;
  logic [15:0] part_im;

  // delay service requests
  // A service request reaches the table two cycles late, so its twiddle comes
  // out four cycles after the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      service_pending <= 3'd0;
      service_valid <= 1'b0;
    end else begin
      service_pending <= {service_pending[1:0], service_req};
      service_valid <= service_pending[2];
    end
  end

  always_ff @(posedge clk) begin
    service_angle_1 <= service_angle;
    service_angle_2 <= service_angle_1;
  end

  assign service_issue = service_pending[1];

  // mirror odd octants
  // Word 512 is not stored, the 45 degree constant replaces it.
  assign angle = service_issue ? service_angle_2 : read_angle;
  assign mirror = 9'd0 - angle[8:0];
  assign table_addr = angle[9] ? mirror : angle[8:0];

  // give the engine priority
  assign engine_use = read | service_issue | write;
  assign en = engine_use | window_en;
  assign we = engine_use ? write : window_we;
  assign addr = (read | service_issue) ? table_addr : (write ? write_addr : window_addr);
  assign wdata = write ? write_data : window_wdata;

  // store the first octant
  drx_sram_1p_512x32 u_table (
    .clk   (clk),
    .en    (en),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (word)
  );

  // carry the octant along
  always_ff @(posedge clk) begin
    octant_1 <= angle[11:9];
    corner_1 <= angle[9] & (angle[8:0] == 9'd0);
    octant_2 <= octant_1;
    corner_2 <= corner_1;
  end

  // unfold to W = {-sin, cos}
  assign c = corner_2 ? CORNER : word[15:0];
  assign s = corner_2 ? CORNER : word[31:16];
  assign swap = octant_2[0] ^ octant_2[1];
  assign part_re = swap ? s : c;
  assign part_im = swap ? c : s;
  assign twiddle[15:0] = (octant_2[1] ^ octant_2[2]) ? 16'd0 - part_re : part_re;
  assign twiddle[31:16] = octant_2[2] ? part_im : 16'd0 - part_im;

endmodule
