// Loop acquisition from F = 0 through the rate-counter preset
module acquisition;
  import drx_model_pkg::*;
  import dmt_link_pkg::*;

  int failures = 0;

  task automatic acquire(real ppm, int kp, int ki, int symbols);
    dmt_link link;
    real f_true;
    longint restart_index;
    int preset_symbol, last_phase, occupancy_min, occupancy_max, locked;
    link = new(ppm, 9);
    link.line.kp = kp;
    link.line.ki = ki;
    link.line.loop_enable = 1'b1;
    link.line.acq_log2 = 6;
    f_true = ppm * 1.0e-6 * 16777216.0;

    // lane samples only from shortly before the preset, zeros before
    restart_index = longint'(real'(link.strobe_tick(64)) * (1.0 + ppm * 1.0e-6)) - 2000;
    link.prepare_lane(restart_index, longint'(real'(link.strobe_tick(symbols + 1)) * (1.0 + ppm * 1.0e-6)) + 64);
    $display("");
    $display("lane at %0.0f ppm (F %0.1f), KP %0d, KI %0d, count over 64 periods from strobe 0", ppm, f_true, kp, ki);

    // acquiring: F = 0 until the preset at strobe 64
    link.run_symbols(64);
    link.line.tick(1'b1);
    $display("  preset at strobe 64: RATE %0d, F %0d (%0.2f ppm off), state %0d, OVF %0d UNF %0d during the count",
             link.line.rate_reg, link.line.freq, (real'(link.line.freq) - f_true) / 16.777216, link.line.state,
             link.line.ovf, link.line.unf);
    if (!link.line.preset_done) begin
      $display("  FAIL: no preset");
      failures++;
      return;
    end
    link.line.ovf = 1'b0;
    link.line.unf = 1'b0;
    link.run_symbols(symbols);

    $display("  sym   F-Ftrue  ppm off   tau/sample  MER dB  wrong  occupancy");
    preset_symbol = 64;
    occupancy_min = 32;
    occupancy_max = -32;
    locked = -1;
    foreach (link.stats[i]) begin
      symbol_stats_t st;
      st = link.stats[i];
      $display("  %3d  %8.1f  %7.2f  %10.4f  %6.2f  %5d  %0d..%0d", st.number, real'(st.freq) - f_true,
               (real'(st.freq) - f_true) / 16.777216, -real'(st.phase) / 16384.0, st.mer_db, st.wrong,
               st.occupancy_min, st.occupancy_max);
      if (st.occupancy_min < occupancy_min) occupancy_min = st.occupancy_min;
      if (st.occupancy_max > occupancy_max) occupancy_max = st.occupancy_max;
      if (st.wrong == 0 && (st.phase < 200 && st.phase > -200)) begin
        if (locked < 0) locked = st.number;
      end else begin
        locked = -1;
      end
    end
    last_phase = link.stats[link.stats.size() - 1].phase;
    $display("  after the preset: occupancy %0d..%0d, OVF %0d UNF %0d, final F error %0.1f (%0.2f ppm), final tau %0.4f sample, locked from symbol %0d",
             occupancy_min, occupancy_max, link.line.ovf, link.line.unf, real'(link.line.freq) - f_true,
             (real'(link.line.freq) - f_true) / 16.777216, -real'(last_phase) / 16384.0, locked);
    if (link.line.ovf || link.line.unf || occupancy_min < 2 || occupancy_max > 14 || locked < 0) begin
      $display("  FAIL: the buffer left its bounds or the loop did not lock");
      failures++;
    end
  endtask

  initial begin
    acquire(200.0, 64, 16, 100);
    acquire(-200.0, 64, 16, 100);
    acquire(200.0, 64, 4, 100);
    acquire(-200.0, 64, 4, 100);
    acquire(200.0, 128, 16, 100);
    acquire(-200.0, 128, 16, 100);
    if (failures == 0) $display("VERDICT PASS");
    else $display("VERDICT FAIL (%0d)", failures);
    $finish;
  end
endmodule
