// Tone slot control
module drx_tone_control (
  input  logic              clk,
  input  logic              clk_tone,
  input  logic              rst_n,

  input  logic              tone_start,
  input  logic [1:0]        tone_line,
  input  logic [3:0]        tone_symbol,
  input  logic              tone_lms,
  input  logic              symbol_start,
  output logic              tone_done,
  output logic [15:0]       stall_cycles,
  output logic              drop_inc,

  input  logic [15:0][26:0] band,
  input  logic [3:0][17:0]  pilot,
  input  logic [15:0]       stall_bound,
  input  logic              credit_full,

  input  logic              turn_start,
  input  logic [1:0]        turn_line,
  input  logic              turn_take,
  output logic              candidate,
  output logic [8:0]        candidate_slot,
  output logic [10:0]       candidate_tone,
  output logic              candidate_last,

  output logic              running,
  output logic [1:0]        line,
  output logic [3:0]        symbol,
  output logic              lms,
  output logic              last_missing,

  output logic              z_req,
  output logic [10:0]       z_k,

  output logic              valid5,
  output logic              valid7,
  output logic              valid8,
  output logic              valid11,
  output logic              valid13,
  output logic              valid14,
  output logic              valid17,
  output logic [8:0]        slot5,
  output logic [8:0]        slot7,
  output logic              slot8,
  output logic [1:0]        slot10,
  output logic [8:0]        slot13,
  output logic [8:0]        slot14,
  output logic [8:0]        slot17,
  output logic              last13,
  output logic              last17,
  output logic              drop13,
  output logic              pilot11,
  output logic              pilot13,
  output logic              fire_kept
);

  localparam int SLOT_CYCLES = 532;
  localparam int STAGES = 18;

  logic             phase;
  logic             past_bound;
  logic             fire;
  logic             drop;
  logic             waiting;
  logic [9:0]       cycle_count;

  logic [STAGES-1:0] stage_valid;
  logic [13:0]       stage_drop;
  logic [13:0]       stage_pilot;
  logic [8:0]        count5;
  logic [8:0]        count7;
  logic [1:0]        count10;
  logic [8:0]        count13;
  logic [8:0]        count14;
  logic [8:0]        count17;

  // The rotation pass walks the same slot order between slots
  drx_tone_slots u_slots (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (tone_start || turn_start),
    .start_line (turn_start ? turn_line : tone_line),
    .line       (line),
    .band       (band),
    .take       (fire || turn_take),
    .valid      (candidate),
    .slot       (candidate_slot),
    .tone       (candidate_tone),
    .last       (candidate_last)
  );

  // Issue even slots on even cycles of the slot and odd slots on odd cycles.
  // Tap reads then always fall on one parity and tap writes on the other,
  // so the two never meet on the memory, even after a stall.
  assign past_bound = (stall_cycles >= stall_bound);
  assign fire       = running && candidate && (phase == candidate_slot[0]) && (!credit_full || past_bound);
  assign drop       = fire && credit_full;
  assign waiting    = running && candidate && !fire;
  assign fire_kept  = fire && !credit_full;

  // Serve the slot for 532 cycles plus its stall cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      line        <= 2'd0;
      symbol      <= 4'd0;
      lms         <= 1'b0;
      phase       <= 1'b0;
      cycle_count <= 10'd0;
      tone_done   <= 1'b0;
    end else begin
      tone_done <= 1'b0;
      phase     <= !phase;
      if (tone_start) begin
        running     <= 1'b1;
        line        <= tone_line;
        symbol      <= tone_symbol;
        lms         <= tone_lms;
        phase       <= 1'b0;
        cycle_count <= 10'd1;
      end else if (turn_start) begin
        line <= turn_line;
      end else if (running) begin
        if (cycle_count != 10'(SLOT_CYCLES - 1)) begin
          if (!waiting) begin
            cycle_count <= cycle_count + 10'd1;
          end
        end else if (!candidate && stage_valid == '0) begin
          running   <= 1'b0;
          tone_done <= 1'b1;
        end
      end
    end
  end

  // Count the stall cycles of the symbol
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= 16'd0;
    end else if (symbol_start) begin
      stall_cycles <= {15'd0, waiting};
    end else if (waiting && stall_cycles != 16'hFFFF) begin
      stall_cycles <= stall_cycles + 16'd1;
    end
  end

  // Register the drop count and a last tone that will never reach the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_inc     <= 1'b0;
      last_missing <= 1'b0;
    end else begin
      drop_inc     <= drop;
      last_missing <= (running && cycle_count == 10'd1 && !candidate) || (drop && candidate_last);
    end
  end

  // Issue the tone to the FFT's services
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], fire};
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      z_k <= candidate_tone;
    end
  end

  // Count the tones past each stage that reads the slot number
  // Tones leave in slot order from slot 0 and a slot starts with the pipeline
  // empty, so the tones that have passed a stage number the next one there.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count5  <= 9'd0;
      count7  <= 9'd0;
      count10 <= 2'd0;
      count13 <= 9'd0;
      count14 <= 9'd0;
      count17 <= 9'd0;
    end else if (tone_start) begin
      count5  <= 9'd0;
      count7  <= 9'd0;
      count10 <= 2'd0;
      count13 <= 9'd0;
      count14 <= 9'd0;
      count17 <= 9'd0;
    end else begin
      count5  <= count5 + 9'(stage_valid[5]);
      count7  <= count7 + 9'(stage_valid[7]);
      count10 <= count10 + 2'(stage_valid[10]);
      count13 <= count13 + 9'(stage_valid[13]);
      count14 <= count14 + 9'(stage_valid[14]);
      count17 <= count17 + 9'(stage_valid[17]);
    end
  end

  // Carry the drop and pilot flags along the pipeline
  always_ff @(posedge clk_tone) begin
    stage_drop[0]  <= drop;
    stage_pilot[0] <= (candidate_tone == pilot[line][10:0]);
    for (int s = 1; s < 14; s++) begin
      stage_drop[s]  <= stage_drop[s-1];
      stage_pilot[s] <= stage_pilot[s-1];
    end
  end

  assign z_req   = stage_valid[0];
  assign valid5  = stage_valid[5];
  assign valid7  = stage_valid[7];
  assign valid8  = stage_valid[8];
  assign valid11 = stage_valid[11];
  assign valid13 = stage_valid[13];
  assign valid14 = stage_valid[14];
  assign valid17 = stage_valid[17];
  assign slot5   = count5;
  assign slot7   = count7;
  assign slot10  = count10;
  assign slot13  = count13;
  assign slot14  = count14;
  assign slot17  = count17;

  // A slot issues only on the phase equal to its parity, and stage 8 is nine
  // cycles after the issue, so there the parity is the inverse of the phase.
  assign slot8 = !phase;

  // A tone is the last of its slot when none follows it in the pipeline and
  // none waits to issue.
  assign last13 = !candidate && stage_valid[12:0] == '0;
  assign last17 = !candidate && stage_valid[16:0] == '0;
  assign drop13  = stage_drop[13];
  assign pilot11 = stage_pilot[11];
  assign pilot13 = stage_pilot[13];

endmodule
