// Lobito-DRX reference model
package drx_model_pkg;

  import drx_tables_pkg::*;

  typedef struct packed { logic signed [15:0] im; logic signed [15:0] re; } cpx_t;
  typedef struct packed { logic signed [16:0] im; logic signed [16:0] re; } err_t;

  localparam int SYMBOL_TICKS = 4416;
  localparam int PERIOD_CYCLES = 31250;
  localparam int KEPT_SAMPLES = 4096;
  localparam int RING_WORDS = 1536;
  localparam int SLOTS = 512;
  localparam int TEQ_MAX = 64;

  localparam int ST_DOWN = 0;
  localparam int ST_ACQUIRING = 1;
  localparam int ST_RESTARTING = 2;
  localparam int ST_TRACKING = 3;

  // Saturation and rounding

  function automatic longint sat(longint a, int n);
    longint top;
    top = (longint'(1) <<< (n - 1)) - 1;
    if (a > top) return top;
    if (a < -top - 1) return -top - 1;
    return a;
  endfunction

  function automatic logic signed [15:0] sat16(longint a);
    return 16'(sat(a, 16));
  endfunction

  function automatic logic signed [13:0] sat14(longint a);
    return 14'(sat(a, 14));
  endfunction

  function automatic logic signed [15:0] rs(longint a, int s);
    if (s == 0) return sat16(a);
    return sat16((a + (longint'(1) <<< (s - 1))) >>> s);
  endfunction

  function automatic longint clamp(longint a, longint low, longint high);
    if (a < low) return low;
    if (a > high) return high;
    return a;
  endfunction

  function automatic cpx_t cpx(longint re, longint im);
    cpx_t v;
    v.re = 16'(re);
    v.im = 16'(im);
    return v;
  endfunction

  function automatic cpx_t conj(cpx_t x);
    return cpx(x.re, -longint'(x.im));
  endfunction

  function automatic cpx_t cmul(cpx_t x, cpx_t w);
    longint re, im;
    re = longint'(x.re) * longint'(w.re) - longint'(x.im) * longint'(w.im);
    im = longint'(x.re) * longint'(w.im) + longint'(x.im) * longint'(w.re);
    return cpx(sat16((re + (1 << 14)) >>> 15), sat16((im + (1 << 14)) >>> 15));
  endfunction

  // Twiddle table

  logic [31:0] table_cache [0:512];
  bit          table_filled = 1'b0;

  function automatic logic [31:0] cordic_word(int r);
    int x, y, z, nx, ny;
    if (r == 512) return {16'sd23170, 16'sd23170};
    x = 79595;
    y = 0;
    z = r << 8;
    for (int t = 0; t < 16; t++) begin
      if (z >= 0) begin
        nx = x - (y >>> t);
        ny = y + (x >>> t);
        z  = z - int'(CORDIC_ANGLE[t]);
      end else begin
        nx = x + (y >>> t);
        ny = y - (x >>> t);
        z  = z + int'(CORDIC_ANGLE[t]);
      end
      x = nx;
      y = ny;
    end
    return {sat16((y + 2) >>> 2), sat16((x + 2) >>> 2)};
  endfunction

  function automatic logic [31:0] table_word(int r);
    if (!table_filled) begin
      for (int i = 0; i <= 512; i++) table_cache[i] = cordic_word(i);
      table_filled = 1'b1;
    end
    return table_cache[r];
  endfunction

  function automatic cpx_t twiddle(int e);
    int octant, r;
    logic [31:0] word;
    longint c, s, cosine, sine;
    octant = (e >> 9) & 7;
    r = e & 511;
    word = table_word(octant[0] ? 512 - r : r);
    c = longint'($signed(word[15:0]));
    s = longint'($signed(word[31:16]));
    case (octant)
      0: begin cosine = c;  sine = s;  end
      1: begin cosine = s;  sine = c;  end
      2: begin cosine = -s; sine = c;  end
      3: begin cosine = -c; sine = s;  end
      4: begin cosine = -c; sine = -s; end
      5: begin cosine = -s; sine = -c; end
      6: begin cosine = s;  sine = -c; end
      default: begin cosine = c; sine = -s; end
    endcase
    return cpx(cosine, -sine);
  endfunction

  // Vectoring CORDIC and pilot phase

  function automatic logic signed [15:0] vector_angle(cpx_t y);
    int x, v, z, nx, nv;
    if (y.re < 0) begin
      x = -int'(y.re) * 4;
      v = -int'(y.im) * 4;
      z = 1 << 19;
    end else begin
      x = int'(y.re) * 4;
      v = int'(y.im) * 4;
      z = 0;
    end
    for (int t = 0; t < 16; t++) begin
      if (v >= 0) begin
        nx = x + (v >>> t);
        nv = v - (x >>> t);
        z  = z + int'(CORDIC_ANGLE[t]);
      end else begin
        nx = x - (v >>> t);
        nv = v + (x >>> t);
        z  = z - int'(CORDIC_ANGLE[t]);
      end
      x = nx;
      v = nv;
    end
    return 16'((z + 8) >>> 4);
  endfunction

  function automatic logic signed [15:0] pilot_phase(cpx_t y, int quadrant);
    return 16'(int'(vector_angle(y)) - 8192 - 16384 * quadrant);
  endfunction

  // FFT

  function automatic cpx_t rs_cpx(longint re, longint im, int s);
    return cpx(rs(re, s), rs(im, s));
  endfunction

  function automatic void fft(input logic signed [15:0] x [4096], input logic [11:0] scale,
                              output cpx_t z [2048]);
    cpx_t a [2048];
    int shift [6];
    longint ar [4], ai [4], yr [4], yi [4];

    for (int t = 0; t < 6; t++) shift[t] = int'(scale[2*t +: 2]);

    // load with the radix-2 stage
    for (int i = 0; i < 1024; i++) begin
      longint pr, pi, qr, qi;
      pr = x[2*i];
      pi = x[2*i + 1];
      qr = x[2*i + 2048];
      qi = x[2*i + 2049];
      a[i] = rs_cpx(pr + qr, pi + qi, shift[0]);
      a[i + 1024] = cmul(rs_cpx(pr - qr, pi - qi, shift[0]), twiddle(2 * i));
    end

    // radix-4 stages
    for (int t = 1; t <= 5; t++) begin
      int length, quarter;
      length = 1024 >> (2 * (t - 1));
      quarter = length / 4;
      for (int base = 0; base < 2048; base += length) begin
        for (int i = 0; i < quarter; i++) begin
          for (int q = 0; q < 4; q++) begin
            ar[q] = a[base + i + q * quarter].re;
            ai[q] = a[base + i + q * quarter].im;
          end
          yr[0] = ar[0] + ar[1] + ar[2] + ar[3];
          yi[0] = ai[0] + ai[1] + ai[2] + ai[3];
          yr[1] = ar[0] + ai[1] - ar[2] - ai[3];
          yi[1] = ai[0] - ar[1] - ai[2] + ar[3];
          yr[2] = ar[0] - ar[1] + ar[2] - ar[3];
          yi[2] = ai[0] - ai[1] + ai[2] - ai[3];
          yr[3] = ar[0] - ai[1] - ar[2] + ai[3];
          yi[3] = ai[0] + ar[1] - ai[2] - ar[3];
          a[base + i] = rs_cpx(yr[0], yi[0], shift[t]);
          for (int q = 1; q < 4; q++)
            a[base + i + q * quarter] = cmul(rs_cpx(yr[q], yi[q], shift[t]),
                                             twiddle(q * i * (4096 / length)));
        end
      end
    end

    // digit-reversed output order
    for (int p = 0; p < 2048; p++) begin
      int k;
      k = (p >> 10) + 2 * (((p >> 8) & 3) + 4 * ((p >> 6) & 3) + 16 * ((p >> 4) & 3)
                           + 64 * ((p >> 2) & 3) + 256 * (p & 3));
      z[k] = a[p];
    end
  endfunction

  // Tone stage arithmetic

  function automatic cpx_t split(cpx_t zk, cpx_t zm, int k);
    cpx_t even, odd, t;
    even = cpx(sat16((longint'(zk.re) + zm.re + 1) >>> 1), sat16((longint'(zk.im) - zm.im + 1) >>> 1));
    odd  = cpx(sat16((longint'(zk.re) - zm.re + 1) >>> 1), sat16((longint'(zk.im) + zm.im + 1) >>> 1));
    t = cmul(odd, twiddle(k));
    return cpx(sat16(longint'(even.re) + t.im), sat16(longint'(even.im) - t.re));
  endfunction

  function automatic cpx_t equalize(cpx_t x, cpx_t h);
    longint re, im;
    re = longint'(x.re) * h.re - longint'(x.im) * h.im;
    im = longint'(x.re) * h.im + longint'(x.im) * h.re;
    return cpx(sat16((re + (1 << 12)) >>> 13), sat16((im + (1 << 12)) >>> 13));
  endfunction

  function automatic cpx_t apply_gain(cpx_t y, int gain);
    return cpx(sat16((longint'(y.re) * gain + (1 << 9)) >>> 10),
               sat16((longint'(y.im) * gain + (1 << 9)) >>> 10));
  endfunction

  function automatic int slice_axis(int u, int n);
    int s, top, d;
    if (n == 0) return 0;
    s = 1 << (14 - n);
    top = ((1 << n) - 1) * s;
    d = ((u >>> (15 - n)) <<< (15 - n)) + s;
    return int'(clamp(d, -top, top));
  endfunction

  // decision D and error E = U - D for b bits
  function automatic void slice(input cpx_t u, input int bits, output cpx_t d, output err_t e);
    int di, dq;
    di = slice_axis(u.re, (bits + 1) / 2);
    dq = slice_axis(u.im, bits / 2);
    d = cpx(di, dq);
    e.re = 17'(int'(u.re) - di);
    e.im = 17'(int'(u.im) - dq);
  endfunction

  function automatic logic [13:0] error_code(logic signed [16:0] e);
    return sat14(longint'(e) >>> 1);
  endfunction

  function automatic cpx_t lms_update(cpx_t h, err_t e, cpx_t x, int shift);
    longint pr, pi, half;
    pr = longint'(e.re) * x.re + longint'(e.im) * x.im;
    pi = longint'(e.im) * x.re - longint'(e.re) * x.im;
    half = longint'(1) <<< (shift - 1);
    return cpx(sat16(longint'(h.re) - ((pr + half) >>> shift)),
               sat16(longint'(h.im) - ((pi + half) >>> shift)));
  endfunction

  // Port words

  function automatic logic [47:0] dec_word(int line, int slot, int bits, cpx_t u);
    return {2'(line), slot == 0, 9'(slot), 4'(bits), u.re, u.im};
  endfunction

  function automatic logic [31:0] errq_word(int symbol, logic [13:0] ei, logic [13:0] eq);
    return {4'(symbol), ei, eq};
  endfunction

  function automatic logic [39:0] vec_word(int line, int slot, int symbol, logic [13:0] ei, logic [13:0] eq);
    return {2'(line), 9'(slot), 1'(symbol), ei, eq};
  endfunction

  // Slot order from the four bands, {stop[26:16], start[10:0]} each
  function automatic int slot_tones(input logic [31:0] band [4], output int tone [512]);
    int count, start, stop;
    count = 0;
    for (int j = 0; j < 512; j++) tone[j] = -1;
    for (int b = 0; b < 4; b++) begin
      start = int'(band[b][10:0]);
      stop = int'(band[b][26:16]);
      if (start == 0 || start > stop) continue;
      for (int k = start; k <= stop && count < 512; k++) begin
        tone[count] = k;
        count++;
      end
    end
    return count;
  endfunction

  // Line arithmetic

  // x[0] is x[i-3], x[7] is x[i+4]
  function automatic logic signed [15:0] farrow(input logic signed [13:0] x [8], input logic [15:0] mu);
    longint v [4], acc, h, m;
    m = longint'(mu);
    for (int p = 0; p < 4; p++) begin
      acc = 0;
      for (int k = 0; k < 8; k++) acc += longint'(FARROW_COEF[p][k]) * x[k];
      v[p] = sat((acc + (1 << 11)) >>> 12, 20);
    end
    h = v[3];
    h = sat(v[2] + ((h * m) >>> 16), 20);
    h = sat(v[1] + ((h * m) >>> 16), 20);
    return sat16(v[0] + ((h * m) >>> 16));
  endfunction

  // y[i] is y[m-i]
  function automatic logic signed [15:0] teq(input logic signed [15:0] y [TEQ_MAX],
                                             input logic signed [15:0] h [TEQ_MAX], input int taps);
    longint acc;
    acc = 0;
    for (int i = 0; i < taps; i++) acc += longint'(h[i]) * y[i];
    return sat16((acc + (1 << 13)) >>> 14);
  endfunction

  function automatic int preset_freq(longint rate, int log2_periods);
    longint nominal, factor;
    nominal = longint'(SYMBOL_TICKS) << log2_periods;
    factor = ((longint'(1) <<< 32) + nominal / 2) / nominal;
    return int'(clamp(((rate - nominal) * factor) >>> 8, -4300, 4300));
  endfunction

  // Timing loop: step S split into J and f, F updated
  function automatic void loop_step(input logic signed [15:0] phase, input int kp, input int ki,
                                    input int gain, inout int freq, output int whole, output int frac);
    longint e, s;
    e = -longint'(phase) * gain;
    s = clamp((e * kp) >>> 8, -3 * (longint'(1) <<< 23), 3 * (longint'(1) <<< 23) - 1);
    freq = int'(clamp(freq + ((e * ki + (1 <<< 19)) >>> 20), -4300, 4300));
    whole = int'((s + (longint'(1) <<< 23)) >>> 24);
    frac = int'(s - (longint'(whole) <<< 24));
  endfunction

  // One symbol as cut by the line
  class drx_symbol;
    int                 number;
    longint             start;
    int                 offset;
    bit                 valid;
    bit                 complete;
    bit                 cut;
    longint             done_tick;
    logic signed [15:0] sample [KEPT_SAMPLES];

    // conditions of the symbol, for experiments
    int                 adjust;
    int                 freq;
    int                 loop_step;
    bit                 move_taken;
    bit                 move_later;
    int                 slips;
    int                 slip_position;
    int                 slip_advance;
    longint             first_index;
    int                 first_frac;
    int                 occupancy_min;
    int                 occupancy_max;

    function new(int number, longint start, int offset);
      this.number = number;
      this.start = start;
      this.offset = offset;
      valid = 1'b1;
      complete = 1'b0;
      cut = 1'b0;
      done_tick = -1;
      adjust = 0;
      freq = 0;
      loop_step = 0;
      move_taken = 1'b0;
      move_later = 1'b0;
      slips = 0;
      slip_position = -1;
      slip_advance = 1;
      first_index = 0;
      first_frac = 0;
      occupancy_min = 32;
      occupancy_max = -32;
      foreach (sample[j]) sample[j] = '0;
    endfunction

    function logic [63:0] word(int w);
      return {sample[4*w + 3], sample[4*w + 2], sample[4*w + 1], sample[4*w]};
    endfunction
  endclass

  // Line partition from the lane samples to the symbol buffer
  class drx_line_model;

    // registers
    bit                 loop_enable = 1'b0;
    bit                 preset_enable = 1'b1;
    int                 window_d = 0;
    int                 window_c = 0;
    int                 freq = 0;
    int                 kp = 64;
    int                 ki = 16;
    int                 pilot_gain = 1024;
    int                 acq_log2 = 6;
    int                 teq_taps = 1;
    logic signed [15:0] teq_h [TEQ_MAX];

    // lane samples by index, and optional lane timing in lane samples per tick
    logic signed [13:0] lane [$];
    real                lane_rate = 0.0;
    real                lane_offset = 0.0;

    // read side and interpolator
    longint             next_index = 0;
    int                 pfrac = 0;
    logic signed [13:0] delay_line [8];
    logic signed [15:0] y_history [TEQ_MAX];
    logic signed [15:0] last_y;
    logic signed [15:0] last_t;
    int                 last_adv;

    // ticks, symbols and states
    longint             tick_count = 0;
    int                 symbol = -1;
    int                 state = ST_ACQUIRING;
    longint             restart_tick = 0;
    bit                 freq_set = 1'b0;
    bit                 down = 1'b0;
    int                 adjust = 0;
    int                 d_now = 0;
    int                 c_now = 0;
    drx_symbol          open_symbols [$];
    drx_symbol          symbols [int];
    int                 last_complete = -1;

    // loop
    bit                 pilot_seen = 1'b0;
    logic signed [15:0] pilot_value = '0;
    logic signed [15:0] phase_reg = '0;
    bit                 step_pending = 1'b0;
    longint             step_tick = 0;
    int                 step_frac = 0;
    int                 step_freq = 0;

    // commanded moves
    bit                 move_pending = 1'b0;
    bit                 move_later = 1'b0;
    bit                 move_reported = 1'b0;
    bit                 move_report_dir = 1'b0;
    int                 move_report_symbol = 0;

    // acquisition
    bit                 counting = 1'b0;
    int                 periods = 0;
    int                 count_log2 = 6;
    longint             count_start = 0;
    longint             rate_reg = 0;

    // status and counters
    bit                 ovf = 1'b0;
    bit                 unf = 1'b0;
    bit                 wedge = 1'b0;
    bit                 restart_seen = 1'b0;
    bit                 preset_done = 1'b0;
    int                 sample_slips = 0;
    int                 loop_slips = 0;
    int                 moves = 0;
    int                 occupancy_min = 32;
    int                 occupancy_max = -32;

    function new();
      foreach (teq_h[i]) teq_h[i] = '0;
      teq_h[0] = 16384;
      foreach (delay_line[i]) delay_line[i] = '0;
      foreach (y_history[i]) y_history[i] = '0;
    endfunction

    function logic signed [13:0] lane_sample(longint index);
      if (index < 0 || index >= lane.size()) return '0;
      return lane[index];
    endfunction

    // lane samples visible to the core at tick m (lane timing runs only)
    function longint wsync(longint m);
      return longint'($floor(real'(m) * lane_rate + lane_offset));
    endfunction

    // restart of the read side before the next tick; a negative index takes the start-up fill
    function void restart(longint first_index = -1);
      if (first_index < 0) next_index = wsync(tick_count) - 8;
      else next_index = first_index;
      pfrac = 0;
      state = ST_RESTARTING;
      restart_tick = tick_count;
      restart_seen = 1'b1;
      counting = 1'b0;
      step_pending = 1'b0;
    endfunction

    function void write_freq(int value, longint first_index = -1);
      freq = int'(clamp(longint'($signed(16'(value))), -4300, 4300));
      freq_set = 1'b1;
      restart(first_index);
    endfunction

    function void write_move(bit later);
      move_pending = 1'b1;
      move_later = later;
    endfunction

    function void write_pilot(logic signed [15:0] phase);
      pilot_seen = 1'b1;
      pilot_value = phase;
      phase_reg = phase;
    endfunction

    function void set_down(bit level, longint first_index = -1);
      if (level && !down) begin
        down = 1'b1;
        state = ST_DOWN;
        counting = 1'b0;
      end else if (!level && down) begin
        down = 1'b0;
        restart(first_index);
        if (!freq_set) state = ST_ACQUIRING;
      end
    endfunction

    function bit symbol_valid(int n);
      if (!symbols.exists(n)) return 1'b0;
      return symbols[n].valid && symbols[n].complete;
    endfunction

    function logic [31:0] slips_word();
      return {8'(moves), 8'(loop_slips), 16'(sample_slips)};
    endfunction

    function logic [31:0] lstatus_word();
      return {21'd0, down, 2'(state), 1'b0, wedge, preset_done, 1'b0, restart_seen, 1'b0, unf, ovf};
    endfunction

    // ring word r as last written, and whether it is complete
    function bit ring_word(int r, output logic [63:0] word, output longint done_tick);
      int best;
      best = -1;
      foreach (symbols[n]) begin
        int w;
        w = (r - ((1024 * n) % RING_WORDS) + RING_WORDS) % RING_WORDS;
        if (w < 1024 && symbols[n].start + symbols[n].offset + 4 * w + 3 < tick_count) begin
          if (n > best) best = n;
        end
      end
      if (best < 0) return 1'b0;
      begin
        int w;
        w = (r - ((1024 * best) % RING_WORDS) + RING_WORDS) % RING_WORDS;
        word = symbols[best].word(w);
        done_tick = symbols[best].start + symbols[best].offset + 4 * w + 3;
      end
      return 1'b1;
    endfunction

    function void shift_adjust(int delta, bit commanded);
      int next;
      next = adjust + delta;
      if (d_now + next < 0 || d_now + next > 511 || next < -128 || next > 127) begin
        wedge = 1'b1;
        return;
      end
      adjust = next;
      if (commanded) begin
        moves = moves < 255 ? moves + 1 : 255;
        move_reported = 1'b1;
        move_report_dir = delta > 0;
        move_report_symbol = symbol % 16;
      end else begin
        loop_slips = loop_slips < 255 ? loop_slips + 1 : 255;
      end
    endfunction

    // strobe at tick m: symbol n begins
    function void begin_symbol(longint m);
      drx_symbol s;
      int whole, frac, next_freq, moves_before;
      longint window_start;
      bit step;

      symbol++;
      d_now = window_d;
      c_now = window_c > 320 ? 320 : window_c;
      move_reported = 1'b0;

      // loop update from the pilot of symbol n - 2
      step = 1'b0;
      whole = 0;
      moves_before = moves;
      if (pilot_seen) begin
        if (loop_enable && state == ST_TRACKING && symbol_valid(symbol - 2)) begin
          next_freq = freq;
          loop_step(pilot_value, kp, ki, pilot_gain, next_freq, whole, frac);
          if (whole != 0) shift_adjust(whole, 1'b0);
          step = 1'b1;
        end
        pilot_seen = 1'b0;
      end

      // commanded move
      if (move_pending) begin
        shift_adjust(move_later ? 1 : -1, 1'b1);
        move_pending = 1'b0;
      end

      // The start is computed apart from the constructor call, which one
      // simulator evaluated wrongly with a function call in its argument.
      window_start = m + clamp(d_now + adjust, 0, 511);
      s = new(symbol, window_start, c_now);
      s.adjust = adjust;
      s.loop_step = step ? whole : 0;
      s.move_taken = moves != moves_before;
      s.move_later = move_report_dir;
      open_symbols.push_back(s);
      symbols[symbol] = s;
      if (symbols.exists(symbol - 8)) symbols.delete(symbol - 8);
      if (step) begin
        step_pending = 1'b1;
        step_tick = s.start;
        step_frac = frac;
        step_freq = next_freq;
      end

      // lane-rate count and preset
      if (state == ST_ACQUIRING) begin
        if (!counting) begin
          counting = 1'b1;
          periods = 0;
          count_log2 = acq_log2;
          count_start = wsync(m);
        end else begin
          periods++;
          if (periods == (1 << count_log2)) begin
            rate_reg = wsync(m) - count_start;
            counting = 1'b0;
            if (preset_enable) begin
              freq = preset_freq(rate_reg, count_log2);
              freq_set = 1'b1;
              preset_done = 1'b1;
              restart();
            end else begin
              counting = 1'b1;
              periods = 0;
              count_log2 = acq_log2;
              count_start = wsync(m);
            end
          end
        end
      end
    endfunction

    function void pull();
      if (lane_rate > 0.0) begin
        int occupancy;
        occupancy = int'(wsync(tick_count) - next_index);
        if (occupancy > 14) ovf = 1'b1;
        if (occupancy < 2) unf = 1'b1;
        if (state != ST_RESTARTING || tick_count > restart_tick + 16) begin
          if (occupancy < occupancy_min) occupancy_min = occupancy;
          if (occupancy > occupancy_max) occupancy_max = occupancy;
        end
      end
      for (int i = 0; i < 7; i++) delay_line[i] = delay_line[i + 1];
      delay_line[7] = lane_sample(next_index);
      next_index++;
    endfunction

    // one tick of the reference, with strobe set for tick 0 of a period
    function void tick(bit strobe = 1'b0);
      longint m, sum;
      int adv;
      m = tick_count;

      if (strobe) begin_symbol(m);
      if (state == ST_RESTARTING && m - restart_tick >= SYMBOL_TICKS) state = ST_TRACKING;

      // timing accumulator
      sum = longint'(pfrac) + (longint'(1) <<< 24) + freq;
      if (step_pending && m == step_tick) begin
        freq = step_freq;
        sum = longint'(pfrac) + (longint'(1) <<< 24) + freq + step_frac;
        step_pending = 1'b0;
      end
      adv = int'(sum >>> 24);
      pfrac = int'(sum - (longint'(adv) <<< 24));
      last_adv = adv;
      if (!down) begin
        for (int a = 0; a < adv; a++) pull();
        if (adv != 1) sample_slips = sample_slips < 65535 ? sample_slips + 1 : 65535;
      end

      // interpolator and equalizer
      last_y = farrow(delay_line, 16'(pfrac >> 8));
      for (int i = TEQ_MAX - 1; i > 0; i--) y_history[i] = y_history[i - 1];
      y_history[0] = last_y;
      last_t = teq(y_history, teq_h, teq_taps);

      // windows
      for (int q = 0; q < open_symbols.size(); q++) begin
        drx_symbol s;
        longint offset;
        s = open_symbols[q];
        offset = m - s.start;
        if (offset < 0 || offset >= SYMBOL_TICKS || s.cut) continue;
        if (state != ST_TRACKING && offset < s.offset + KEPT_SAMPLES) s.valid = 1'b0;
        if (offset == s.offset)
          for (int r = 0; r < q; r++)
            if (!open_symbols[r].complete) open_symbols[r].cut = 1'b1;
        if (offset == 0) s.freq = freq;
        if (lane_rate > 0.0) begin
          int occupancy;
          occupancy = int'(wsync(m) - next_index);
          if (occupancy < s.occupancy_min) s.occupancy_min = occupancy;
          if (occupancy > s.occupancy_max) s.occupancy_max = occupancy;
        end
        if (offset >= s.offset && offset < s.offset + KEPT_SAMPLES) begin
          if (offset == s.offset) begin
            s.first_index = next_index - 5;
            s.first_frac = pfrac;
          end
          if (adv != 1) begin
            if (s.slips == 0) begin
              s.slip_position = int'(offset) - s.offset;
              s.slip_advance = adv;
            end
            s.slips++;
          end
          s.sample[offset - s.offset] = last_t;
          if (offset == s.offset + KEPT_SAMPLES - 1) begin
            s.complete = 1'b1;
            s.done_tick = m;
            last_complete = s.number;
          end
        end
      end
      while (open_symbols.size() > 0 && m - open_symbols[0].start >= SYMBOL_TICKS - 1)
        void'(open_symbols.pop_front());

      tick_count++;
    endfunction

    // run to tick last_tick with strobes every SYMBOL_TICKS from tick 'first_strobe'
    function void run(longint last_tick, longint first_strobe);
      while (tick_count < last_tick)
        tick(tick_count >= first_strobe && (tick_count - first_strobe) % SYMBOL_TICKS == 0);
    endfunction

  endclass

  // Tone stage of one line: slots, decisions, errors, taps and pilot
  class drx_tone_model;
    int                 line = 0;
    logic [31:0]        band [4];
    int                 pilot_tone = 0;
    int                 pilot_quadrant = 0;
    logic [15:0]        bit_load [SLOTS];
    cpx_t               taps [SLOTS];
    int                 lms_shift = 24;

    int                 slots = 0;
    int                 tone [SLOTS];
    cpx_t               x [SLOTS];
    cpx_t               y [SLOTS];
    cpx_t               u [SLOTS];
    cpx_t               decision [SLOTS];
    err_t               error [SLOTS];
    logic [13:0]        error_i [SLOTS];
    logic [13:0]        error_q [SLOTS];
    bit                 pilot_valid = 1'b0;
    logic signed [15:0] pilot_value = '0;

    function new();
      foreach (band[b]) band[b] = '0;
      foreach (bit_load[j]) bit_load[j] = '0;
      foreach (taps[j]) taps[j] = '0;
      foreach (tone[j]) tone[j] = -1;
    endfunction

    function void set_band(int b, int start, int stop);
      band[b] = {5'd0, 11'(stop), 5'd0, 11'(start)};
      slots = slot_tones(band, tone);
    endfunction

    function int bits_of(int j);
      return int'(bit_load[j][3:0]);
    endfunction

    function int gain_of(int j);
      return int'(bit_load[j][15:4]);
    endfunction

    // tone slot of symbol n from the symbol's Z
    function void run(input cpx_t z [2048], input int n, input bit lms);
      pilot_valid = 1'b0;
      slots = slot_tones(band, tone);
      for (int j = 0; j < slots; j++) begin
        int k;
        k = tone[j];
        x[j] = split(z[k], z[(2048 - k) % 2048], k);
        y[j] = equalize(x[j], taps[j]);
        u[j] = apply_gain(y[j], gain_of(j));
        slice(u[j], bits_of(j), decision[j], error[j]);
        error_i[j] = error_code(error[j].re);
        error_q[j] = error_code(error[j].im);
        if (k == pilot_tone && !pilot_valid) begin
          pilot_valid = 1'b1;
          pilot_value = pilot_phase(y[j], pilot_quadrant);
        end
        if (lms && bits_of(j) > 0 && k != pilot_tone)
          taps[j] = lms_update(taps[j], error[j], x[j], lms_shift < 12 ? 12 : lms_shift);
      end
    endfunction

    // taps turned for a commanded move; slots without a tone are left alone
    function void rotate(bit later);
      for (int j = 0; j < slots; j++)
        taps[j] = cmul(taps[j], later ? twiddle(tone[j]) : conj(twiddle(tone[j])));
    endfunction

    function bit reports_error(int j, int n);
      return j < slots && (j % 4) == (n % 4);
    endfunction
  endclass

endpackage
