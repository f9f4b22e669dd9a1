// Reference model checks against floating point
module drx_model_check;
  import drx_model_pkg::*;

  localparam real PI = 3.14159265358979;

  int    failures = 0;
  string inject = "";

  task automatic expect_near(string what, real got, real want, real tolerance);
    if ((got - want) > tolerance || (want - got) > tolerance) begin
      if (failures < 10) $display("  MISMATCH %s: %f, expected %f", what, got, want);
      failures++;
    end
  endtask

  initial begin
    void'($value$plusargs("inject=%s", inject));

    // check the octant table
    $display("check table words");
    for (int r = 0; r <= 512; r++) begin
      logic [31:0] word;
      word = table_word(r);
      if (inject == "table" && r == 77) word[15:0] = word[15:0] + 16'd9;
      expect_near($sformatf("cos %0d", r), real'($signed(word[15:0])), 32768.0 * $cos(2.0 * PI * r / 4096.0), 3.0);
      expect_near($sformatf("sin %0d", r), real'($signed(word[31:16])), 32768.0 * $sin(2.0 * PI * r / 4096.0), 3.0);
    end

    // check every twiddle
    $display("check twiddles");
    for (int e = 0; e < 4096; e++) begin
      cpx_t w;
      w = twiddle(inject == "twiddle" && e == 1500 ? e + 1 : e);
      expect_near($sformatf("W(%0d).re", e), real'(w.re), 32768.0 * $cos(2.0 * PI * e / 4096.0), 3.0);
      expect_near($sformatf("W(%0d).im", e), real'(w.im), -32768.0 * $sin(2.0 * PI * e / 4096.0), 3.0);
    end

    // check the vectoring angle
    $display("check vectoring angles");
    for (int a = 0; a < 4096; a += 7) begin
      cpx_t y;
      real want, got;
      y = cpx($rtoi(20000.0 * $cos(2.0 * PI * a / 4096.0)), $rtoi(20000.0 * $sin(2.0 * PI * a / 4096.0)));
      if (inject == "angle" && a == 700) y = conj(y);
      want = real'(a) * 16.0;
      got = real'(int'(vector_angle(y)) & 65535);
      if (got - want > 32768.0) got -= 65536.0;
      if (want - got > 32768.0) got += 65536.0;
      expect_near($sformatf("angle %0d", a), got, want, 24.0);
    end

    // check FFT and split against a direct DFT
    $display("check FFT and split");
    begin
      logic signed [15:0] x [4096];
      cpx_t z [2048];
      static int tones [5] = '{1, 57, 400, 1024, 2047};
      static real amp [5] = '{1000.0, 2500.0, 1800.0, 3000.0, 700.0};
      static real phase [5] = '{0.3, 1.1, 2.0, 4.0, 5.5};
      for (int n = 0; n < 4096; n++) begin
        real v;
        v = 0.0;
        for (int i = 0; i < 5; i++) v += amp[i] * $cos(2.0 * PI * tones[i] * n / 4096.0 + phase[i]);
        x[n] = 16'($rtoi(v));
      end
      fft(x, 12'hAA9, z);
      if (inject == "fft") z[57].re = z[57].re + 16'sd50;
      for (int k = 1; k < 2048; k++) begin
        cpx_t v;
        real want_re, want_im;
        v = split(z[k], z[(2048 - k) % 2048], k);
        want_re = 0.0;
        want_im = 0.0;
        for (int i = 0; i < 5; i++) begin
          if (tones[i] == k) begin
            want_re = amp[i] / 2.0 * 4096.0 / 2048.0 * $cos(phase[i]);
            want_im = amp[i] / 2.0 * 4096.0 / 2048.0 * $sin(phase[i]);
          end
        end
        expect_near($sformatf("X[%0d].re", k), real'(v.re), want_re, 6.0);
        expect_near($sformatf("X[%0d].im", k), real'(v.im), want_im, 6.0);
      end
    end

    // check the interpolator on a tone
    $display("check Farrow interpolation");
    for (int mu = 0; mu < 65536; mu += 4096) begin
      logic signed [13:0] taps [8];
      real w, want;
      w = 2.0 * PI * 1000.0 / 4096.0;
      for (int k = 0; k < 8; k++) taps[k] = 14'($rtoi(4000.0 * $cos(w * (k - 3) + 0.4)));
      if (inject == "farrow" && mu == 32768) taps[3] = taps[3] + 14'sd500;
      want = 4.0 * 4000.0 * $cos(w * mu / 65536.0 + 0.4);
      expect_near($sformatf("farrow mu %0d", mu), real'(farrow(taps, 16'(mu))), want, 160.0);
    end

    // check decisions against the nearest level
    $display("check slicer");
    for (int bits = 1; bits < 16; bits++) begin
      for (int u = -32768; u < 32768; u += 37) begin
        int n, s, best, d;
        cpx_t dec;
        err_t err;
        n = (bits + 1) / 2;
        s = 1 << (14 - n);
        best = s;
        for (int level = -((1 << n) - 1); level < (1 << n); level += 2)
          if (longint'(u - level * s) ** 2 < longint'(u - best) ** 2) best = level * s;
        slice(cpx(u, 0), bits, dec, err);
        d = dec.re;
        if (inject == "slicer" && bits == 4 && u == 976) d = d + 1;
        if (d != best && !((u - d) == (best - u))) begin
          if (failures < 10) $display("  MISMATCH slicer b=%0d u=%0d: %0d, expected %0d", bits, u, d, best);
          failures++;
        end
      end
    end

    // check the preset against the ppm it implies
    $display("check preset word");
    for (int n = 3; n <= 6; n++) begin
      longint nominal, rate;
      nominal = longint'(SYMBOL_TICKS) << n;
      rate = nominal + longint'($rtoi(real'(nominal) * 200.0e-6));
      expect_near($sformatf("preset N=%0d", n), real'(preset_freq(rate, n) + (inject == "preset" ? 5 : 0)),
                  real'(rate - nominal) / real'(nominal) * 16777216.0, 2.0);
    end

    // check the line's stream position across sample slips
    $display("check line stream at +200 and -200 ppm");
    for (int sign = -1; sign <= 1; sign += 2) begin
      drx_line_model line;
      real w, position, step;
      int freq, slips;
      line = new();
      w = 2.0 * PI * 700.0 / 4096.0;
      for (int i = 0; i < 30000; i++) line.lane.push_back(14'($rtoi(4000.0 * $cos(w * i + 0.7))));
      freq = sign * 3355;
      line.run(100, 1000000);
      line.write_freq(freq, inject == "line" ? 51 : 50);
      step = 1.0 + real'(freq) / 16777216.0;
      slips = 0;
      for (int m = 0; m < 20000; m++) begin
        line.tick();
        if (line.last_adv != 1) slips++;
        position = 50.0 - 5.0 + real'(m + 1) * step;
        if (m >= 8)
          expect_near($sformatf("stream %0d tick %0d", sign, m), real'(line.last_y), 4.0 * 4000.0 * $cos(w * position + 0.7), 160.0);
      end
      if (slips < 3) begin
        $display("  MISMATCH only %0d sample slips at %0d ppm", slips, sign * 200);
        failures++;
      end
    end

    if (failures == 0) $display("MODEL CHECK PASS");
    else $display("MODEL CHECK FAIL (%0d mismatches)", failures);
    if (failures != 0) $error("model check failed");
    $finish;
  end
endmodule
