// Tone slot order
module drx_tone_slots (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0][26:0] bands,
  input  logic             take,
  output logic             valid,
  output logic [8:0]       slot,
  output logic [10:0]      tone,
  output logic             last
);

  logic [3:0][10:0] band_start;
  logic [3:0][10:0] band_stop;
  logic [3:0]       nonempty;
  logic [1:0]       first_band;
  logic [3:0]       later;
  logic [1:0]       next_band;
  logic [1:0]       band;
  logic             at_stop;

  logic             active_q;
  logic [1:0]       band_q;
  logic [10:0]      tone_q;
  logic [8:0]       slot_q;

  // Split the bands and find the empty ones
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      band_start[b] = bands[b][10:0];
      band_stop[b]  = bands[b][26:16];
      nonempty[b]   = (band_start[b] != 11'd0) && (band_start[b] <= band_stop[b]);
    end
  end

  // Pick the first band with tones
  always_comb begin
    first_band = 2'd3;
    for (int b = 3; b >= 0; b--) begin
      if (nonempty[b]) begin
        first_band = 2'(b);
      end
    end
  end

  // Present the first tone in the cycle of the start
  assign valid = start ? (|nonempty) : active_q;
  assign band  = start ? first_band : band_q;
  assign tone  = start ? band_start[first_band] : tone_q;
  assign slot  = start ? 9'd0 : slot_q;

  // Find the next band with tones
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      later[b] = nonempty[b] && (2'(b) > band);
    end
    next_band = 2'd3;
    for (int b = 3; b >= 0; b--) begin
      if (later[b]) begin
        next_band = 2'(b);
      end
    end
  end

  assign at_stop = (tone == band_stop[band]);
  assign last    = (slot == 9'd511) || (at_stop && !(|later));

  // Step to the next tone
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      band_q   <= 2'd0;
      tone_q   <= 11'd0;
      slot_q   <= 9'd0;
    end else if (take) begin
      active_q <= !last;
      band_q   <= at_stop ? next_band : band;
      tone_q   <= at_stop ? band_start[next_band] : tone + 11'd1;
      slot_q   <= slot + 9'd1;
    end else if (start) begin
      active_q <= valid;
      band_q   <= band;
      tone_q   <= tone;
      slot_q   <= slot;
    end
  end

endmodule
