// Top-level testbench helpers
package drx_top_tb_pkg;

  import drx_model_pkg::*;

  // Global registers
  localparam int REG_ID              = 'h0000;
  localparam int REG_CTRL            = 'h0001;
  localparam int REG_DESKEW          = 'h0002;
  localparam int REG_STALL_BOUND     = 'h0003;
  localparam int REG_FFT_SCALE       = 'h0004;
  localparam int REG_LMS_SHIFT       = 'h0005;
  localparam int REG_STATUS          = 'h0006;
  localparam int REG_STROBE_FAULTS   = 'h0007;
  localparam int REG_DEC_DROPS       = 'h0008;
  localparam int REG_ERRQ_OVERWRITES = 'h0009;
  localparam int REG_SYMBOL          = 'h000A;
  localparam int REG_SYMBOL_CYCLES   = 'h000B;
  localparam int REG_STALL_CYCLES    = 'h000C;
  localparam int REG_FILL_TAPS       = 'h0010;
  localparam int REG_FILL_BITS       = 'h0014;
  localparam int REG_BAND            = 'h0020;
  localparam int REG_PILOT           = 'h0030;

  // Line registers
  localparam int LINE_LCTRL   = 'h00;
  localparam int LINE_WINDOW  = 'h01;
  localparam int LINE_MOVE    = 'h02;
  localparam int LINE_FREQ    = 'h03;
  localparam int LINE_LOOP    = 'h04;
  localparam int LINE_RATE    = 'h05;
  localparam int LINE_LSTATUS = 'h06;
  localparam int LINE_SLIPS   = 'h07;
  localparam int LINE_ADJUST  = 'h08;
  localparam int LINE_PHASE   = 'h09;
  localparam int LINE_ACQ     = 'h0A;
  localparam int LINE_TEQ     = 'h40;

  // Memory windows
  localparam int WIN_TWIDDLE  = 'h1000;
  localparam int WIN_ROTATION = 'h1200;
  localparam int WIN_FFT      = 'h2000;
  localparam int WIN_TAPS_02  = 'h3000;
  localparam int WIN_TAPS_13  = 'h3400;
  localparam int WIN_BITS     = 'h3800;
  localparam int WIN_ERRQ     = 'h3C00;

  localparam logic [31:0] ID_VALUE = 32'h4C445258;

  // Status bits
  localparam int ST_FAULT     = 0;
  localparam int ST_MISSING   = 1;
  localparam int ST_DROP      = 2;
  localparam int ST_OVERWRITE = 3;
  localparam int ST_FILL_BUSY = 8;
  localparam int ST_TABLES    = 9;

  localparam int STROBE_WINDOW = 16;

  function automatic int line_reg(int line, int offset);
    return 'h100 + 'h80 * line + offset;
  endfunction

  function automatic int tap_addr(int line, int slot);
    return (line[0] ? WIN_TAPS_13 : WIN_TAPS_02) + 512 * (line >> 1) + slot;
  endfunction

  // slot j sits in half j[1] of word {L, j[8:2]}, bits 16*(j mod 2) of that half
  function automatic int bits_addr(int line, int slot);
    return WIN_BITS + 2 * (128 * line + (slot >> 2)) + ((slot >> 1) & 1);
  endfunction

  function automatic int errq_addr(int line, int slot);
    return WIN_ERRQ + 128 * line + (slot >> 2);
  endfunction

  // ticks from one accepted strobe to the next, P core cycles later
  function automatic longint period_ticks(longint cycles);
    return 1 + (longint'(SYMBOL_TICKS) * (cycles - 1)) / PERIOD_CYCLES;
  endfunction

  // AFE signal of one line: DMT symbols with a cyclic prefix, four data patterns in turn
  class lane_source;
    int                 line;
    longint             phase;
    int                 pilot_tone;
    int                 pilot_quadrant;
    int                 tones [$];
    logic signed [13:0] pattern [4][SYMBOL_TICKS];

    function new(int line, int first_tone, int last_tone, int step, int pilot_tone,
                 int pilot_quadrant, int amplitude);
      int   cosine [4096];
      int   sine [4096];
      int   re [$];
      int   im [$];
      int   seed;
      cpx_t w;

      this.line = line;
      this.phase = 0;
      this.pilot_tone = pilot_tone;
      this.pilot_quadrant = pilot_quadrant;

      // take cos and sin from the twiddle table
      for (int e = 0; e < 4096; e++) begin
        w = twiddle(e);
        cosine[e] = int'(w.re);
        sine[e] = -int'(w.im);
      end

      for (int k = first_tone; k <= last_tone; k += step) tones.push_back(k);
      tones.push_back(pilot_tone);

      seed = 1 + 7919 * line;
      for (int s = 0; s < 4; s++) begin
        longint body [4096];

        // pick 16-QAM points, the pilot on its quadrant
        re.delete();
        im.delete();
        foreach (tones[i]) begin
          if (i == tones.size() - 1) begin
            re.push_back((pilot_quadrant == 0 || pilot_quadrant == 3) ? 3 : -3);
            im.push_back(pilot_quadrant < 2 ? 3 : -3);
          end else begin
            seed = next_seed(seed);
            re.push_back(2 * ((seed >> 8) & 3) - 3);
            seed = next_seed(seed);
            im.push_back(2 * ((seed >> 8) & 3) - 3);
          end
        end

        // sum the tones over the body
        for (int t = 0; t < 4096; t++) body[t] = 0;
        foreach (tones[i]) begin
          int k;
          k = tones[i];
          for (int t = 0; t < 4096; t++) begin
            int e;
            e = (k * t) & 4095;
            body[t] += longint'(amplitude) * (re[i] * cosine[e] - im[i] * sine[e]);
          end
        end

        // add the prefix and a little noise, then clip to 14 bits
        for (int t = 0; t < SYMBOL_TICKS; t++) begin
          longint v;
          v = body[(t + 4096 - 320) % 4096] >>> 15;
          seed = next_seed(seed);
          v += ((seed >> 12) % 5) - 2;
          pattern[s][t] = 14'(clamp(v, -8192, 8191));
        end
      end
    endfunction

    function int next_seed(int seed);
      return int'((longint'(seed) * 1103515245 + 12345) & 32'h7fffffff);
    endfunction

    function logic signed [13:0] sample(longint index);
      longint position, symbol;
      position = index - phase;
      symbol = position >= 0 ? position / SYMBOL_TICKS : (position - SYMBOL_TICKS + 1) / SYMBOL_TICKS;
      position = position - symbol * SYMBOL_TICKS;
      return pattern[int'(symbol & 3)][int'(position)];
    endfunction
  endclass

  // Expected tones and errors of one line and symbol
  class symbol_expect;
    int          line;
    int          symbol;
    logic [47:0] dec [$];
    logic [39:0] vec [$];
    int          received;
    int          dropped;
    longint      last_cycle;

    function new(int line, int symbol);
      this.line = line;
      this.symbol = symbol;
      received = 0;
      dropped = 0;
      last_cycle = -1;
    endfunction
  endclass

  // Build the expected words of line L, symbol n from a line model and a tone model
  function automatic symbol_expect predict(drx_line_model model, drx_tone_model tone,
                                           logic [11:0] scale, int n, bit lms);
    symbol_expect result;
    logic signed [15:0] x [4096];
    cpx_t z [2048];

    result = new(tone.line, n);
    for (int j = 0; j < 4096; j++) x[j] = model.symbols[n].sample[j];
    fft(x, scale, z);
    tone.run(z, n, lms);
    for (int j = 0; j < tone.slots; j++) begin
      result.dec.push_back(dec_word(tone.line, j, tone.bits_of(j), tone.u[j]));
      if (tone.reports_error(j, n))
        result.vec.push_back(vec_word(tone.line, j, n, tone.error_i[j], tone.error_q[j]));
    end
    return result;
  endfunction

  function automatic drx_tone_model copy_tone(drx_tone_model tone);
    drx_tone_model result;
    result = new tone;
    return result;
  endfunction

  function automatic string dec_text(logic [47:0] word);
    return $sformatf("line %0d first %0d slot %0d bits %0d z_i %0d z_q %0d", word[47:46], word[45],
                     word[44:36], word[35:32], $signed(word[31:16]), $signed(word[15:0]));
  endfunction

  function automatic string vec_text(logic [39:0] word);
    return $sformatf("line %0d slot %0d symbol %0d e_i %0d e_q %0d", word[39:38], word[37:29],
                     word[28], $signed(word[27:14]), $signed(word[13:0]));
  endfunction

endpackage
