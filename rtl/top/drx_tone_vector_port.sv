// Vectoring port
module drx_tone_vector_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        take,
  input  logic        push,
  input  logic [39:0] push_data,
  output logic        full,

  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [39:0] vec_data
);

  localparam int DEPTH = 4;

  logic [39:0] entry [DEPTH];
  logic [2:0]  count;
  logic [2:0]  reserved;
  logic [2:0]  write_index;
  logic        pop;

  assign pop         = vec_valid && vec_ready;
  assign write_index = count - {2'd0, pop};
  assign vec_valid   = (count != 3'd0);
  assign vec_data    = entry[0];
  assign full        = (reserved == 3'(DEPTH));

  // Shift the queue toward the port and append behind the last entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
      if (push && write_index == 3'(i)) begin
        entry[i] <= push_data;
      end
    end
  end

  // Reserve room when the reader takes an entry from the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count    <= 3'd0;
      reserved <= 3'd0;
    end else begin
      count    <= count + {2'd0, push} - {2'd0, pop};
      reserved <= reserved + {2'd0, take} - {2'd0, pop};
    end
  end

endmodule
