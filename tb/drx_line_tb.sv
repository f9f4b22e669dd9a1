// Line partition testbench
`timescale 1ns / 1ps

module drx_line_tb;
  import drx_model_pkg::*;

  // Line register offsets
  localparam int LCTRL   = 7'h00;
  localparam int WINDOW  = 7'h01;
  localparam int MOVE    = 7'h02;
  localparam int FREQ    = 7'h03;
  localparam int LOOP    = 7'h04;
  localparam int RATE    = 7'h05;
  localparam int LSTATUS = 7'h06;
  localparam int SLIPS   = 7'h07;
  localparam int ADJUST  = 7'h08;
  localparam int PHASE   = 7'h09;
  localparam int ACQ     = 7'h0A;
  localparam int TEQ     = 7'h40;

  localparam int FREQ_200PPM = 3355;

  // Clocks, resets and ports

  real         core_period = 8.0;
  real         lane_ppm = 0.0;
  real         lane_phase = 10.0;
  bit          lane_running = 1'b0;
  longint      lane_edges = 0;

  logic        core_clk = 1'b0;
  logic        lane_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic [13:0] lane_data = '0;
  logic        sym_strobe = 1'b0;
  logic        cfg_sel = 1'b0;
  logic        cfg_we = 1'b0;
  logic [6:0]  cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire  [31:0] cfg_rdata;
  logic        sb_rd = 1'b0;
  logic [1:0]  sb_slot = '0;
  logic [8:0]  sb_addr = '0;
  wire         sb_wait;
  wire         sb_rvalid;
  wire [127:0] sb_rdata;
  wire [1:0]   sb_last;
  wire [3:0]   sb_seq;
  wire         sb_ok;
  logic        pilot_valid = 1'b0;
  logic [15:0] pilot_phase = '0;
  wire         slip_valid;
  wire         slip_dir;
  wire [3:0]   slip_sym;
  wire         line_down;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  wire [8:0]   scan_out;

  drx_line dut (
    .lane_clk    (lane_clk),
    .lane_rst_n  (lane_rst_n),
    .lane_data   (lane_data),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .sym_strobe  (sym_strobe),
    .cfg_sel     (cfg_sel),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata),
    .sb_rd       (sb_rd),
    .sb_slot     (sb_slot),
    .sb_addr     (sb_addr),
    .sb_wait     (sb_wait),
    .sb_rvalid   (sb_rvalid),
    .sb_rdata    (sb_rdata),
    .sb_last     (sb_last),
    .sb_seq      (sb_seq),
    .sb_ok       (sb_ok),
    .pilot_valid (pilot_valid),
    .pilot_phase (pilot_phase),
    .slip_valid  (slip_valid),
    .slip_dir    (slip_dir),
    .slip_sym    (slip_sym),
    .line_down   (line_down),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Lane clock on absolute edge times, so the offset never drifts
  real lane_period;

  task automatic lane_clock();
    real start;
    longint k;
    forever begin
      wait (lane_running);
      lane_period = core_period * 31250.0 / 4416.0 / (1.0 + lane_ppm * 1.0e-6);
      start = $realtime + lane_phase;
      k = 0;
      while (lane_running) begin
        #(start + k * lane_period - $realtime);
        lane_clk = 1'b1;
        lane_edges++;
        #(start + (k + 0.5) * lane_period - $realtime);
        lane_clk = 1'b0;
        k++;
      end
    end
  endtask

  // Lane data 10 ns after the edge, sample k after edge k
  logic signed [13:0] samples [$];

  always @(posedge lane_clk) begin
    longint k;
    k = lane_edges;
    #10.0;
    lane_data = k < samples.size() ? samples[k] : 14'd0;
  end

  // Band-limited lane signal: twelve tones below 1,216 with a fixed seed per run
  int unsigned lcg_state;

  function automatic int unsigned lcg();
    lcg_state = lcg_state * 1664525 + 1013904223;
    return lcg_state >> 8;
  endfunction

  function automatic void make_samples(int seed, int count);
    real freq [12], amp [12], phase [12];
    lcg_state = seed;
    for (int i = 0; i < 12; i++) begin
      freq[i] = 2.0 * 3.14159265358979 * (20.0 + real'(lcg() % 1190)) / 4096.0;
      amp[i] = 300.0 + real'(lcg() % 400);
      phase[i] = real'(lcg() % 6283) / 1000.0;
    end
    samples.delete();
    for (int k = 0; k < count; k++) begin
      real v;
      v = 0.0;
      for (int i = 0; i < 12; i++) v += amp[i] * $cos(freq[i] * k + phase[i]);
      samples.push_back(14'($rtoi(v)));
    end
  endfunction

  // Toggle the scan inputs in functional mode, where they must change nothing
  bit          scan_noise = 1'b0;
  int unsigned scan_state = 1;

  always @(negedge core_clk) begin
    if (scan_noise) begin
      scan_state = scan_state * 1103515245 + 12345;
      scan_in <= 9'(scan_state >> 16);
    end
  end

  // Core cycle and tick count, the partition's phase counter replayed
  longint cycle = 0;
  longint ticks = 0;
  int     phase_count = 0;
  longint strobe_ticks [$];
  longint strobe_cycles [$];
  bit     strobes_on = 1'b0;
  longint strobe_first = 0;

  // Strobe n falls n periods after strobe_first. From strobe strobe_shift_from
  // on, every strobe is strobe_shift cycles later, or earlier when negative.
  int     strobe_shift_from = -1;
  int     strobe_shift = 0;

  function automatic longint strobe_cycle(longint n);
    longint at;
    at = strobe_first + n * PERIOD_CYCLES;
    if (strobe_shift_from >= 0 && n >= strobe_shift_from) at += strobe_shift;
    return at;
  endfunction

  function automatic bit strobe_due(longint at);
    longint n;
    if (at < strobe_first) return 1'b0;
    n = (at - strobe_first) / PERIOD_CYCLES;
    return at == strobe_cycle(n) || at == strobe_cycle(n + 1);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      cycle <= 0;
      ticks <= 0;
      phase_count <= 0;
    end else begin
      cycle <= cycle + 1;
      if (sym_strobe) begin
        phase_count <= 0;
        ticks <= ticks + 1;
        strobe_ticks.push_back(ticks);
        strobe_cycles.push_back(cycle);
      end else if (phase_count + 4416 >= 31250) begin
        phase_count <= phase_count + 4416 - 31250;
        ticks <= ticks + 1;
      end else begin
        phase_count <= phase_count + 4416;
      end
    end
    sym_strobe <= core_rst_n && strobes_on && strobe_due(cycle + 1);
  end

  // Failures, progress and the watchdog
  int     errors = 0;
  string  run_name = "";
  longint cycle_limit = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) $display("[%0t] %s: MISMATCH %s", $time, run_name, text);
  endtask

  task automatic note(string text);
    $display("[%0t] %s: %s", $time, run_name, text);
  endtask

  always @(posedge core_clk) begin
    if (cycle_limit > 0 && cycle >= cycle_limit) begin
      $display("[%0t] %s: MISMATCH watchdog at %0d core cycles", $time, run_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Register access. Tasks step on the falling edge: inputs change half a
  // cycle before the partition samples them, and outputs and counters are read
  // settled, so every simulator orders them alike.

  longint write_tick;
  longint write_cycle;

  task automatic cfg_write(int addr, logic [31:0] data);
    @(negedge core_clk);
    cfg_sel <= 1'b1;
    cfg_we <= 1'b1;
    cfg_addr <= 7'(addr);
    cfg_wdata <= data;
    @(negedge core_clk);
    cfg_sel <= 1'b0;
    cfg_we <= 1'b0;
    write_tick = ticks;
    write_cycle = cycle;
    @(negedge core_clk);
  endtask

  // Reads invert the write data left on the bus, which a read must ignore
  task automatic cfg_read(int addr, output logic [31:0] data);
    @(negedge core_clk);
    cfg_sel <= 1'b1;
    cfg_we <= 1'b0;
    cfg_addr <= 7'(addr);
    cfg_wdata <= ~cfg_wdata;
    @(negedge core_clk);
    cfg_sel <= 1'b0;
    @(negedge core_clk);
    data = cfg_rdata;
  endtask

  task automatic expect_reg(int addr, logic [31:0] want, logic [31:0] mask = '1, string name = "");
    logic [31:0] got;
    cfg_read(addr, got);
    if ((got & mask) !== (want & mask))
      fail($sformatf("register %s (0x%02h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     name, addr, got, want, mask));
  endtask

  // Symbol-buffer reads, answered in order

  typedef struct { int slot; int addr; longint at; } request_t;
  typedef struct { int slot; int addr; logic [127:0] data; longint asked; longint at; longint tick; } response_t;
  request_t  sb_pending [$];
  response_t sb_answers [$];
  int        sb_latency_min = 1000;
  bit        sb_logging = 1'b0;
  bit        sb_wait_log [longint];

  always @(posedge core_clk) begin
    if (core_rst_n && sb_rvalid) begin
      if (sb_pending.size() == 0) begin
        fail("sb_rvalid without a request");
      end else begin
        request_t r;
        r = sb_pending.pop_front();
        if (cycle - r.at < 3) fail($sformatf("sb_rvalid %0d cycles after the request", cycle - r.at));
        if (cycle - r.at < sb_latency_min) sb_latency_min = int'(cycle - r.at);
        sb_answers.push_back('{r.slot, r.addr, sb_rdata, r.at, cycle, ticks});
      end
    end
    if (core_rst_n && sb_rd) sb_pending.push_back('{int'(sb_slot), int'(sb_addr), cycle});
    if (sb_logging) sb_wait_log[cycle] = sb_wait;
  end

  task automatic sb_read(int slot, int first, int count, output logic [127:0] data [$]);
    int sent, wait_cycles;
    sent = 0;
    sb_answers.delete();
    while (sent < count) begin
      @(negedge core_clk);
      if (!sb_wait) begin
        sb_rd <= 1'b1;
        sb_slot <= 2'(slot);
        sb_addr <= 9'(first + sent);
        sent++;
      end else begin
        sb_rd <= 1'b0;
      end
    end
    @(negedge core_clk);
    sb_rd <= 1'b0;
    wait_cycles = 0;
    while (sb_answers.size() < count && wait_cycles < 200) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (sb_answers.size() != count)
      fail($sformatf("%0d of %0d symbol-buffer reads answered", sb_answers.size(), count));
    data.delete();
    foreach (sb_answers[i]) data.push_back(sb_answers[i].data);
  endtask

  // Reads as hard as the top may press them: one a cycle, and after seeing
  // sb_wait rise, the request already decided plus four more, then none
  // until it falls. The answers are left in sb_answers.
  int sb_wait_rises = 0;

  task automatic sb_stream(int slot, int first, int count);
    int sent, allowed, wait_cycles;
    bit seen;
    sent = 0;
    seen = 1'b0;
    allowed = count;
    sb_answers.delete();
    while (sent < count) begin
      @(negedge core_clk);
      if (sb_wait && !seen) begin
        sb_wait_rises++;
        allowed = sent + 5;
      end
      if (!sb_wait) allowed = count;
      seen = sb_wait;
      if (sent < allowed) begin
        sb_rd <= 1'b1;
        sb_slot <= 2'(slot);
        sb_addr <= 9'(first + sent);
        sent++;
      end else begin
        sb_rd <= 1'b0;
      end
    end
    @(negedge core_clk);
    sb_rd <= 1'b0;
    wait_cycles = 0;
    while ((sb_answers.size() < count || sb_wait) && wait_cycles < 200) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    if (sb_answers.size() != count)
      fail($sformatf("%0d of %0d streamed symbol-buffer reads answered", sb_answers.size(), count));
    if (sb_wait) fail("sb_wait still high with no request waiting");
  endtask

  // sb_wait against the requests that waited. A request that took longer
  // than the fastest answer waited for that many cycles, and sb_wait must be
  // high exactly while two or more wait, give or take a cycle for the
  // registers on the way.
  localparam int WAIT_LAG = 2;

  task automatic check_wait_log();
    longint first, last, waiting [longint];
    int wrong, high;
    first = sb_answers[0].asked;
    last = sb_answers[sb_answers.size() - 1].at;
    for (longint c = first; c <= last; c++) waiting[c] = 0;
    foreach (sb_answers[i]) begin
      longint held;
      held = sb_answers[i].at - sb_answers[i].asked - sb_latency_min;
      for (longint c = sb_answers[i].asked + 1; c <= sb_answers[i].asked + held; c++) waiting[c]++;
    end
    wrong = 0;
    high = 0;
    for (longint c = first + WAIT_LAG + 1; c < last; c++) begin
      bit want [3];
      if (!sb_wait_log.exists(c)) continue;
      for (int k = 0; k < 3; k++) want[k] = waiting[c - WAIT_LAG - 1 + k] >= 2;
      if (sb_wait_log[c]) high++;
      if (sb_wait_log[c] != want[1] && sb_wait_log[c] != want[0] && sb_wait_log[c] != want[2]) begin
        if (wrong < 4) fail($sformatf("sb_wait %0d at cycle %0d with %0d requests waiting", sb_wait_log[c], c,
                                      waiting[c - WAIT_LAG]));
        wrong++;
      end
    end
    note($sformatf("sb_wait high in %0d cycles, %0d mismatches against the waiting requests", high, wrong));
  endtask

  // Commanded-move reports
  typedef struct { longint at; bit dir; int symbol; } slip_t;
  slip_t slip_reports [$];

  always @(posedge core_clk)
    if (core_rst_n && slip_valid) slip_reports.push_back('{cycle, slip_dir, int'(slip_sym)});

  // line_down edges
  bit     down_level = 1'b0;
  longint down_rise = -1;
  longint down_fall = -1;
  longint down_fall_tick = 0;
  longint down_fall_edges = 0;

  always @(posedge core_clk) begin
    if (core_rst_n && line_down === 1'b1 && !down_level) begin
      down_level <= 1'b1;
      down_rise <= cycle;
    end
    if (core_rst_n && line_down === 1'b0 && down_level) begin
      down_level <= 1'b0;
      down_fall <= cycle;
      down_fall_tick <= ticks;
      down_fall_edges <= lane_edges;
    end
  end

  // Waiting

  task automatic wait_cycle(longint target);
    while (cycle < target) @(negedge core_clk);
  endtask

  task automatic wait_tick(longint target);
    while (ticks <= target) @(negedge core_clk);
  endtask

  task automatic wait_strobe(int n);
    while (strobe_ticks.size() <= n) @(negedge core_clk);
  endtask

  // Tick of strobe n, from the cycles between strobes as the phase counter
  // runs. A period of L cycles has 1 + floor((L - 1) * 4,416 / 31,250) ticks.
  function automatic longint strobe_tick(int n);
    longint at;
    at = strobe_ticks[0];
    for (int k = 1; k <= n; k++)
      at += 1 + (strobe_cycle(k) - strobe_cycle(k - 1) - 1) * SYMBOL_TICKS / PERIOD_CYCLES;
    return at;
  endfunction

  function automatic bit strobe_at(longint t);
    longint base;
    base = strobe_ticks[0];
    if (strobe_shift_from > 0 && t > strobe_tick(strobe_shift_from - 1)) base = strobe_tick(strobe_shift_from);
    return t >= base && (t - base) % SYMBOL_TICKS == 0;
  endfunction

  // Check that strobe n came at the planned cycle and tick
  task automatic check_strobe(int n);
    wait_strobe(n);
    if (strobe_cycles[n] != strobe_cycle(n) || strobe_ticks[n] != strobe_tick(n))
      fail($sformatf("strobe %0d at cycle %0d, tick %0d, planned for cycle %0d, tick %0d", n, strobe_cycles[n],
                     strobe_ticks[n], strobe_cycle(n), strobe_tick(n)));
    else note($sformatf("strobe %0d at cycle %0d, %0d cycles after strobe %0d, period of %0d ticks", n,
                        strobe_cycles[n], strobe_cycles[n] - strobe_cycles[n - 1], n - 1,
                        strobe_ticks[n] - strobe_ticks[n - 1]));
  endtask

  // Bring-up: both resets, lane running, strobes scheduled

  task automatic start_run(real ppm, real phase, int seed, int sample_count, longint limit);
    cycle_limit = 0;
    core_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    strobes_on = 1'b0;
    sym_strobe = 1'b0;
    cfg_sel = 1'b0;
    pilot_valid = 1'b0;
    lane_running = 1'b0;
    strobe_shift_from = -1;
    strobe_shift = 0;
    #(200.0);
    lane_ppm = ppm;
    lane_phase = phase;
    make_samples(seed, sample_count);
    lane_edges = 0;
    strobe_ticks.delete();
    strobe_cycles.delete();
    slip_reports.delete();
    sb_pending.delete();
    lane_running = 1'b1;

    // Request a symbol-buffer read through the core reset, dropped with the
    // release. The partition must take no request while in reset.
    sb_slot = 2'd1;
    sb_addr = 9'd300;
    sb_rd = 1'b1;
    repeat (6) @(posedge lane_clk);
    #(3.0);
    lane_rst_n = 1'b1;
    repeat (10) @(negedge core_clk);
    core_rst_n <= 1'b1;
    sb_rd <= 1'b0;
    @(negedge core_clk);
    @(negedge core_clk);
    cycle_limit = limit;

    // The line stays down through the 32-cycle hold of the lane write side
    // and four lane cycles after it, which outlasts the lane reset's release.
    while (line_down !== 1'b0 && cycle < 300) @(negedge core_clk);
    if (line_down !== 1'b0 || cycle < 32.0 + 4.0 * lane_period / core_period)
      fail($sformatf("line_down %b at cycle %0d after the core reset, expected high until at least %0.1f", line_down,
                     cycle, 32.0 + 4.0 * lane_period / core_period));
    else note($sformatf("line_down low at cycle %0d after the core reset", cycle));
    note($sformatf("reset released, lane at %0.1f ppm, lane phase %0.1f ns, core period %0.3f ns",
                   ppm, phase, core_period));
  endtask

  function automatic void schedule_strobes(longint first);
    strobe_first = first;
    strobes_on = 1'b1;
  endfunction

  // Equalizer size, found from the taps that read back
  int teq_taps = 0;

  task automatic probe_teq();
    logic [31:0] value;
    teq_taps = 0;
    for (int i = 0; i < 64; i++) begin
      cfg_write(TEQ + i, 32'(16'(1000 + 7 * i)));
      cfg_read(TEQ + i, value);
      if (value[15:0] == 16'(1000 + 7 * i)) begin
        if (teq_taps != i) fail($sformatf("TEQ[%0d] reads back but TEQ[%0d] does not", i, teq_taps));
        teq_taps = i + 1;
      end else if (value != 0) begin
        fail($sformatf("TEQ[%0d] beyond the taps reads 0x%08h", i, value));
      end
      cfg_write(TEQ + i, i == 0 ? 32'd16384 : 32'd0);
    end
    note($sformatf("equalizer has %0d taps", teq_taps));
    if (teq_taps == 0) fail("no equalizer tap reads back");
  endtask

  // Reference model set-up

  int                 model_d;
  int                 model_c;
  logic signed [15:0] model_teq [TEQ_MAX];

  function automatic drx_line_model new_model(longint restart_tick, longint index, int freq, int last_symbol);
    drx_line_model m;
    m = new();
    m.lane = samples;
    m.window_d = model_d;
    m.window_c = model_c;
    m.d_now = model_d;
    m.c_now = model_c;
    m.teq_taps = teq_taps > 0 ? teq_taps : 1;
    m.teq_h = model_teq;
    m.tick_count = restart_tick;
    m.symbol = last_symbol;
    m.write_freq(freq, index);
    return m;
  endfunction

  // model ticks with the partition's strobes
  function automatic void model_to(drx_line_model m, longint target);
    while (m.tick_count < target)
      m.tick(strobe_at(m.tick_count));
  endfunction

  function automatic bit model_complete(drx_line_model m, int n);
    longint limit;
    limit = m.tick_count + 3 * SYMBOL_TICKS;
    while (!(m.symbols.exists(n) && m.symbols[n].complete) && m.tick_count < limit) model_to(m, m.tick_count + 1);
    return m.symbols.exists(n) && m.symbols[n].complete;
  endfunction

  // Lower words 0 to 15 of symbol n against a candidate. The candidate is moved
  // straight to 80 ticks before strobe n, because F is constant until then.
  function automatic int candidate_misses(drx_line_model m, int n, logic [127:0] words [$]);
    int misses;
    longint target, total;
    target = strobe_tick(n) - 80;
    if (target > m.tick_count + 16) begin
      total = (target - m.tick_count) * ((longint'(1) <<< 24) + m.freq);
      m.next_index += total >>> 24;
      m.pfrac = int'(total & ((longint'(1) <<< 24) - 1));
      for (int i = 0; i < 8; i++) m.delay_line[i] = m.lane_sample(m.next_index - 8 + i);
      m.tick_count = target;
      m.symbol = n - 1;
    end
    model_to(m, strobe_tick(n) + model_d + model_c + 64 + 1);
    if (!m.symbols.exists(n)) return 1000;
    misses = 0;
    for (int w = 0; w < 16; w++)
      if (m.symbols[n].word(w) !== words[w][63:0]) misses++;
    return misses;
  endfunction

  // Find the restart tick and first lane index that explain the first words of symbol n
  task automatic align(input longint tick_low, input longint tick_high, input longint index_low,
                       input longint index_high, input int freq, input int n, input int last_symbol,
                       input logic [127:0] words [$], output drx_line_model found);
    int best, best_misses, hits;
    longint best_tick, best_index;
    found = null;
    best_misses = 1000;
    hits = 0;
    best_tick = 0;
    best_index = 0;
    for (longint t = tick_low; t <= tick_high; t++) begin
      for (longint i = index_low; i <= index_high; i++) begin
        drx_line_model m;
        m = new_model(t, i, freq, last_symbol);
        best = candidate_misses(m, n, words);
        if (best == 0) hits++;
        if (best < best_misses) begin
          best_misses = best;
          best_tick = t;
          best_index = i;
        end
      end
    end
    if (best_misses != 0) begin
      fail($sformatf("no restart tick in %0d..%0d and lane index in %0d..%0d explains symbol %0d (best %0d of 16 words wrong at tick %0d, index %0d)",
                     tick_low, tick_high, index_low, index_high, n, best_misses, best_tick, best_index));
      return;
    end
    if (hits > 1) note($sformatf("%0d candidates match, taking the first", hits));
    note($sformatf("aligned: restart at tick %0d (strobe %0d at tick %0d), first lane index %0d",
                   best_tick, n, strobe_tick(n), best_index));
    found = new_model(best_tick, best_index, freq, last_symbol);
  endtask

  // Symbol n complete in the partition, read it whole and compare

  task automatic check_symbol(drx_line_model m, int n);
    logic [127:0] words [$];
    int misses, slot;
    slot = n % 3;
    if (!model_complete(m, n)) begin
      fail($sformatf("model has no complete symbol %0d", n));
      return;
    end
    wait_tick(m.symbols[n].done_tick + 40);
    if (sb_last !== 2'(slot) || sb_seq !== 4'(n) || sb_ok !== m.symbols[n].valid)
      fail($sformatf("symbol %0d complete: sb_last %0d sb_seq %0d sb_ok %0d, expected %0d %0d %0d",
                     n, sb_last, sb_seq, sb_ok, slot, n % 16, m.symbols[n].valid));
    sb_read(slot, 0, 512, words);
    misses = 0;
    foreach (words[w]) begin
      for (int half = 0; half < 2; half++) begin
        logic [63:0] want;
        want = m.symbols[n].word(w + 512 * half);
        if (words[w][64*half +: 64] !== want) begin
          if (misses < 4)
            fail($sformatf("symbol %0d word %0d (slot %0d address %0d) is %016h, expected %016h",
                           n, w + 512 * half, slot, w, words[w][64*half +: 64], want));
          misses++;
        end
      end
    end
    if (misses > 4) fail($sformatf("symbol %0d: %0d of 1024 words wrong in all", n, misses));
    note($sformatf("symbol %0d read from slot %0d, %0d of 1024 words match, valid %0d, %0d sample slips so far",
                   n, slot, 1024 - misses, m.symbols[n].valid, m.sample_slips));
  endtask

  // Words of a symbol still being written, with both halves taken from the ring
  task automatic check_partial(drx_line_model m, int n);
    logic [127:0] words [$];
    logic [63:0] want;
    longint done;
    int count, misses, checked;
    model_to(m, ticks - 40);
    count = 0;
    while (count < 512) begin
      longint done_low, done_high;
      if (!m.ring_word((1024 * n + count) % RING_WORDS, want, done_low)) break;
      if (done_low != m.symbols[n].start + m.symbols[n].offset + 4 * count + 3) break;
      count++;
    end
    if (count == 0) begin
      fail($sformatf("no word of symbol %0d written yet", n));
      return;
    end
    sb_read(n % 3, 0, count, words);
    misses = 0;
    checked = 0;
    foreach (words[w]) begin
      for (int half = 0; half < 2; half++) begin
        if (!m.ring_word((1024 * n + w + 512 * half) % RING_WORDS, want, done)) continue;
        checked++;
        if (words[w][64*half +: 64] !== want) begin
          if (misses < 4)
            fail($sformatf("ring word %0d (slot %0d address %0d) is %016h, expected %016h",
                           (1024 * n + w + 512 * half) % RING_WORDS, n % 3, w, words[w][64*half +: 64], want));
          misses++;
        end
      end
    end
    note($sformatf("symbol %0d in progress: %0d addresses of slot %0d read, %0d of %0d ring words match",
                   n, count, n % 3, checked - misses, checked));
  endtask

  // Ring word r as the model has it at tick t, unless a write to it falls
  // within 40 ticks of t, where the read may see either word
  function automatic bit ring_at(drx_line_model m, int r, longint t, output logic [63:0] word);
    longint best;
    best = -1;
    foreach (m.symbols[k]) begin
      int w;
      longint done;
      w = (r - ((1024 * k) % RING_WORDS) + RING_WORDS) % RING_WORDS;
      if (w >= 1024) continue;
      done = m.symbols[k].start + m.symbols[k].offset + 4 * w + 3;
      if (done > t - 40 && done < t + 40) return 1'b0;
      if (done <= t - 40 && done > best) begin
        best = done;
        word = m.symbols[k].word(w);
      end
    end
    return best >= 0;
  endfunction

  // Stream a slot while the partition writes, then check every answer and sb_wait
  task automatic check_stream(drx_line_model m, int slot, int first, int count);
    int misses, checked;
    logic [63:0] want;
    sb_wait_log.delete();
    sb_logging = 1'b1;
    sb_stream(slot, first, count);
    sb_logging = 1'b0;
    if (sb_answers.size() == 0) return;
    check_wait_log();
    model_to(m, sb_answers[sb_answers.size() - 1].tick + 41);
    misses = 0;
    checked = 0;
    foreach (sb_answers[i]) begin
      for (int half = 0; half < 2; half++) begin
        int r;
        r = (512 * (2 * slot + half) + sb_answers[i].addr) % RING_WORDS;
        if (!ring_at(m, r, sb_answers[i].tick, want)) continue;
        checked++;
        if (sb_answers[i].data[64*half +: 64] !== want) begin
          if (misses < 4)
            fail($sformatf("streamed ring word %0d (slot %0d address %0d) is %016h, expected %016h",
                           r, slot, sb_answers[i].addr, sb_answers[i].data[64*half +: 64], want));
          misses++;
        end
      end
    end
    if (checked < count) fail($sformatf("only %0d ring words of %0d reads could be checked", checked, count));
    note($sformatf("slot %0d streamed from address %0d: %0d of %0d ring words match, sb_wait rose %0d times so far",
                   slot, first, checked - misses, checked, sb_wait_rises));
  endtask

  // counts restart with a SLIPS write
  longint slips_clear_tick;

  function automatic void clear_model_counts(drx_line_model m, longint at);
    model_to(m, at);
    m.sample_slips = 0;
    m.loop_slips = 0;
    m.moves = 0;
  endfunction

  // SLIPS, LSTATUS and ADJUST against the model. The sample count may take
  // either value when a slip falls within four ticks of the read.
  task automatic check_counters(drx_line_model m, bit expect_tracking);
    logic [31:0] slips, status, adjust;
    int early, late;
    longint read_tick;
    cfg_read(SLIPS, slips);
    read_tick = ticks;
    model_to(m, read_tick - 6);
    early = m.sample_slips;
    model_to(m, read_tick + 2);
    late = m.sample_slips;
    cfg_read(LSTATUS, status);
    cfg_read(ADJUST, adjust);
    if (slips[15:0] != 16'(early) && slips[15:0] != 16'(late))
      fail($sformatf("SLIPS.sample %0d, model %0d", slips[15:0], late));
    if (slips[31:16] != {8'(m.moves), 8'(m.loop_slips)})
      fail($sformatf("SLIPS moves %0d loop %0d, model %0d %0d", slips[31:24], slips[23:16], m.moves, m.loop_slips));
    if (status[1:0] != 2'b00) fail($sformatf("LSTATUS 0x%08h: buffer OVF %0d UNF %0d", status, status[0], status[1]));
    if (expect_tracking && status[9:8] != 2'd3) fail($sformatf("LSTATUS state %0d, expected tracking", status[9:8]));
    if (adjust[7:0] != 8'(m.adjust)) fail($sformatf("ADJUST %0d, model %0d", $signed(adjust[7:0]), m.adjust));
    note($sformatf("SLIPS 0x%08h, LSTATUS 0x%08h, ADJUST %0d", slips, status, $signed(adjust[7:0])));
  endtask

  // Common start of the lane runs: settings, FREQ write, first strobe and symbol 0

  longint freq_write_tick;
  longint freq_write_edges;

  localparam logic signed [15:0] TAP_SET [8] = '{14000, 3000, -2000, 800, -500, 300, -200, 100};

  task automatic lane_start(real ppm, real phase, int seed, int d, int c, int taps, longint limit,
                            output drx_line_model m);
    logic [127:0] words [$];
    int freq;
    freq = ppm > 0 ? FREQ_200PPM : -FREQ_200PPM;
    start_run(ppm, phase, seed, 60000, limit);
    wait_cycle(200);
    foreach (model_teq[i]) model_teq[i] = '0;
    model_teq[0] = 16384;
    if (taps > 0) begin
      probe_teq();
      for (int i = 0; i < teq_taps && i < taps; i++) begin
        model_teq[i] = TAP_SET[i];
        cfg_write(TEQ + i, 32'(model_teq[i]));
      end
    end
    model_d = d;
    model_c = c;
    cfg_write(WINDOW, {7'd0, 9'(c), 7'd0, 9'(d)});
    cfg_write(FREQ, 32'(16'(freq)));
    freq_write_tick = write_tick;
    freq_write_edges = lane_edges;
    note($sformatf("FREQ written with %0d at tick %0d, lane edge %0d", freq, freq_write_tick, freq_write_edges));
    repeat (100) @(negedge core_clk);
    cfg_write(LSTATUS, 32'h7F);
    schedule_strobes(write_cycle + 8000);
    wait_strobe(0);
    note($sformatf("strobe 0 at cycle %0d, tick %0d", strobe_cycles[0], strobe_ticks[0]));

    // wait for the first words of symbol 0 and find the alignment
    wait_tick(strobe_tick(0) + d + c + 64 + 40);
    sb_read(0, 0, 16, words);
    align(freq_write_tick - 1, freq_write_tick + 1, freq_write_edges - 24, freq_write_edges,
          freq, 0, -1, words, m);
  endtask

  // Runs

  task automatic run_lane(real ppm, real phase, int seed, int d, int c, int taps);
    drx_line_model m;
    lane_start(ppm, phase, seed, d, c, taps, 50000, m);
    if (m == null) return;
    check_symbol(m, 0);
    check_counters(m, 1'b1);
    if (m.sample_slips == 0) fail("no sample slip in the run");
    wait_cycle(48500);
    check_partial(m, 1);
    note($sformatf("minimum symbol-buffer read latency %0d cycles", sb_latency_min));
  endtask

  task automatic run_reads();
    drx_line_model m;
    scan_noise = 1'b1;
    sb_wait_rises = 0;
    lane_start(200.0, 9.0, 31, 0, 0, 8, 90000, m);
    if (m == null) return;
    check_symbol(m, 0);

    // stream symbol 1 and then symbol 0 while symbol 1's second half is written
    wait_tick(strobe_tick(1) + 2400);
    check_stream(m, 1, 0, 512);
    check_stream(m, 0, 0, 512);
    if (sb_wait_rises == 0) fail("sb_wait never rose while reads met partition writes");
    check_symbol(m, 1);
    check_counters(m, 1'b1);
    note($sformatf("minimum symbol-buffer read latency %0d cycles", sb_latency_min));
  endtask

  task automatic run_registers();
    logic [31:0] value;
    start_run(0.0, 21.0, 3, 4000, 20000);
    wait_cycle(200);

    // check reset values
    note("reset values");
    expect_reg(LCTRL, 32'h2, '1, "LCTRL");
    expect_reg(WINDOW, 32'h0, '1, "WINDOW");
    expect_reg(FREQ, 32'h0, '1, "FREQ");
    expect_reg(LOOP, 32'h04001040, '1, "LOOP");
    expect_reg(RATE, 32'h0, '1, "RATE");
    expect_reg(LSTATUS, 32'h100, 32'hFFFF_FBE0, "LSTATUS");
    expect_reg(SLIPS, 32'h0, '1, "SLIPS");
    expect_reg(ADJUST, 32'h0, '1, "ADJUST");
    expect_reg(PHASE, 32'h0, '1, "PHASE");
    expect_reg(ACQ, 32'h6, '1, "ACQ");
    expect_reg(TEQ, 32'd16384, '1, "TEQ[0]");
    for (int i = 1; i < 64; i++) expect_reg(TEQ + i, 32'h0, '1, $sformatf("TEQ[%0d]", i));
    for (int a = 7'h0B; a < 7'h40; a++) expect_reg(a, 32'h0, '1, "unlisted");
    if (line_down !== 1'b0) fail("line_down set with the lane running");

    // check read-back of every writable field
    note("read-back");
    cfg_write(LCTRL, 32'hFFFF_FFFF);
    expect_reg(LCTRL, 32'h3, '1, "LCTRL");
    cfg_write(LCTRL, 32'h1);
    expect_reg(LCTRL, 32'h1, '1, "LCTRL");
    cfg_write(WINDOW, {7'd0, 9'd321, 7'd0, 9'd511});
    expect_reg(WINDOW, {7'd0, 9'd320, 7'd0, 9'd511}, '1, "WINDOW");
    cfg_write(WINDOW, {7'h7F, 9'd100, 7'h7F, 9'd77});
    expect_reg(WINDOW, {7'd0, 9'd100, 7'd0, 9'd77}, '1, "WINDOW");
    cfg_write(FREQ, 32'hABCD_FB2E);
    expect_reg(FREQ, 32'h0000_FB2E, '1, "FREQ");
    cfg_write(FREQ, 32'(-5000));
    expect_reg(FREQ, {16'd0, 16'(-4300)}, '1, "FREQ after -5,000");
    cfg_write(FREQ, 32'd5000);
    expect_reg(FREQ, 32'd4300, '1, "FREQ after 5,000");
    cfg_write(FREQ, 32'h0);
    cfg_write(LOOP, 32'hA5C3_5A7E);
    expect_reg(LOOP, 32'hA5C3_5A7E, '1, "LOOP");
    for (int n = 3; n <= 6; n++) begin
      cfg_write(ACQ, 32'hFFFF_FFF8 | n);
      expect_reg(ACQ, n, '1, "ACQ");
    end
    probe_teq();
    for (int i = 0; i < teq_taps; i++) begin
      cfg_write(TEQ + i, 32'hFFFF_0000 | 32'(16'(-300 * i - 5)));
      expect_reg(TEQ + i, {16'd0, 16'(-300 * i - 5)}, '1, $sformatf("TEQ[%0d]", i));
    end

    // read every writable register twice, the first read with other write data on the bus
    note("reads change nothing");
    begin
      int writable [$];
      writable = '{LCTRL, WINDOW, FREQ, LOOP, ACQ};
      for (int i = 0; i < teq_taps; i++) writable.push_back(TEQ + i);
      foreach (writable[k]) begin
        logic [31:0] first;
        cfg_read(writable[k], first);
        expect_reg(writable[k], first, '1, "second read");
      end
    end
    cfg_write(RATE, 32'h1234);
    cfg_write(ADJUST, 32'h12);
    cfg_write(PHASE, 32'h34);
    expect_reg(RATE, 32'h0, '1, "RATE after a write");
    expect_reg(ADJUST, 32'h0, '1, "ADJUST after a write");
    expect_reg(PHASE, 32'h0, '1, "PHASE after a write");

    // check the pilot phase register
    @(negedge core_clk);
    pilot_valid <= 1'b1;
    pilot_phase <= 16'hC0DE;
    @(negedge core_clk);
    pilot_valid <= 1'b0;
    expect_reg(PHASE, 32'h0000_C0DE, '1, "PHASE");

    // check a commanded move, its report and the RC counter
    note("moves, W1C and RC");
    cfg_write(WINDOW, 32'd5);
    cfg_write(MOVE, 32'h1);
    schedule_strobes(cycle + 20);
    wait_strobe(0);
    repeat (4) @(negedge core_clk);
    strobes_on = 1'b0;
    if (slip_reports.size() != 1 || slip_reports[0].dir != 1'b1 || slip_reports[0].symbol != 0
        || slip_reports[0].at != strobe_cycles[0] + 2)
      fail($sformatf("%0d move reports after strobe 0, expected one later move for symbol 0", slip_reports.size()));
    expect_reg(ADJUST, 32'h1, '1, "ADJUST after a later move");
    expect_reg(SLIPS, 32'h0100_0000, 32'hFFFF_0000, "SLIPS after a move");
    cfg_write(SLIPS, 32'h0);
    expect_reg(SLIPS, 32'h0, '1, "SLIPS after a write");

    // second MOVE write before the strobe wins
    cfg_write(MOVE, 32'h1);
    cfg_write(MOVE, 32'h0);
    cfg_write(MOVE, 32'h0);
    slip_reports.delete();
    schedule_strobes(cycle + 20);
    wait_strobe(1);
    repeat (4) @(negedge core_clk);
    strobes_on = 1'b0;
    if (slip_reports.size() != 1 || slip_reports[0].dir != 1'b0 || slip_reports[0].symbol != 1)
      fail($sformatf("%0d move reports after strobe 1, expected one earlier move for symbol 1", slip_reports.size()));
    expect_reg(ADJUST, 32'h0, '1, "ADJUST after an earlier move");
    expect_reg(SLIPS, 32'h0100_0000, '1, "SLIPS after the second move");

    // a move past d + A = 0 is refused and sets WEDGE, which is W1C
    cfg_write(WINDOW, 32'd0);
    cfg_write(MOVE, 32'h0);
    slip_reports.delete();
    schedule_strobes(cycle + 20);
    wait_strobe(2);
    repeat (4) @(negedge core_clk);
    strobes_on = 1'b0;
    if (slip_reports.size() != 0) fail("a refused move was reported");
    expect_reg(ADJUST, 32'h0, '1, "ADJUST after a refused move");
    expect_reg(LSTATUS, 32'h40, 32'h40, "LSTATUS.WEDGE");
    cfg_write(LSTATUS, 32'h3F);
    expect_reg(LSTATUS, 32'h40, 32'h40, "LSTATUS.WEDGE after clearing other bits");
    cfg_write(LSTATUS, 32'h40);
    expect_reg(LSTATUS, 32'h00, 32'h40, "LSTATUS.WEDGE after W1C");
  endtask

  task automatic run_move();
    drx_line_model m;
    lane_start(200.0, 29.0, 41, 300, 40, 0, 240000, m);
    if (m == null) return;

    // later move taken at strobe 1
    cfg_write(MOVE, 32'h1);
    model_to(m, ticks);
    m.write_move(1'b1);
    check_symbol(m, 0);
    wait_strobe(1);
    repeat (4) @(negedge core_clk);
    if (slip_reports.size() != 1 || slip_reports[0].dir != 1'b1 || slip_reports[0].symbol != 1
        || slip_reports[0].at != strobe_cycles[1] + 2)
      fail($sformatf("%0d move reports at strobe 1 (cycle %0d), expected one later move for symbol 1",
                     slip_reports.size(), strobe_cycles[1]));
    else note($sformatf("move reported at cycle %0d, strobe at %0d", slip_reports[0].at, strobe_cycles[1]));

    // a refused move at strobe 2 from d = 510 and A = 1
    cfg_write(WINDOW, {7'd0, 9'(model_c), 7'd0, 9'd510});
    cfg_write(MOVE, 32'h1);
    model_to(m, ticks);
    m.window_d = 510;
    m.write_move(1'b1);
    check_symbol(m, 1);
    wait_strobe(2);
    repeat (4) @(negedge core_clk);
    if (slip_reports.size() != 1) fail("the refused move at strobe 2 was reported");
    check_counters(m, 1'b1);
    expect_reg(LSTATUS, 32'h40, 32'h40, "LSTATUS.WEDGE");

    // place the window of symbol 3 at its upper end with d = 511 and A = 1
    cfg_write(WINDOW, {7'd0, 9'(model_c), 7'd0, 9'd511});
    model_to(m, ticks);
    m.window_d = 511;
    check_symbol(m, 2);
    wait_strobe(3);

    // move earlier at strobes 4 and 5, with d = 200
    slip_reports.delete();
    cfg_write(WINDOW, {7'd0, 9'(model_c), 7'd0, 9'd200});
    cfg_write(MOVE, 32'h0);
    model_to(m, ticks);
    m.window_d = 200;
    m.write_move(1'b0);
    check_symbol(m, 3);
    cfg_write(MOVE, 32'h0);
    model_to(m, ticks);
    m.write_move(1'b0);
    check_symbol(m, 4);
    wait_strobe(5);
    repeat (4) @(negedge core_clk);
    if (slip_reports.size() != 2 || slip_reports[0].dir != 1'b0 || slip_reports[0].symbol != 4
        || slip_reports[1].dir != 1'b0 || slip_reports[1].symbol != 5 || slip_reports[1].at != strobe_cycles[5] + 2)
      fail($sformatf("%0d move reports at strobes 4 and 5, expected two earlier moves", slip_reports.size()));
    expect_reg(ADJUST, 32'h0000_00FF, '1, "ADJUST after two earlier moves");

    // place the window of symbol 6 at its lower end with d = 0 and A = -1
    cfg_write(WINDOW, {7'd0, 9'(model_c), 7'd0, 9'd0});
    model_to(m, ticks);
    m.window_d = 0;
    check_symbol(m, 5);
    check_symbol(m, 6);
    check_counters(m, 1'b1);
  endtask

  task automatic run_lane_reset();
    drx_line_model m;
    logic [31:0] status, value;
    longint release_cycle;
    logic [127:0] words [$];
    lane_start(-200.0, 47.0, 57, 200, 0, 0, 140000, m);
    if (m == null) return;

    // Plan strobe 2 three cycles early. It then follows the last phase tick
    // of period 1 by four cycles, so its slot has to wait for the spacing.
    strobe_shift_from = 2;
    strobe_shift = -3;

    // lane reset for its minimum, an access in the first core cycle after release
    wait_cycle(20000);
    down_rise = -1;
    down_fall = -1;
    @(posedge lane_clk);
    #(5.0);
    lane_rst_n = 1'b0;
    repeat (4) @(posedge lane_clk);
    #(5.0);
    lane_rst_n = 1'b1;
    release_cycle = cycle;
    note($sformatf("lane reset released at cycle %0d", release_cycle));
    cfg_write(WINDOW, {7'd0, 9'd0, 7'd0, 9'(model_d)});
    cfg_read(LSTATUS, status);
    cfg_read(WINDOW, value);
    if (value != {7'd0, 9'd0, 7'd0, 9'(model_d)}) fail($sformatf("WINDOW reads 0x%08h after the lane reset", value));
    if (!status[2]) fail($sformatf("LSTATUS 0x%08h without down seen", status));

    // line_down high, then the restart
    wait_cycle(release_cycle + 400);
    if (down_rise < 0 || down_fall < 0) begin
      fail($sformatf("line_down did not pulse after the lane reset (rise %0d fall %0d)", down_rise, down_fall));
      return;
    end
    note($sformatf("line_down from cycle %0d to %0d", down_rise, down_fall));
    cfg_read(LSTATUS, status);
    if (status[3] !== 1'b1 || status[9:8] !== 2'd2)
      fail($sformatf("LSTATUS 0x%08h after the lane restart, expected RESTART and restarting", status));
    cfg_write(LSTATUS, 32'h7F);
    cfg_write(SLIPS, 32'h0);
    slips_clear_tick = write_tick;

    // symbols 1 and 2 after a fresh alignment
    wait_tick(strobe_tick(1) + model_d + 64 + 40);
    sb_read(1, 0, 16, words);
    align(down_fall_tick - 8, down_fall_tick + 2, down_fall_edges - 24, down_fall_edges + 2, m.freq, 1, 0, words, m);
    if (m == null) return;
    clear_model_counts(m, slips_clear_tick);
    check_symbol(m, 1);
    check_strobe(2);
    check_symbol(m, 2);
    check_counters(m, 1'b1);
  endtask

  task automatic run_idle();
    drx_line_model m;
    logic [31:0] status;
    longint stop_cycle;
    logic [127:0] words [$];
    lane_start(200.0, 5.0, 77, 150, 20, 0, 140000, m);
    if (m == null) return;

    // Plan strobe 2 three cycles late, three cycles after a phase tick, so
    // that period 1 has 4,417 ticks.
    strobe_shift_from = 2;
    strobe_shift = 3;

    // Hold one lane edge back for 61 core cycles, so that wsync stands still
    // for three cycles less than the 64 that make a lane idle. The buffer
    // underflows here, and the restart below recovers it.
    wait_cycle(19000);
    down_rise = -1;
    begin
      realtime held_edge;
      real gap;
      @(posedge lane_clk);
      held_edge = $realtime;
      lane_running = 1'b0;
      #(61.0 * core_period - lane_phase);
      lane_running = 1'b1;
      @(posedge lane_clk);
      gap = ($realtime - held_edge) / core_period;
      if (gap < 60.5 || gap > 61.5) fail($sformatf("lane edges %0.2f core cycles apart, 61 planned", gap));
      repeat (100) @(negedge core_clk);
      cfg_read(LSTATUS, status);
      if (status[4] || status[10] || down_rise >= 0)
        fail($sformatf("LSTATUS 0x%08h, line_down rose at %0d after lane edges %0.2f core cycles apart", status,
                       down_rise, gap));
      else note($sformatf("no idle after lane edges %0.2f core cycles apart: LSTATUS 0x%08h", gap, status));
    end

    // stop the lane clock for 300 core cycles
    wait_cycle(20000);
    down_rise = -1;
    down_fall = -1;
    lane_running = 1'b0;
    stop_cycle = cycle;
    wait_cycle(stop_cycle + 300);
    cfg_read(LSTATUS, status);
    if (status[4] !== 1'b1 || status[9:8] !== 2'd0 || line_down !== 1'b1)
      fail($sformatf("LSTATUS 0x%08h, line_down %0d with the lane stopped", status, line_down));
    else note($sformatf("lane idle: LSTATUS 0x%08h", status));
    lane_running = 1'b1;
    while (down_fall < 0 && cycle < stop_cycle + 2000) @(negedge core_clk);
    if (down_fall < 0) begin
      fail("line_down stayed high after the lane came back");
      return;
    end
    cfg_read(LSTATUS, status);
    if (status[3] !== 1'b1 || status[9:8] !== 2'd2)
      fail($sformatf("LSTATUS 0x%08h after the lane came back, expected RESTART and restarting", status));
    cfg_write(LSTATUS, 32'h7F);
    cfg_write(SLIPS, 32'h0);
    slips_clear_tick = write_tick;

    wait_tick(strobe_tick(1) + model_d + model_c + 64 + 40);
    sb_read(1, 0, 16, words);
    align(down_fall_tick - 8, down_fall_tick + 2, down_fall_edges - 24, down_fall_edges + 2, m.freq, 1, 0, words, m);
    if (m == null) return;
    clear_model_counts(m, slips_clear_tick);
    check_symbol(m, 1);
    check_strobe(2);
    check_symbol(m, 2);
    check_counters(m, 1'b1);
  endtask

  task automatic run_preset();
    drx_line_model m;
    logic [31:0] status, rate, freq;
    logic [127:0] words [$];
    longint edges_start, edges_end, expected;
    start_run(-200.0, 33.0, 91, 50000, 360000);
    wait_cycle(200);
    foreach (model_teq[i]) model_teq[i] = '0;
    model_teq[0] = 16384;
    teq_taps = 1;
    model_d = 100;
    model_c = 0;
    cfg_write(ACQ, 32'd3);
    cfg_write(WINDOW, 32'd100);

    // Start the strobes at cycle 2,004, where the first strobe meets a write
    // pointer step, so the count starts at one.
    schedule_strobes(2004);
    wait_strobe(0);
    edges_start = lane_edges;
    cfg_read(LSTATUS, status);
    if (status[9:8] != 2'd1) fail($sformatf("LSTATUS 0x%08h at strobe 0, expected acquiring", status));

    // eight periods counted from strobe 0
    wait_cycle(strobe_cycles[0] + 8 * PERIOD_CYCLES - 200);
    cfg_read(LSTATUS, status);
    if (status[5] || status[9:8] != 2'd1) fail($sformatf("LSTATUS 0x%08h before strobe 8", status));
    wait_strobe(8);
    edges_end = lane_edges;
    repeat (200) @(negedge core_clk);
    cfg_read(LSTATUS, status);
    cfg_read(RATE, rate);
    cfg_read(FREQ, freq);
    expected = edges_end - edges_start;
    note($sformatf("after strobe 8: LSTATUS 0x%08h, RATE %0d (lane edges %0d), FREQ %0d",
                   status, rate, expected, $signed(freq[15:0])));
    if (!status[5] || status[9:8] != 2'd2) fail($sformatf("LSTATUS 0x%08h after the preset", status));
    if (longint'(rate) < expected - 1 || longint'(rate) > expected + 1)
      fail($sformatf("RATE %0d, lane edges counted %0d", rate, expected));
    if ($signed(freq[15:0]) != preset_freq(longint'(rate), 3))
      fail($sformatf("FREQ %0d after the preset, expected %0d for RATE %0d", $signed(freq[15:0]),
                     preset_freq(longint'(rate), 3), rate));
    cfg_write(LSTATUS, 32'h7F);

    wait_tick(strobe_tick(8) + model_d + 64 + 40);
    sb_read(8 % 3, 0, 16, words);
    align(strobe_tick(8) - 1, strobe_tick(8) + 1, edges_end - 24, edges_end, $signed(freq[15:0]), 8, 7, words, m);
    if (m == null) return;
    check_symbol(m, 8);
    check_symbol(m, 9);
    check_counters(m, 1'b1);
  endtask

  task automatic run_loop();
    drx_line_model m;
    logic [31:0] value;
    lane_start(200.0, 17.0, 23, 256, 64, 0, 160000, m);
    if (m == null) return;
    cfg_write(LOOP, {16'd1024, 8'd16, 8'd255});
    cfg_write(LCTRL, 32'h3);
    model_to(m, ticks);
    m.kp = 255;
    m.loop_enable = 1'b1;

    // pilot of invalid symbol 0 is ignored
    wait_strobe(1);
    repeat (3000) @(negedge core_clk);
    @(negedge core_clk);
    pilot_valid <= 1'b1;
    pilot_phase <= 16'(-16384);
    @(negedge core_clk);
    pilot_valid <= 1'b0;
    model_to(m, ticks);
    m.write_pilot(16'(-16384));

    // pilot of valid symbol 1 gives J = 1 at strobe 3
    wait_strobe(2);
    repeat (3000) @(negedge core_clk);
    @(negedge core_clk);
    pilot_valid <= 1'b1;
    pilot_phase <= 16'(-16384);
    @(negedge core_clk);
    pilot_valid <= 1'b0;
    model_to(m, ticks);
    m.write_pilot(16'(-16384));
    check_symbol(m, 1);
    check_symbol(m, 3);
    check_counters(m, 1'b1);
    cfg_read(FREQ, value);
    if ($signed(value[15:0]) != m.freq) fail($sformatf("FREQ %0d after the loop step, model %0d", $signed(value[15:0]), m.freq));
    expect_reg(PHASE, 32'h0000_C000, '1, "PHASE");
    note($sformatf("loop step: F %0d, A %0d, loop slips %0d", m.freq, m.adjust, m.loop_slips));
  endtask

  // Send a pilot phase lead cycles before strobe n
  task automatic send_pilot(int n, int lead, logic [15:0] phase);
    wait_cycle(strobe_cycles[0] + longint'(n) * PERIOD_CYCLES - lead);
    pilot_valid <= 1'b1;
    pilot_phase <= phase;
    @(negedge core_clk);
    pilot_valid <= 1'b0;
  endtask

  task automatic check_freq(drx_line_model m, string when);
    logic [31:0] value;
    cfg_read(FREQ, value);
    model_to(m, ticks);
    if ($signed(value[15:0]) != m.freq) fail($sformatf("FREQ %0d %s, model %0d", $signed(value[15:0]), when, m.freq));
    else note($sformatf("FREQ %0d %s", m.freq, when));
  endtask

  task automatic run_pilot();
    drx_line_model m;
    logic [127:0] words [$];
    longint restart_tick, restart_edges;
    int freq;
    lane_start(200.0, 23.0, 67, 100, 160, 0, 370000, m);
    if (m == null) return;

    // Restart so that tracking begins between the window start and the first
    // kept sample of symbol 2. With d + c = 260 every symbol completes before
    // the next strobe, so its validity is held over a whole strobe before the
    // loop asks for it.
    wait_tick(strobe_tick(1) + 180);
    freq = FREQ_200PPM - 40;
    cfg_write(FREQ, 32'(16'(freq)));
    restart_tick = write_tick;
    restart_edges = lane_edges;
    note($sformatf("FREQ written with %0d at tick %0d", freq, restart_tick));
    repeat (100) @(negedge core_clk);
    cfg_write(LSTATUS, 32'h7F);
    cfg_write(SLIPS, 32'h0);
    slips_clear_tick = write_tick;
    wait_tick(strobe_tick(2) + model_d + model_c + 64 + 40);
    sb_read(2, 0, 16, words);
    align(restart_tick - 1, restart_tick + 1, restart_edges - 24, restart_edges, freq, 2, 1, words, m);
    if (m == null) return;
    clear_model_counts(m, slips_clear_tick);
    cfg_write(LOOP, {16'd1024, 8'd40, 8'd200});
    cfg_write(LCTRL, 32'h3);
    model_to(m, ticks);
    m.kp = 200;
    m.ki = 40;
    m.loop_enable = 1'b1;
    check_symbol(m, 2);

    // send a pilot of invalid symbol 2, which strobe 4 ignores
    send_pilot(4, 3000, 16'(-16384));
    model_to(m, ticks);
    m.write_pilot(16'(-16384));
    check_symbol(m, 3);

    // Send the pilot of symbol 3 only 20 cycles before strobe 5, where it is
    // dropped. No pilot follows, so a result kept over the strobe would show
    // at strobe 6.
    send_pilot(5, 20, 16'sd12000);
    expect_reg(PHASE, 32'h0000_2EE0, '1, "PHASE after a late pilot");
    check_symbol(m, 4);
    check_symbol(m, 5);
    check_freq(m, "after the late pilot");
    check_counters(m, 1'b1);

    // send the pilot of symbol 5 exactly 40 cycles before strobe 7, with an earlier move at the same strobe
    slip_reports.delete();
    cfg_write(MOVE, 32'h0);
    model_to(m, ticks);
    m.write_move(1'b0);
    send_pilot(7, 40, 16'(-16384));
    model_to(m, ticks);
    m.write_pilot(16'(-16384));
    wait_strobe(7);
    repeat (4) @(negedge core_clk);
    if (slip_reports.size() != 1 || slip_reports[0].dir != 1'b0 || slip_reports[0].symbol != 7
        || slip_reports[0].at != strobe_cycles[7] + 2)
      fail($sformatf("%0d move reports at strobe 7, expected one earlier move for symbol 7", slip_reports.size()));

    // clear LCTRL.loop, so the pilot of symbol 6 is ignored
    cfg_write(LCTRL, 32'h2);
    model_to(m, ticks);
    m.loop_enable = 1'b0;
    check_symbol(m, 6);
    check_counters(m, 1'b1);
    check_freq(m, "after the loop step at strobe 7");
    send_pilot(8, 3000, 16'(-16384));
    model_to(m, ticks);
    m.write_pilot(16'(-16384));
    check_symbol(m, 7);

    // Send a full-scale pilot of symbol 7, which clamps the step and F low.
    // With d = 0 its J of -1 is refused and sets WEDGE.
    cfg_write(LCTRL, 32'h3);
    cfg_write(LOOP, {16'hFFFF, 8'd255, 8'd255});
    cfg_write(WINDOW, {7'd0, 9'(model_c), 7'd0, 9'd0});
    model_to(m, ticks);
    m.loop_enable = 1'b1;
    m.kp = 255;
    m.ki = 255;
    m.pilot_gain = 65535;
    m.window_d = 0;
    model_d = 0;
    send_pilot(9, 3000, 16'sd32767);
    model_to(m, ticks);
    m.write_pilot(16'sd32767);
    check_symbol(m, 8);
    wait_tick(strobe_tick(9) + 100);
    check_freq(m, "after a full-scale positive phase");
    check_counters(m, 1'b1);
    expect_reg(LSTATUS, 32'h40, 32'h40, "LSTATUS.WEDGE after a refused loop slip");
    cfg_write(LSTATUS, 32'h40);

    // send a full negative pilot of symbol 8, which clamps the step and F high
    send_pilot(10, 3000, 16'h8000);
    model_to(m, ticks);
    m.write_pilot(16'h8000);
    check_symbol(m, 9);
    check_symbol(m, 10);
    check_freq(m, "after a full-scale negative phase");
    check_counters(m, 1'b1);
    expect_reg(LSTATUS, 32'h00, 32'h40, "LSTATUS.WEDGE after a loop slip made");
    note($sformatf("loop: F %0d, A %0d, loop slips %0d, moves %0d", m.freq, m.adjust, m.loop_slips, m.moves));
  endtask

  // Check RATE against the lane edges counted, and FREQ against the preset of RATE
  task automatic check_count(longint edges, int log2_periods, bit preset, output logic [31:0] status);
    logic [31:0] rate, freq;
    cfg_read(LSTATUS, status);
    cfg_read(RATE, rate);
    cfg_read(FREQ, freq);
    note($sformatf("LSTATUS 0x%08h, RATE %0d (lane edges %0d), FREQ %0d", status, rate, edges, $signed(freq[15:0])));
    if (longint'(rate) < edges - 1 || longint'(rate) > edges + 1)
      fail($sformatf("RATE %0d, lane edges counted %0d", rate, edges));
    if (preset && $signed(freq[15:0]) != preset_freq(longint'(rate), log2_periods))
      fail($sformatf("FREQ %0d after the preset, expected %0d for RATE %0d and N = %0d", $signed(freq[15:0]),
                     preset_freq(longint'(rate), log2_periods), rate, log2_periods));
    if (!preset && freq != 0) fail($sformatf("FREQ %0d without a preset", $signed(freq[15:0])));
    if (status[5] != preset || status[9:8] != (preset ? 2'd2 : 2'd1))
      fail($sformatf("LSTATUS 0x%08h, expected preset done %0d and the %s state", status, preset,
                     preset ? "restarting" : "acquiring"));
  endtask

  task automatic run_acquire();
    logic [31:0] status;
    longint edges [3];

    // count N = 5 with the lane 276 ppm slow, so the preset clamps F to -4,300
    start_run(-276.0, 27.0, 5, 100, 1050000);
    wait_cycle(200);
    cfg_write(ACQ, 32'd5);
    schedule_strobes(2000);
    wait_strobe(0);
    edges[0] = lane_edges;
    wait_strobe(32);
    edges[1] = lane_edges;
    repeat (200) @(negedge core_clk);
    check_count(edges[1] - edges[0], 5, 1'b1, status);
    if (!status[1]) fail($sformatf("LSTATUS 0x%08h without UNF after the buffer drifted 39 samples", status));

    // count N = 3 with LCTRL.preset clear, then N = 4 with the lane 2,080 ppm fast, so F clamps to 4,300
    start_run(2080.0, 11.0, 5, 100, 800000);
    wait_cycle(200);
    cfg_write(LCTRL, 32'h0);
    cfg_write(ACQ, 32'd3);
    schedule_strobes(2000);
    wait_strobe(0);
    edges[0] = lane_edges;
    repeat (1000) @(negedge core_clk);
    cfg_write(ACQ, 32'd4);
    wait_strobe(8);
    edges[1] = lane_edges;
    repeat (200) @(negedge core_clk);
    check_count(edges[1] - edges[0], 3, 1'b0, status);
    if (!status[0]) fail($sformatf("LSTATUS 0x%08h without OVF with the lane 2,080 ppm fast", status));
    cfg_write(LCTRL, 32'h2);
    wait_strobe(24);
    edges[2] = lane_edges;
    repeat (200) @(negedge core_clk);
    check_count(edges[2] - edges[1], 4, 1'b1, status);
  endtask

  // Lane reset for four lane cycles, released 5 ns after a lane edge
  task automatic pulse_lane_reset(output longint release_cycle);
    down_fall = -1;
    down_rise = -1;
    @(posedge lane_clk);
    #(5.0);
    lane_rst_n = 1'b0;
    repeat (4) @(posedge lane_clk);
    #(5.0);
    lane_rst_n = 1'b1;
    release_cycle = cycle;
    while (down_fall < 0 && cycle < release_cycle + 1000) @(negedge core_clk);
    if (down_fall < 0) fail("line_down stayed high after the lane reset");
  endtask

  task automatic run_lane_down();
    drx_line_model m;
    logic [31:0] status, value;
    logic [127:0] words [$];
    longint release_cycle, functional, bypassed;
    int freq;
    start_run(150.0, 19.0, 83, 60000, 420000);
    wait_cycle(200);
    model_d = 50;
    model_c = 0;
    teq_taps = 1;
    foreach (model_teq[i]) model_teq[i] = '0;
    model_teq[0] = 16384;
    cfg_write(ACQ, 32'd3);
    cfg_write(WINDOW, 32'd50);
    schedule_strobes(2000);

    // reset the lane while acquiring, then expect the acquiring state again with F still 0
    wait_strobe(1);
    repeat (5000) @(negedge core_clk);
    fork
      pulse_lane_reset(release_cycle);
      begin
        repeat (12) @(negedge core_clk);
        cfg_read(LSTATUS, status);
        if (status[10:8] != 3'b100 || !status[2] || line_down !== 1'b1)
          fail($sformatf("LSTATUS 0x%08h, line_down %0d during the lane reset", status, line_down));
      end
    join
    functional = down_fall - release_cycle;
    repeat (20) @(negedge core_clk);
    cfg_read(LSTATUS, status);
    cfg_read(FREQ, value);
    note($sformatf("line_down fell %0d cycles after the release, LSTATUS 0x%08h, FREQ %0d", functional, status, value));
    if (status[10:8] != 3'b001 || !status[3] || !status[2] || value != 0)
      fail($sformatf("LSTATUS 0x%08h, FREQ 0x%08h after a lane reset while acquiring", status, value));
    cfg_write(LSTATUS, 32'h7F);

    // expect the count to restart at strobe 2, so the preset comes at strobe 10 and not at 8
    wait_strobe(8);
    repeat (200) @(negedge core_clk);
    cfg_read(LSTATUS, status);
    if (status[5] || status[9:8] != 2'd1) fail($sformatf("LSTATUS 0x%08h at strobe 8, expected acquiring", status));
    wait_strobe(10);
    repeat (200) @(negedge core_clk);
    cfg_read(LSTATUS, status);
    if (!status[5] || status[9:8] != 2'd2) fail($sformatf("LSTATUS 0x%08h at strobe 10, expected the preset", status));
    else note($sformatf("preset at strobe 10: LSTATUS 0x%08h", status));

    // reset the lane in test mode, which bypasses the reset synchronizer
    repeat (3000) @(negedge core_clk);
    cfg_write(LSTATUS, 32'h7F);
    test_mode = 1'b1;
    pulse_lane_reset(release_cycle);
    bypassed = down_fall - release_cycle;
    test_mode = 1'b0;
    repeat (20) @(negedge core_clk);
    note($sformatf("line_down fell %0d cycles after the release in test mode, %0d in functional mode",
                   bypassed, functional));
    if (functional - bypassed < 12 || functional - bypassed > 17)
      fail($sformatf("test mode shortens the lane release by %0d cycles, expected two lane cycles",
                     functional - bypassed));

    // The down flag holds four lane cycles behind the two-stage reset
    // synchronizer, and one lane cycle is allowed for where the release falls.
    if (functional < 5.0 * lane_period / core_period || bypassed < 3.0 * lane_period / core_period)
      fail($sformatf("line_down fell %0d and %0d cycles after the release, at least %0.1f and %0.1f expected",
                     functional, bypassed, 5.0 * lane_period / core_period, 3.0 * lane_period / core_period));
    cfg_read(LSTATUS, status);
    if (status[9:8] != 2'd2 || !status[3]) fail($sformatf("LSTATUS 0x%08h after a lane reset with F preset", status));

    // write FREQ with the lane idle, to take effect at the restart when samples return
    repeat (1000) @(negedge core_clk);
    lane_running = 1'b0;
    repeat (200) @(negedge core_clk);
    freq = 2500;
    cfg_write(FREQ, 32'(freq));
    cfg_read(LSTATUS, status);
    cfg_read(FREQ, value);
    if (status[10:8] != 3'b100 || !status[4] || value != 32'(freq))
      fail($sformatf("LSTATUS 0x%08h, FREQ 0x%08h with the lane idle", status, value));
    down_fall = -1;
    lane_running = 1'b1;
    while (down_fall < 0 && cycle < strobe_cycles[10] + 10000) @(negedge core_clk);
    repeat (20) @(negedge core_clk);
    cfg_read(LSTATUS, status);
    if (status[10:8] != 3'b010) fail($sformatf("LSTATUS 0x%08h after the lane came back", status));
    cfg_write(LSTATUS, 32'h7F);
    cfg_write(SLIPS, 32'h0);
    slips_clear_tick = write_tick;
    wait_tick(strobe_tick(11) + model_d + 64 + 40);
    sb_read(11 % 3, 0, 16, words);
    align(down_fall_tick - 8, down_fall_tick + 2, down_fall_edges - 24, down_fall_edges + 2, freq, 11, 10, words, m);
    if (m == null) return;
    clear_model_counts(m, slips_clear_tick);
    check_symbol(m, 11);
    check_symbol(m, 12);
    check_counters(m, 1'b1);
  endtask

  // Run selection

  task automatic run_one(string name);
    run_name = name;
    errors = 0;
    sb_latency_min = 1000;
    scan_noise = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
    case (name)
      "lane_plus":  run_lane(200.0, 13.1, 11, 511, 0, 0);
      "lane_minus": run_lane(-200.0, 37.9, 19, 400, 160, 4);
      "registers":  run_registers();
      "move":       run_move();
      "lane_reset": run_lane_reset();
      "idle":       run_idle();
      "preset":     run_preset();
      "loop":       run_loop();
      "reads":      run_reads();
      "pilot":      run_pilot();
      "acquire":    run_acquire();
      "lane_down":  run_lane_down();
      default:      fail($sformatf("unknown run %s", name));
    endcase
    note($sformatf("finished at cycle %0d with %0d mismatches", cycle, errors));
  endtask

  initial begin
    string name;
    string runs [$];
    int failed;
    if ($value$plusargs("period_ns=%f", core_period)) ;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      lane_clock();
    join_none
    if (!$value$plusargs("run=%s", name)) name = "all";
    if (name == "all") runs = '{"lane_plus", "lane_minus", "registers", "move", "lane_reset", "idle", "preset", "loop",
                                "reads", "pilot", "acquire", "lane_down"};
    else runs.push_back(name);
    failed = 0;
    foreach (runs[i]) begin
      cycle_limit = 0;
      run_one(runs[i]);
      if (errors != 0) failed++;
      $display("%s: %s", runs[i], errors == 0 ? "pass" : "FAIL");
    end
    if (runs.size() > 1) $display("%0d passed, %0d failed", runs.size() - failed, failed);
    if (failed == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
