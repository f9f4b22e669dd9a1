// FFT point banks
module drx_fft_banks (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       stage,

  input  logic             read,
  input  logic [8:0]       read_index,
  output logic [3:0][31:0] read_data,

  input  logic             write,
  input  logic             write_load,
  input  logic [8:0]       write_index,
  input  logic [3:0][31:0] write_data,

  input  logic             z_req,
  input  logic [10:0]      z_k,
  output logic             z_valid,
  output logic [31:0]      z_k_data,
  output logic [31:0]      z_m_data,

  output logic [3:0]       engine_use,
  input  logic             window_en,
  input  logic             window_we,
  input  logic [10:0]      window_addr,
  input  logic [31:0]      window_wdata
);

  import drx_fft_pkg::*;

  logic [3:0]       z_pending;
  logic [10:0]      tone_1;
  logic [10:0]      k_point;
  logic [10:0]      m_point;
  logic [1:0]       k_bank;
  logic [1:0]       m_bank;
  logic [1:0]       k_bank_1;
  logic [1:0]       m_bank_1;
  logic [1:0]       k_bank_2;
  logic [1:0]       m_bank_2;
  logic [1:0]       read_first;
  logic [1:0]       write_first;
  logic [3:0][31:0] second_data;

  // delay tone requests
  // A tone request reaches the banks a cycle late and both points wait in an
  // output register, so they come out four cycles after the request. The
  // register keeps the bank read data and the bank choice off the tone
  // stage's adders, which the long wires of the strip had made too slow.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_pending <= 4'd0;
    end else begin
      z_pending <= {z_pending[2:0], z_req};
    end
  end

  always_ff @(posedge clk) begin
    tone_1 <= z_k;
    k_bank_1 <= k_bank;
    m_bank_1 <= m_bank;
    k_bank_2 <= k_bank_1;
    m_bank_2 <= m_bank_1;
  end

  assign k_point = tone_point(tone_1);
  assign m_point = tone_point(11'd0 - tone_1);
  assign k_bank = point_bank(k_point);
  assign m_bank = point_bank(m_point);

  assign z_valid = z_pending[3];

  always_ff @(posedge clk) begin
    z_k_data <= read_data[k_bank_2];
    z_m_data <= second_data[m_bank_2];
  end

  assign read_first = first_bank(read_index);
  assign write_first = first_bank(write_index);

  // place the banks
  // Port A reads and port B writes, but a tone read uses both ports to read.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0]  read_leg;
    logic [1:0]  write_leg;
    logic [8:0]  read_addr;
    logic [8:0]  write_addr;
    logic        k_here;
    logic        m_here;
    logic        a_engine;
    logic        b_engine;
    logic        a_en;
    logic        a_we;
    logic [8:0]  a_addr;
    logic        b_en;
    logic [8:0]  b_addr;

    // find this bank's leg
    assign read_leg = 2'(bank) - read_first;
    assign write_leg = 2'(bank) - write_first;
    assign read_addr = butterfly_address(read_index, read_leg, stage);
    assign write_addr = write_load ? {write_leg[1], write_index[8:1]} : butterfly_address(write_index, write_leg, stage);

    assign k_here = z_pending[0] & (k_bank == 2'(bank));
    assign m_here = z_pending[0] & (m_bank == 2'(bank));

    // leave free cycles to the window
    assign a_engine = read | k_here;
    assign b_engine = write | m_here;
    assign engine_use[bank] = a_engine | b_engine;

    assign a_en = a_engine | window_en & (window_addr[10:9] == 2'(bank));
    assign a_we = ~a_engine & window_we;
    assign a_addr = read ? read_addr : (k_here ? k_point[10:2] : window_addr[8:0]);
    assign b_en = b_engine;
    assign b_addr = write ? write_addr : m_point[10:2];

    // store a quarter of the points
    drx_sram_2p_512x32 u_bank (
      .clk     (clk),
      .a_en    (a_en),
      .a_we    (a_we),
      .a_addr  (a_addr),
      .a_wdata (window_wdata),
      .a_rdata (read_data[bank]),
      .b_en    (b_en),
      .b_we    (write),
      .b_addr  (b_addr),
      .b_wdata (write_data[write_leg]),
      .b_rdata (second_data[bank])
    );
  end

endmodule
