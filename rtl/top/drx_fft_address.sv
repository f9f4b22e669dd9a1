// FFT stage sequencer and twiddle schedule
module drx_fft_address (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        load_last,
  output logic        busy,
  output logic        done,
  output logic [2:0]  stage,

  output logic        read,
  output logic [8:0]  read_index,
  output logic [1:0]  leg_bank,
  output logic        operand,

  output logic        fetch_twiddle,
  output logic [11:0] twiddle_angle,
  output logic        fetch_rotation,
  output logic [11:0] rotation_angle,
  output logic        group_next,
  output logic        group_load
);

  import drx_fft_pkg::*;

  // A read is written back six cycles later, so a stage takes 518 cycles.
  localparam logic [9:0] LAST_STEP = 10'd517;
  localparam logic [9:0] LOAD_DRAIN = 10'd513;

  logic       counting;
  logic [9:0] step;
  logic [8:0] group_mask;
  logic       group_first;
  logic [2:0] group_delay;
  logic [2:0] read_delay;
  logic [1:0] bank_1;

  // step through load and stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      counting <= 1'b0;
      stage <= 3'd0;
      step <= 10'd0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        stage <= 3'd0;
      end else if (load_last) begin
        counting <= 1'b1;
        step <= LOAD_DRAIN;
      end else if (counting) begin
        if (step != LAST_STEP) begin
          step <= step + 10'd1;
        end else if (stage == 3'd5) begin
          busy <= 1'b0;
          done <= 1'b1;
          counting <= 1'b0;
        end else begin
          stage <= stage + 3'd1;
          step <= 10'd0;
        end
      end
    end
  end

  // issue butterfly reads
  assign read = counting & ~step[9];
  assign read_index = step[8:0];

  // delay read and group flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= 3'd0;
      group_delay <= 3'd0;
    end else begin
      read_delay <= {read_delay[1:0], read};
      group_delay <= {group_delay[1:0], group_first};
    end
  end

  // carry the bank to the operands
  always_ff @(posedge clk) begin
    bank_1 <= first_bank(read_index);
    leg_bank <= bank_1;
  end

  assign operand = read_delay[2];

  // mark twiddle groups
  // A group is the 2 * 4^(t-1) consecutive butterflies that share i.
  always_comb begin
    case (stage)
      3'd1:    group_mask = 9'h001;
      3'd2:    group_mask = 9'h007;
      3'd3:    group_mask = 9'h01f;
      3'd4:    group_mask = 9'h07f;
      default: group_mask = 9'h1ff;
    endcase
  end

  assign group_first = read & ((read_index & group_mask) == 9'd0);

  // fetch the twiddle triple
  // W(3e) comes first from the twiddle table, then W(e) and W(2e) from both
  // tables at once.
  assign fetch_twiddle = group_first | group_delay[0];
  assign twiddle_angle = group_first ? {1'b0, read_index, 2'b00} + {2'b00, read_index, 1'b0}
                                     : {2'b00, read_index[8:1], 2'b00};
  assign fetch_rotation = group_delay[0];
  assign rotation_angle = {1'b0, read_index[8:1], 3'b000};
  assign group_next = group_delay[1];
  assign group_load = group_delay[2];

endmodule
