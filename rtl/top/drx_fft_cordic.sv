// Table writer and vectoring CORDIC
module drx_fft_cordic (
  input  logic        clk,
  input  logic        rst_n,

  output logic        tables_ready,
  output logic        table_write,
  output logic [8:0]  table_addr,
  output logic [31:0] table_data,

  input  logic        vec_req,
  input  logic [31:0] vec_y,
  output logic        vec_valid,
  output logic [15:0] vec_angle,
  output logic        vec_busy
);

  import drx_fft_pkg::saturate;
  import drx_tables_pkg::CORDIC_ANGLE;

  localparam logic signed [19:0] GAIN_START = 20'sd79595;
  localparam logic signed [19:0] HALF_TURN = 20'sh80000;
  localparam logic signed [19:0] ANGLE_ROUND = 20'sd8;

  logic               generating;
  logic               running;
  logic               finished;
  logic [3:0]         iteration;
  logic               table_start;
  logic               vector_start;
  logic [8:0]         start_word;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [16:0] start_re;
  logic signed [16:0] start_im;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] angle;
  logic               turn;
  logic signed [17:0] cos_round;
  logic signed [17:0] sin_round;

  // write words 0 to 511 after reset
  // Each word is a job of 16 iterations plus one cycle, so the tables take
  // 8,704 cycles and the vectoring port shares the same datapath.
  assign table_write = finished & generating;
  assign table_start = generating & ~running & ~(table_write & (table_addr == 9'd511));
  assign vector_start = vec_req & ~generating & ~running;
  assign start_word = table_write ? table_addr + 9'd1 : table_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      generating <= 1'b1;
      running <= 1'b0;
      finished <= 1'b0;
      iteration <= 4'd0;
      table_addr <= 9'd0;
    end else begin
      finished <= running & (iteration == 4'd15);
      if (running) begin
        iteration <= iteration + 4'd1;
        if (iteration == 4'd15) begin
          running <= 1'b0;
        end
      end else if (table_start | vector_start) begin
        running <= 1'b1;
      end
      if (table_write) begin
        table_addr <= table_addr + 9'd1;
        if (table_addr == 9'd511) begin
          generating <= 1'b0;
        end
      end
    end
  end

  // mirror the left half-plane
  assign y_re = vec_y[15:0];
  assign y_im = vec_y[31:16];
  assign start_re = y_re[15] ? 17'sd0 - 17'(y_re) : 17'(y_re);
  assign start_im = y_re[15] ? 17'sd0 - 17'(y_im) : 17'(y_im);

  // pick the turn
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;
  assign angle = CORDIC_ANGLE[iteration];
  assign turn = generating ? ~z[19] : y[19];

  // iterate or start a job
  // A vectoring job starts its angle at +8, so the final rounding needs no
  // adder.
  always_ff @(posedge clk) begin
    if (running) begin
      x <= turn ? x - y_shifted : x + y_shifted;
      y <= turn ? y + x_shifted : y - x_shifted;
      z <= turn ? z - angle : z + angle;
    end else if (table_start) begin
      x <= GAIN_START;
      y <= 20'sd0;
      z <= 20'({start_word, 8'd0});
    end else if (vector_start) begin
      x <= {1'b0, start_re, 2'b00};
      y <= {start_im[16], start_im, 2'b00};
      z <= (y_re[15] ? HALF_TURN : 20'sd0) + ANGLE_ROUND;
    end
  end

  // round the table word
  assign cos_round = 18'((x + 20'sd2) >>> 2);
  assign sin_round = 18'((y + 20'sd2) >>> 2);
  assign table_data = {saturate(20'(sin_round)), saturate(20'(cos_round))};
  assign tables_ready = ~generating;

  // return the angle
  assign vec_busy = generating | running;
  assign vec_valid = finished & ~generating;
  assign vec_angle = z[19:4];

endmodule
