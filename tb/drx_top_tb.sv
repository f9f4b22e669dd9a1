// Top-level testbench
`timescale 1ns / 1ps

module drx_top_tb;

  import drx_model_pkg::*;
  import drx_top_tb_pkg::*;

  localparam int LINE_IDLE      = 0;
  localparam int LINE_SEARCHING = 1;
  localparam int LINE_ALIGNED   = 2;
  localparam int LINE_FAILED    = 3;

  localparam int KIND_FREQ = 0;
  localparam int KIND_LANE = 1;
  localparam int KIND_IDLE = 2;

  localparam int REG_TIMEOUT  = 8000;
  localparam int SLOT_CYCLES  = 3664;
  localparam int TONE_OFFSET  = 3132;
  localparam int TONE_CYCLES  = 532;
  localparam int DEC_LATENCY  = 14;
  localparam int PASS_CYCLES  = 522;
  localparam int ERROR_LIMIT  = 40;
  localparam int FIRST_STROBE = 900;
  localparam int TABLES_CYCLES = 512 * 17;
  localparam int TABLES_SLACK  = 16;

  // Run selection and bench state
  string  run_name = "workload";
  string  fault = "";
  real    core_period = 8.0;
  real    reg_period = 20.0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  longint dec_transfers = 0;
  longint vec_transfers = 0;
  int     epoch = 0;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic [3:0]   lane_clk = '0;
  logic [3:0]   lane_rst_n;
  logic [13:0]  lane_data [4];
  logic         sym_strobe = 1'b0;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n;
  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [143:0] pt_in = '0;
  logic [143:0] pt_out;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [47:0]  dec_data;
  logic         vec_valid;
  logic         vec_ready = 1'b0;
  logic [39:0]  vec_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [48:0]  scan_in = '0;
  logic [48:0]  scan_out;

  drx_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane0_data  (lane_data[0]),
    .lane1_clk   (lane_clk[1]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane1_data  (lane_data[1]),
    .lane2_clk   (lane_clk[2]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane2_data  (lane_data[2]),
    .lane3_clk   (lane_clk[3]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane3_data  (lane_data[3]),
    .sym_strobe  (sym_strobe),
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .pt_in       (pt_in),
    .pt_out      (pt_out),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .vec_valid   (vec_valid),
    .vec_ready   (vec_ready),
    .vec_data    (vec_data),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Scoreboard of one run
  class scoreboard;

    string  run_name;
    longint cycle = 0;
    int     errors = 0;
    longint req_cycle = 0;
    longint ack_cycle = 0;
    longint req_lane [4];
    longint ack_lane [4];

    // Register shadows

    int          teq_taps = 1;
    logic [3:0]  line_enable = 4'hF;
    logic [3:0]  lms_enable = 4'h0;
    int          deskew = 1900;
    logic [11:0] fft_scale = 12'hAA9;
    int          lms_shift = 24;

    drx_line_model shadow [4];
    drx_tone_model tone [4];
    drx_line_model line_model [4];
    int            line_state [4];
    longint        move_cycle [4][$];
    bit            move_later [4][$];
    longint        slip_log [4][$];

    // restart of each line's read side, as seen from the ports
    int     restart_kind [4];
    longint restart_cycle [4];
    longint restart_lane [4];
    int     restart_freq [4];
    int     restart_adjust [4];
    int     learned_index [3] = '{0, 0, 0};
    int     learned_tick [3] = '{0, 0, 0};
    symbol_expect expect_q [4][$];
    logic [39:0]  vec_expect [512][$];
    logic [39:0]  vec_pending [4][$];
    int           vec_discarded = 0;
    int           vec_older_first = 0;
    bit           drop_symbols [int];
    int           drops_seen = 0;
    int           tally_sent [4][int];
    int           tally_expected [4][int];
    int           tally_dropped [int];
    longint       symbol_last [int];
    longint       symbol_first [int];
    longint       line_first [4][int];
    int           symbol_cycles_max = -1;
    int           symbol_cycles_count = 0;
    logic [47:0] search_words [4][$];
    int          search_symbol [4];
    int          predicted [4] = '{0, 0, 0, 0};
    int           group_line = -1;
    int           group_symbol = -1;
    bit           group_broken = 1'b0;
    symbol_expect group_expect = null;
    longint strobe_cyc [$];
    longint strobe_tick [$];
    bit     strobe_replaced [$];
    lane_source source [4];

    function void fail(string message);
      errors++;
      if (errors <= ERROR_LIMIT) $display("ERROR [cycle %0d] %s", cycle, message);
      if (errors == ERROR_LIMIT) $display("ERROR further errors are counted but not printed");
    endfunction

    function void note(string message);
      $display("[%s %0d] %s", run_name, cycle, message);
    endfunction

    function void reset_shadows();
      line_enable = 4'hF;
      lms_enable = 4'h0;
      deskew = 1900;
      fft_scale = 12'hAA9;
      lms_shift = 24;
      for (int line = 0; line < 4; line++) begin
        shadow[line] = new();
        shadow[line].teq_taps = teq_taps;
        tone[line] = new();
        tone[line].line = line;
        line_model[line] = null;
        line_state[line] = LINE_IDLE;
        move_cycle[line].delete();
        move_later[line].delete();
        slip_log[line].delete();
        restart_adjust[line] = 0;
        restart_freq[line] = 0;
      end
    endfunction

    // Follow every register write in the models
    function void note_write(int addr, logic [31:0] data);
      int line, offset, slot;

      if (addr == REG_CTRL) begin
        line_enable = data[3:0];
        lms_enable = data[11:8];
      end else if (addr == REG_DESKEW) begin
        deskew = int'(data[15:0]);
      end else if (addr == REG_FFT_SCALE) begin
        fft_scale = data[11:0];
      end else if (addr == REG_LMS_SHIFT) begin
        lms_shift = int'(data[4:0]);
        for (int l = 0; l < 4; l++) tone[l].lms_shift = lms_shift;
      end else if (addr >= REG_FILL_TAPS && addr < REG_FILL_TAPS + 4) begin
        for (int j = 0; j < SLOTS; j++) tone[addr - REG_FILL_TAPS].taps[j] = data;
      end else if (addr >= REG_FILL_BITS && addr < REG_FILL_BITS + 4) begin
        for (int j = 0; j < SLOTS; j++) tone[addr - REG_FILL_BITS].bit_load[j] = data[15:0];
      end else if (addr >= REG_BAND && addr < REG_BAND + 16) begin
        line = (addr - REG_BAND) / 4;
        tone[line].set_band((addr - REG_BAND) % 4, int'(data[10:0]), int'(data[26:16]));
      end else if (addr >= REG_PILOT && addr < REG_PILOT + 4) begin
        tone[addr - REG_PILOT].pilot_tone = int'(data[10:0]);
        tone[addr - REG_PILOT].pilot_quadrant = int'(data[17:16]);
      end else if (addr >= 'h100 && addr < 'h300) begin
        line = (addr - 'h100) / 'h80;
        offset = (addr - 'h100) % 'h80;
        note_line_write(line, offset, data);
      end else if (addr >= WIN_TAPS_02 && addr < WIN_TAPS_02 + 'h800) begin
        line = ((addr - WIN_TAPS_02) >= 'h400 ? 1 : 0) + 2 * (((addr - WIN_TAPS_02) >> 9) & 1);
        slot = (addr - WIN_TAPS_02) & 511;
        tone[line].taps[slot] = data;
      end else if (addr >= WIN_BITS && addr < WIN_BITS + 'h400) begin
        line = (addr - WIN_BITS) >> 8;
        slot = 4 * (((addr - WIN_BITS) >> 1) & 127) + 2 * ((addr - WIN_BITS) & 1);
        tone[line].bit_load[slot] = data[15:0];
        tone[line].bit_load[slot + 1] = data[31:16];
      end
    endfunction

    function void note_line_write(int line, int offset, logic [31:0] data);
      drx_line_model targets [$];
      targets.push_back(shadow[line]);
      if (line_model[line] != null) targets.push_back(line_model[line]);
      foreach (targets[t]) begin
        case (offset)
          LINE_LCTRL: begin
            targets[t].loop_enable = data[0];
            targets[t].preset_enable = data[1];
          end
          LINE_WINDOW: begin
            targets[t].window_d = int'(data[8:0]);
            targets[t].window_c = int'(data[24:16]);
          end
          LINE_LOOP: begin
            targets[t].kp = int'(data[7:0]);
            targets[t].ki = int'(data[15:8]);
            targets[t].pilot_gain = int'(data[31:16]);
          end
          LINE_ACQ: targets[t].acq_log2 = int'(data[2:0]);
          default: begin
            if (offset >= LINE_TEQ && offset - LINE_TEQ < teq_taps)
              targets[t].teq_h[offset - LINE_TEQ] = data[15:0];
          end
        endcase
      end
      if (offset == LINE_MOVE) begin
        move_cycle[line].push_back(cycle);
        move_later[line].push_back(data[0]);
      end
      if (offset == LINE_FREQ) begin
        shadow[line].freq = int'(clamp(longint'($signed(data[15:0])), -4300, 4300));
        start_search(line, KIND_FREQ, (req_cycle + ack_cycle) / 2, shadow[line].freq);
        restart_lane[line] = (req_lane[line] + ack_lane[line]) / 2;
      end
    endfunction

    function void start_search(int line, int kind, longint at, int freq);
      if (line_model[line] != null) restart_adjust[line] = line_model[line].adjust;
      restart_kind[line] = kind;
      restart_cycle[line] = at;
      restart_freq[line] = freq;
      line_model[line] = null;
      line_state[line] = LINE_SEARCHING;
      search_words[line].delete();
      search_symbol[line] = -1;
    endfunction

    function void lane_down_begin(int line, string what);
      note($sformatf("lane %0d %s", line, what));
      if (line_model[line] != null) begin
        restart_adjust[line] = line_model[line].adjust;
        restart_freq[line] = line_model[line].freq;
      end
      if (line_state[line] != LINE_IDLE) begin
        line_model[line] = null;
        line_state[line] = LINE_SEARCHING;
        restart_cycle[line] = -1;
        search_words[line].delete();
        search_symbol[line] = -1;
      end
    endfunction

    // the read side restarts a few core cycles after the bench calls this
    function void lane_restart_seen(int line, longint index, int kind);
      if (line_state[line] != LINE_SEARCHING) return;
      restart_kind[line] = kind;
      restart_cycle[line] = cycle + 3;
      restart_lane[line] = index;
    endfunction

    function longint tick_at(longint at);
      int k;
      if (strobe_cyc.size() == 0 || at < strobe_cyc[0])
        return -(((strobe_cyc.size() == 0 ? at : strobe_cyc[0]) - at) * SYMBOL_TICKS + PERIOD_CYCLES - 1)
               / PERIOD_CYCLES;
      k = strobe_cyc.size() - 1;
      while (k > 0 && strobe_cyc[k] > at) k--;
      return strobe_tick[k] + (at - strobe_cyc[k]) * SYMBOL_TICKS / PERIOD_CYCLES;
    endfunction

    // MOVE writes between two accepted strobes take effect at the later one; the last write wins
    function void replay_moves(drx_line_model model, int line, int k);
      longint from, to;
      from = k == 0 ? -1 : strobe_cyc[k - 1];
      to = strobe_cyc[k];
      foreach (move_cycle[line][i])
        if (move_cycle[line][i] > from && move_cycle[line][i] <= to) model.write_move(move_later[line][i]);
    endfunction

    function void advance(drx_line_model model, int line, longint upto, bit log_slips);
      int  k;
      bit  strobe;
      longint need;
      k = 0;
      while (k < strobe_tick.size() && strobe_tick[k] < model.tick_count) k++;
      need = model.next_index + (upto - model.tick_count) * 101 / 100 + 64;
      while (longint'(model.lane.size()) < need) model.lane.push_back(source[line].sample(model.lane.size()));
      while (model.tick_count < upto) begin
        strobe = k < strobe_tick.size() && strobe_tick[k] == model.tick_count;
        if (strobe) begin
          replay_moves(model, line, k);
          k++;
        end
        model.tick(strobe);
        if (log_slips && model.last_adv != 1 && !model.down) slip_log[line].push_back(model.tick_count - 1);
      end
    endfunction

    function int slot_count(int line);
      int tones [512];
      return slot_tones(tone[line].band, tones);
    endfunction

    function void vec_add(symbol_expect e);
      foreach (e.vec[i]) vec_expect[128 * e.line + int'(e.vec[i][37:29]) / 4].push_back(e.vec[i]);
    endfunction

    function void vec_match(logic [39:0] word);
      int entry, found;
      entry = 128 * int'(word[39:38]) + int'(word[37:29]) / 4;
      found = -1;
      foreach (vec_expect[entry][p]) begin
        if (found < 0 && vec_expect[entry][p] === word) found = p;
      end
      if (found < 0) begin
        if (vec_expect[entry].size() > 0)
          fail($sformatf("vectoring word %s, expected %s", vec_text(word),
                         vec_text(vec_expect[entry][vec_expect[entry].size() - 1])));
        else
          fail($sformatf("vectoring word %s not expected", vec_text(word)));
        return;
      end
      vec_discarded += found;
      if (found < vec_expect[entry].size() - 1) vec_older_first++;
      for (int p = 0; p <= found; p++) void'(vec_expect[entry].pop_front());
    endfunction

    function void vec_in(logic [39:0] word);
      int line;
      line = int'(word[39:38]);
      case (line_state[line])
        LINE_IDLE: fail($sformatf("vectoring word from line %0d, which was not started: %s", line, vec_text(word)));
        LINE_SEARCHING: vec_pending[line].push_back(word);
        LINE_ALIGNED: begin
          predict_line(line, int'(strobe_cyc.size()) - 1);
          vec_match(word);
        end
        default: ;
      endcase
    endfunction

    // Slot work of line L for symbol k - 1, just before the slot starts
    function void predict_line(int line, int k);
      drx_line_model model;
      symbol_expect  e;
      int n;
      if (line_state[line] != LINE_ALIGNED || k < 1 || predicted[line] >= k) return;
      predicted[line] = k;
      model = line_model[line];
      n = k - 1;
      advance(model, line, strobe_tick[k] + 520, 1'b1);
      if (line_enable[line] && model.symbol_valid(n)) begin
        e = predict(model, tone[line], fft_scale, n, lms_enable[line]);
        expect_q[line].push_back(e);
        vec_add(e);
        if (tone[line].pilot_valid) model.write_pilot(tone[line].pilot_value);
      end
      if (model.move_reported && model.symbol == k) tone[line].rotate(model.move_report_dir);
    endfunction

    function bit words_match(symbol_expect e, logic [47:0] words [$], output int first_bad);
      first_bad = -1;
      foreach (words[i]) begin
        if (i >= e.dec.size() || words[i] !== e.dec[i]) begin
          first_bad = i;
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function drx_line_model make_candidate(int line, longint restart, longint first_index);
      drx_line_model model;
      int k;
      model = new();
      model.loop_enable = shadow[line].loop_enable;
      model.preset_enable = shadow[line].preset_enable;
      model.window_d = shadow[line].window_d;
      model.window_c = shadow[line].window_c;
      model.kp = shadow[line].kp;
      model.ki = shadow[line].ki;
      model.pilot_gain = shadow[line].pilot_gain;
      model.acq_log2 = shadow[line].acq_log2;
      model.teq_taps = teq_taps;
      model.teq_h = shadow[line].teq_h;
      model.freq = restart_freq[line];
      model.freq_set = 1'b1;
      model.adjust = restart_adjust[line];
      model.d_now = shadow[line].window_d;
      model.tick_count = restart;
      k = -1;
      while (k + 1 < strobe_tick.size() && strobe_tick[k + 1] < restart) k++;
      model.symbol = k;
      model.restart(first_index);
      return model;
    endfunction

    function void do_search(int line);
      int            n, kind, tried, first_bad, best_bad, slots;
      longint        restart, first_index, window_start;
      drx_line_model model;
      drx_tone_model trial;
      symbol_expect  e, best;
      int            tick_span, index_span;
      bit            found;
      int            slips_before;

      n = search_symbol[line];
      slips_before = slip_log[line].size();
      if (n < 0 || search_words[line].size() == 0) return;
      if (restart_cycle[line] < 0) begin
        fail($sformatf("line %0d sent tones before its lane left reset", line));
        line_state[line] = LINE_FAILED;
        return;
      end
      kind = restart_kind[line];
      restart = tick_at(restart_cycle[line]) + 1 + learned_tick[kind];
      first_index = restart_lane[line] - 11 + learned_index[kind];

      // refuse a symbol whose window began while the line was restarting
      window_start = strobe_tick[n] + shadow[line].window_d + restart_adjust[line];
      if (window_start < restart + SYMBOL_TICKS - 8) begin
        fail($sformatf("line %0d sent symbol %0d, whose window began %0d ticks after its restart",
                       line, n, window_start - restart));
        line_state[line] = LINE_FAILED;
        return;
      end

      // try candidates outward from the estimate; the restart tick matters only with F or a loop
      tick_span = (restart_freq[line] != 0 || shadow[line].loop_enable) ? 2 : 0;
      index_span = 6;
      found = 1'b0;
      tried = 0;
      best = null;
      best_bad = -1;
      for (int distance = 0; distance <= index_span + tick_span && !found; distance++) begin
        for (int dt = -tick_span; dt <= tick_span && !found; dt++) begin
          for (int di = -index_span; di <= index_span && !found; di++) begin
            if ((di < 0 ? -di : di) + (dt < 0 ? -dt : dt) != distance) continue;
            tried++;
            model = make_candidate(line, restart + dt, first_index + di);
            while (slip_log[line].size() > slips_before) void'(slip_log[line].pop_back());
            advance(model, line, strobe_tick[n + 1] + 520, 1'b1);
            if (!model.symbols.exists(n) || !model.symbols[n].complete) continue;
            trial = copy_tone(tone[line]);
            e = predict(model, trial, fft_scale, n, lms_enable[line]);
            if (words_match(e, search_words[line], first_bad)) begin
              found = 1'b1;
              learned_tick[kind] += dt;
              learned_index[kind] += di;
              note($sformatf("line %0d aligned on symbol %0d after %0d candidates (index %0d, tick %0d)",
                             line, n, tried, first_index + di - restart_lane[line], dt));
              model.symbols[n].valid = 1'b1;
              line_model[line] = model;
              tone[line] = trial;
              line_state[line] = LINE_ALIGNED;
              predicted[line] = n + 1;
              e.received = search_words[line].size();
              e.last_cycle = cycle;
              expect_q[line].push_back(e);
              vec_add(e);
              if (trial.pilot_valid) model.write_pilot(trial.pilot_value);
              if (model.move_reported && model.symbol == n + 1) tone[line].rotate(model.move_report_dir);
              search_words[line].delete();
              search_symbol[line] = -1;
              while (vec_pending[line].size() > 0) vec_match(vec_pending[line].pop_front());
            end else if (first_bad > best_bad) begin
              best_bad = first_bad;
              best = e;
            end
          end
        end
      end
      if (!found) begin
        while (slip_log[line].size() > slips_before) void'(slip_log[line].pop_back());
        if (best != null && best_bad < search_words[line].size())
          fail($sformatf("line %0d symbol %0d matches no alignment; best candidate fails at word %0d: got %s, expected %s",
                         line, n, best_bad, dec_text(search_words[line][best_bad]),
                         best_bad < best.dec.size() ? dec_text(best.dec[best_bad]) : "nothing"));
        else
          fail($sformatf("line %0d symbol %0d matches no alignment", line, n));
        line_state[line] = LINE_FAILED;
        vec_pending[line].delete();
      end
    endfunction

    function void end_group();
      if (group_line >= 0 && line_state[group_line] == LINE_SEARCHING && search_symbol[group_line] >= 0)
        do_search(group_line);
      group_line = -1;
      group_expect = null;
    endfunction

    function void dec_in(logic [47:0] word);
      int line, n, index;
      bit first;
      line = int'(word[47:46]);
      first = word[45];
      n = int'(strobe_cyc.size()) - 2;

      if (first) begin
        end_group();
        group_line = line;
        group_symbol = n;
        group_broken = 1'b0;
        if (n >= 0 && !symbol_first.exists(n)) symbol_first[n] = cycle;
        if (n >= 0) line_first[line][n] = cycle;
        case (line_state[line])
          LINE_IDLE: begin
            fail($sformatf("tones from line %0d, which was not started", line));
            group_broken = 1'b1;
          end
          LINE_SEARCHING: begin
            search_words[line].delete();
            search_symbol[line] = n;
          end
          LINE_ALIGNED: begin
            predict_line(line, n + 1);
            while (expect_q[line].size() > 0 && expect_q[line][0].symbol < n) close_expect(line);
            if (expect_q[line].size() > 0 && expect_q[line][0].symbol == n) begin
              group_expect = expect_q[line][0];
            end else begin
              fail($sformatf("tones of line %0d symbol %0d, which should not be sent", line, n));
              group_broken = 1'b1;
            end
          end
          default: group_broken = 1'b1;
        endcase
      end else if (line != group_line) begin
        fail($sformatf("decoder word without a first slot: %s", dec_text(word)));
        return;
      end
      if (n >= 0) symbol_last[n] = cycle;
      if (group_broken) return;

      if (line_state[line] == LINE_SEARCHING) begin
        search_words[line].push_back(word);
        if (search_words[line].size() == slot_count(line)) do_search(line);
        return;
      end
      if (group_expect == null) return;

      // compare in order, skipping dropped tones where the run allows it
      index = group_expect.received + group_expect.dropped;
      if (index >= group_expect.dec.size()) begin
        fail($sformatf("extra decoder word for line %0d symbol %0d: %s", line, n, dec_text(word)));
        group_broken = 1'b1;
        return;
      end
      if (word === group_expect.dec[index]) begin
        group_expect.received++;
      end else begin
        int skip;
        skip = -1;
        if (drop_symbols.exists(n))
          for (int j = index + 1; j < group_expect.dec.size() && skip < 0; j++)
            if (word === group_expect.dec[j]) skip = j;
        if (skip >= 0) begin
          group_expect.dropped += skip - index;
          group_expect.received++;
        end else begin
          fail($sformatf("line %0d symbol %0d slot %0d: got %s, expected %s", line, n, index,
                         dec_text(word), dec_text(group_expect.dec[index])));
          group_broken = 1'b1;
        end
      end
      group_expect.last_cycle = cycle;
    endfunction

    function void close_expect(int line);
      symbol_expect e;
      int missing;
      e = expect_q[line].pop_front();
      missing = e.dec.size() - e.received - e.dropped;
      if (missing > 0 && drop_symbols.exists(e.symbol)) begin
        e.dropped += missing;
        missing = 0;
      end
      if (missing > 0)
        fail($sformatf("line %0d symbol %0d: %0d of %0d tones not sent", line, e.symbol, missing,
                       e.dec.size()));
      drops_seen += e.dropped;
      tally_sent[line][e.symbol] = e.received;
      tally_expected[line][e.symbol] = e.dec.size();
      if (!tally_dropped.exists(e.symbol)) tally_dropped[e.symbol] = 0;
      tally_dropped[e.symbol] += e.dropped;
    endfunction

    // Close the outputs of symbol n at strobe n + 2
    function void close_symbol(int n);
      int lines_seen;
      longint window_start, restart;
      if (n < 0) return;
      if (group_symbol <= n) end_group();
      lines_seen = 0;
      for (int line = 0; line < 4; line++) begin
        while (expect_q[line].size() > 0 && expect_q[line][0].symbol <= n) begin
          if (expect_q[line][0].received > 0) lines_seen++;
          close_expect(line);
        end
        if (line_state[line] == LINE_SEARCHING && restart_cycle[line] >= 0 && line_enable[line]) begin
          restart = tick_at(restart_cycle[line]) + 1 + learned_tick[restart_kind[line]];
          window_start = strobe_tick[n] + shadow[line].window_d + restart_adjust[line];
          if (window_start > restart + SYMBOL_TICKS + 8) begin
            fail($sformatf("line %0d sent no tones for symbol %0d, %0d ticks after its restart", line, n,
                           window_start - restart));
            line_state[line] = LINE_FAILED;
          end
        end
      end
      if (lines_seen == 4 && symbol_last.exists(n)) begin
        int cycles;
        cycles = int'(symbol_last[n] - strobe_cyc[n + 1]);
        symbol_cycles_count++;
        if (cycles > symbol_cycles_max) symbol_cycles_max = cycles;
        note($sformatf("symbol %0d: four lines checked, last tone %0d cycles after strobe %0d", n, cycles, n + 1));
      end
    endfunction

  endclass

  scoreboard sb = new();

  // Failure reporting

  task automatic finish_bench();
    sb.note($sformatf("%0d decoder and %0d vectoring words taken, %0d errors", dec_transfers, vec_transfers, sb.errors));
    if (sb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog();
    #(real'(watchdog_cycles) * core_period);
    sb.fail($sformatf("watchdog expired after %0d core cycles", watchdog_cycles));
    finish_bench();
  endtask

  // Clocks

  real lane_ppm [4] = '{0.0, 0.0, 0.0, 0.0};
  real lane_start [4] = '{0.0, 0.0, 0.0, 0.0};
  real reg_start = 0.0;

  task automatic core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic reg_clock();
    #(reg_start);
    forever begin
      #(reg_period / 2.0);
      reg_clk = ~reg_clk;
    end
  endtask

  function automatic real lane_period_ps(int line);
    return core_period * 1000.0 * PERIOD_CYCLES / SYMBOL_TICKS / (1.0 + lane_ppm[line] * 1.0e-6);
  endfunction

  // Lane sources and drivers

  longint     lane_index [4] = '{0, 0, 0, 0};
  int         lane_reset_request [4] = '{0, 0, 0, 0};
  bit         lane_in_reset [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int         lane_stop_request [4] = '{0, 0, 0, 0};
  longint     lane_release_cycle [4] = '{0, 0, 0, 0};

  // The data changes between 4 and 26 ns after the rising edge and is unknown before that.
  task automatic lane_clock(int line);
    real    period;
    real    ideal;
    longint now;
    longint index;
    longint target;
    int     reset_left;
    int     release_edges;
    int     resume_edges;
    int     settle;

    period = lane_period_ps(line);
    ideal = lane_start[line] * period;
    now = 0;
    index = 0;
    reset_left = 0;
    release_edges = -1;
    resume_edges = -1;
    lane_data[line] = sb.source[line].sample(0);
    forever begin

      // stop the clock for whole lane periods
      if (lane_stop_request[line] > 0) begin
        sb.lane_down_begin(line, "clock stopped");
        ideal += period * lane_stop_request[line];
        lane_stop_request[line] = 0;
        resume_edges = 0;
      end
      target = longint'(ideal);
      if (target > now) #(real'(target - now) / 1000.0);
      now = target;
      lane_clk[line] = 1'b1;

      // apply reset requests just after the edge
      #1.0;
      now += 1000;
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          lane_rst_n[line] = 1'b1;
          lane_in_reset[line] = 1'b0;
          lane_release_cycle[line] = cycle;
          release_edges = 0;
        end
      end else if (lane_reset_request[line] > 0) begin
        lane_rst_n[line] = 1'b0;
        lane_in_reset[line] = 1'b1;
        reset_left = lane_reset_request[line];
        lane_reset_request[line] = 0;
        sb.lane_down_begin(line, "reset asserted");
      end else if (resume_edges >= 0) begin
        resume_edges++;
        if (resume_edges == 3) begin
          resume_edges = -1;
          sb.lane_restart_seen(line, index, KIND_IDLE);
        end
      end else if (release_edges >= 0) begin
        release_edges++;
        if (release_edges == 4) begin
          release_edges = -1;
          sb.lane_restart_seen(line, index, KIND_LANE);
        end
      end

      // drive the next sample
      #3.0;
      now += 3000;
      lane_data[line] = 'x;
      settle = $urandom_range(21000, 1000);
      #(real'(settle) / 1000.0);
      now += settle;
      index++;
      lane_data[line] = sb.source[line].sample(index);
      lane_index[line] = index;

      target = longint'(ideal + period / 2.0);
      #(real'(target - now) / 1000.0);
      now = target;
      lane_clk[line] = 1'b0;
      ideal += period;
    end
  endtask

  task automatic lane_reset(int line, int cycles);
    lane_reset_request[line] = cycles;
    while (lane_reset_request[line] != 0 || lane_in_reset[line]) @(negedge core_clk);
  endtask

  // Strobes and the reference strobe unit

  longint strobe_plan [$];
  int     strobe_events [$];
  bit     strobe_auto = 1'b0;
  bit     strobe_random = 1'b0;
  bit     strobe_reference = 1'b0;
  int     strobe_faults = 0;
  bit     status_fault = 1'b0;
  bit     status_missing = 1'b0;

  function automatic void accept_strobe(longint at, bit replaced);
    int k;
    k = sb.strobe_cyc.size();
    sb.strobe_tick.push_back(k == 0 ? 0 : sb.strobe_tick[k - 1] + period_ticks(at - sb.strobe_cyc[k - 1]));
    sb.strobe_cyc.push_back(at);
    sb.strobe_replaced.push_back(replaced);
    if (strobe_auto && strobe_plan.size() == 0) strobe_plan.push_back(at + PERIOD_CYCLES);
    strobe_events.push_back(k);
  endfunction

  function automatic void reference_strobe(bit pulse);
    longint last, since;
    if (!strobe_reference) return;
    if (sb.strobe_cyc.size() == 0) begin
      if (pulse) accept_strobe(cycle, 1'b0);
      return;
    end
    last = sb.strobe_cyc[sb.strobe_cyc.size() - 1];
    since = cycle - last;
    if (pulse) begin
      if (since >= PERIOD_CYCLES - STROBE_WINDOW && since <= PERIOD_CYCLES + STROBE_WINDOW) begin
        accept_strobe(cycle, 1'b0);
      end else begin
        strobe_faults++;
        status_fault = 1'b1;
      end
    end else if (since == PERIOD_CYCLES + STROBE_WINDOW) begin
      strobe_faults++;
      status_missing = 1'b1;
      accept_strobe(cycle, 1'b1);
    end
  endfunction

  // Core-domain drivers

  bit     ready_random = 1'b0;
  longint dec_low_from = -1;
  longint dec_low_to = -1;
  longint vec_low_from = -1;
  longint vec_low_to = -1;
  bit     inputs_random = 1'b0;

  task automatic core_driver();
    bit pulse;
    forever begin
      @(posedge core_clk);
      cycle++;
      sb.cycle = cycle;
      #(core_period / 4.0);

      // strobe from the plan
      pulse = 1'b0;
      while (strobe_plan.size() > 0 && strobe_plan[0] < cycle) void'(strobe_plan.pop_front());
      if (strobe_plan.size() > 0 && strobe_plan[0] == cycle) begin
        pulse = 1'b1;
        void'(strobe_plan.pop_front());
      end
      if (strobe_random) pulse = ($urandom_range(999, 0) == 0);
      sym_strobe = pulse;
      reference_strobe(pulse);
      while (strobe_events.size() > 0) begin
        automatic int k = strobe_events.pop_front();
        automatic int strobe_epoch = epoch;
        fork
          on_strobe(k, strobe_epoch);
        join_none
      end

      // ready levels
      dec_ready = !(cycle >= dec_low_from && cycle < dec_low_to);
      vec_ready = !(cycle >= vec_low_from && cycle < vec_low_to);
      if (ready_random) begin
        if ($urandom_range(7, 0) == 0) dec_ready = 1'b0;
        if ($urandom_range(5, 0) == 0) vec_ready = 1'b0;
      end

      pt_in = {$urandom, $urandom, $urandom, $urandom, $urandom};
    end
  endtask

  // Random register-port levels ahead of the first reset
  task automatic reg_noise();
    while (inputs_random) begin
      @(posedge reg_clk);
      #(reg_period / 4.0);
      if (!inputs_random) break;
      reg_req = $urandom_range(1, 0);
      reg_we = $urandom_range(1, 0);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  // Output monitors

  logic [143:0] pt_history [2];
  int           pt_seen = 0;
  bit           outputs_checked = 1'b0;
  bit           dec_hold = 1'b0;
  logic [47:0]  dec_held;
  bit           vec_hold = 1'b0;
  logic [39:0]  vec_held;
  bit           core_quiet = 1'b0;

  always @(negedge core_clk) begin

    // check the pass-through, two core cycles
    if (pt_seen >= 2 && pt_out !== pt_history[1])
      sb.fail($sformatf("pt_out %h differs from pt_in two cycles earlier, %h", pt_out, pt_history[1]));
    pt_history[1] = pt_history[0];
    pt_history[0] = pt_in;
    if (pt_seen < 2) pt_seen++;

    if (outputs_checked) begin

      // hold outputs low in core reset
      if (core_quiet && (dec_valid !== 1'b0 || vec_valid !== 1'b0))
        sb.fail($sformatf("dec_valid %b vec_valid %b in core reset", dec_valid, vec_valid));
      if (dec_valid !== 1'b0 && dec_valid !== 1'b1) sb.fail("dec_valid is unknown");
      if (vec_valid !== 1'b0 && vec_valid !== 1'b1) sb.fail("vec_valid is unknown");

      // keep valid and data until the transfer
      if (dec_hold && !(dec_valid === 1'b1 && dec_data === dec_held))
        sb.fail($sformatf("decoder word %h withdrawn before its transfer", dec_held));
      if (vec_hold && !(vec_valid === 1'b1 && vec_data === vec_held))
        sb.fail($sformatf("vectoring word %h withdrawn before its transfer", vec_held));
      dec_hold = dec_valid === 1'b1 && !dec_ready;
      dec_held = dec_data;
      vec_hold = vec_valid === 1'b1 && !vec_ready;
      vec_held = vec_data;

      if (dec_valid === 1'b1 && dec_ready) begin
        dec_transfers++;
        sb.dec_in(dec_data);
      end
      if (vec_valid === 1'b1 && vec_ready) begin
        vec_transfers++;
        sb.vec_in(vec_data);
      end
    end
  end

  // Register port driver

  bit          reg_lock = 1'b0;
  bit          reg_abort = 1'b0;

  task automatic reg_access(input bit write, input int addr, input logic [31:0] data,
                            output logic [31:0] rdata, output bit ok);
    int waited;
    ok = 1'b0;
    rdata = '0;
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1'b1;
    reg_abort = 1'b0;

    // wait for a low acknowledge
    waited = 0;
    while (reg_ack !== 1'b0 || reg_rst_n !== 1'b1) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        sb.fail($sformatf("reg_ack stays high before the access to %h", addr));
        reg_lock = 1'b0;
        return;
      end
    end

    // raise the request
    @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_we = write;
    reg_addr = 16'(addr);
    reg_wdata = data;
    reg_req = 1'b1;
    sb.req_cycle = cycle;
    sb.req_lane = lane_index;

    // wait for the acknowledge
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_abort) break;
      if (reg_ack === 1'b1) break;
      waited++;
      if (waited > REG_TIMEOUT) begin
        sb.fail($sformatf("no reg_ack for the %s of %h", write ? "write" : "read", addr));
        reg_req = 1'b0;
        reg_lock = 1'b0;
        return;
      end
    end
    if (reg_abort) begin
      reg_lock = 1'b0;
      return;
    end
    rdata = reg_rdata;
    sb.ack_cycle = cycle;
    sb.ack_lane = lane_index;

    // lower the request and wait for the acknowledge to fall
    @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && !reg_abort) begin
      @(negedge reg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        sb.fail($sformatf("reg_ack stays high after the access to %h", addr));
        break;
      end
    end
    ok = !reg_abort;
    reg_lock = 1'b0;
  endtask

  // One server process performs every access, so the handshake exists once in the compiled bench.
  typedef struct {
    bit          write;
    int          addr;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_queue [$];
  int           reg_tickets = 0;
  int           reg_served = 0;
  logic [31:0]  reg_results [int];
  event         reg_posted;
  event         reg_finished;

  task automatic reg_server();
    reg_request_t request;
    logic [31:0]  rdata;
    bit           ok;
    forever begin
      while (reg_queue.size() == 0) @(reg_posted);
      request = reg_queue[0];
      reg_access(request.write, request.addr, request.data, rdata, ok);
      if (ok && request.write) sb.note_write(request.addr, request.data);
      reg_results[reg_served] = rdata;
      void'(reg_queue.pop_front());
      reg_served++;
      ->reg_finished;
    end
  endtask

  task automatic reg_do(input bit write, input int addr, input logic [31:0] data,
                        output logic [31:0] rdata);
    int ticket;
    reg_request_t request;
    ticket = reg_tickets++;
    request.write = write;
    request.addr = addr;
    request.data = data;
    reg_queue.push_back(request);
    ->reg_posted;
    while (reg_served <= ticket) @(reg_finished);
    rdata = reg_results[ticket];
    reg_results.delete(ticket);
  endtask

  task automatic reg_write(int addr, logic [31:0] data);
    logic [31:0] unused;
    reg_do(1'b1, addr, data, unused);
  endtask

  task automatic reg_read(int addr, output logic [31:0] data);
    reg_do(1'b0, addr, '0, data);
  endtask

  task automatic reg_check(int addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      sb.fail($sformatf("%s (address %h) reads %h, expected %h under mask %h", what, addr, data,
                     expected, mask));
  endtask

  // Work of each accepted strobe: close symbol k - 2, then predict each line just before its slot
  task automatic on_strobe(int k, int strobe_epoch);
    longint due;
    sb.close_symbol(k - 2);
    for (int line = 0; line < 4; line++) begin
      due = sb.strobe_cyc[k] + sb.deskew + SLOT_CYCLES * line - 64;
      while (cycle < due && strobe_epoch == epoch) @(negedge core_clk);
      if (strobe_epoch != epoch) return;
      sb.predict_line(line, k);
    end
  endtask

  // Wait helpers

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic wait_strobe(int k);
    while (sb.strobe_cyc.size() <= k) @(negedge core_clk);
  endtask

  // Resets

  longint core_release = 0;

  // forget everything the core held
  function automatic void core_reset_begin();
    epoch++;
    strobe_plan.delete();
    sb.strobe_cyc.delete();
    sb.strobe_tick.delete();
    sb.strobe_replaced.delete();
    strobe_faults = 0;
    status_fault = 1'b0;
    status_missing = 1'b0;
    sb.group_line = -1;
    sb.group_symbol = -1;
    sb.group_expect = null;
    for (int line = 0; line < 4; line++) begin
      sb.expect_q[line].delete();
      sb.vec_pending[line].delete();
      sb.search_words[line].delete();
      sb.search_symbol[line] = -1;
      sb.predicted[line] = 0;
    end
    foreach (sb.vec_expect[i]) sb.vec_expect[i].delete();
    sb.vec_discarded = 0;
    sb.vec_older_first = 0;
    sb.drops_seen = 0;
    sb.symbol_last.delete();
    sb.symbol_first.delete();
    dec_hold = 1'b0;
    vec_hold = 1'b0;
    sb.reset_shadows();
  endfunction

  task automatic core_reset(int cycles);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    core_reset_begin();
    repeat (2) @(posedge core_clk);
    #(core_period * 0.2);
    core_quiet = 1'b1;
    repeat (cycles - 2) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    core_quiet = 1'b0;
    core_release = cycle;
  endtask

  task automatic reg_reset(int cycles);
    @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    reg_req = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 1'b1;
  endtask

  // Run setup

  int cfg_d [4] = '{0, 85, 171, 256};
  int cfg_c [4] = '{320, 300, 280, 320};
  bit cfg_loop [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit cfg_lms [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int cfg_kp [4] = '{64, 64, 64, 64};
  int cfg_enable = 4'hF;
  int cfg_lms_shift = 20;
  int cfg_deskew = 1900;
  int cfg_scale = 'hAA9;
  int cfg_gain = 4000;

  function automatic int lane_freq(int line);
    return int'(lane_ppm[line] * 16.777216);
  endfunction

  function automatic int pilot_of(int line);
    return 300 + 8 * line;
  endfunction

  // Place each line's symbols so that the kept samples after the first strobe fall on the body
  function automatic void make_sources();
    real strobe_ps, period;
    longint index;
    for (int line = 0; line < 4; line++) begin
      sb.source[line] = new(line, 44 + 2 * line, 790, 12, pilot_of(line), line, 60);
      period = lane_period_ps(line);
      strobe_ps = (real'(FIRST_STROBE) + 0.5) * core_period * 1000.0;
      index = longint'((strobe_ps - lane_start[line] * period) / period);
      sb.source[line].phase = index + cfg_d[line] + cfg_c[line] - 320 - 11;
    end
  endfunction

  // Find TEQ_TAPS from which tap registers hold a value
  task automatic find_teq_taps();
    int low, high, middle;
    logic [31:0] data;
    low = 1;
    high = 64;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      reg_write(line_reg(0, LINE_TEQ + middle), 32'h0000_0123);
      reg_read(line_reg(0, LINE_TEQ + middle), data);
      if (data[15:0] == 16'h0123) begin
        low = middle;
        reg_write(line_reg(0, LINE_TEQ + middle), 32'h0);
      end else begin
        high = middle;
      end
    end
    sb.teq_taps = high;
    for (int line = 0; line < 4; line++) sb.shadow[line].teq_taps = sb.teq_taps;
    sb.note($sformatf("TEQ_TAPS is %0d", sb.teq_taps));
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    lane_rst_n = '0;
    outputs_checked = 1'b1;
    for (int line = 0; line < 4; line++) lane_reset_request[line] = 4;
    repeat (6) @(posedge reg_clk);
    #(reg_period / 4.0);
    reg_rst_n = 1'b1;
    wait_cycle(120);
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    core_release = cycle;
  endtask

  task automatic start_lines();
    for (int line = 0; line < 4; line++) reg_write(line_reg(line, LINE_FREQ), 32'(lane_freq(line)));
  endtask

  task automatic configure_lines();
    for (int line = 0; line < 4; line++) begin
      reg_write(line_reg(line, LINE_TEQ + 0), 32'(15500));
      reg_write(line_reg(line, LINE_TEQ + 1), 32'(16'(900)));
      reg_write(line_reg(line, LINE_TEQ + 2), 32'(16'(-300)));
      reg_write(line_reg(line, LINE_TEQ + sb.teq_taps - 1), 32'(40 + line));
      reg_write(line_reg(line, LINE_WINDOW), {7'd0, 9'(cfg_c[line]), 7'd0, 9'(cfg_d[line])});
      reg_write(line_reg(line, LINE_LOOP), {16'((1 << 20) / pilot_of(line)), 8'd16, 8'(cfg_kp[line])});
      reg_write(line_reg(line, LINE_LCTRL), {30'd0, 1'b1, cfg_loop[line]});
      reg_write(REG_BAND + 4 * line + 0, {5'd0, 11'(199 + 8 * line), 5'd0, 11'(40 + 8 * line)});
      reg_write(REG_BAND + 4 * line + 1, {5'd0, 11'd419, 5'd0, 11'd260});
      reg_write(REG_BAND + 4 * line + 2, {5'd0, 11'd659, 5'd0, 11'd500});
      reg_write(REG_BAND + 4 * line + 3, {5'd0, 11'd1000, 5'd0, 11'd760});
      reg_write(REG_PILOT + line, {14'd0, 2'(line), 5'd0, 11'(pilot_of(line))});
      reg_write(REG_FILL_TAPS + line, {16'(128 * line), 16'(16000 - 256 * line)});
      reg_write(REG_FILL_BITS + line, {16'd0, 12'(cfg_gain), 4'd4});
      reg_write(tap_addr(line, 7), {16'(-500), 16'(7000)});
      reg_write(tap_addr(line, 511), {16'(300), 16'(-8000)});
      reg_write(bits_addr(line, 4), {12'(cfg_gain), 4'd2, 12'(cfg_gain / 2), 4'd0});
      reg_write(bits_addr(line, 10), {12'(2000), 4'd15, 12'(cfg_gain), 4'd1});
    end
    reg_write(REG_LMS_SHIFT, 32'(cfg_lms_shift));
    reg_write(REG_DESKEW, 32'(cfg_deskew));
    reg_write(REG_FFT_SCALE, 32'(cfg_scale));
    reg_write(REG_CTRL, {20'd0, 4'(cfg_lms[3] << 3 | cfg_lms[2] << 2 | cfg_lms[1] << 1 | cfg_lms[0]),
                         4'd0, 4'(cfg_enable)});
  endtask

  // Bring the lines up: restart them, start the strobes, then configure during symbol 0
  task automatic bring_up(longint first_strobe);
    find_teq_taps();
    start_lines();
    if (cycle >= first_strobe - 20) sb.fail("bring-up was too slow for the first strobe");
    strobe_reference = 1'b1;
    strobe_auto = 1'b1;
    strobe_plan.push_back(first_strobe);
    configure_lines();
    sb.note("lines configured");
  endtask

  // Read every counter and status word that the models predict
  task automatic check_line_status(int line, bit expect_tracking);
    logic [31:0] data;
    drx_line_model model;
    model = sb.line_model[line];
    if (model == null) begin
      sb.fail($sformatf("line %0d never aligned", line));
      return;
    end
    reg_read(line_reg(line, LINE_LSTATUS), data);
    if (data[1:0] != 2'b00) sb.fail($sformatf("line %0d LSTATUS %h shows OVF or UNF", line, data));
    if (expect_tracking && data[9:8] != 2'd3) sb.fail($sformatf("line %0d LSTATUS %h is not tracking", line, data));
    if (data[6] != model.wedge) sb.fail($sformatf("line %0d LSTATUS %h, WEDGE expected %0d", line, data, model.wedge));
    reg_check(line_reg(line, LINE_ADJUST), 32'(8'(model.adjust)), 32'h0000_00FF, $sformatf("line %0d ADJUST", line));
    reg_check(line_reg(line, LINE_PHASE), 32'(16'(model.phase_reg)), 32'h0000_FFFF, $sformatf("line %0d PHASE", line));
    reg_check(line_reg(line, LINE_FREQ), 32'(16'(model.freq)), 32'h0000_FFFF, $sformatf("line %0d FREQ", line));
    check_slips(line);
  endtask

  // Sample slips near the read are ambiguous, so either count passes there
  task automatic check_slips(int line);
    logic [31:0] data;
    longint read_tick;
    int slips_early, around;
    drx_line_model model;
    model = sb.line_model[line];
    reg_read(line_reg(line, LINE_SLIPS), data);
    read_tick = sb.tick_at((sb.req_cycle + sb.ack_cycle) / 2);

    // bring the model up to the read; it must not pass the next strobe
    if (read_tick + 4 >= sb.strobe_tick[sb.strobe_tick.size() - 1] + SYMBOL_TICKS - 20)
      sb.fail($sformatf("line %0d SLIPS read too close to the next strobe", line));
    else
      sb.advance(model, line, read_tick + 4, 1'b1);
    slips_early = 0;
    around = 0;
    foreach (sb.slip_log[line][i]) begin
      if (sb.slip_log[line][i] < read_tick - 3) slips_early++;
      else if (sb.slip_log[line][i] <= read_tick + 3) around++;
    end
    if (int'(data[15:0]) < slips_early || int'(data[15:0]) > slips_early + around)
      sb.fail($sformatf("line %0d SLIPS.sample reads %0d, expected %0d to %0d (model slips at ticks %p, read at tick %0d)",
                        line, data[15:0], slips_early, slips_early + around, sb.slip_log[line], read_tick));
    if (int'(data[23:16]) != model.loop_slips)
      sb.fail($sformatf("line %0d SLIPS.window reads %0d, expected %0d", line, data[23:16], model.loop_slips));
    if (int'(data[31:24]) != model.moves)
      sb.fail($sformatf("line %0d SLIPS.moves reads %0d, expected %0d", line, data[31:24], model.moves));
    sb.note($sformatf("line %0d SLIPS %h", line, data));
  endtask

  task automatic check_counters(int drops, int overwrites, logic [31:0] status);
    reg_check(REG_DEC_DROPS, 32'(drops), 32'h0000_FFFF, "DEC_DROPS");
    reg_check(REG_ERRQ_OVERWRITES, 32'(overwrites), 32'h0000_FFFF, "ERRQ_OVERWRITES");
    reg_check(REG_STROBE_FAULTS, 32'(strobe_faults), 32'h0000_FFFF, "STROBE_FAULTS");
    reg_check(REG_STATUS, status, 32'h0000_030F, "STATUS");
    reg_check(REG_SYMBOL, 32'(sb.strobe_cyc.size()), 32'h0000_FFFF, "SYMBOL");
  endtask

  function automatic logic [31:0] expected_status(bit drop, bit overwrite);
    return {22'd0, 1'b1, 5'd0, overwrite, drop, status_missing, status_fault};
  endfunction

  task automatic check_symbol_cycles();
    logic [31:0] data;
    int last;
    last = -1;
    foreach (sb.symbol_last[n]) if (n >= 0 && n + 1 < sb.strobe_cyc.size()) last = n;
    if (last < 0) begin
      sb.fail("no symbol was completed");
      return;
    end
    reg_read(REG_SYMBOL_CYCLES, data);
    if (int'(data[15:0]) < sb.symbol_last[last] - sb.strobe_cyc[last + 1] - 4 ||
        int'(data[15:0]) > sb.symbol_last[last] - sb.strobe_cyc[last + 1] + 4)
      sb.fail($sformatf("SYMBOL_CYCLES reads %0d, the ports show %0d", data[15:0],
                     sb.symbol_last[last] - sb.strobe_cyc[last + 1]));
  endtask

  // Let the error queue drain and check that every entry left
  task automatic check_vec_drained();
    int left;
    wait_cycle(cycle + 800);
    left = 0;
    foreach (sb.vec_expect[i]) left += sb.vec_expect[i].size();
    if (left > 0) sb.fail($sformatf("%0d error entries were never sent", left));
    for (int line = 0; line < 4; line++)
      if (sb.vec_pending[line].size() > 0)
        sb.fail($sformatf("%0d vectoring words of line %0d never matched", sb.vec_pending[line].size(), line));
  endtask

  task automatic check_aligned(bit [3:0] lines);
    sb.close_symbol(int'(sb.strobe_cyc.size()) - 2);
    for (int line = 0; line < 4; line++)
      if (lines[line] && sb.line_state[line] != LINE_ALIGNED)
        sb.fail($sformatf("line %0d is not aligned at the end of the run", line));
  endtask

  task automatic clear_line_status();
    for (int line = 0; line < 4; line++) reg_write(line_reg(line, LINE_LSTATUS), 32'h7F);
  endtask

  // Runs

  function automatic void plan_strobe(longint at);
    int i;
    i = 0;
    while (i < strobe_plan.size() && strobe_plan[i] < at) i++;
    strobe_plan.insert(i, at);
  endfunction

  function automatic void setup_run();
    case (run_name)
      "workload": begin
        lane_ppm = '{60.0, -35.0, 95.0, -80.0};
        cfg_loop = '{1'b0, 1'b1, 1'b0, 1'b1};
        cfg_lms = '{1'b1, 1'b0, 1'b1, 1'b0};
        watchdog_cycles = 160000;
      end
      "registers": begin
        lane_ppm = '{190.0, -170.0, 120.0, -90.0};
        watchdog_cycles = 640000;
      end
      "dec_stall": begin
        lane_ppm = '{-20.0, 45.0, 10.0, -90.0};
        cfg_d = '{0, 0, 0, 0};
        cfg_c = '{0, 0, 0, 0};
        cfg_lms = '{1'b1, 1'b1, 1'b0, 1'b0};
        watchdog_cycles = 250000;
      end
      "vec_stall": begin
        lane_ppm = '{30.0, -60.0, 75.0, 5.0};
        cfg_lms = '{1'b1, 1'b0, 1'b1, 1'b0};
        watchdog_cycles = 190000;
      end
      "strobe": begin
        lane_ppm = '{-50.0, 20.0, -10.0, 70.0};
        cfg_loop = '{1'b1, 1'b0, 1'b0, 1'b0};
        cfg_lms = '{1'b0, 1'b0, 1'b1, 1'b1};
        cfg_lms_shift = 12;
        watchdog_cycles = 195000;
      end
      "reset_core": begin
        lane_ppm = '{40.0, -40.0, 80.0, -80.0};
        cfg_lms = '{1'b1, 1'b1, 1'b1, 1'b1};
        watchdog_cycles = 175000;
      end
      "reset_lane": begin
        lane_ppm = '{15.0, -25.0, 35.0, -45.0};
        cfg_lms = '{1'b1, 1'b0, 1'b1, 1'b0};
        watchdog_cycles = 265000;
        if (fault == "lane2_slow") lane_ppm[2] = -150000.0;
      end
      "reset_reg": begin
        lane_ppm = '{-70.0, 65.0, 0.0, 25.0};
        cfg_enable = 4'h7;
        watchdog_cycles = 125000;
      end
      "reset_all": begin
        lane_ppm = '{90.0, 55.0, -15.0, -95.0};
        cfg_lms = '{1'b0, 1'b1, 1'b0, 1'b1};
        watchdog_cycles = 175000;
      end
      "random_start": begin
        lane_ppm = '{-85.0, 35.0, 65.0, -5.0};
        watchdog_cycles = 120000;
      end
      "idle": begin
        lane_ppm = '{-30.0, 50.0, -65.0, 85.0};
        cfg_lms = '{1'b0, 1'b1, 1'b0, 1'b1};
        watchdog_cycles = 195000;
      end
      "ppm": begin
        lane_ppm = '{200.0, -200.0, 200.0, -200.0};
        cfg_deskew = 1200;
        cfg_scale = 'h6A8;
        cfg_loop = '{1'b1, 1'b1, 1'b1, 1'b1};
        cfg_kp = '{255, 64, 1, 255};
        cfg_d[0] = 100;
        cfg_d[3] = 1;
        watchdog_cycles = 230000;
      end
      default: ;
    endcase
  endfunction

  task automatic run_selected();
    sb.note("start");
    case (run_name)
      "workload":     run_workload();
      "registers":    run_registers();
      "dec_stall":    run_dec_stall();
      "vec_stall":    run_vec_stall();
      "strobe":       run_strobe();
      "reset_core":   run_reset_core();
      "reset_lane":   run_reset_lane();
      "reset_reg":    run_reset_reg();
      "reset_all":    run_reset_all();
      "random_start": run_random_start();
      "idle":         run_idle();
      "ppm":          run_ppm();
      default: sb.fail($sformatf("unknown run %s", run_name));
    endcase
  endtask

  // Time after strobe k at which the last line's tones of symbol k - 1 have left
  function automatic longint symbol_done(int k);
    return sb.strobe_cyc[k] + sb.deskew + 4 * SLOT_CYCLES + 600;
  endfunction

  task automatic wait_symbol_done(int k);
    wait_strobe(k);
    wait_cycle(symbol_done(k));
  endtask

  task automatic report_figure();
    if (sb.symbol_cycles_count == 0) begin
      sb.fail("no symbol of all four lines was measured");
      return;
    end
    $display("FIGURE symbol_cycles %0d", sb.symbol_cycles_max);
    if (sb.symbol_cycles_max > PERIOD_CYCLES)
      sb.fail($sformatf("symbol_cycles %0d exceeds %0d", sb.symbol_cycles_max, PERIOD_CYCLES));
  endtask

  // Start of the rotation pass after the slots of symbol k - 1. The pass starts once the scheduler
  // is idle, which is when line 3's tone stage ends, 532 cycles after its first tone was issued.
  task automatic pass_start(int k, output longint start);
    longint limit;
    wait_strobe(k);
    limit = sb.strobe_cyc[k] + sb.deskew + 4 * SLOT_CYCLES + 1000;
    while (!sb.line_first[3].exists(k - 1) && cycle < limit) @(negedge core_clk);
    if (!sb.line_first[3].exists(k - 1)) begin
      sb.fail($sformatf("no tone of line 3 in symbol %0d to time the rotation pass by", k - 1));
      start = sb.strobe_cyc[k] + sb.deskew + 4 * SLOT_CYCLES;
      return;
    end
    start = sb.line_first[3][k - 1] - DEC_LATENCY + TONE_CYCLES;
    sb.note($sformatf("rotation pass after symbol %0d due %0d cycles after strobe %0d (%0d by the slot figures)",
                      k - 1, start - sb.strobe_cyc[k], k, sb.deskew + 4 * SLOT_CYCLES));
  endtask

  // Fill line 0's taps at a cycle relative to the pass start. The request reaches the core about
  // five cycles after it is raised, and the write is acknowledged once the fill is done.
  task automatic fill_line0(longint start, int offset, logic [31:0] value);
    if (cycle > start + offset - 5) sb.fail($sformatf("the tap fill %0d cycles from the pass was set too late", offset));
    wait_cycle(start + offset - 5);
    fork
      reg_write(REG_FILL_TAPS, value);
      begin
        wait (reg_req === 1'b1);
        sb.note($sformatf("tap fill of line 0 raised %0d cycles from the pass start", cycle - start));
      end
    join
    sb.note($sformatf("tap fill of line 0 acknowledged %0d cycles from the pass start", cycle - start));
  endtask

  // Take the taps that the fill leaves into the model, then read all 512 back through the window
  task automatic check_fill_taps(logic [31:0] value, bit turned, bit later, string when);
    drx_tone_model as_turned;
    string outcome;
    logic [31:0] data;
    logic [31:0] expected [SLOTS];
    int turned_count, filled_count, neither, mismatched;
    outcome = turned ? "turned" : "as filled";
    as_turned = copy_tone(sb.tone[0]);
    foreach (as_turned.taps[j]) as_turned.taps[j] = value;
    as_turned.rotate(later);
    foreach (expected[j]) expected[j] = turned ? as_turned.taps[j] : value;
    foreach (expected[j]) sb.tone[0].taps[j] = expected[j];

    turned_count = 0;
    filled_count = 0;
    neither = 0;
    mismatched = 0;
    for (int j = 0; j < SLOTS; j++) begin
      reg_read(tap_addr(0, j), data);
      if (data === as_turned.taps[j] && as_turned.taps[j] !== value) turned_count++;
      else if (data === value) filled_count++;
      else neither++;
      if (data !== expected[j]) begin
        mismatched++;
        if (mismatched == 1)
          sb.fail($sformatf("line 0 taps after the fill %s are not all %s: tap %0d reads %h, expected %h", when,
                            outcome, j, data, expected[j]));
        else if (mismatched <= 4)
          sb.note($sformatf("line 0 tap %0d reads %h after the fill %s, expected %h", j, data, when, expected[j]));
      end
    end
    sb.note($sformatf("line 0 taps after the fill %s: %0d turned, %0d as filled, %0d neither", when,
                      turned_count, filled_count, neither));
  endtask

  // Sustained traffic on four lines with a commanded move on every line in one symbol. Line 0's taps
  // are also filled once just before the pass that turns them and once during its own pass.
  task automatic run_workload();
    logic [31:0] first_fill, second_fill;
    longint start;
    first_fill = {16'(-2100), 16'(12300)};
    second_fill = {16'(1700), 16'(-11800)};
    power_on();
    bring_up(FIRST_STROBE);
    clear_line_status();

    // move every line during symbol 1, so that symbol 2 takes the new windows
    wait_strobe(1);
    wait_cycle(sb.strobe_cyc[1] + 20000);
    sb.note("commanded move on every line");
    for (int line = 0; line < 4; line++) reg_write(line_reg(line, LINE_MOVE), 32'(line % 2 == 0));

    // stop line 0's LMS once its slot of symbol 1 is done
    // Taps are written only with LMS off, so the read-backs can run into line 0's later slots.
    pass_start(2, start);
    reg_write(REG_CTRL, {20'd0, sb.lms_enable & 4'b1110, 4'd0, sb.line_enable});

    // fill line 0 about 100 cycles before the pass after symbol 1
    // The fill runs when the pass falls due, so line 0 is turned after the other lines, filled taps
    // and all. The read-back waits for the four lines.
    if (fault == "fill_late") begin
      sb.note("fault: the first tap fill requested 800 cycles after the pass start");
      fill_line0(start, 800, first_fill);
    end else begin
      fill_line0(start, -100, first_fill);
    end

    // move line 0 back during symbol 2
    reg_write(line_reg(0, LINE_MOVE), 32'h0);
    if (sb.strobe_cyc.size() != 3) sb.fail("line 0's second move was written after strobe 3");
    wait_cycle(start + 4 * PASS_CYCLES + 300);
    check_fill_taps(first_fill, 1'b1, 1'b1, "before the pass");

    // fill line 0 about 200 cycles into its own pass after symbol 2
    // The fill waits for the pass to end, so every tap takes the fill's value.
    pass_start(3, start);
    fill_line0(start, 200, second_fill);
    if (fault == "tap_poke") reg_write(tap_addr(0, 300), 32'h0123_4567);
    check_fill_taps(second_fill, 1'b0, 1'b0, "during the pass");

    wait_symbol_done(4);
    check_aligned(4'hF);
    check_vec_drained();
    report_figure();
    check_symbol_cycles();
    reg_check(REG_STALL_CYCLES, 0, 32'h0000_FFFF, "STALL_CYCLES");
    check_counters(0, 0, expected_status(1'b0, 1'b0));
    for (int line = 0; line < 4; line++) check_line_status(line, 1'b1);
  endtask

  // Clear sweeps: a strobe fault lands at each offset from the clearing request
  task automatic sweep_clear(bit counter);
    int values [$];
    logic [31:0] data;
    int rises;
    for (int delta = 1; delta <= 30; delta++) begin
      plan_strobe(cycle + 3);
      wait_cycle(cycle + 10);
      fork
        if (counter) reg_write(REG_STROBE_FAULTS, 32'h0);
        else reg_write(REG_STATUS, 32'h1);
        begin
          wait (reg_req === 1'b1);
          plan_strobe(cycle + delta);
        end
      join
      wait_cycle(cycle + 40);
      if (counter) begin
        reg_read(REG_STROBE_FAULTS, data);
        values.push_back(int'(data[15:0]));
      end else begin
        reg_read(REG_STATUS, data);
        values.push_back(int'(data[0]));
      end
    end
    rises = 0;
    foreach (values[i]) begin
      if (values[i] > 1) sb.fail($sformatf("%s reads %0d after a clear and one fault",
                                        counter ? "STROBE_FAULTS" : "STATUS.fault", values[i]));
      if (i > 0 && values[i] != values[i - 1]) rises++;
    end
    if (rises != 1 || values[0] != 0)
      sb.fail($sformatf("%s clear sweep is not one step from 0 to 1: %p", counter ? "STROBE_FAULTS" : "STATUS.fault",
                     values));
    sb.note($sformatf("%s clear sweep %p", counter ? "STROBE_FAULTS" : "STATUS.fault", values));
  endtask

  // Walk the address bits of one window; every window is written before any is read back
  function automatic void window_addresses(int size, output int addresses [$]);
    addresses.delete();
    addresses.push_back(0);
    for (int bit_index = 1; bit_index < size; bit_index <<= 1) addresses.push_back(bit_index);
    addresses.push_back(size - 1);
    addresses.push_back(size / 3);
    addresses.push_back(size * 5 / 7);
  endfunction

  function automatic logic [31:0] window_pattern(int address);
    return 32'(address) * 32'h9E37_79B1 ^ 32'h5A5A_0F0F;
  endfunction

  task automatic window_walk(int base, int size, bit read_back, string what);
    int addresses [$];
    logic [31:0] data;
    window_addresses(size, addresses);
    foreach (addresses[i]) begin
      if (!read_back) begin
        reg_write(base + addresses[i], window_pattern(base + addresses[i]));
      end else begin
        reg_read(base + addresses[i], data);
        if (data !== window_pattern(base + addresses[i]))
          sb.fail($sformatf("%s window word %0d reads %h, written %h", what, addresses[i], data,
                            window_pattern(base + addresses[i])));
      end
    end
  endtask

  task automatic check_tables(string when);
    int rows [$];
    rows = '{0, 1, 2, 3, 64, 100, 255, 256, 257, 383, 384, 510, 511};
    for (int i = 0; i < 4; i++) rows.push_back($urandom_range(511, 0));
    foreach (rows[i]) begin
      reg_check(WIN_TWIDDLE + rows[i], table_word(rows[i]), '1, $sformatf("twiddle table word %0d %s", rows[i], when));
      reg_check(WIN_ROTATION + rows[i], table_word(rows[i]), '1, $sformatf("rotation table word %0d %s", rows[i], when));
    end
  endtask

  // The CORDIC writes one table word every 17 cycles, so both tables are complete 8,704 core
  // cycles after a core reset (specification, Twiddle table). STATUS.tables ready must stay
  // clear until then and be set once the reset synchronizer and the register port's request
  // synchronizer have added their few cycles. Reads poll across that point.
  task automatic wait_tables(string when);
    logic [31:0] data;
    longint due, clear_at;
    bit ready;
    due = core_release + TABLES_CYCLES;
    clear_at = -1;
    ready = 1'b0;
    wait_cycle(due - 160);
    while (!ready && cycle < due + 2000) begin
      reg_read(REG_STATUS, data);
      ready = data[ST_TABLES] === 1'b1;
      if ((data & 32'hFFFF_FDFF) !== 32'h0)
        sb.fail($sformatf("STATUS reads %h while the tables are written %s", data, when));
      if (ready && sb.ack_cycle < due)
        sb.fail($sformatf("tables ready shown %0d cycles after the core reset %s, before the %0d that the fill takes",
                          sb.ack_cycle - core_release, when, TABLES_CYCLES));
      if (!ready) clear_at = sb.req_cycle - core_release;
      if (!ready && sb.req_cycle > due + TABLES_SLACK)
        sb.fail($sformatf("tables ready still clear %0d cycles after the core reset %s", sb.req_cycle - core_release,
                          when));
    end
    if (!ready) sb.fail($sformatf("tables never ready %s", when));
    sb.note($sformatf("tables ready %s: clear in a read requested %0d cycles after the core reset, set in one acknowledged at %0d",
                      when, clear_at, sb.ack_cycle - core_release));
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int taps_seen;
    int unlisted [$];

    power_on();
    vec_low_from = 0;
    vec_low_to = 1 << 30;

    // first access after reset, before the tables are written
    reg_check(REG_STATUS, 32'h0, 32'h0000_030F, "STATUS right after reset");
    sb.note("reset values");
    reg_check(REG_ID, ID_VALUE, '1, "ID");
    reg_check(REG_CTRL, 32'h0000_000F, '1, "CTRL");
    reg_check(REG_DESKEW, 32'd1900, '1, "DESKEW");
    reg_check(REG_STALL_BOUND, 32'd1600, '1, "STALL_BOUND");
    reg_check(REG_FFT_SCALE, 32'h0000_0AA9, '1, "FFT_SCALE");
    reg_check(REG_LMS_SHIFT, 32'd24, '1, "LMS_SHIFT");
    reg_check(REG_STROBE_FAULTS, 0, '1, "STROBE_FAULTS");
    reg_check(REG_DEC_DROPS, 0, '1, "DEC_DROPS");
    reg_check(REG_ERRQ_OVERWRITES, 0, '1, "ERRQ_OVERWRITES");
    reg_check(REG_SYMBOL, 0, '1, "SYMBOL");
    reg_check(REG_SYMBOL_CYCLES, 0, '1, "SYMBOL_CYCLES");
    reg_check(REG_STALL_CYCLES, 0, '1, "STALL_CYCLES");
    for (int i = 0; i < 8; i++) reg_check(REG_FILL_TAPS + i, 0, '1, "fill command read");
    for (int i = 0; i < 16; i++) reg_check(REG_BAND + i, 0, '1, $sformatf("BAND %0d", i));
    for (int i = 0; i < 4; i++) reg_check(REG_PILOT + i, 0, '1, $sformatf("PILOT %0d", i));
    wait_cycle(core_release + 600);
    reg_check(REG_STATUS, 32'h0, '1, "STATUS while the tables are written");
    wait_tables("after reset");
    reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS once the tables are written");
    for (int line = 0; line < 4; line++) begin
      reg_check(line_reg(line, LINE_LCTRL), 32'h2, '1, $sformatf("line %0d LCTRL", line));
      reg_check(line_reg(line, LINE_WINDOW), 0, '1, $sformatf("line %0d WINDOW", line));
      reg_check(line_reg(line, LINE_MOVE), 0, '1, $sformatf("line %0d MOVE", line));
      reg_check(line_reg(line, LINE_FREQ), 0, '1, $sformatf("line %0d FREQ", line));
      reg_check(line_reg(line, LINE_LOOP), 32'h0400_1040, '1, $sformatf("line %0d LOOP", line));
      reg_check(line_reg(line, LINE_RATE), 0, '1, $sformatf("line %0d RATE", line));
      reg_check(line_reg(line, LINE_LSTATUS), 32'h0000_0100, 32'h0000_0760, $sformatf("line %0d LSTATUS", line));
      reg_check(line_reg(line, LINE_SLIPS), 0, '1, $sformatf("line %0d SLIPS", line));
      reg_check(line_reg(line, LINE_ADJUST), 0, '1, $sformatf("line %0d ADJUST", line));
      reg_check(line_reg(line, LINE_PHASE), 0, '1, $sformatf("line %0d PHASE", line));
      reg_check(line_reg(line, LINE_ACQ), 32'd6, '1, $sformatf("line %0d ACQ", line));
      reg_check(line_reg(line, LINE_TEQ), 32'd16384, '1, $sformatf("line %0d TEQ 0", line));
      reg_check(line_reg(line, LINE_TEQ + 1), 0, '1, $sformatf("line %0d TEQ 1", line));
    end

    // find the equalizer taps that exist
    sb.note("equalizer taps");
    for (int i = 0; i < 64; i++) reg_write(line_reg(2, LINE_TEQ + i), 32'hFFFF_0000 | 32'(16'h100 + i));
    taps_seen = 0;
    for (int i = 0; i < 64; i++) begin
      reg_read(line_reg(2, LINE_TEQ + i), data);
      if (data == 32'(16'h100 + i) && taps_seen == i) taps_seen++;
      else if (data != 0) sb.fail($sformatf("TEQ %0d reads %h", i, data));
    end
    if (taps_seen < 8 || taps_seen > 40) sb.fail($sformatf("TEQ_TAPS is %0d, outside 8 to 40", taps_seen));
    sb.teq_taps = taps_seen;
    sb.note($sformatf("TEQ_TAPS is %0d", sb.teq_taps));
    for (int i = 1; i < 64; i++) reg_write(line_reg(2, LINE_TEQ + i), 0);

    // read back every writable field
    sb.note("read-back");
    reg_write(REG_CTRL, '1);
    reg_check(REG_CTRL, 32'h0000_0F0F, '1, "CTRL all ones");
    reg_write(REG_CTRL, 32'hA5A5_A5A5);
    reg_check(REG_CTRL, 32'h0000_0505, '1, "CTRL pattern");
    reg_write(REG_DESKEW, 32'hFFFF_1234);
    reg_check(REG_DESKEW, 32'h0000_1234, '1, "DESKEW");
    reg_write(REG_STALL_BOUND, 32'hFFFF_ABCD);
    reg_check(REG_STALL_BOUND, 32'h0000_ABCD, '1, "STALL_BOUND");
    reg_write(REG_FFT_SCALE, 32'hFFFF_F5A6);
    reg_check(REG_FFT_SCALE, 32'h0000_05A6, '1, "FFT_SCALE");
    reg_write(REG_LMS_SHIFT, '1);
    reg_check(REG_LMS_SHIFT, 32'd31, '1, "LMS_SHIFT 31");
    reg_write(REG_LMS_SHIFT, 32'd5);
    reg_check(REG_LMS_SHIFT, 32'd12, '1, "LMS_SHIFT below 12");
    reg_write(REG_LMS_SHIFT, 32'd17);
    reg_check(REG_LMS_SHIFT, 32'd17, '1, "LMS_SHIFT 17");
    for (int i = 0; i < 16; i++) reg_write(REG_BAND + i, (32'(i) * 32'h0011_0101) ^ 32'hF800_F800);
    for (int i = 0; i < 16; i++)
      reg_check(REG_BAND + i, (32'(i) * 32'h0011_0101) & 32'h07FF_07FF, '1, $sformatf("BAND %0d", i));
    for (int i = 0; i < 4; i++) reg_write(REG_PILOT + i, '1);
    for (int i = 0; i < 4; i++) reg_check(REG_PILOT + i, 32'h0003_07FF, '1, $sformatf("PILOT %0d", i));
    for (int line = 0; line < 4; line++) begin
      reg_write(line_reg(line, LINE_LCTRL), '1);
      reg_check(line_reg(line, LINE_LCTRL), 32'h3, '1, $sformatf("line %0d LCTRL", line));
      reg_write(line_reg(line, LINE_WINDOW), '1);
      reg_check(line_reg(line, LINE_WINDOW), 32'h0140_01FF, '1, $sformatf("line %0d WINDOW, c above 320", line));
      reg_write(line_reg(line, LINE_WINDOW), 32'h0064_0155);
      reg_check(line_reg(line, LINE_WINDOW), 32'h0064_0155, '1, $sformatf("line %0d WINDOW", line));
      reg_write(line_reg(line, LINE_LOOP), 32'h1234_5678 ^ 32'(line));
      reg_check(line_reg(line, LINE_LOOP), 32'h1234_5678 ^ 32'(line), '1, $sformatf("line %0d LOOP", line));
      reg_write(line_reg(line, LINE_FREQ), {16'hFFFF, 16'(1234 - 700 * line)});
      reg_check(line_reg(line, LINE_FREQ), {16'h0000, 16'(1234 - 700 * line)}, '1, $sformatf("line %0d FREQ", line));
      reg_write(line_reg(line, LINE_FREQ), 32'd5000);
      reg_check(line_reg(line, LINE_FREQ), 32'd4300, '1, $sformatf("line %0d FREQ above the clamp", line));
      reg_write(line_reg(line, LINE_FREQ), 32'(-5000));
      reg_check(line_reg(line, LINE_FREQ), 32'h0000_EF34, '1, $sformatf("line %0d FREQ below the clamp", line));
      for (int value = 3; value <= 6; value++) begin
        reg_write(line_reg(line, LINE_ACQ), 32'(value));
        reg_check(line_reg(line, LINE_ACQ), 32'(value), '1, $sformatf("line %0d ACQ %0d", line, value));
      end
      reg_write(line_reg(line, LINE_ACQ), 32'd0);
      reg_check(line_reg(line, LINE_ACQ), 32'd3, '1, $sformatf("line %0d ACQ below 3", line));
      reg_write(line_reg(line, LINE_ACQ), 32'd7);
      reg_check(line_reg(line, LINE_ACQ), 32'd6, '1, $sformatf("line %0d ACQ above 6", line));
    end

    // read-only registers keep their values
    reg_write(REG_ID, 32'h0);
    reg_write(REG_SYMBOL, '1);
    reg_write(REG_SYMBOL_CYCLES, '1);
    reg_write(REG_STALL_CYCLES, '1);
    reg_write(line_reg(1, LINE_RATE), '1);
    reg_write(line_reg(1, LINE_ADJUST), '1);
    reg_write(line_reg(1, LINE_PHASE), '1);
    reg_check(REG_ID, ID_VALUE, '1, "ID after a write");
    reg_check(REG_SYMBOL, 0, '1, "SYMBOL after a write");
    reg_check(REG_SYMBOL_CYCLES, 0, '1, "SYMBOL_CYCLES after a write");
    reg_check(REG_STALL_CYCLES, 0, '1, "STALL_CYCLES after a write");
    reg_check(line_reg(1, LINE_RATE), 0, '1, "RATE after a write");
    reg_check(line_reg(1, LINE_ADJUST), 0, '1, "ADJUST after a write");
    reg_check(line_reg(1, LINE_PHASE), 0, '1, "PHASE after a write");

    // unlisted addresses read 0 and change nothing
    sb.note("unlisted addresses");
    unlisted = '{'h000D, 'h000E, 'h000F, 'h0018, 'h001F, 'h0034, 'h003F, 'h0040, 'h00FF, 'h010B, 'h013F,
                 'h01FF, 'h028B, 'h0300, 'h0FFF, 'h1400, 'h1FFF, 'h2800, 'h2FFF, 'h3E00, 'h3FFF, 'h4000,
                 'h8001, 'hFFFF};
    foreach (unlisted[i]) reg_write(unlisted[i], '1);
    foreach (unlisted[i]) reg_check(unlisted[i], 0, '1, $sformatf("unlisted address %h", unlisted[i]));
    reg_check(REG_ID, ID_VALUE, '1, "ID after unlisted writes");
    reg_check(REG_CTRL, 32'h0000_0505, '1, "CTRL after unlisted writes");
    reg_check(REG_DESKEW, 32'h0000_1234, '1, "DESKEW after unlisted writes");
    reg_check(line_reg(0, LINE_LOOP), 32'h1234_5678, '1, "line 0 LOOP after unlisted writes");
    reg_check(line_reg(3, LINE_WINDOW), 32'h0064_0155, '1, "line 3 WINDOW after unlisted writes");
    reg_check(line_reg(0, LINE_TEQ + 0), 32'd16384, '1, "line 0 TEQ 0 after unlisted writes");

    // memory windows
    sb.note("memory windows");
    check_tables("after reset");
    window_walk(WIN_TWIDDLE, 512, 1'b0, "twiddle table");
    window_walk(WIN_ROTATION, 512, 1'b0, "rotation table");
    window_walk(WIN_FFT, 2048, 1'b0, "FFT bank");
    window_walk(WIN_TAPS_02, 1024, 1'b0, "taps of lines 0 and 2");
    window_walk(WIN_TAPS_13, 1024, 1'b0, "taps of lines 1 and 3");
    window_walk(WIN_BITS, 1024, 1'b0, "bit loading");
    window_walk(WIN_ERRQ, 512, 1'b0, "error queue");
    window_walk(WIN_TWIDDLE, 512, 1'b1, "twiddle table");
    window_walk(WIN_ROTATION, 512, 1'b1, "rotation table");
    window_walk(WIN_FFT, 2048, 1'b1, "FFT bank");
    window_walk(WIN_TAPS_02, 1024, 1'b1, "taps of lines 0 and 2");
    window_walk(WIN_TAPS_13, 1024, 1'b1, "taps of lines 1 and 3");
    window_walk(WIN_BITS, 1024, 1'b1, "bit loading");
    window_walk(WIN_ERRQ, 512, 1'b1, "error queue");

    // strobes: a fault, W1C and RC behaviour, and colliding clears
    sb.note("strobes and status");
    reg_write(REG_CTRL, 32'h0);
    for (int line = 0; line < 4; line++) reg_write(line_reg(line, LINE_WINDOW), 32'h0);
    reg_write(line_reg(2, LINE_WINDOW), 32'd10);
    strobe_reference = 1'b1;
    strobe_auto = 1'b1;
    plan_strobe(cycle + 20);
    wait_strobe(0);
    plan_strobe(cycle + 200);
    wait_cycle(cycle + 300);
    reg_check(REG_STATUS, 32'h0000_0201, '1, "STATUS after an early strobe");
    reg_check(REG_STROBE_FAULTS, 32'd1, '1, "STROBE_FAULTS after an early strobe");
    reg_check(REG_STROBE_FAULTS, 32'd1, '1, "STROBE_FAULTS read twice");
    reg_check(REG_SYMBOL, 32'd1, '1, "SYMBOL after the first strobe");
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, 32'h0000_0201, '1, "STATUS after writing 0");
    reg_write(REG_STATUS, 32'h1);
    reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS after writing 1");
    reg_write(REG_STROBE_FAULTS, 32'h5A);
    reg_check(REG_STROBE_FAULTS, 32'd0, '1, "STROBE_FAULTS after a write");
    sweep_clear(1'b1);
    sweep_clear(1'b0);
    reg_write(REG_STROBE_FAULTS, 0);
    reg_write(REG_STATUS, 32'hF);
    strobe_faults = 0;
    status_fault = 1'b0;

    // moves before the next strobe: a wedge, one move, and a move written twice
    sb.note("moves");
    reg_write(line_reg(0, LINE_MOVE), 32'h0);
    reg_write(line_reg(1, LINE_MOVE), 32'h1);
    reg_write(line_reg(2, LINE_MOVE), 32'h1);
    reg_write(line_reg(2, LINE_MOVE), 32'h0);
    wait_strobe(1);
    wait_cycle(sb.strobe_cyc[1] + 100);
    reg_check(line_reg(0, LINE_ADJUST), 32'h00, '1, "line 0 ADJUST after a wedged move");
    reg_check(line_reg(1, LINE_ADJUST), 32'h01, '1, "line 1 ADJUST after a later move");
    reg_check(line_reg(2, LINE_ADJUST), 32'hFF, '1, "line 2 ADJUST after two moves");
    reg_check(line_reg(3, LINE_ADJUST), 32'h00, '1, "line 3 ADJUST");
    reg_check(line_reg(0, LINE_SLIPS), 32'h0000_0000, 32'hFF00_0000, "line 0 SLIPS.moves");
    reg_check(line_reg(1, LINE_SLIPS), 32'h0100_0000, 32'hFF00_0000, "line 1 SLIPS.moves");
    reg_check(line_reg(2, LINE_SLIPS), 32'h0100_0000, 32'hFF00_0000, "line 2 SLIPS.moves");
    reg_check(line_reg(0, LINE_LSTATUS), 32'h40, 32'h40, "line 0 WEDGE");
    reg_check(line_reg(1, LINE_LSTATUS), 32'h00, 32'h40, "line 1 WEDGE");
    reg_check(line_reg(2, LINE_LSTATUS), 32'h00, 32'h40, "line 2 WEDGE");
    reg_write(line_reg(0, LINE_LSTATUS), 32'h40);
    reg_check(line_reg(0, LINE_LSTATUS), 32'h00, 32'h40, "line 0 WEDGE after W1C");
    reg_write(line_reg(1, LINE_SLIPS), 32'h0);
    reg_check(line_reg(1, LINE_SLIPS), 32'h0, 32'hFF00_0000, "line 1 SLIPS after a write");
    reg_check(REG_SYMBOL, 32'd2, '1, "SYMBOL after the second strobe");

    // a core reset writes the tables again and restores the registers
    sb.note("core reset");
    strobe_auto = 1'b0;
    core_reset(8);
    reg_check(REG_STATUS, 32'h0, 32'h0000_030F, "STATUS right after a core reset");
    reg_check(REG_CTRL, 32'h0000_000F, '1, "CTRL after a core reset");
    reg_check(REG_DESKEW, 32'd1900, '1, "DESKEW after a core reset");
    reg_check(line_reg(2, LINE_WINDOW), 32'h0, '1, "line 2 WINDOW after a core reset");
    reg_check(line_reg(2, LINE_ADJUST), 32'h0, '1, "line 2 ADJUST after a core reset");
    wait_cycle(core_release + 600);
    reg_check(REG_STATUS, 32'h0, '1, "STATUS while the tables are written again");
    wait_tables("after a core reset");
    reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS after the tables are written again");
    check_tables("after a core reset");
    check_preset();
  endtask

  // Acquisition after the core reset: the lines count lane samples over 2^N periods from strobe
  // 0 and preset F from the count, N = 3 on lines 0, 1 and 3 and N = 4 on line 2. No line is
  // enabled, so no slot runs.
  task automatic check_preset();
    int     acq [4] = '{3, 3, 4, 3};
    longint edges [4][int];
    logic [31:0] data;
    longint counted;
    int     rate;
    sb.note("acquisition and preset");
    reg_write(REG_CTRL, 32'h0);
    for (int line = 0; line < 4; line++) begin
      reg_write(line_reg(line, LINE_ACQ), 32'(acq[line]));
      reg_check(line_reg(line, LINE_LSTATUS), 32'h0000_0100, 32'h0000_0720,
                $sformatf("line %0d LSTATUS acquiring before the first strobe", line));
    end
    strobe_auto = 1'b1;
    plan_strobe(cycle + 20);
    for (int k = 0; k <= 16; k += 8) begin
      wait_strobe(k);
      for (int line = 0; line < 4; line++) edges[line][k] = lane_index[line];
      if (k == 0) continue;
      wait_cycle(sb.strobe_cyc[k] + 2000);
      for (int line = 0; line < 4; line++) begin
        if ((1 << acq[line]) == k) begin
          counted = edges[line][k] - edges[line][0];
          reg_read(line_reg(line, LINE_RATE), data);
          rate = int'(data[23:0]);
          if (data[31:24] != 0 || rate < counted - 1 || rate > counted + 1)
            sb.fail($sformatf("line %0d RATE reads %h, %0d lane edges counted between strobes 0 and %0d", line, data,
                              counted, k));
          reg_check(line_reg(line, LINE_FREQ), {16'h0, 16'(preset_freq(rate, acq[line]))}, '1,
                    $sformatf("line %0d FREQ after the preset of RATE %0d, N = %0d", line, rate, acq[line]));
          reg_check(line_reg(line, LINE_LSTATUS), 32'h0000_0220, 32'h0000_0720,
                    $sformatf("line %0d LSTATUS restarting after its preset", line));
          sb.note($sformatf("line %0d: RATE %0d over 2^%0d periods (%0d lane edges), FREQ %0d", line, rate, acq[line],
                            counted, preset_freq(rate, acq[line])));
        end else if ((1 << acq[line]) > k) begin
          reg_check(line_reg(line, LINE_RATE), 32'h0, '1, $sformatf("line %0d RATE while it counts", line));
          reg_check(line_reg(line, LINE_FREQ), 32'h0, '1, $sformatf("line %0d FREQ while it counts", line));
          reg_check(line_reg(line, LINE_LSTATUS), 32'h0000_0100, 32'h0000_0720,
                    $sformatf("line %0d LSTATUS acquiring while it counts", line));
        end else begin
          reg_check(line_reg(line, LINE_LSTATUS), 32'h0000_0320, 32'h0000_0720,
                    $sformatf("line %0d LSTATUS tracking after its preset", line));
        end
      end
    end
  endtask

  // Hold dec_ready low from 20 cycles into a line's tone stage of symbol k - 1. The earlier stalls
  // of that symbol (shift) move the slot later.
  task automatic hold_decoder(int k, int line, int shift, int cycles);
    longint from;
    from = sb.strobe_cyc[k] + sb.deskew + SLOT_CYCLES * line + shift + TONE_OFFSET + 20;
    if (cycle > from - 2) sb.fail($sformatf("the hold of line %0d in symbol %0d was set too late", line, k - 1));
    wait_cycle(from - 2);
    dec_low_from = from;
    dec_low_to = from + cycles;
    sb.note($sformatf("decoder held for %0d cycles in line %0d's slot of symbol %0d", cycles, line, k - 1));
    wait_cycle(dec_low_to + 1);
  endtask

  // Read the stall sum of symbol k - 2, held from the deskew time after strobe k
  task automatic read_stall(int k, output int stall);
    logic [31:0] data;
    wait_strobe(k);
    wait_cycle(sb.strobe_cyc[k] + sb.deskew + 200);
    reg_read(REG_STALL_CYCLES, data);
    stall = int'(data[15:0]);
    sb.note($sformatf("STALL_CYCLES of symbol %0d reads %0d", k - 2, stall));
  endtask

  function automatic void check_delivered(int line, int n, string what);
    if (!sb.tally_expected[line].exists(n) || sb.tally_expected[line][n] == 0)
      sb.fail($sformatf("line %0d symbol %0d: no tones expected %s", line, n, what));
    else if (sb.tally_sent[line][n] != sb.tally_expected[line][n])
      sb.fail($sformatf("line %0d symbol %0d: %0d of %0d tones delivered %s", line, n, sb.tally_sent[line][n],
                        sb.tally_expected[line][n], what));
  endfunction

  // Decoder back-pressure: none, under the bound, summed to the bound, just past it and far past it.
  // Every line has d = c = 0, which brings line 3's load closest to the symbol-buffer deadline.
  task automatic run_dec_stall();
    logic [31:0] data;
    int stall, lead, first_part, drops;
    power_on();
    bring_up(FIRST_STROBE);

    // serve symbol 1 with dec_ready high
    wait_strobe(2);
    if (fault == "ready_blip") begin
      dec_low_from = sb.strobe_cyc[2] + sb.deskew + 2 * SLOT_CYCLES + TONE_OFFSET + 20;
      dec_low_to = dec_low_from + 40;
      sb.note("fault: decoder held for 40 cycles in symbol 1");
    end
    wait_cycle(sb.strobe_cyc[2] + sb.deskew + 3 * SLOT_CYCLES + TONE_OFFSET + 100);
    reg_check(REG_STALL_CYCLES, 0, '1, "STALL_CYCLES while symbol 1 is served");
    read_stall(3, stall);
    if (stall != 0) sb.fail($sformatf("STALL_CYCLES reads %0d after symbol 1, served with dec_ready high", stall));
    for (int line = 0; line < 4; line++) check_delivered(line, 1, "with dec_ready high");

    // hold 1,410 cycles inside line 0's tone slot of symbol 2
    // A tone takes its FIFO entry as it enters the pipeline, so up to 16 tones are issued into the
    // hold. Even slots issue on even cycles only, and a hold that ends on the wrong parity costs one
    // more stall cycle.
    hold_decoder(3, 0, 0, 1410);
    if (fault == "line3_stall") hold_decoder(3, 3, 1410, 600);
    read_stall(4, stall);
    if (stall < 1394 || stall > 1411) sb.fail($sformatf("STALL_CYCLES reads %0d after 1,410 cycles held", stall));
    reg_check(REG_DEC_DROPS, 0, '1, "DEC_DROPS after 1,410 cycles held");
    reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS after 1,410 cycles held");
    check_delivered(3, 2, "after 1,410 cycles held in line 0's slot");
    lead = 1410 - stall;
    first_part = stall;

    // sum the stalls of symbol 3 to exactly the bound, the rest in line 2's slot
    if (fault == "deadline") begin
      reg_write(REG_STALL_BOUND, 32'd4000);
      hold_decoder(4, 0, 0, 1410);
      hold_decoder(4, 2, first_part, 2600 - first_part + lead);
    end else begin
      if (fault == "bound_short") reg_write(REG_STALL_BOUND, 32'd1500);
      hold_decoder(4, 0, 0, 1410);
      hold_decoder(4, 2, first_part, 1600 - first_part + lead);
    end
    read_stall(5, stall);
    if (stall != 1600) sb.fail($sformatf("STALL_CYCLES reads %0d after holds summed to the bound of 1,600", stall));
    reg_check(REG_DEC_DROPS, 0, '1, "DEC_DROPS with stalls summed to the bound");
    reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS with stalls summed to the bound");
    for (int line = 0; line < 4; line++) check_delivered(line, 3, "with stalls summed to the bound");

    // ask for one stall cycle past the bound in symbol 4
    // Line 2's hold is two cycles longer, because one more cycle can fall on the parity wait that
    // the sum already holds.
    if (fault == "bound_long") reg_write(REG_STALL_BOUND, 32'd1602);
    sb.drop_symbols[4] = 1'b1;
    hold_decoder(5, 0, 0, 1410);
    hold_decoder(5, 2, first_part, 1600 - first_part + lead + 2);
    read_stall(6, stall);
    if (stall != 1600) sb.fail($sformatf("STALL_CYCLES reads %0d after holds just past the bound", stall));
    drops = sb.tally_dropped.exists(4) ? sb.tally_dropped[4] : 0;
    sb.note($sformatf("%0d tones dropped just past the bound", drops));
    if (drops == 0) sb.fail("no tone was dropped just past the stall bound");
    reg_check(REG_DEC_DROPS, 32'(drops), '1, "DEC_DROPS just past the bound");
    reg_check(REG_STATUS, 32'h0000_0204, '1, "STATUS just past the bound");
    check_delivered(3, 4, "just past the bound");
    reg_write(REG_STATUS, 32'h4);
    reg_write(REG_DEC_DROPS, 32'h0);

    // hold 2,500 cycles from line 1's tone stage of symbol 5
    sb.drop_symbols[5] = 1'b1;
    hold_decoder(6, 1, 0, 2500);
    read_stall(7, stall);
    if (stall != 1600) sb.fail($sformatf("STALL_CYCLES reads %0d after 2,500 cycles held", stall));
    drops = sb.tally_dropped.exists(5) ? sb.tally_dropped[5] : 0;
    sb.note($sformatf("%0d tones dropped after 2,500 cycles held", drops));
    if (drops == 0) sb.fail("no tone was dropped past the stall bound");
    reg_check(REG_DEC_DROPS, 32'(drops), '1, "DEC_DROPS past the bound");
    reg_check(REG_STATUS, 32'h0000_0204, '1, "STATUS past the bound");
    reg_write(REG_STATUS, 32'h4);
    reg_write(REG_DEC_DROPS, 32'h0);
    reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS after clearing the drop bit");
    reg_check(REG_DEC_DROPS, 0, '1, "DEC_DROPS after a write");

    // the schedule of the next symbol is unchanged
    wait_symbol_done(7);
    if (!sb.symbol_first.exists(1) || !sb.symbol_first.exists(6))
      sb.fail("missing symbols for the schedule check");
    else if (sb.symbol_first[6] - sb.strobe_cyc[7] != sb.symbol_first[1] - sb.strobe_cyc[2])
      sb.fail($sformatf("symbol 6 started %0d cycles after its strobe, symbol 1 %0d",
                     sb.symbol_first[6] - sb.strobe_cyc[7], sb.symbol_first[1] - sb.strobe_cyc[2]));
    check_aligned(4'hF);
    check_vec_drained();
  endtask

  // Vectoring back-pressure long enough to overwrite the error queue
  task automatic run_vec_stall();
    logic [31:0] data;
    logic [39:0] newest;
    int entry;
    power_on();
    bring_up(FIRST_STROBE);

    wait_strobe(3);
    vec_low_from = sb.strobe_cyc[3] + 500;
    vec_low_to = longint'(1) << 40;
    sb.note("vectoring port held across symbols 2 and 3");

    // read queue entries through the window while the port is held
    wait_strobe(4);
    vec_low_to = symbol_done(4) + 200;
    wait_cycle(symbol_done(4) - 500);
    for (int line = 0; line < 4; line++) begin
      for (int slot = 3 + line; slot < 512; slot += 170) begin
        entry = 128 * line + slot / 4;
        reg_read(errq_addr(line, slot), data);
        if (sb.vec_expect[entry].size() == 0) begin
          sb.fail($sformatf("no error expected in queue entry %0d", entry));
        end else begin
          newest = sb.vec_expect[entry][sb.vec_expect[entry].size() - 1];
          if (data !== {4'd3, newest[27:0]})
            sb.fail($sformatf("error queue entry %0d reads %h, the newest error is %h", entry, data,
                           {4'd3, newest[27:0]}));
        end
      end
    end
    wait_cycle(vec_low_to + 1200);
    sb.note($sformatf("%0d entries overwritten, %0d older words sent first", sb.vec_discarded, sb.vec_older_first));
    if (sb.vec_discarded < 400) sb.fail($sformatf("only %0d error entries were overwritten", sb.vec_discarded));
    if (sb.vec_older_first > 4) sb.fail($sformatf("%0d older error words were sent before newer ones", sb.vec_older_first));
    reg_check(REG_ERRQ_OVERWRITES, 32'(sb.vec_discarded), '1, "ERRQ_OVERWRITES");
    reg_check(REG_STATUS, 32'h0000_0208, '1, "STATUS after overwrites");
    reg_write(REG_STATUS, 32'h8);
    reg_write(REG_ERRQ_OVERWRITES, 32'h0);
    sb.vec_discarded = 0;

    // engine collisions in symbol 4: bit loading of line 3 and a fill of line 2 during line 0's tone slot
    wait_strobe(5);
    wait_cycle(sb.strobe_cyc[5] + sb.deskew + TONE_OFFSET + 50);
    sb.note("window and fill accesses during tone slots");
    reg_write(bits_addr(3, 20), {12'd700, 4'd3, 12'd1500, 4'd5});
    reg_write(REG_FILL_TAPS + 2, {16'd100, 16'd7900});
    wait_cycle(sb.strobe_cyc[5] + sb.deskew + SLOT_CYCLES + TONE_OFFSET + 100);
    reg_check(tap_addr(1, 7), sb.tone[1].taps[7], '1, "line 1 tap 7 read during its tone slot");
    reg_check(tap_addr(1, 100), sb.tone[1].taps[100], '1, "line 1 tap 100 read during its tone slot");

    wait_symbol_done(5);
    check_aligned(4'hF);
    check_vec_drained();
    check_counters(0, 0, expected_status(1'b0, 1'b0));
  endtask

  // Strobe faults: late and early within the window, early and late outside it, and a missing strobe
  task automatic run_strobe();
    longint at;
    power_on();
    strobe_auto = 1'b0;
    find_teq_taps();
    start_lines();
    strobe_reference = 1'b1;
    at = FIRST_STROBE;
    plan_strobe(at);
    at += PERIOD_CYCLES + STROBE_WINDOW;
    plan_strobe(at);
    plan_strobe(at + 15000);
    at += PERIOD_CYCLES - STROBE_WINDOW;
    plan_strobe(at);
    plan_strobe(at + PERIOD_CYCLES + 30);
    at += 2 * (PERIOD_CYCLES + STROBE_WINDOW);
    plan_strobe(at + PERIOD_CYCLES);
    plan_strobe(at + 2 * PERIOD_CYCLES);
    configure_lines();
    clear_line_status();

    wait_symbol_done(5);
    for (int k = 0; k < sb.strobe_cyc.size(); k++)
      sb.note($sformatf("strobe %0d at cycle %0d%s", k, sb.strobe_cyc[k], sb.strobe_replaced[k] ? " (replaced)" : ""));
    if (sb.strobe_cyc.size() != 6) sb.fail($sformatf("%0d strobes taken, expected 6", sb.strobe_cyc.size()));
    check_aligned(4'hF);
    check_vec_drained();
    check_counters(0, 0, expected_status(1'b0, 1'b0));
    reg_write(REG_STATUS, 32'h3);
    reg_write(REG_STROBE_FAULTS, 0);
    reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS after clearing the strobe bits");
    reg_check(REG_STROBE_FAULTS, 0, '1, "STROBE_FAULTS after a write");
    for (int line = 0; line < 4; line++) check_line_status(line, 1'b1);
  endtask

  // Core reset in mid-traffic, with an access across it and one right after it
  task automatic run_reset_core();
    logic [31:0] data;
    longint fill_request;
    power_on();
    bring_up(FIRST_STROBE);
    wait_strobe(2);
    wait_cycle(sb.strobe_cyc[2] + sb.deskew + SLOT_CYCLES + 600);

    sb.note("core reset with a write in flight");
    fork
      reg_write(REG_STALL_BOUND, 32'd1234);
      begin
        wait (reg_req === 1'b1);
        repeat (2) @(posedge reg_clk);
        core_reset(8);
      end
    join
    if (sb.ack_cycle <= core_release) sb.fail("the write in flight was acknowledged during the core reset");
    reg_check(REG_STALL_BOUND, 32'd1234, '1, "STALL_BOUND written across the core reset");

    sb.note("core reset with a read in the first reg cycle after it");
    wait_cycle(cycle + 300);
    core_reset(8);
    reg_check(REG_STATUS, 32'h0, 32'h0000_030F, "STATUS in the first access after a core reset");
    reg_check(REG_CTRL, 32'h0000_000F, '1, "CTRL after a core reset");
    reg_check(REG_STALL_BOUND, 32'd1600, '1, "STALL_BOUND after a core reset");

    sb.note("traffic again");
    bring_up(cycle + 1200);
    wait_symbol_done(2);
    check_aligned(4'hF);
    check_vec_drained();
    check_counters(0, 0, expected_status(1'b0, 1'b0));
  endtask

  // Each lane reset alone, two in one symbol and two in the next
  // Sweep LSTATUS reads across the end of lane-down after a lane release
  // The level clears four lane cycles after the release, so the step of down now must fall at one
  // offset on every line.
  int lane_step [4];

  task automatic lane_release_sweep();
    logic [31:0] data;
    int last_down [4];
    int first_up [4];
    int offset;
    int low, high;
    for (int line = 0; line < 4; line++) begin
      last_down[line] = -1;
      first_up[line] = -1;
      for (int target = 24; target <= 46; target++) begin
        lane_reset(line, 4);
        wait_cycle(lane_release_cycle[line] + target);
        reg_read(line_reg(line, LINE_LSTATUS), data);
        offset = int'(sb.req_cycle - lane_release_cycle[line]);
        if (data[10] === 1'b1) begin
          if (first_up[line] >= 0 && offset > first_up[line])
            sb.fail($sformatf("line %0d down now set in a read %0d cycles after a lane release, clear at %0d",
                              line, offset, first_up[line]));
          if (offset > last_down[line]) last_down[line] = offset;
        end else if (first_up[line] < 0 || offset < first_up[line]) begin
          first_up[line] = offset;
        end
      end
      sb.note($sformatf("line %0d down now: last set %0d and first clear %0d cycles after a lane release",
                        line, last_down[line], first_up[line]));
      if (last_down[line] < 0 || first_up[line] < 0 || first_up[line] < last_down[line])
        sb.fail($sformatf("line %0d down now shows no single step after a lane release", line));
    end
    low = first_up[0];
    high = first_up[0];
    for (int line = 1; line < 4; line++) begin
      if (first_up[line] < low) low = first_up[line];
      if (first_up[line] > high) high = first_up[line];
    end
    if (high - low > 3)
      sb.fail($sformatf("down now clears %0d to %0d cycles after a lane release, depending on the line", low, high));
    foreach (first_up[line]) lane_step[line] = first_up[line];
  endtask

  // Sweep LSTATUS reads across the end of lane-down after a core release
  // The partition holds its lane write side 32 core cycles before the same four lane cycles, and
  // both paths pass two lane flops, so down now clears at least 24 and under 48 cycles later than
  // after a lane release.
  task automatic core_release_sweep();
    logic [31:0] data;
    int offset, step;
    int first_up [4] = '{-1, -1, -1, -1};
    if (fault == "lane_step") begin
      lane_step[3] += 12;
      sb.note("fault: line 3's step after a lane release taken 12 cycles late");
    end
    for (int target = 44; target <= 92; target += 2) begin
      for (int line = 0; line < 4; line++) begin
        core_reset(8);
        wait_cycle(core_release + target);
        reg_read(line_reg(line, LINE_LSTATUS), data);
        offset = int'(sb.req_cycle - core_release);
        step = offset - lane_step[line];
        if (data[10] !== 1'b1 && step < 24)
          sb.fail($sformatf("line %0d down now clear %0d cycles after a core release, %0d after its step from a lane release",
                            line, offset, step));
        if (data[10] !== 1'b0 && step >= 48)
          sb.fail($sformatf("line %0d down now still set %0d cycles after a core release", line, offset));
        if (data[10] === 1'b0 && (first_up[line] < 0 || offset < first_up[line])) first_up[line] = offset;
      end
    end
    for (int line = 0; line < 4; line++)
      sb.note($sformatf("line %0d down now first clear %0d cycles after a core release, %0d after a lane release",
                        line, first_up[line], lane_step[line]));
  endtask

  task automatic run_reset_lane();
    logic [31:0] data;
    power_on();
    lane_release_sweep();
    core_release_sweep();
    bring_up(cycle + 1200);

    wait_strobe(2);
    wait_cycle(sb.strobe_cyc[2] + sb.deskew + SLOT_CYCLES + 100);
    lane_reset(0, 4);
    wait_cycle(sb.strobe_cyc[2] + sb.deskew + 3 * SLOT_CYCLES + 100);
    lane_reset(2, 4);
    reg_check(line_reg(2, LINE_LSTATUS), 32'h4, 32'h4, "line 2 LSTATUS down seen, first access after its lane reset");

    wait_strobe(3);
    wait_cycle(sb.strobe_cyc[3] + sb.deskew + 2 * SLOT_CYCLES + 100);
    lane_reset(1, 4);
    wait_cycle(sb.strobe_cyc[3] + sb.deskew + 4 * SLOT_CYCLES + 100);
    lane_reset(3, 4);
    reg_check(line_reg(3, LINE_LSTATUS), 32'h4, 32'h4, "line 3 LSTATUS down seen, first access after its lane reset");

    wait_symbol_done(6);
    check_aligned(4'hF);
    check_vec_drained();
    check_counters(0, 0, expected_status(1'b0, 1'b0));
    for (int line = 0; line < 4; line++)
      reg_check(line_reg(line, LINE_LSTATUS), 32'h30C, 32'h70C, $sformatf("line %0d LSTATUS after its lane reset", line));
  endtask

  // Reg reset with a fill in flight, then an access in the first reg cycle after it
  task automatic run_reset_reg();
    logic [31:0] data;
    longint fill_request;
    power_on();
    bring_up(FIRST_STROBE);
    wait_strobe(2);
    wait_cycle(sb.strobe_cyc[2] + sb.deskew + 1000);

    sb.note("reg reset during a fill of line 3");
    fork
      reg_write(REG_FILL_TAPS + 3, {16'd77, 16'd5555});
      begin
        wait (reg_req === 1'b1);
        fill_request = cycle;
        wait_cycle(fill_request + 150);
        reg_reset(4);
      end
    join
    reg_check(tap_addr(3, 511), {16'd77, 16'd5555}, '1, "line 3 tap 511 in the first access after the reg reset");
    if (sb.ack_cycle < fill_request + 256)
      sb.fail($sformatf("the access after the reg reset was acknowledged %0d cycles after the fill request",
                     sb.ack_cycle - fill_request));
    for (int j = 0; j < SLOTS; j++) sb.tone[3].taps[j] = {16'd77, 16'd5555};
    reg_check(REG_ID, ID_VALUE, '1, "ID after the reg reset");
    reg_check(tap_addr(3, 0), {16'd77, 16'd5555}, '1, "line 3 tap 0 after the fill");

    sb.note("reg reset with the core idle");
    wait_cycle(cycle + 200);
    reg_reset(4);
    reg_write(REG_DESKEW, 32'd1900);
    reg_check(REG_DESKEW, 32'd1900, '1, "DESKEW written in the first access after the reg reset");
    reg_check(REG_CTRL, 32'h0000_0007, '1, "CTRL after the reg reset");

    wait_symbol_done(3);
    check_aligned(4'h7);
    check_vec_drained();
    check_counters(0, 0, expected_status(1'b0, 1'b0));
  endtask

  task automatic reset_everything();
    fork
      core_reset(8);
      reg_reset(4);
      lane_reset(0, 4);
      lane_reset(1, 4);
      lane_reset(2, 4);
      lane_reset(3, 4);
    join
  endtask

  // Every reset at once in mid-traffic
  task automatic run_reset_all();
    power_on();
    bring_up(FIRST_STROBE);
    wait_strobe(2);
    wait_cycle(sb.strobe_cyc[2] + sb.deskew + SLOT_CYCLES + 600);
    sb.note("all resets together");
    reset_everything();
    reg_check(REG_ID, ID_VALUE, '1, "ID in the first access after all resets");
    reg_check(REG_CTRL, 32'h0000_000F, '1, "CTRL after all resets");
    sb.note("traffic again");
    bring_up(cycle + 1200);
    wait_symbol_done(2);
    check_aligned(4'hF);
    check_vec_drained();
    check_counters(0, 0, expected_status(1'b0, 1'b0));
  endtask

  // Start without reset, with random inputs, then reset everything at the minimum lengths
  task automatic run_random_start();
    sb.note("running without reset");
    inputs_random = 1'b1;
    strobe_random = 1'b1;
    ready_random = 1'b1;
    fork
      reg_noise();
    join_none
    wait_cycle(2000);
    inputs_random = 1'b0;
    strobe_random = 1'b0;
    ready_random = 1'b0;
    wait_cycle(cycle + 4);

    sb.note("all resets together");
    fork
      reset_everything();
      begin
        wait (core_rst_n === 1'b0);
        outputs_checked = 1'b1;
      end
    join
    reg_check(REG_ID, ID_VALUE, '1, "ID in the first access after all resets");
    bring_up(cycle + 1200);
    wait_symbol_done(2);
    check_aligned(4'hF);
    check_vec_drained();
    check_counters(0, 0, expected_status(1'b0, 1'b0));
  endtask

  // A lane clock stopped for 56 periods in mid-traffic
  task automatic run_idle();
    power_on();
    bring_up(FIRST_STROBE);
    clear_line_status();
    wait_strobe(2);
    wait_cycle(sb.strobe_cyc[2] + sb.deskew + 3 * SLOT_CYCLES + 100);
    lane_stop_request[2] = 56;
    wait_cycle(cycle + 600);
    reg_check(line_reg(2, LINE_LSTATUS), 32'h10, 32'h10, "line 2 LSTATUS IDLE after its clock stopped");

    // the starved buffer may flag UNF before the lane counts as idle
    wait_strobe(3);
    wait_cycle(sb.strobe_cyc[3] + 1000);
    reg_check(line_reg(2, LINE_LSTATUS), 32'h218, 32'h318, "line 2 LSTATUS after its clock returned");
    reg_write(line_reg(2, LINE_LSTATUS), 32'h3);

    wait_symbol_done(5);
    check_aligned(4'hF);
    check_vec_drained();
    check_counters(0, 0, expected_status(1'b0, 1'b0));
    for (int line = 0; line < 4; line++) check_line_status(line, 1'b1);
  endtask

  // The loop step that line L's partition takes at strobe k, from the pilot of symbol k - 2,
  // once the model holds that pilot; 0 when it takes none
  task automatic loop_step_due(int line, int k, output int whole);
    drx_line_model model;
    int freq, frac;
    whole = 0;
    while ((sb.line_model[line] == null || sb.predicted[line] < k - 1) && sb.strobe_cyc.size() <= k) @(negedge core_clk);
    model = sb.line_model[line];
    if (model == null || sb.strobe_cyc.size() > k) return;
    if (!model.pilot_seen || !model.loop_enable || !model.symbol_valid(k - 2)) return;
    freq = model.freq;
    loop_step(model.pilot_value, model.kp, model.ki, model.pilot_gain, freq, whole, frac);
  endtask

  // Four lanes at +200 and -200 ppm with sample slips and the loop on every line, KP 255 on
  // lines 0 and 3 so that most pilots give them a whole-sample loop slip, and KP 1 on line 2,
  // whose steps then never reach a whole sample (J = 0) while KI still moves F. The bench takes each
  // coming step from the model and writes a move for the first of strobes 3 to 5 at which a slip
  // is due. Line 0's later move is made together with the slip (d = 100 keeps both in range).
  // For line 3 the bench sets d so that the slip alone ends at the edge of 0 to 511 and the move,
  // in the same direction, would pass it: the slip is made and the move refused with WEDGE.
  task automatic run_ppm();
    int freq_start [4];
    int whole, d;
    int move_strobe [4] = '{-1, -1, -1, -1};
    drx_line_model model;
    power_on();
    bring_up(FIRST_STROBE);
    clear_line_status();
    ready_random = 1'b1;
    for (int line = 0; line < 4; line++) freq_start[line] = lane_freq(line);

    for (int k = 3; k <= 5 && (move_strobe[0] < 0 || move_strobe[3] < 0); k++) begin
      wait_strobe(k - 1);
      foreach (move_strobe[line]) begin
        if ((line != 0 && line != 3) || move_strobe[line] >= 0) continue;
        loop_step_due(line, k, whole);
        if (whole == 0) continue;
        model = sb.line_model[line];
        if (line == 0) begin
          reg_write(line_reg(0, LINE_MOVE), 32'h1);
        end else begin
          d = whole < 0 ? 1 - model.adjust : 510 - model.adjust;
          if (d < 0 || d > 511) continue;
          reg_write(line_reg(3, LINE_WINDOW), {7'd0, 9'(cfg_c[3]), 7'd0, 9'(d)});
          reg_write(line_reg(3, LINE_MOVE), 32'(whole > 0));
        end
        if (sb.strobe_cyc.size() != k) sb.fail($sformatf("line %0d: the move was written after strobe %0d", line, k));
        move_strobe[line] = k;
        sb.note($sformatf("line %0d: loop slip of %0d due at strobe %0d, move written", line, whole, k));
      end
    end

    wait_symbol_done(move_strobe[0] > 3 || move_strobe[3] > 3 ? 6 : 4);
    check_aligned(4'hF);
    check_vec_drained();
    for (int line = 0; line < 4; line++) begin
      check_line_status(line, 1'b1);
      if (sb.slip_log[line].size() == 0) sb.fail($sformatf("line %0d made no sample slip", line));
      if (sb.line_model[line] != null) begin
        sb.note($sformatf("line %0d: %0d sample slips, %0d loop slips, %0d moves, ADJUST %0d, WEDGE %0d, F %0d to %0d",
                          line, sb.slip_log[line].size(), sb.line_model[line].loop_slips, sb.line_model[line].moves,
                          sb.line_model[line].adjust, sb.line_model[line].wedge, freq_start[line],
                          sb.line_model[line].freq));
        if (sb.line_model[line].freq == freq_start[line]) sb.fail($sformatf("line %0d: the loop never changed F", line));
      end
    end

    // the scenario itself, so that a change of stimulus cannot hide it
    if (sb.line_model[2] != null && sb.line_model[2].loop_slips != 0)
      sb.fail($sformatf("line 2: %0d loop slips with KP 1", sb.line_model[2].loop_slips));
    foreach (move_strobe[line]) begin
      if (line != 0 && line != 3) continue;
      model = sb.line_model[line];
      if (move_strobe[line] < 0) begin
        sb.note($sformatf("line %0d: no loop slip due at strobes 3 to 5, so no move met one", line));
      end else if (model != null && model.symbols.exists(move_strobe[line])) begin
        if (model.symbols[move_strobe[line]].loop_step == 0 ||
            model.symbols[move_strobe[line]].move_taken != (line == 0))
          sb.fail($sformatf("line %0d at strobe %0d: loop slip %0d, move made %0d", line, move_strobe[line],
                            model.symbols[move_strobe[line]].loop_step, model.symbols[move_strobe[line]].move_taken));
        if (line == 3 && !model.wedge) sb.fail("line 3: the refused move set no WEDGE");
      end
    end
  endtask

  initial begin
    void'($value$plusargs("run=%s", run_name));
    sb.run_name = run_name;
    if ($value$plusargs("fault=%s", fault)) sb.note($sformatf("fault %s", fault));
    void'($value$plusargs("period_ns=%f", core_period));
    sb.note($sformatf("core period %0.3f ns", core_period));
    for (int line = 0; line < 4; line++) lane_start[line] = real'($urandom_range(999, 0)) / 1000.0;
    reg_start = real'($urandom_range(19, 0));
    sb.teq_taps = 1;
    sb.reset_shadows();
    setup_run();
    make_sources();

    if (run_name == "random_start") begin
      core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      lane_rst_n = '1;
    end else begin
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      lane_rst_n = '0;
    end
    fork
      core_clock();
      reg_clock();
      reg_server();
      core_driver();
      watchdog();
    join_none
    for (int line = 0; line < 4; line++) begin
      automatic int index = line;
      fork
        lane_clock(index);
      join_none
    end

    run_selected();
    finish_bench();
  end

endmodule
