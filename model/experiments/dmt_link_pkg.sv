// DMT transmitter and one-line receive link for model experiments
package dmt_link_pkg;
  import drx_model_pkg::*;

  localparam real PI = 3.14159265358979;

  // Transmitter: random 4-QAM to 64-QAM on a band, a 4-QAM pilot, cyclic
  // extension of 320 samples, symbols of 4,416 samples
  class dmt_tx;
    int  first_tone = 1000;
    int  last_tone = 1099;
    int  pilot = 1024;
    real scale = 0.0163;
    real origin = 0.0;
    int  seed = 1;

    // stream steps: lane samples from 'step_index' on carry a later part of the signal
    longint step_index [$];
    real    step_size [$];

    function int unsigned mix(int unsigned a, int unsigned b);
      int unsigned h;
      h = a * 32'h9E3779B1 ^ (b + 32'h7F4A7C15) * 32'h85EBCA77 ^ seed * 32'hC2B2AE3D;
      h ^= h >> 15;
      h *= 32'h2C1B3C6D;
      h ^= h >> 12;
      return h;
    endfunction

    function int bits(int k);
      if (k == pilot) return 2;
      return 2 + 2 * int'(mix(k, 32'hFFFF) % 3);
    endfunction

    // slicer-domain point of tone k in symbol s
    function void point(int s, int k, output real re, output real im);
      int b, ni, nq, h;
      if (k == pilot) begin
        re = 8192.0;
        im = 8192.0;
        return;
      end
      b = bits(k);
      ni = (b + 1) / 2;
      nq = b / 2;
      h = int'(mix(s, k) & 32'hFFFF);
      re = real'(2 * (h % (1 << ni)) - ((1 << ni) - 1)) * real'(1 << (14 - ni));
      im = real'(2 * ((h >> 8) % (1 << nq)) - ((1 << nq) - 1)) * real'(1 << (14 - nq));
    endfunction

    function real step_at(longint index);
      real total;
      total = 0.0;
      foreach (step_index[i]) if (index >= step_index[i]) total += step_size[i];
      return total;
    endfunction

    // tx time of lane sample i for a lane clock off by ppm
    function real time_of(longint index, real ppm);
      return real'(index) / (1.0 + ppm * 1.0e-6) - step_at(index);
    endfunction

    // lane samples from index 'first' to 'last', zeros before 'first'
    function void fill(ref logic signed [13:0] lane [$], input longint first, input longint last, input real ppm);
      int count, symbol;
      real p_re [], p_im [], r_re [], r_im [], delta, step;
      count = last_tone - first_tone + 1;
      p_re = new[count];
      p_im = new[count];
      r_re = new[count];
      r_im = new[count];
      while (lane.size() < first) lane.push_back('0);
      symbol = -1000000;
      step = -1.0;
      delta = 1.0 / (1.0 + ppm * 1.0e-6);
      for (longint i = first; i <= last; i++) begin
        real tau, u, v;
        int s;
        tau = time_of(i, ppm) - origin;
        s = int'($floor(tau / 4416.0));
        u = tau - real'(s) * 4416.0 - 320.0;

        // start the phasors of a new symbol or after a step
        if (s != symbol || step_at(i) != step) begin
          symbol = s;
          step = step_at(i);
          for (int t = 0; t < count; t++) begin
            real d_re, d_im, angle, c, sn;
            point(s, first_tone + t, d_re, d_im);
            angle = 2.0 * PI * (first_tone + t) * u / 4096.0;
            c = $cos(angle);
            sn = $sin(angle);
            p_re[t] = scale * (d_re * c - d_im * sn);
            p_im[t] = scale * (d_re * sn + d_im * c);
            r_re[t] = $cos(2.0 * PI * (first_tone + t) * delta / 4096.0);
            r_im[t] = $sin(2.0 * PI * (first_tone + t) * delta / 4096.0);
          end
        end else begin
          for (int t = 0; t < count; t++) begin
            real a;
            a = p_re[t] * r_re[t] - p_im[t] * r_im[t];
            p_im[t] = p_re[t] * r_im[t] + p_im[t] * r_re[t];
            p_re[t] = a;
          end
        end

        v = 0.0;
        for (int t = 0; t < count; t++) v += p_re[t];
        lane.push_back(14'(int'(clamp(longint'($rtoi($floor(v + 0.5))), -8192, 8191))));
      end
    endfunction
  endclass

  // Statistics of one symbol at the tone stage
  typedef struct {
    int  number;
    int  tx_symbol;
    real mer_db;
    real error_rms;
    int  error_max;
    int  wrong;
    int  slips;
    int  adjust;
    int  freq;
    int  phase;
    int  occupancy_min;
    int  occupancy_max;
    bit  valid;
  } symbol_stats_t;

  // Line and tone stage of one line driven from a transmitter
  class dmt_link;
    drx_line_model line;
    drx_tone_model tone;
    dmt_tx         tx;
    real           ppm;
    logic [11:0]   fft_scale = 12'h6A9;
    int            gain = 3072;
    longint        first_strobe = 1000;
    bit            trained = 1'b0;
    bit            lms = 1'b1;
    bit            rotate_moves = 1'b1;
    bit            rotate_loop_slips = 1'b0;
    bit            break_slips = 1'b0;
    int            loop_slips_seen = 0;
    int            rotations = 0;
    int            move_symbol = -1;
    bit            move_later = 1'b1;
    symbol_stats_t stats [$];
    int            slips_at_start [int];

    function new(real ppm, int seed);
      this.ppm = ppm;
      line = new();
      tone = new();
      tx = new();
      tx.seed = seed;
      line.lane_rate = 1.0 + ppm * 1.0e-6;
      line.lane_offset = -3.0;
      line.window_d = 200;
      line.window_c = 160;
      tone.set_band(0, tx.first_tone, tx.last_tone);
      tone.pilot_tone = tx.pilot;
      tone.pilot_quadrant = 0;
      for (int j = 0; j < SLOTS; j++) tone.bit_load[j] = {12'(gain), 4'(tx.bits(tx.first_tone + j))};
      // place symbol boundaries so the kept samples start 160 samples into the extension
      tx.origin = real'(first_strobe) + 200.0 + 160.0 - 16.0 - 160.0 - 4416.0;
    endfunction

    function void prepare_lane(longint first, longint last);
      line.lane.delete();
      tx.fill(line.lane, first, last, ppm);
    endfunction

    function longint strobe_tick(int n);
      return first_strobe + longint'(n) * SYMBOL_TICKS;
    endfunction

    // tx symbol under kept sample 0 of receiver symbol n
    function int tx_symbol_of(int n);
      longint m;
      real position;
      m = line.symbols[n].start + line.symbols[n].offset;
      position = real'(line.symbols[n].first_index) + real'(line.symbols[n].first_frac) / 16777216.0;
      return int'($floor((tx.time_of(longint'($floor(position)), ppm) - tx.origin) / 4416.0));
    endfunction

    // zero-forcing taps from the symbol's X and the transmitted points
    function void train(int s);
      for (int j = 0; j < tone.slots; j++) begin
        real d_re, d_im, x_re, x_im, mag, h_re, h_im, factor;
        tx.point(s, tone.tone[j], d_re, d_im);
        x_re = real'(tone.x[j].re);
        x_im = real'(tone.x[j].im);
        mag = x_re * x_re + x_im * x_im;
        factor = 8388608.0 / real'(gain) / mag;
        h_re = (d_re * x_re + d_im * x_im) * factor;
        h_im = (d_im * x_re - d_re * x_im) * factor;
        tone.taps[j] = cpx(clamp($rtoi(h_re), -32768, 32767), clamp($rtoi(h_im), -32768, 32767));
      end
      trained = 1'b1;
    endfunction

    // tone slot of symbol n, pilot to the line, statistics
    function void tone_slot(int n);
      logic signed [15:0] x [KEPT_SAMPLES];
      cpx_t z [2048];
      symbol_stats_t st;
      real sum_e, sum_d;
      int s;
      for (int j = 0; j < KEPT_SAMPLES; j++) x[j] = line.symbols[n].sample[j];

      // contrast only: a stream that loses a sample at the slip, as a plain sample drop would
      if (break_slips && line.symbols[n].slip_position > 0) begin
        if (line.symbols[n].slip_advance == 2)
          for (int j = line.symbols[n].slip_position; j < KEPT_SAMPLES - 1; j++) x[j] = x[j + 1];
        else
          for (int j = KEPT_SAMPLES - 1; j > line.symbols[n].slip_position; j--) x[j] = x[j - 1];
      end
      fft(x, fft_scale, z);
      s = tx_symbol_of(n);
      tone.run(z, n, lms && trained && line.symbols[n].valid);
      if (!trained) begin
        if (line.symbols[n].valid) begin
          train(s);
          tone.run(z, n, 1'b0);
        end else begin
          return;
        end
      end
      if (line.symbols[n].valid) line.write_pilot(tone.pilot_value);

      sum_e = 0.0;
      sum_d = 0.0;
      st.error_max = 0;
      st.wrong = 0;
      for (int j = 0; j < tone.slots; j++) begin
        real d_re, d_im;
        int e_abs;
        if (tone.tone[j] == tx.pilot) continue;
        tx.point(s, tone.tone[j], d_re, d_im);
        if (real'(tone.decision[j].re) != d_re || real'(tone.decision[j].im) != d_im) st.wrong++;
        sum_e += real'(tone.error[j].re) ** 2 + real'(tone.error[j].im) ** 2;
        sum_d += d_re * d_re + d_im * d_im;
        e_abs = tone.error[j].re < 0 ? -int'(tone.error[j].re) : int'(tone.error[j].re);
        if (e_abs > st.error_max) st.error_max = e_abs;
        e_abs = tone.error[j].im < 0 ? -int'(tone.error[j].im) : int'(tone.error[j].im);
        if (e_abs > st.error_max) st.error_max = e_abs;
      end
      st.number = n;
      st.tx_symbol = s;
      st.error_rms = $sqrt(sum_e / real'(tone.slots - 1));
      st.mer_db = 10.0 * $log10(sum_d / (sum_e + 1.0e-9));
      st.slips = line.symbols[n].slips;
      st.adjust = line.symbols[n].adjust;
      st.freq = line.symbols[n].freq;
      st.phase = int'(tone.pilot_value);
      st.occupancy_min = line.symbols[n].occupancy_min;
      st.occupancy_max = line.symbols[n].occupancy_max;
      st.valid = line.symbols[n].valid;
      stats.push_back(st);
    endfunction

    // run to strobe 'last', with the tone slot of symbol n 300 ticks after strobe n + 1
    function void run_symbols(int last);
      while (line.tick_count < strobe_tick(last)) begin
        longint m;
        int n, loop_before;
        m = line.tick_count;
        loop_before = line.loop_slips;
        if (m >= first_strobe && (m - first_strobe) % SYMBOL_TICKS == 0) begin
          n = int'((m - first_strobe) / SYMBOL_TICKS);
          if (n == move_symbol) line.write_move(move_later);
        end
        line.tick(m >= first_strobe && (m - first_strobe) % SYMBOL_TICKS == 0);

        // rotation after the tone slot of symbol n - 1 for a move reported at strobe n
        if (m >= first_strobe && (m - first_strobe) % SYMBOL_TICKS == 300) begin
          n = int'((m - first_strobe) / SYMBOL_TICKS);
          if (n >= 1 && line.symbols.exists(n - 1) && line.symbols[n - 1].complete) tone_slot(n - 1);
          if (line.symbols.exists(n) && line.symbols[n].move_taken && rotate_moves) begin
            tone.rotate(line.symbols[n].move_later);
            rotations++;
          end
          if (rotate_loop_slips && line.symbols.exists(n) && line.symbols[n].loop_step != 0) begin
            tone.rotate(line.symbols[n].loop_step > 0);
            rotations++;
          end
        end
      end
    endfunction
  endclass

endpackage
