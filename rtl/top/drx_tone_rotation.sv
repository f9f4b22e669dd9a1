// Slip rotation
module drx_tone_rotation (
  input  logic        clk,
  input  logic        clk_rotation,
  input  logic        rst_n,

  input  logic [3:0]  slip_valid,
  input  logic [3:0]  slip_dir,
  input  logic        symbol_start,
  input  logic        tone_start,
  input  logic [1:0]  tone_line,
  output logic        rotate,

  input  logic        valid4,
  input  logic        slot4,
  input  logic [63:0] tap_word,
  input  logic [31:0] rot_data,
  output logic        mul1_req,
  output logic [31:0] mul1_x,
  output logic [31:0] mul1_w
);

  logic [3:0] reported;
  logic [3:0] reported_dir;
  logic [3:0] old;
  logic [3:0] old_dir;
  logic [3:0] due;
  logic [3:0] due_dir;
  logic [3:0] old_next;
  logic [3:0] old_dir_next;
  logic [3:0] due_kept;
  logic       later;

  // A move reported at a strobe skips the symbol being equalized next and
  // is due from the symbol after it. A move in the cycle of symbol_start
  // counts as reported before it.
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      old_next[l]     = slip_valid[l] ? 1'b1 : reported[l];
      old_dir_next[l] = slip_valid[l] ? slip_dir[l] : reported_dir[l];
      due_kept[l]     = due[l] && !(tone_start && tone_line == 2'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reported     <= 4'd0;
      reported_dir <= 4'd0;
      old          <= 4'd0;
      old_dir      <= 4'd0;
      due          <= 4'd0;
      due_dir      <= 4'd0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (symbol_start) begin
          reported[l] <= 1'b0;
          old[l]      <= old_next[l];
          old_dir[l]  <= old_dir_next[l];

          // Merge with a move not yet applied; opposite moves cancel
          if (!due_kept[l]) begin
            due[l]     <= old[l];
            due_dir[l] <= old_dir[l];
          end else if (old[l] && old_dir[l] != due_dir[l]) begin
            due[l] <= 1'b0;
          end
        end else begin
          due[l] <= due_kept[l];
          if (slip_valid[l]) begin
            reported[l]     <= 1'b1;
            reported_dir[l] <= slip_dir[l];
          end
        end
      end
    end
  end

  // Apply a due move in the line's next tone slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotate   <= 1'b0;
      later    <= 1'b0;
      mul1_req <= 1'b0;
    end else begin
      if (tone_start) begin
        rotate <= due[tone_line];
        later  <= due_dir[tone_line];
      end
      mul1_req <= valid4 && rotate;
    end
  end

  // Turn the tap by W(k) for a later window and by its conjugate for an earlier one
  always_ff @(posedge clk_rotation) begin
    mul1_x <= slot4 ? tap_word[63:32] : tap_word[31:0];
    mul1_w <= later ? rot_data : {16'(-$signed(rot_data[31:16])), rot_data[15:0]};
  end

endmodule
