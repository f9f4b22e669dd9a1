// Slicer error across sample slips, commanded moves and loop slips
module slip_error;
  import drx_model_pkg::*;
  import dmt_link_pkg::*;

  int failures = 0;

  task automatic print_table(dmt_link link);
    $display("  sym  tx  slips  A     F   phase   MER dB  rms E  max E  wrong  occupancy");
    foreach (link.stats[i]) begin
      symbol_stats_t st;
      st = link.stats[i];
      $display("  %3d %3d  %5d %2d %5d %7d  %7.2f %6.1f %6d %6d  %0d..%0d", st.number, st.tx_symbol, st.slips,
               st.adjust, st.freq, st.phase, st.mer_db, st.error_rms, st.error_max, st.wrong,
               st.occupancy_min, st.occupancy_max);
    end
  endtask

  function automatic real mer_of(dmt_link link, int n);
    foreach (link.stats[i]) if (link.stats[i].number == n) return link.stats[i].mer_db;
    return -99.0;
  endfunction

  function automatic int wrong_of(dmt_link link, int n);
    foreach (link.stats[i]) if (link.stats[i].number == n) return link.stats[i].wrong;
    return -1;
  endfunction

  // mean MER of symbols first to last with and without a sample slip in their kept samples
  function automatic void slip_means(dmt_link link, int first, int last, output real with_slip,
                                     output real without, output int count_with, output int count_without);
    with_slip = 0.0;
    without = 0.0;
    count_with = 0;
    count_without = 0;
    foreach (link.stats[i]) begin
      if (link.stats[i].number < first || link.stats[i].number > last) continue;
      if (link.stats[i].slips > 0) begin
        with_slip += link.stats[i].mer_db;
        count_with++;
      end else begin
        without += link.stats[i].mer_db;
        count_without++;
      end
    end
    if (count_with > 0) with_slip /= count_with;
    if (count_without > 0) without /= count_without;
  endfunction

  function automatic int wrong_total(dmt_link link, int first, int last);
    int total;
    total = 0;
    foreach (link.stats[i])
      if (link.stats[i].number >= first && link.stats[i].number <= last) total += link.stats[i].wrong;
    return total;
  endfunction

  // Settling after the stream step: symbols with wrong decisions, peak phase after the
  // first zero crossing, and the first symbol from which every decision is right
  task automatic step_response(dmt_link link, string name, int first);
    int errored, settled, crossed, overshoot;
    errored = 0;
    settled = -1;
    crossed = 0;
    overshoot = 0;
    foreach (link.stats[i]) begin
      symbol_stats_t st;
      st = link.stats[i];
      if (st.number < first) continue;
      if (st.wrong > 0) begin
        errored++;
        settled = -1;
      end else if (settled < 0) begin
        settled = st.number;
      end
      if (st.phase > 0) crossed = 1;
      if (crossed && st.phase > overshoot) overshoot = st.phase;
    end
    $display("%s: step response: %0d symbols with wrong decisions, error-free from symbol %0d, overshoot %0d (%0.2f sample)",
             name, errored, settled, overshoot, real'(overshoot) / 16384.0);
  endtask

  // One scenario: optional move written before strobe 8, optional stream step in the
  // unkept end of symbol 16's window
  task automatic scenario(string name, real ppm, int kp, int ki, bit move, bit rotate_moves,
                          bit rotate_loop_slips, bit break_slips, real step, int symbols, output dmt_link link);
    longint step_index;
    link = new(ppm, 5);
    link.line.kp = kp;
    link.line.ki = ki;
    link.line.loop_enable = 1'b1;
    link.rotate_moves = rotate_moves;
    link.rotate_loop_slips = rotate_loop_slips;
    link.break_slips = break_slips;
    link.move_symbol = move ? 8 : -1;
    link.move_later = 1'b1;
    step_index = longint'((real'(link.strobe_tick(16)) + 200.0 + 160.0 + 4096.0 + 60.0) * (1.0 + ppm * 1.0e-6));
    if (step != 0.0) begin
      link.tx.step_index.push_back(step_index);
      link.tx.step_size.push_back(step);
    end
    link.prepare_lane(0, longint'(real'(link.strobe_tick(symbols + 1)) * (1.0 + ppm * 1.0e-6)) + 64);
    $display("");
    $display("%s: lane at %0.0f ppm, KP %0d, KI %0d, move %0d (rotated %0d), stream step %0.0f at lane index %0d, taps rotated at loop slips %0d, broken slips %0d",
             name, ppm, kp, ki, move, rotate_moves, step, step_index, rotate_loop_slips, break_slips);

    // FREQ written with the matching word before the first strobe, status cleared after
    link.line.run(100, link.first_strobe);
    link.line.write_freq(int'($floor(ppm * 1.0e-6 * 16777216.0 + 0.5)));
    link.line.ovf = 1'b0;
    link.line.unf = 1'b0;
    link.run_symbols(symbols);
    print_table(link);
    $display("%s: %0d sample slips, %0d loop slips, %0d moves, %0d tap rotations, A = %0d, WEDGE %0d, OVF %0d, UNF %0d",
             name, link.line.sample_slips, link.line.loop_slips, link.line.moves, link.rotations,
             link.line.adjust, link.line.wedge, link.line.ovf, link.line.unf);
  endtask

  initial begin
    dmt_link link, reference;
    real with_slip, without;
    int count_with, count_without;

    // sample slips, a commanded move and a one-sample stream step, both signs, default gains
    for (int sign = 1; sign >= -1; sign -= 2) begin
      string name;
      name = sign > 0 ? "plus" : "minus";
      scenario({name, "_still"}, sign * 200.0, 64, 16, 1'b0, 1'b1, 1'b0, 1'b0, 0.0, 12, reference);
      scenario(name, sign * 200.0, 64, 16, 1'b1, 1'b1, 1'b0, 1'b0, 1.0, 40, link);

      slip_means(link, 3, 15, with_slip, without, count_with, count_without);
      $display("%s: symbols 3 to 15: mean MER %0.2f dB over %0d with a sample slip, %0.2f dB over %0d without, %0d wrong decisions",
               name, with_slip, count_with, without, count_without, wrong_total(link, 3, 15));
      if (count_with == 0 || wrong_total(link, 3, 15) != 0 || (count_without > 0 && with_slip < without - 1.0)) begin
        $display("%s: FAIL at the sample slips", name);
        failures++;
      end

      for (int n = 7; n <= 10; n++) begin
        $display("%s: symbol %0d: MER %0.2f dB with the move, %0.2f dB without, %0d wrong decisions", name, n,
                 mer_of(link, n), mer_of(reference, n), wrong_of(link, n));
        if (mer_of(link, n) < mer_of(reference, n) - 1.0 || wrong_of(link, n) != 0) begin
          $display("%s: FAIL at the commanded move", name);
          failures++;
        end
      end

      step_response(link, name, 17);
      if (link.line.loop_slips != 0 || link.line.adjust != 1 || link.rotations != 1
          || link.stats[link.stats.size() - 1].phase > 4096 || link.stats[link.stats.size() - 1].phase < -4096) begin
        $display("%s: FAIL, the loop slipped, the taps turned or the phase did not come back after the stream step", name);
        failures++;
      end
      if (link.line.ovf || link.line.unf) begin
        $display("%s: FAIL, buffer overflow or underflow", name);
        failures++;
      end
    end

    // contrast: a stream that drops a sample at each slip
    scenario("broken", 200.0, 64, 16, 1'b0, 1'b1, 1'b0, 1'b1, 0.0, 12, link);
    slip_means(link, 3, 10, with_slip, without, count_with, count_without);
    $display("broken: symbols 3 to 10: mean MER %0.2f dB over %0d with a sample slip, %0d wrong decisions",
             with_slip, count_with, wrong_total(link, 3, 10));

    // contrast: a commanded move without the tap rotation
    scenario("unrotated", 200.0, 64, 16, 1'b1, 1'b0, 1'b0, 1'b0, 0.0, 11, link);
    $display("unrotated: commanded move at symbol 8: MER %0.2f dB, %0d wrong decisions", mer_of(link, 8),
             wrong_of(link, 8));

    // the same step with KI = 4 and KI = 8
    scenario("ki4", 200.0, 64, 4, 1'b0, 1'b1, 1'b0, 1'b0, 1.0, 40, link);
    step_response(link, "ki4", 17);
    scenario("ki8", 200.0, 64, 8, 1'b0, 1'b1, 1'b0, 1'b0, 1.0, 40, link);
    step_response(link, "ki8", 17);

    // loop slips with KP = 128, taps left alone
    scenario("loopslip", 200.0, 128, 16, 1'b0, 1'b1, 1'b0, 1'b0, 1.0, 40, link);
    step_response(link, "loopslip", 17);
    begin
      int late;
      late = 0;
      foreach (link.stats[i]) if (link.stats[i].number >= 25 && link.stats[i].adjust != link.line.adjust) late++;
      $display("loopslip: %0d loop slips, A %0d at the end, %0d symbols after 25 with another A", link.line.loop_slips,
               link.line.adjust, late);
      if (link.line.loop_slips == 0 || late != 0 || wrong_of(link, 38) != 0) begin
        $display("loopslip: FAIL, no loop slip, a late slip or no recovery");
        failures++;
      end
    end

    // contrast: taps also rotated at loop slips
    scenario("rotated", 200.0, 128, 16, 1'b0, 1'b1, 1'b1, 1'b0, 1.0, 40, link);
    $display("rotated: %0d loop slips, A %0d, WEDGE %0d, %0d wrong decisions in symbol 38", link.line.loop_slips,
             link.line.adjust, link.line.wedge, wrong_of(link, 38));

    if (failures == 0) $display("VERDICT PASS");
    else $display("VERDICT FAIL (%0d)", failures);
    $finish;
  end
endmodule
