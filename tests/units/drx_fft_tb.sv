// FFT unit testbench
`timescale 1ns/1ps

module drx_fft_tb;

  import drx_tables_pkg::CORDIC_ANGLE;

  localparam int PERIOD = 8;
  localparam int STAGE_BUDGET = 524;
  localparam int TOTAL_BUDGET = 512 + 2620;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         fft_start = 1'b0;
  logic [1:0]   fft_slot = 2'd0;
  logic [11:0]  fft_scale = 12'hAA9;
  logic         fft_done;
  logic         fft_busy;
  logic         tables_ready;

  logic         sb_rd;
  logic [1:0]   sb_slot;
  logic [8:0]   sb_addr;
  logic         sb_wait = 1'b0;
  logic         sb_rvalid = 1'b0;
  logic [127:0] sb_rdata = '0;

  logic         z_req = 1'b0;
  logic [10:0]  z_k = 11'd0;
  logic         z_valid;
  logic [31:0]  z_k_data;
  logic [31:0]  z_m_data;
  logic         tw_req = 1'b0;
  logic [11:0]  tw_e = 12'd0;
  logic         tw_valid;
  logic [31:0]  tw_data;
  logic         rot_req = 1'b0;
  logic [11:0]  rot_e = 12'd0;
  logic         rot_valid;
  logic [31:0]  rot_data;
  logic         mul0_req = 1'b0;
  logic [31:0]  mul0_x = 32'd0;
  logic [31:0]  mul0_w = 32'd0;
  logic         mul0_valid;
  logic [31:0]  mul0_p;
  logic         mul1_req = 1'b0;
  logic [31:0]  mul1_x = 32'd0;
  logic [31:0]  mul1_w = 32'd0;
  logic         mul1_valid;
  logic [31:0]  mul1_p;
  logic         vec_req = 1'b0;
  logic [31:0]  vec_y = 32'd0;
  logic         vec_valid;
  logic [15:0]  vec_angle;
  logic         vec_busy;

  logic         win_req = 1'b0;
  logic         win_we = 1'b0;
  logic [13:0]  win_addr = 14'd0;
  logic [31:0]  win_wdata = 32'd0;
  logic         win_ack;
  logic [31:0]  win_rdata;

  always #(PERIOD / 2) clk = ~clk;

  drx_fft dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .fft_start    (fft_start),
    .fft_slot     (fft_slot),
    .fft_scale    (fft_scale),
    .fft_done     (fft_done),
    .fft_busy     (fft_busy),
    .tables_ready (tables_ready),
    .sb_rd        (sb_rd),
    .sb_slot      (sb_slot),
    .sb_addr      (sb_addr),
    .sb_wait      (sb_wait),
    .sb_rvalid    (sb_rvalid),
    .sb_rdata     (sb_rdata),
    .z_req        (z_req),
    .z_k          (z_k),
    .z_valid      (z_valid),
    .z_k_data     (z_k_data),
    .z_m_data     (z_m_data),
    .tw_req       (tw_req),
    .tw_e         (tw_e),
    .tw_valid     (tw_valid),
    .tw_data      (tw_data),
    .rot_req      (rot_req),
    .rot_e        (rot_e),
    .rot_valid    (rot_valid),
    .rot_data     (rot_data),
    .mul0_req     (mul0_req),
    .mul0_x       (mul0_x),
    .mul0_w       (mul0_w),
    .mul0_conj    (1'b0),
    .mul0_valid   (mul0_valid),
    .mul0_p       (mul0_p),
    .mul1_req     (mul1_req),
    .mul1_x       (mul1_x),
    .mul1_w       (mul1_w),
    .mul1_conj    (1'b0),
    .mul1_full    (1'b0),
    .mul1_valid   (mul1_valid),
    .mul1_p       (mul1_p),
    .mul1_sum     (),
    .mul2_req     (1'b0),
    .mul2_x       (34'd0),
    .mul2_w       (32'd0),
    .mul2_conj    (1'b0),
    .mul2_valid   (),
    .mul2_sum     (),
    .vec_req      (vec_req),
    .vec_y        (vec_y),
    .vec_valid    (vec_valid),
    .vec_angle    (vec_angle),
    .vec_busy     (vec_busy),
    .win_req      (win_req),
    .win_we       (win_we),
    .win_addr     (win_addr),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata)
  );

  // ---------------------------------------------------------------------
  // Checks and random numbers
  // ---------------------------------------------------------------------

  string broken;
  int    checks = 0;
  int    failures = 0;
  int    seed = 7;
  int    wait_seed = 11;

  function automatic bit breaking(input string name);
    return broken == name;
  endfunction

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) begin
        $display("MISMATCH %s", what);
      end
    end
  endtask

  function automatic int next_random(input int range);
    seed = seed * 1103515245 + 12345;
    return int'((seed >>> 8) & 32'h7FFFFF) % range;
  endfunction

  function automatic bit partition_write();
    wait_seed = wait_seed * 1103515245 + 12345;
    return ((wait_seed >>> 8) & 32'h7F) < 38;
  endfunction

  // ---------------------------------------------------------------------
  // Reference arithmetic, written from the design specification
  // ---------------------------------------------------------------------

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [15:0] rs(input longint value, input int s);
    if (s == 0) begin
      return sat16(value);
    end
    return sat16((value + (longint'(1) <<< (s - 1))) >>> s);
  endfunction

  function automatic longint re_of(input logic [31:0] word);
    return longint'(signed'(word[15:0]));
  endfunction

  function automatic longint im_of(input logic [31:0] word);
    return longint'(signed'(word[31:16]));
  endfunction

  function automatic logic [31:0] cmul(input logic [31:0] x, input logic [31:0] w);
    longint product_re;
    longint product_im;
    product_re = re_of(x) * re_of(w) - im_of(x) * im_of(w);
    product_im = re_of(x) * im_of(w) + im_of(x) * re_of(w);
    return {sat16((product_im + 16384) >>> 15), sat16((product_re + 16384) >>> 15)};
  endfunction

  logic [31:0] table_word [513];

  function automatic logic [31:0] cordic_word(input int r);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    x = 79595;
    y = 0;
    z = r << 8;
    for (int t = 0; t < 16; t++) begin
      if (z >= 0) begin
        x_next = x - (y >>> t);
        y_next = y + (x >>> t);
        z = z - int'(CORDIC_ANGLE[t]);
      end else begin
        x_next = x + (y >>> t);
        y_next = y - (x >>> t);
        z = z + int'(CORDIC_ANGLE[t]);
      end
      x = x_next;
      y = y_next;
    end
    return {sat16((y + 2) >>> 2), sat16((x + 2) >>> 2)};
  endfunction

  function automatic logic [31:0] twiddle(input int e);
    int     octant;
    int     r;
    longint c;
    longint s;
    longint cosine;
    longint sine;
    octant = (e >> 9) & 7;
    r = e & 511;
    c = re_of(table_word[octant % 2 == 1 ? 512 - r : r]);
    s = im_of(table_word[octant % 2 == 1 ? 512 - r : r]);
    case (octant)
      0: begin cosine = c; sine = s; end
      1: begin cosine = s; sine = c; end
      2: begin cosine = -s; sine = c; end
      3: begin cosine = -c; sine = s; end
      4: begin cosine = -c; sine = -s; end
      5: begin cosine = -s; sine = -c; end
      6: begin cosine = s; sine = -c; end
      default: begin cosine = c; sine = -s; end
    endcase
    return {16'(-sine), 16'(cosine)};
  endfunction

  function automatic logic [15:0] vector_angle(input logic [31:0] point);
    int x;
    int y;
    int z;
    int x_next;
    int y_next;
    if (re_of(point) < 0) begin
      x = -int'(re_of(point)) << 2;
      y = -int'(im_of(point)) << 2;
      z = 1 << 19;
    end else begin
      x = int'(re_of(point)) << 2;
      y = int'(im_of(point)) << 2;
      z = 0;
    end
    for (int t = 0; t < 16; t++) begin
      if (y >= 0) begin
        x_next = x + (y >>> t);
        y_next = y - (x >>> t);
        z = z + int'(CORDIC_ANGLE[t]);
      end else begin
        x_next = x - (y >>> t);
        y_next = y + (x >>> t);
        z = z - int'(CORDIC_ANGLE[t]);
      end
      x = x_next;
      y = y_next;
    end
    return 16'((z + 8) >>> 4);
  endfunction

  // find the tone held at a bank address
  function automatic int bank_tone(input int bank, input int addr);
    int p;
    int digits;
    for (int low = 0; low < 4; low++) begin
      p = addr * 4 + low;
      digits = ((p >> 8) & 3) + ((p >> 6) & 3) + ((p >> 4) & 3) + ((p >> 2) & 3) + (p & 3) + 2 * (p >> 10);
      if (digits % 4 == bank) begin
        return (p >> 10) + 2 * (((p >> 8) & 3) + 4 * ((p >> 6) & 3) + 16 * ((p >> 4) & 3)
                                + 64 * ((p >> 2) & 3) + 256 * (p & 3));
      end
    end
    return -1;
  endfunction

  logic [15:0] samples [4096];
  logic [31:0] points [2048];
  logic [31:0] expected_z [2048];

  // compute Z by the specification's equations
  task automatic reference_fft(input logic [11:0] scale);
    int          shift [6];
    longint      x_re [4];
    longint      x_im [4];
    longint      y_re [4];
    longint      y_im [4];
    logic [31:0] z_low;
    logic [31:0] z_high;
    int          length;
    int          quarter;
    int          k;

    for (int t = 0; t < 6; t++) begin
      shift[t] = int'(scale[2*t +: 2]);
    end

    for (int i = 0; i < 1024; i++) begin
      z_low = {samples[2*i + 1], samples[2*i]};
      z_high = {samples[2*i + 2049], samples[2*i + 2048]};
      points[i] = {rs(im_of(z_low) + im_of(z_high), shift[0]), rs(re_of(z_low) + re_of(z_high), shift[0])};
      points[i + 1024] = cmul({rs(im_of(z_low) - im_of(z_high), shift[0]),
                               rs(re_of(z_low) - re_of(z_high), shift[0])}, twiddle(2 * i));
    end

    for (int t = 1; t <= 5; t++) begin
      length = 1024 >> (2 * (t - 1));
      quarter = length / 4;
      for (int base = 0; base < 2048; base += length) begin
        for (int i = 0; i < quarter; i++) begin
          for (int q = 0; q < 4; q++) begin
            x_re[q] = re_of(points[base + i + q * quarter]);
            x_im[q] = im_of(points[base + i + q * quarter]);
          end
          y_re[0] = x_re[0] + x_re[1] + x_re[2] + x_re[3];
          y_im[0] = x_im[0] + x_im[1] + x_im[2] + x_im[3];
          y_re[1] = x_re[0] + x_im[1] - x_re[2] - x_im[3];
          y_im[1] = x_im[0] - x_re[1] - x_im[2] + x_re[3];
          y_re[2] = x_re[0] - x_re[1] + x_re[2] - x_re[3];
          y_im[2] = x_im[0] - x_im[1] + x_im[2] - x_im[3];
          y_re[3] = x_re[0] - x_im[1] - x_re[2] + x_im[3];
          y_im[3] = x_im[0] + x_re[1] - x_im[2] - x_re[3];
          points[base + i] = {rs(y_im[0], shift[t]), rs(y_re[0], shift[t])};
          for (int q = 1; q < 4; q++) begin
            points[base + i + q * quarter] = cmul({rs(y_im[q], shift[t]), rs(y_re[q], shift[t])},
                                                  twiddle(q * i * 4096 / length));
          end
        end
      end
    end

    for (int p = 0; p < 2048; p++) begin
      k = (p >> 10) + 2 * (((p >> 8) & 3) + 4 * ((p >> 6) & 3) + 16 * ((p >> 4) & 3)
                           + 64 * ((p >> 2) & 3) + 256 * (p & 3));
      expected_z[k] = points[p];
    end
  endtask

  // ---------------------------------------------------------------------
  // Scheduler registers and a partition's symbol-buffer queue
  // ---------------------------------------------------------------------

  bit          random_wait = 1'b0;
  int          queue_limit = 8;
  logic [1:0]  symbol_slot = 2'd0;
  logic        part_rd = 1'b0;
  logic [1:0]  part_slot = 2'd0;
  logic [8:0]  part_addr = 9'd0;
  logic        part_wait = 1'b0;
  logic [1:0]  answer_valid = 2'd0;
  logic [8:0]  answer_addr [2];
  int          pending [$];
  int          deepest = 0;
  int          requests = 0;
  int          wait_cycles = 0;
  int          after_wait = 0;
  int          most_after_wait = 0;
  int          slot_faults = 0;

  function automatic logic [63:0] symbol_word(input int w);
    return {samples[4*w + 3], samples[4*w + 2], samples[4*w + 1], samples[4*w]};
  endfunction

  // register the bus both ways
  always @(posedge clk) begin
    part_rd <= sb_rd;
    part_slot <= sb_slot;
    part_addr <= sb_addr;
    sb_wait <= part_wait;
    sb_rvalid <= answer_valid[1];
    sb_rdata <= {symbol_word(int'(answer_addr[1]) + 512), symbol_word(int'(answer_addr[1]))};
  end

  // model a partition's read queue
  // A partition write takes the SRAM in a random cycle and delays the waiting
  // read by one cycle.
  always @(posedge clk) begin
    answer_valid[1] <= answer_valid[0];
    answer_addr[1] <= answer_addr[0];
    if (pending.size() > 0 && !(random_wait && partition_write())) begin
      answer_valid[0] <= 1'b1;
      answer_addr[0] <= 9'(pending.pop_front());
    end else begin
      answer_valid[0] <= 1'b0;
    end
    if (part_rd && rst_n) begin
      pending.push_back(int'(part_addr));
      requests++;
      if (part_slot != symbol_slot) begin
        slot_faults++;
      end
    end
    if (pending.size() > deepest) begin
      deepest = pending.size();
    end
    part_wait <= pending.size() >= 2;
  end

  // count requests after sb_wait rises
  logic wait_before = 1'b0;

  always @(posedge clk) begin
    wait_before <= sb_wait;
    if (sb_wait) begin
      wait_cycles++;
    end
    if (breaking("wait") ? sb_wait : wait_before) begin
      if (sb_rd) begin
        after_wait++;
      end
    end else begin
      after_wait = 0;
    end
    if (after_wait > most_after_wait) begin
      most_after_wait = after_wait;
    end
  end

  // ---------------------------------------------------------------------
  // Cycle count, stage boundaries and fixed-latency services
  // ---------------------------------------------------------------------

  int cycle = 0;
  int start_cycle;
  int done_cycle;
  int stage_cycle [7];
  int done_count = 0;
  logic [2:0] last_stage = 3'd0;

  typedef struct {
    int          due;
    logic [31:0] first;
    logic [31:0] second;
  } expect_t;

  expect_t z_expect [$];
  expect_t tw_expect [$];
  expect_t rot_expect [$];
  expect_t mul0_expect [$];
  expect_t mul1_expect [$];
  expect_t vec_expect [$];
  int      z_bad = 0;
  int      tw_bad = 0;
  int      rot_bad = 0;
  int      mul_bad = 0;
  int      vec_bad = 0;
  int      late = 0;
  int      stray = 0;
  int      vec_slowest = 0;

  // compare one service result
  task automatic take(ref expect_t queue [$], input logic [31:0] first, input logic [31:0] second,
                      ref int bad, input bit exact);
    expect_t front;
    if (queue.size() == 0) begin
      stray++;
      return;
    end
    front = queue.pop_front();
    if (exact ? cycle != front.due : cycle > front.due) begin
      late++;
    end
    if (first != front.first || second != front.second) begin
      bad++;
      if (bad <= 4) begin
        $display("  got %08x %08x expected %08x %08x", first, second, front.first, front.second);
      end
    end
  endtask

  // sample every cycle after reset
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle++;
    end else begin
      monitor();
    end
  end

  // record stages and service results
  task automatic monitor();
    if (dut.stage != last_stage && fft_busy) begin
      stage_cycle[dut.stage] = cycle;
    end
    last_stage = dut.stage;
    if (fft_done) begin
      done_cycle = cycle;
      done_count++;
    end
    if (z_valid) begin
      take(z_expect, z_k_data, z_m_data, z_bad, 1'b1);
    end
    if (tw_valid) begin
      take(tw_expect, tw_data, 32'd0, tw_bad, 1'b1);
    end
    if (rot_valid) begin
      take(rot_expect, rot_data, 32'd0, rot_bad, 1'b1);
    end
    if (mul0_valid) begin
      take(mul0_expect, mul0_p, 32'd0, mul_bad, 1'b1);
    end
    if (mul1_valid) begin
      take(mul1_expect, mul1_p, 32'd0, mul_bad, 1'b1);
    end
    if (vec_valid) begin
      if (vec_expect.size() > 0 && cycle - (vec_expect[0].due - 20) > vec_slowest) begin
        vec_slowest = cycle - (vec_expect[0].due - 20);
      end
      take(vec_expect, {16'd0, vec_angle}, 32'd0, vec_bad, 1'b0);
    end
    cycle++;
  endtask

  // stamp an expected result
  function automatic expect_t due(input int latency, input logic [31:0] first, input logic [31:0] second);
    expect_t entry;
    entry.due = cycle + latency;
    entry.first = first;
    entry.second = second;
    return entry;
  endfunction

  // ---------------------------------------------------------------------
  // Port drivers
  // ---------------------------------------------------------------------

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic window_access(input bit write, input logic [13:0] addr, input logic [31:0] data,
                               output logic [31:0] rdata, output int latency);
    int waited;
    @(negedge clk);
    win_req = 1'b1;
    win_we = write;
    win_addr = addr;
    win_wdata = data;
    @(negedge clk);
    win_req = 1'b0;
    win_we = 1'b0;
    win_addr = 14'h3FFF;
    win_wdata = 32'hDEAD_BEEF;
    waited = 1;
    while (!win_ack && waited < 10000) begin
      @(negedge clk);
      waited++;
    end
    rdata = win_rdata;
    latency = waited;
    check(win_ack == 1'b1, $sformatf("window access to %04x acknowledged", addr));
  endtask

  task automatic drain_services();
    int waited;
    waited = 0;
    while ((z_expect.size() + tw_expect.size() + rot_expect.size() + mul0_expect.size()
            + mul1_expect.size() + vec_expect.size()) > 0 && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    idle_cycles(2);
  endtask

  // ---------------------------------------------------------------------
  // One transform
  // ---------------------------------------------------------------------

  task automatic run_transform(input string name, input logic [1:0] slot, input logic [11:0] scale,
                               input bit waits, input int amplitude);
    drx_model_pkg::cpx_t model_z [2048];
    logic signed [15:0]  model_x [4096];
    logic [31:0]         word;
    logic [31:0]         window_fault;
    int                  latency;
    int                  model_bad;
    int                  total;
    int                  budget;

    string               mode;

    mode = waits ? "random sb_wait" : "no sb_wait";
    $display("fft testbench: transform %s, slot %0d, scale %03x, %s", name, slot, scale, mode);
    for (int j = 0; j < 4096; j++) begin
      samples[j] = 16'(next_random(2 * amplitude) - amplitude);
      model_x[j] = samples[j];
    end
    samples[3] = 16'h8000;
    samples[2051] = 16'h7FFF;
    model_x[3] = samples[3];
    model_x[2051] = samples[2051];
    reference_fft(scale);
    if (breaking("fft")) begin
      expected_z[5] = ~expected_z[5];
    end

    // compare with the shared model
    drx_model_pkg::fft(model_x, scale, model_z);
    model_bad = 0;
    for (int k = 0; k < 2048; k++) begin
      if (model_z[k] != expected_z[k]) begin
        model_bad++;
      end
    end
    check(model_bad == 0, $sformatf("%s: %0d points differ between the reference and the model", name, model_bad));

    window_fault = breaking("window") ? 32'h1 : 32'h0;
    random_wait = waits;
    symbol_slot = breaking("slot") ? slot + 2'd1 : slot;
    requests = 0;
    wait_cycles = 0;
    done_count = 0;
    for (int t = 0; t < 7; t++) begin
      stage_cycle[t] = -1;
    end
    @(negedge clk);
    fft_start = 1'b1;
    fft_slot = slot;
    fft_scale = scale;
    start_cycle = cycle;
    @(negedge clk);
    fft_start = 1'b0;
    fft_scale = 12'h000;
    check(fft_busy == 1'b1, $sformatf("%s: fft_busy rises after fft_start", name));

    // read the tables during the transform
    idle_cycles(200);
    window_access(1'b0, 14'h0000 + 14'd77, 32'd0, word, latency);
    check(word == (table_word[77] ^ window_fault), $sformatf("%s: twiddle word 77 through the window during the load", name));
    idle_cycles(1000);
    window_access(1'b0, 14'h0200 + 14'd300, 32'd0, word, latency);
    check(word == (table_word[300] ^ window_fault), $sformatf("%s: rotation word 300 through the window during the stages", name));

    while (done_count == 0 && cycle - start_cycle < 20000) begin
      @(negedge clk);
    end
    check(done_count == 1, $sformatf("%s: one fft_done pulse", name));
    check(fft_busy == 1'b0, $sformatf("%s: fft_busy low after fft_done", name));
    check(requests == (breaking("requests") ? 511 : 512), $sformatf("%s: %0d symbol-buffer requests", name, requests));
    stage_cycle[6] = done_cycle;

    // report load and stage cycles
    $display("FIGURE fft_load_cycles %0d", stage_cycle[1] - start_cycle);
    for (int t = 1; t <= 5; t++) begin
      budget = breaking("budget") ? STAGE_BUDGET - 10 : STAGE_BUDGET;
      $display("FIGURE fft_stage_cycles %0d %0d", t, stage_cycle[t + 1] - stage_cycle[t]);
      check(stage_cycle[t] > 0 && stage_cycle[t + 1] - stage_cycle[t] <= budget,
            $sformatf("%s: stage %0d within %0d cycles", name, t, budget));
    end
    total = done_cycle - start_cycle;
    $display("FIGURE fft_stages_cycles %0d", done_cycle - stage_cycle[1]);
    $display("FIGURE fft_total_cycles %0d (%0d sb_wait cycles)", total, wait_cycles);
    check(done_cycle - stage_cycle[1] <= (breaking("budget") ? 2580 : 2620), $sformatf("%s: five stages within 2,620 cycles", name));
    if (!waits) begin
      check(wait_cycles == 0, $sformatf("%s: no sb_wait without partition writes", name));
      budget = breaking("budget") ? 3100 : TOTAL_BUDGET;
      check(total <= budget, $sformatf("%s: %0d cycles from fft_start to fft_done, at most %0d", name, total, budget));
    end

    // read every Z[k] with its mirror
    z_bad = 0;
    for (int k = 0; k < 2048; k++) begin
      @(negedge clk);
      z_req = 1'b1;
      z_k = 11'(k);
      z_expect.push_back(due(breaking("latency") ? 5 : 4, expected_z[k], expected_z[(2048 - k) % 2048]));
    end
    @(negedge clk);
    z_req = 1'b0;
    drain_services();
    check(z_bad == 0, $sformatf("%s: %0d of 2,048 Z[k] reads differ", name, z_bad));
  endtask

  // ---------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------

  logic [31:0] word;
  logic [31:0] x_value;
  logic [31:0] w_value;
  int          latency;
  int          ready_cycle;
  int          bad;

  initial begin
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "";
    end
    if (broken != "") begin
      $display("fft testbench: expectation '%s' is corrupted on purpose", broken);
    end
    if (breaking("queue")) begin
      queue_limit = 2;
    end

    for (int r = 0; r < 512; r++) begin
      table_word[r] = cordic_word(r);
    end
    table_word[512] = {16'sd23170, 16'sd23170};

    // reset and wait for the tables
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    while (!tables_ready && cycle < 12000) begin
      @(negedge clk);
    end
    ready_cycle = cycle;
    $display("FIGURE fft_table_cycles %0d", ready_cycle - 5);
    check(tables_ready == 1'b1 && vec_busy == 1'b0, "tables ready and CORDIC free after reset");
    check(ready_cycle - 5 <= (breaking("ready") ? 8700 : 8710), $sformatf("tables written in %0d cycles", ready_cycle - 5));

    // check both tables through the window
    $display("fft testbench: tables through the window");
    bad = 0;
    for (int r = 0; r < 512; r++) begin
      window_access(1'b0, 14'(r), 32'd0, word, latency);
      if (word != (breaking("table") && r == 9 ? ~table_word[r] : table_word[r])) begin
        bad++;
      end
      window_access(1'b0, 14'h0200 + 14'(r), 32'd0, word, latency);
      if (word != table_word[r]) begin
        bad++;
      end
    end
    check(bad == 0, $sformatf("%0d table words differ from the CORDIC iteration", bad));

    // check every W(e)
    $display("fft testbench: W(e) services");
    tw_bad = 0;
    rot_bad = 0;
    for (int e = 0; e < 4096; e++) begin
      @(negedge clk);
      tw_req = 1'b1;
      tw_e = 12'(e);
      rot_req = 1'b1;
      rot_e = 12'(4095 - e);
      tw_expect.push_back(due(4, breaking("twiddle") && e == 1000 ? 32'd0 : twiddle(e), 32'd0));
      rot_expect.push_back(due(4, breaking("rotation") && e == 7 ? 32'd0 : twiddle(4095 - e), 32'd0));
    end
    @(negedge clk);
    tw_req = 1'b0;
    rot_req = 1'b0;
    drain_services();
    check(tw_bad == 0, $sformatf("%0d of 4,096 twiddle-table W(e) differ", tw_bad));
    check(rot_bad == 0, $sformatf("%0d of 4,096 rotation-table W(e) differ", rot_bad));

    // check the multipliers, extremes first
    $display("fft testbench: multiplier services");
    mul_bad = 0;
    for (int i = 0; i < 300; i++) begin
      case (i)
        0: begin x_value = 32'h8000_8000; w_value = 32'h8000_8000; end
        1: begin x_value = 32'h7FFF_7FFF; w_value = 32'h8000_7FFF; end
        2: begin x_value = 32'h8000_7FFF; w_value = 32'h7FFF_8000; end
        default: begin
          x_value = {16'(next_random(65536)), 16'(next_random(65536))};
          w_value = {16'(next_random(65536)), 16'(next_random(65536))};
        end
      endcase
      @(negedge clk);
      mul0_req = 1'b1;
      mul0_x = x_value;
      mul0_w = w_value;
      mul1_req = (i % 3) != 1;
      mul1_x = w_value;
      mul1_w = {x_value[15:0], x_value[31:16]};
      mul0_expect.push_back(due(3, breaking("mul") && i == 50 ? ~cmul(x_value, w_value) : cmul(x_value, w_value), 32'd0));
      if (mul1_req) begin
        mul1_expect.push_back(due(3, cmul(w_value, {x_value[15:0], x_value[31:16]}), 32'd0));
      end
    end
    @(negedge clk);
    mul0_req = 1'b0;
    mul1_req = 1'b0;
    drain_services();
    check(mul_bad == 0, $sformatf("%0d multiplier products differ", mul_bad));

    // check vectoring angles
    $display("fft testbench: vectoring CORDIC");
    vec_bad = 0;
    for (int i = 0; i < 200; i++) begin
      case (i)
        0: x_value = 32'h0000_8000;
        1: x_value = 32'h8000_8000;
        2: x_value = 32'h7FFF_8000;
        3: x_value = 32'h8000_7FFF;
        4: x_value = 32'h0000_0000;
        5: x_value = 32'hFFFF_FFFF;
        default: x_value = {16'(next_random(65536)), 16'(next_random(65536))};
      endcase
      @(negedge clk);
      while (vec_busy) begin
        @(negedge clk);
      end
      vec_req = 1'b1;
      vec_y = x_value;
      vec_expect.push_back(due(20, {16'd0, breaking("vec") && i == 99 ? ~vector_angle(x_value) : vector_angle(x_value)}, 32'd0));

      // offer a request while busy, which must not be taken
      @(negedge clk);
      vec_req = i % 3 == 0;
      vec_y = 32'h1234_5678;
    end
    @(negedge clk);
    vec_req = 1'b0;
    drain_services();
    check(vec_bad == 0, $sformatf("%0d vectoring angles differ", vec_bad));
    $display("FIGURE fft_vec_latency %0d", vec_slowest);

    // run two transforms
    run_transform("A", 2'd1, 12'hAA9, 1'b1, 32768);
    run_transform("B", 2'd2, 12'h6E4, 1'b0, 6000);

    // check bank and unmapped words
    $display("fft testbench: window writes");
    window_access(1'b0, 14'h1000 + 14'h605, 32'd0, word, latency);
    check(word == expected_z[bank_tone(3, 5)], "bank 3 address 5 holds its Z[k] after transform B");
    window_access(1'b1, 14'h1000 + 14'h3A7, 32'h1234_ABCD, word, latency);
    window_access(1'b0, 14'h1000 + 14'h3A7, 32'd0, word, latency);
    check(word == (breaking("window") ? 32'h0 : 32'h1234_ABCD), "bank 1 word written and read back");
    window_access(1'b1, 14'h0200 + 14'd511, 32'h0BAD_F00D, word, latency);
    window_access(1'b0, 14'h0200 + 14'd511, 32'd0, word, latency);
    check(word == 32'h0BAD_F00D, "rotation word 511 written and read back");
    window_access(1'b0, 14'h0800, 32'd0, word, latency);
    check(word == 32'd0, "unmapped window word reads 0");

    // check protocol and latency faults
    check(late == 0 && stray == 0, $sformatf("%0d late and %0d unexpected service results", late, stray));
    check(slot_faults == 0, $sformatf("%0d requests with the wrong sb_slot", slot_faults));
    check(deepest <= queue_limit, $sformatf("partition queue reached %0d of %0d", deepest, queue_limit));
    check(most_after_wait <= (breaking("wait") ? 0 : 4),
          $sformatf("%0d requests after sb_wait was seen", most_after_wait));
    $display("FIGURE fft_sb_queue_depth %0d", deepest);

    if (failures == 0) begin
      $display("fft testbench: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("fft testbench: %0d of %0d checks failed", failures, checks);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 60000);
    $display("fft testbench: time-out");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
