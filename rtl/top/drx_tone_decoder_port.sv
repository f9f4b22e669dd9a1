// Decoder port
module drx_tone_decoder_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reserve,
  input  logic        push,
  input  logic [47:0] push_data,
  input  logic        push_last,
  input  logic        last_missing,
  output logic        credit_full,
  output logic        last_tone,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [47:0] dec_data
);

  localparam int DEPTH = 16;

  logic [48:0] entry [DEPTH];
  logic [4:0]  count;
  logic [4:0]  reserved;
  logic [4:0]  write_index;
  logic        pop;
  logic        last_waiting;

  assign pop         = dec_valid && dec_ready;
  assign write_index = count - {4'd0, pop};
  assign dec_valid   = (count != 5'd0);
  assign dec_data    = entry[0][47:0];
  // A tone leaving in this cycle frees its entry for the tone being issued
  assign credit_full = (reserved == 5'(DEPTH)) && !pop;

  // Shift the queue toward the port and append behind the last entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
      if (push && write_index == 5'(i)) begin
        entry[i] <= {push_last, push_data};
      end
    end
  end

  // Count entries and reserve room for every tone in the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 5'd0;
      reserved <= 5'd0;
    end else begin
      count    <= count + {4'd0, push} - {4'd0, pop};
      reserved <= reserved + {4'd0, reserve} - {4'd0, pop};
    end
  end

  // Mark the end of a slot whose last tone was dropped or that had none
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_waiting <= 1'b0;
      last_tone    <= 1'b0;
    end else begin
      last_tone <= pop && entry[0][48];
      if (last_missing) begin
        last_waiting <= 1'b1;
      end else if (last_waiting && reserved == 5'd0) begin
        last_waiting <= 1'b0;
        last_tone    <= 1'b1;
      end
    end
  end

endmodule
