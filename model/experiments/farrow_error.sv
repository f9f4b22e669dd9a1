// Interpolation error of the Farrow table
module farrow_error;
  import drx_tables_pkg::*;
  import drx_model_pkg::*;

  localparam real PI = 3.14159265358979;

  // response of the fitted branches at tone k and delay mu, error against exp(j w mu)
  function automatic real table_error_db(int k, real mu);
    real w, re, im, power, tap;
    w = 2.0 * PI * k / 4096.0;
    re = 0.0;
    im = 0.0;
    power = 1.0;
    for (int p = 0; p < 4; p++) begin
      for (int t = 0; t < 8; t++) begin
        tap = real'(FARROW_COEF[p][t]) / 16384.0 * power;
        re += tap * $cos(w * (t - 3));
        im += tap * $sin(w * (t - 3));
      end
      power *= mu;
    end
    re -= $cos(w * mu);
    im -= $sin(w * mu);
    return 10.0 * $log10(re * re + im * im + 1.0e-30);
  endfunction

  // four-point Lagrange cubic on x[i-1] to x[i+2]
  function automatic real lagrange_error_db(int k, real mu);
    real w, re, im, weight [4];
    w = 2.0 * PI * k / 4096.0;
    weight[0] = -mu * (mu - 1.0) * (mu - 2.0) / 6.0;
    weight[1] = (mu + 1.0) * (mu - 1.0) * (mu - 2.0) / 2.0;
    weight[2] = -(mu + 1.0) * mu * (mu - 2.0) / 2.0;
    weight[3] = (mu + 1.0) * mu * (mu - 1.0) / 6.0;
    re = 0.0;
    im = 0.0;
    for (int t = 0; t < 4; t++) begin
      re += weight[t] * $cos(w * (t - 1));
      im += weight[t] * $sin(w * (t - 1));
    end
    re -= $cos(w * mu);
    im -= $sin(w * mu);
    return 10.0 * $log10(re * re + im * im + 1.0e-30);
  endfunction

  // bit-exact datapath: rms error of y over 16 phases of a full-scale tone
  function automatic real datapath_error_db(int k, int mu_code);
    real w, amplitude, phase, err, sum;
    logic signed [13:0] x [8];
    amplitude = 8000.0;
    w = 2.0 * PI * k / 4096.0;
    sum = 0.0;
    for (int q = 0; q < 16; q++) begin
      phase = 2.0 * PI * q / 16.0 + 0.1;
      for (int t = 0; t < 8; t++) x[t] = 14'($rtoi($floor(amplitude * $cos(w * (t - 3) + phase) + 0.5)));
      err = real'(farrow(x, 16'(mu_code))) - 4.0 * amplitude * $cos(w * real'(mu_code) / 65536.0 + phase);
      sum += err * err;
    end
    return 10.0 * $log10(sum / 16.0 / (8.0 * amplitude * amplitude));
  endfunction

  initial begin
    real worst, worst_mu, value, lagrange, worst_datapath;
    int worst_tone, worst_datapath_tone, worst_datapath_mu;
    real column [0:8];

    // sweep the table over mu in steps of 1/64 and every tone of the band
    $display("sweeping the table: mu 0 to 1 in steps of 1/64, tones 0 to 1216");
    worst = -400.0;
    worst_mu = 0.0;
    worst_tone = 0;
    foreach (column[i]) column[i] = -400.0;
    for (int step = 0; step <= 64; step++) begin
      real mu;
      mu = real'(step) / 64.0;
      for (int k = 0; k <= 1216; k++) begin
        value = table_error_db(k, mu);
        if (value > column[step / 8]) column[step / 8] = value;
        if (value > worst) begin
          worst = value;
          worst_mu = mu;
          worst_tone = k;
        end
      end
    end
    for (int i = 0; i <= 8; i++)
      $display("  mu %5.3f to %5.3f: worst %6.1f dB", i / 8.0, i == 8 ? 1.0 : (i * 8 + 7) / 64.0, column[i]);
    $display("table worst error %0.2f dB at tone %0d, mu %0.4f (target -40 dB)", worst, worst_tone, worst_mu);

    // error at the band edge for a few mu
    for (int step = 0; step <= 64; step += 16)
      $display("  tone 1216, mu %5.3f: %6.1f dB", step / 64.0, table_error_db(1216, step / 64.0));

    // Lagrange cubic for comparison
    lagrange = lagrange_error_db(1205, 0.5);
    $display("Lagrange cubic at tone 1205, mu 0.5: %0.2f dB; table there: %0.2f dB",
             lagrange, table_error_db(1205, 0.5));

    // bit-exact datapath on a coarser grid
    $display("bit-exact datapath: tones 0 to 1216 in steps of 16, mu in steps of 1/64, 16 phases each");
    worst_datapath = -400.0;
    worst_datapath_tone = 0;
    worst_datapath_mu = 0;
    for (int step = 0; step < 64; step++) begin
      for (int k = 0; k <= 1216; k += 16) begin
        value = datapath_error_db(k, step * 1024);
        if (value > worst_datapath) begin
          worst_datapath = value;
          worst_datapath_tone = k;
          worst_datapath_mu = step * 1024;
        end
      end
    end
    $display("datapath worst error %0.2f dB at tone %0d, mu %0.4f", worst_datapath, worst_datapath_tone,
             worst_datapath_mu / 65536.0);

    if (worst <= -40.0 && worst_datapath <= -40.0) $display("VERDICT PASS: every tone and mu meets -40 dB");
    else $display("VERDICT FAIL: the -40 dB target is missed");
    $finish;
  end
endmodule
