// Tone slot order
module drx_tone_slots (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [1:0]        start_line,
  input  logic [1:0]        line,
  input  logic [15:0][26:0] band,
  input  logic              take,
  output logic              valid,
  output logic [8:0]        slot,
  output logic [10:0]       tone,
  output logic              last
);

  logic [15:0][10:0] band_start;
  logic [15:0][10:0] band_stop;
  logic [15:0]       nonempty;
  logic [3:0][1:0]   first_band;
  logic [3:0][10:0]  first_tone;
  logic [3:0]        any_band;
  logic [3:0]        later;
  logic [1:0]        next_band;
  logic [3:0]        index;
  logic              at_stop;

  logic              active_q;
  logic [1:0]        band_q;
  logic [10:0]       tone_q;
  logic [8:0]        slot_q;

  // Split the bands and find the empty ones
  always_comb begin
    for (int b = 0; b < 16; b++) begin
      band_start[b] = band[b][10:0];
      band_stop[b]  = band[b][26:16];
      nonempty[b]   = (band_start[b] != 11'd0) && (band_start[b] <= band_stop[b]);
    end
  end

  // Keep the first tone of every line ready for the start of its slot
  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      any_band[l]   <= |nonempty[4*l +: 4];
      first_band[l] <= 2'd3;
      first_tone[l] <= band_start[4*l+3];
      for (int b = 3; b >= 0; b--) begin
        if (nonempty[4*l+b]) begin
          first_band[l] <= 2'(b);
          first_tone[l] <= band_start[4*l+b];
        end
      end
    end
  end

  assign valid = active_q;
  assign tone  = tone_q;
  assign slot  = slot_q;
  assign index = {line, band_q};

  // Find the next band of the line with tones
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      later[b] = nonempty[{line, 2'(b)}] && (2'(b) > band_q);
    end
    next_band = 2'd3;
    for (int b = 3; b >= 0; b--) begin
      if (later[b]) begin
        next_band = 2'(b);
      end
    end
  end

  assign at_stop = (tone_q == band_stop[index]);
  assign last    = (slot_q == 9'd511) || (at_stop && !(|later));

  // Load the first tone at the start and step to the next one on every take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      band_q   <= 2'd0;
      tone_q   <= 11'd0;
      slot_q   <= 9'd0;
    end else if (start) begin
      active_q <= any_band[start_line];
      band_q   <= first_band[start_line];
      tone_q   <= first_tone[start_line];
      slot_q   <= 9'd0;
    end else if (take) begin
      active_q <= !last;
      band_q   <= at_stop ? next_band : band_q;
      tone_q   <= at_stop ? band_start[{line, next_band}] : tone_q + 11'd1;
      slot_q   <= slot_q + 9'd1;
    end
  end

endmodule
