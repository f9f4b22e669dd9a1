// Tone unit testbench
`timescale 1ns/1ps

module drx_tone_tb;

  localparam int PERIOD = 8;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;

  logic              tone_start = 1'b0;
  logic [1:0]        tone_line = 2'd0;
  logic [3:0]        tone_symbol = 4'd0;
  logic              tone_lms = 1'b0;
  logic              tone_done;
  logic              last_tone;
  logic              symbol_start = 1'b0;
  logic [15:0]       stall_cycles;
  logic [3:0]        slip_valid = 4'd0;
  logic [3:0]        slip_dir = 4'd0;
  logic              turn_allow;
  logic              turn_hold;
  logic [3:0]        pilot_valid;
  logic [15:0]       pilot_phase;

  logic              z_req;
  logic [10:0]       z_k;
  logic [31:0]       z_k_data;
  logic [31:0]       z_m_data;
  logic              tw_req;
  logic [11:0]       tw_e;
  logic [31:0]       tw_data;
  logic              rot_req;
  logic [11:0]       rot_e;
  logic [31:0]       rot_data;
  logic              mul0_req;
  logic [31:0]       mul0_x;
  logic [31:0]       mul0_w;
  logic              mul0_conj;
  logic [31:0]       mul0_p;
  logic              mul1_req;
  logic [31:0]       mul1_x;
  logic [31:0]       mul1_w;
  logic              mul1_conj;
  logic              mul1_full;
  logic [31:0]       mul1_p;
  logic [67:0]       mul1_sum;
  logic              mul2_req;
  logic [33:0]       mul2_x;
  logic [31:0]       mul2_w;
  logic              mul2_conj;
  logic [67:0]       mul2_sum;
  logic              cordic_req;
  logic [31:0]       cordic_y;
  logic              cordic_busy;
  logic              cordic_valid;
  logic [15:0]       cordic_angle;

  logic              win_req = 1'b0;
  logic              win_we = 1'b0;
  logic [13:0]       win_addr = 14'd0;
  logic [31:0]       win_wdata = 32'd0;
  logic              win_ack;
  logic [31:0]       win_rdata;
  logic              fill_req = 1'b0;
  logic              fill_bits = 1'b0;
  logic [1:0]        fill_line = 2'd0;
  logic [31:0]       fill_value = 32'd0;
  logic              fill_done;
  logic              drop_inc;
  logic              overwrite_inc;

  logic [15:0][26:0] band = '0;
  logic [3:0][17:0]  pilot = '0;
  logic [4:0]        lms_shift = 5'd20;
  logic [15:0]       stall_bound = 16'd1600;

  logic              dec_valid;
  logic              dec_ready = 1'b1;
  logic [47:0]       dec_data;
  logic              vec_valid;
  logic              vec_ready = 1'b1;
  logic [39:0]       vec_data;

  always #(PERIOD / 2) clk = !clk;

  drx_tone dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .tone_start    (tone_start),
    .tone_line     (tone_line),
    .tone_symbol   (tone_symbol),
    .tone_lms      (tone_lms),
    .tone_done     (tone_done),
    .last_tone     (last_tone),
    .symbol_start  (symbol_start),
    .stall_cycles  (stall_cycles),
    .slip_valid    (slip_valid),
    .slip_dir      (slip_dir),
    .turn_allow    (turn_allow),
    .turn_hold     (turn_hold),
    .pilot_valid   (pilot_valid),
    .pilot_phase   (pilot_phase),
    .z_req         (z_req),
    .z_k           (z_k),
    .z_k_data      (z_k_data),
    .z_m_data      (z_m_data),
    .tw_req        (tw_req),
    .tw_e          (tw_e),
    .tw_data       (tw_data),
    .rot_req       (rot_req),
    .rot_e         (rot_e),
    .rot_data      (rot_data),
    .mul0_req      (mul0_req),
    .mul0_x        (mul0_x),
    .mul0_w        (mul0_w),
    .mul0_conj     (mul0_conj),
    .mul0_p        (mul0_p),
    .mul1_req      (mul1_req),
    .mul1_x        (mul1_x),
    .mul1_w        (mul1_w),
    .mul1_conj     (mul1_conj),
    .mul1_full     (mul1_full),
    .mul1_p        (mul1_p),
    .mul1_sum      (mul1_sum),
    .mul2_req      (mul2_req),
    .mul2_x        (mul2_x),
    .mul2_w        (mul2_w),
    .mul2_conj     (mul2_conj),
    .mul2_sum      (mul2_sum),
    .cordic_req    (cordic_req),
    .cordic_y      (cordic_y),
    .cordic_busy   (cordic_busy),
    .cordic_valid  (cordic_valid),
    .cordic_angle  (cordic_angle),
    .win_req       (win_req),
    .win_we        (win_we),
    .win_addr      (win_addr),
    .win_wdata     (win_wdata),
    .win_ack       (win_ack),
    .win_rdata     (win_rdata),
    .fill_req      (fill_req),
    .fill_bits     (fill_bits),
    .fill_line     (fill_line),
    .fill_value    (fill_value),
    .fill_done     (fill_done),
    .drop_inc      (drop_inc),
    .overwrite_inc (overwrite_inc),
    .band          (band),
    .pilot         (pilot),
    .lms_shift     (lms_shift),
    .stall_bound   (stall_bound),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .vec_valid     (vec_valid),
    .vec_ready     (vec_ready),
    .vec_data      (vec_data)
  );

  // Arithmetic of the specification

  function automatic longint sat(input longint value, input int n);
    longint top;
    top = (longint'(1) <<< (n - 1)) - 1;
    if (value > top) begin
      return top;
    end
    if (value < -top - 1) begin
      return -top - 1;
    end
    return value;
  endfunction

  function automatic int part_re(input logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  function automatic int part_im(input logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic logic [31:0] pack(input longint re, input longint im);
    logic [15:0] re16;
    logic [15:0] im16;
    re16 = 16'(re);
    im16 = 16'(im);
    return {im16, re16};
  endfunction

  function automatic logic [31:0] cmul(input logic [31:0] x, input logic [31:0] w);
    longint re;
    longint im;
    re = sat((longint'(part_re(x)) * part_re(w) - longint'(part_im(x)) * part_im(w) + 16384) >>> 15, 16);
    im = sat((longint'(part_re(x)) * part_im(w) + longint'(part_im(x)) * part_re(w) + 16384) >>> 15, 16);
    return pack(re, im);
  endfunction

  function automatic logic [31:0] conj(input logic [31:0] w);
    return pack(part_re(w), -part_im(w));
  endfunction

  function automatic int angle(input int t);
    return int'(drx_tables_pkg::CORDIC_ANGLE[t]);
  endfunction

  // Twiddle table words {sin, cos}, 512 is the 45 degree constant
  logic [31:0] table_word [513];

  function automatic logic [31:0] table_entry(input int r);
    longint x;
    longint y;
    longint z;
    longint nx;
    longint ny;
    x = 79595;
    y = 0;
    z = longint'(r) <<< 8;
    for (int t = 0; t < 16; t++) begin
      if (z >= 0) begin
        nx = x - (y >>> t);
        ny = y + (x >>> t);
        z  = z - angle(t);
      end else begin
        nx = x + (y >>> t);
        ny = y - (x >>> t);
        z  = z + angle(t);
      end
      x = nx;
      y = ny;
    end
    return pack(sat((x + 2) >>> 2, 16), sat((y + 2) >>> 2, 16));
  endfunction

  function automatic logic [31:0] twiddle(input int e);
    int          octant;
    int          r;
    logic [31:0] word;
    int          c;
    int          s;
    int          cs;
    int          sn;
    octant = (e >> 9) & 7;
    r      = e & 511;
    word   = (octant % 2 == 0) ? table_word[r] : table_word[512 - r];
    c      = part_re(word);
    s      = part_im(word);
    case (octant)
      0: begin
        cs = c;
        sn = s;
      end
      1: begin
        cs = s;
        sn = c;
      end
      2: begin
        cs = -s;
        sn = c;
      end
      3: begin
        cs = -c;
        sn = s;
      end
      4: begin
        cs = -c;
        sn = -s;
      end
      5: begin
        cs = -s;
        sn = -c;
      end
      6: begin
        cs = s;
        sn = -c;
      end
      default: begin
        cs = c;
        sn = -s;
      end
    endcase
    return pack(cs, -sn);
  endfunction

  function automatic logic [15:0] vector_angle(input logic [31:0] point);
    longint x;
    longint y;
    longint z;
    longint nx;
    longint ny;
    if (part_re(point) < 0) begin
      x = -longint'(part_re(point)) <<< 2;
      y = -longint'(part_im(point)) <<< 2;
      z = 524288;
    end else begin
      x = longint'(part_re(point)) <<< 2;
      y = longint'(part_im(point)) <<< 2;
      z = 0;
    end
    for (int t = 0; t < 16; t++) begin
      if (y >= 0) begin
        nx = x + (y >>> t);
        ny = y - (x >>> t);
        z  = z + angle(t);
      end else begin
        nx = x - (y >>> t);
        ny = y + (x >>> t);
        z  = z - angle(t);
      end
      x = nx;
      y = ny;
    end
    return 16'((z + 8) >>> 4);
  endfunction

  function automatic longint decide(input longint u, input int n);
    longint s;
    longint d;
    longint edge_level;
    if (n == 0) begin
      return 0;
    end
    s          = longint'(1) <<< (14 - n);
    d          = ((u >>> (15 - n)) <<< (15 - n)) + s;
    edge_level = ((longint'(1) <<< n) - 1) * s;
    if (d > edge_level) begin
      d = edge_level;
    end
    if (d < -edge_level) begin
      d = -edge_level;
    end
    return d;
  endfunction

  // Stand-in for the FFT's services

  // Leg sum {im, re}, 34 bits each, with w conjugated in the adders when asked
  function automatic logic [67:0] leg_sum(input longint x_re, input longint x_im, input logic [31:0] w,
                                          input bit conj_w, input longint constant);
    longint w_re;
    longint w_im;
    longint re;
    longint im;
    w_re = part_re(w);
    w_im = conj_w ? -longint'(part_im(w)) : longint'(part_im(w));
    re   = x_re * w_re - x_im * w_im + constant;
    im   = x_re * w_im + x_im * w_re + constant;
    return {34'(im), 34'(re)};
  endfunction

  function automatic longint sum_re(input logic [67:0] sum);
    return longint'($signed(sum[33:0]));
  endfunction

  function automatic longint sum_im(input logic [67:0] sum);
    return longint'($signed(sum[67:34]));
  endfunction

  // Round and clamp a sum made with 2^14, as cmul does
  function automatic logic [31:0] leg_round(input logic [67:0] sum);
    return pack(sat(sum_re(sum) >>> 15, 16), sat(sum_im(sum) >>> 15, 16));
  endfunction

  // Each stage carries a valid bit above its word
  logic [31:0] z_point [2048];
  drx_model_pkg::cpx_t z_reference [2048];
  logic [64:0] z_pipe [4];
  logic [32:0] tw_pipe [4];
  logic [32:0] rot_pipe [4];
  logic [68:0] leg0_pipe [2];
  logic [69:0] leg1_pipe [2];
  logic [68:0] leg2_pipe [2];
  logic [32:0] mul0_out;
  logic [32:0] mul1_out;
  logic [67:0] noise;
  int          service_fault = 0;

  // Drive noise on every output outside its valid cycle, so a late or early sample shows
  always @(posedge clk) begin
    noise <= {$urandom, $urandom, 4'($urandom)};
  end

  // Corrupt one leg's product on request, to show the checks depend on it
  function automatic logic [67:0] spoil(input logic [67:0] sum, input string leg);
    return breaking(leg) ? sum + (68'd1 << 16) : sum;
  endfunction

  always @(posedge clk) begin
    z_pipe[0]   <= {z_req, z_point[(2048 - int'(z_k)) % 2048], z_point[z_k]};
    tw_pipe[0]  <= {tw_req, twiddle(int'(tw_e))};
    rot_pipe[0] <= {rot_req, twiddle(int'(rot_e))};
    for (int s = 1; s < 4; s++) begin
      z_pipe[s]   <= z_pipe[s-1];
      tw_pipe[s]  <= tw_pipe[s-1];
      rot_pipe[s] <= rot_pipe[s-1];
    end

    leg0_pipe[0] <= {mul0_req, spoil(leg_sum(part_re(mul0_x), part_im(mul0_x), mul0_w,
                                             mul0_conj ^ breaking("conj"), 16384), "leg1")};
    leg1_pipe[0] <= {mul1_req, mul1_full, spoil(leg_sum(part_re(mul1_x), part_im(mul1_x), mul1_w, mul1_conj,
                                                        mul1_full ? 4096 : 16384), "leg2")};
    leg2_pipe[0] <= {mul2_req, spoil(leg_sum(longint'($signed(mul2_x[16:0])), longint'($signed(mul2_x[33:17])),
                                             mul2_w, mul2_conj, 0), "leg3")};
    leg0_pipe[1] <= leg0_pipe[0];
    leg1_pipe[1] <= leg1_pipe[0];
    leg2_pipe[1] <= leg2_pipe[0];
    mul0_out     <= {leg0_pipe[1][68], leg_round(leg0_pipe[1][67:0])};
    mul1_out     <= {leg1_pipe[1][69] && !leg1_pipe[1][68], leg_round(leg1_pipe[1][67:0])};

    if (z_req && (z_k == 11'd0 || tw_e != {1'b0, z_k} + 12'(breaking("service")))) begin
      service_fault <= service_fault + 1;
    end
  end

  assign z_k_data = z_pipe[3][64] ? z_pipe[3][31:0] : noise[31:0];
  assign z_m_data = z_pipe[3][64] ? z_pipe[3][63:32] : noise[63:32];
  assign tw_data  = tw_pipe[3][32] ? tw_pipe[3][31:0] : noise[31:0];
  assign rot_data = rot_pipe[3][32] ? rot_pipe[3][31:0] : noise[63:32];

  // Rounded products 3 cycles after the request, full sums 2 cycles after it.
  // Leg 2 gives only the result that mul1_full chose, the other is noise.
  assign mul0_p   = mul0_out[32] ? mul0_out[31:0] : noise[31:0];
  assign mul1_p   = mul1_out[32] ? mul1_out[31:0] : noise[63:32];
  assign mul1_sum = (leg1_pipe[1][69] && leg1_pipe[1][68]) ? leg1_pipe[1][67:0] : noise;
  assign mul2_sum = leg2_pipe[1][68] ? leg2_pipe[1][67:0] : ~noise;

  // Vectoring CORDIC, busy for 20 cycles a request, or held busy by the test
  int          cordic_count = 0;
  logic [15:0] cordic_result;
  logic        cordic_hold = 1'b0;
  int          cordic_requests = 0;

  assign cordic_busy = (cordic_count != 0) || (cordic_hold && !breaking("cordic"));

  always @(posedge clk) begin
    cordic_valid <= 1'b0;
    if (cordic_req && !cordic_busy) begin
      cordic_count    <= 20;
      cordic_result   <= vector_angle(cordic_y);
      cordic_requests <= cordic_requests + 1;
    end else if (cordic_count != 0) begin
      cordic_count <= cordic_count - 1;
      if (cordic_count == 1) begin
        cordic_valid <= 1'b1;
        cordic_angle <= cordic_result;
      end
    end
  end

  // Port monitors

  logic [47:0] dec_got [$];
  logic [39:0] vec_got [$];
  int          last_tones = 0;
  int          drops = 0;
  int          overwrites = 0;
  int          fills_done = 0;
  int          pilot_events = 0;
  int          pilot_line_seen = -1;
  logic [15:0] pilot_phase_seen;
  int          hold_faults = 0;
  logic        dec_wait = 1'b0;
  logic [47:0] dec_held;
  logic        vec_wait = 1'b0;
  logic [39:0] vec_held;
  int          multi_pilot = 0;
  int          slots_done = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      dec_wait <= 1'b0;
      vec_wait <= 1'b0;
    end else begin
      monitor_ports();
    end
  end

  task automatic monitor_ports();
    if (dec_valid && dec_ready) begin
      dec_got.push_back(dec_data);
    end
    if (vec_valid && vec_ready) begin
      vec_got.push_back(vec_data);
    end
    if (dec_wait && (!dec_valid || dec_data != dec_held)) begin
      hold_faults <= hold_faults + 1;
    end
    if (vec_wait && (!vec_valid || vec_data != vec_held)) begin
      hold_faults <= hold_faults + 1;
    end
    dec_wait <= dec_valid && !dec_ready;
    dec_held <= breaking("hold") ? ~dec_data : dec_data;
    vec_wait <= vec_valid && !vec_ready;
    vec_held <= vec_data;
    last_tones <= last_tones + int'(last_tone) + int'(breaking("last") && last_tone);
    drops      <= drops + int'(drop_inc) + int'(breaking("drops") && drop_inc && drops == 7);
    overwrites <= overwrites + int'(overwrite_inc);
    fills_done <= fills_done + int'(fill_done);
    slots_done <= slots_done + int'(tone_done);
    if (pilot_valid != 4'd0) begin
      pilot_events <= pilot_events + 1;
      pilot_phase_seen <= pilot_phase;
      for (int l = 0; l < 4; l++) begin
        if (pilot_valid[l]) begin
          pilot_line_seen <= l;
        end
      end
      if ((pilot_valid & (pilot_valid - (breaking("multi") ? 4'd0 : 4'd1))) != 4'd0) begin
        multi_pilot <= multi_pilot + 1;
      end
    end
  endtask

  // Scheduler stand-in: idle between the slots of two symbols

  logic scheduler_busy = 1'b0;
  bit   more_slots = 1'b0;

  assign turn_allow = !scheduler_busy && rst_n;

  // Service use and rotation pass monitor

  int   cycle = 0;
  logic slot_open = 1'b0;
  logic in_slot;
  logic pass_window;
  int   misuse = 0;
  int   rot_requests = 0;
  int   rot_last_cycle = -1;
  int   rot_last_tone = -1;
  int   pass_leg_cycle = -1;
  int   fill_done_cycle = -1;
  int   hold_rise_cycle = -1;
  int   hold_fall_cycle = -1;
  logic hold_seen = 1'b0;

  assign in_slot     = slot_open || tone_start;
  assign pass_window = turn_allow && !in_slot && !breaking("services");

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (tone_start) begin
      slot_open <= 1'b1;
    end else if (tone_done) begin
      slot_open <= 1'b0;
    end
    if (rst_n) begin
      if ((z_req || tw_req || mul2_req) && !in_slot) begin
        misuse <= misuse + 1;
      end
      if (rot_req && !pass_window) begin
        misuse <= misuse + 1;
      end
      if ((mul0_req || mul1_req) && !in_slot && !pass_window) begin
        misuse <= misuse + 1;
      end
    end
    if (rot_req) begin
      rot_requests   <= rot_requests + 1;
      rot_last_cycle <= cycle;
      rot_last_tone  <= int'(rot_e);
    end
    if ((mul0_req || mul1_req) && !in_slot) begin
      pass_leg_cycle <= cycle;
    end
    if (fill_done) begin
      fill_done_cycle <= cycle;
    end
    hold_seen <= turn_hold;
    if (turn_hold && !hold_seen) begin
      hold_rise_cycle <= cycle;
    end
    if (!turn_hold && hold_seen) begin
      hold_fall_cycle <= cycle;
    end
  end

  // Check bookkeeping; +break=NAME corrupts one expectation to show the check fires

  int    failures = 0;
  int    checks = 0;
  string broken = "";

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

  // Reference state: taps, bit loading, error queue, moves

  logic [31:0] tap_model [4][512];
  logic [15:0] bits_model [4][512];
  logic [31:0] queue_model [512];
  bit          queue_flag [512];
  logic [47:0] dec_expect [$];
  logic [39:0] vec_expect [$];
  logic [15:0] pilot_expect;
  int          pilot_expect_line;
  int          tone_count;

  function automatic int slot_tones(input int line, output int tones [512]);
    int count;
    int start;
    int stop;
    count = 0;
    for (int b = 0; b < 4; b++) begin
      start = int'(band[4*line+b][10:0]);
      stop  = int'(band[4*line+b][26:16]);
      if (start != 0 && start <= stop) begin
        for (int k = start; k <= stop; k++) begin
          if (count < 512) begin
            tones[count] = k;
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  // Equalize one slot as the specification does, updating the reference state
  task automatic model_slot(input int line, input int symbol, input bit lms, input int rotation);
    int          tones [512];
    int          k;
    logic [31:0] zk;
    logic [31:0] zr;
    longint      fe_re;
    longint      fe_im;
    longint      fo_re;
    longint      fo_im;
    logic [31:0] t;
    logic [31:0] x;
    logic [31:0] h;
    logic [31:0] y;
    logic [31:0] u;
    longint      y_re;
    longint      y_im;
    int          g;
    int          b;
    longint      e_re;
    longint      e_im;
    longint      p_re;
    longint      p_im;
    int          m;
    int          entry;
    logic [13:0] ei;
    logic [13:0] eq;
    bit          pilot_found;
    int          pilot_tone;
    int          quadrant;
    int          disagree;
    logic [31:0] u_slot [512];
    logic [27:0] e_slot [512];
    drx_model_pkg::drx_tone_model reference;

    // Load the project's reference model with the same state
    reference = new();
    for (int b = 0; b < 4; b++) begin
      reference.set_band(b, int'(band[4*line+b][10:0]), int'(band[4*line+b][26:16]));
    end
    reference.pilot_tone     = int'(pilot[line][10:0]);
    reference.pilot_quadrant = int'(pilot[line][17:16]);
    reference.lms_shift      = int'(lms_shift);
    for (int j = 0; j < 512; j++) begin
      reference.bit_load[j] = bits_model[line][j];
      reference.taps[j]     = tap_model[line][j];
    end
    if (rotation != 0) begin
      reference.rotate(rotation > 0);
    end
    reference.run(z_reference, symbol, lms);

    pilot_tone  = int'(pilot[line][10:0]);
    quadrant    = int'(pilot[line][17:16]);
    pilot_found = 0;
    m           = (lms_shift < 12) ? 12 : int'(lms_shift);
    tone_count  = slot_tones(line, tones);
    dec_expect.delete();
    for (int j = 0; j < tone_count; j++) begin
      k  = tones[j];
      zk = z_point[k];
      zr = z_point[(2048 - k) % 2048];
      fe_re = sat((longint'(part_re(zk)) + part_re(zr) + 1) >>> 1, 16);
      fe_im = sat((longint'(part_im(zk)) - part_im(zr) + 1) >>> 1, 16);
      fo_re = sat((longint'(part_re(zk)) - part_re(zr) + 1) >>> 1, 16);
      fo_im = sat((longint'(part_im(zk)) + part_im(zr) + 1) >>> 1, 16);
      t = cmul(pack(fo_re, fo_im), twiddle(k));
      x = pack(sat(fe_re + part_im(t), 16), sat(fe_im - part_re(t), 16));

      h = tap_model[line][j];
      if (rotation > 0) begin
        h = cmul(h, twiddle(k));
      end else if (rotation < 0) begin
        h = cmul(h, conj(twiddle(k)));
      end

      y_re = sat((longint'(part_re(x)) * part_re(h) - longint'(part_im(x)) * part_im(h) + 4096) >>> 13, 16);
      y_im = sat((longint'(part_re(x)) * part_im(h) + longint'(part_im(x)) * part_re(h) + 4096) >>> 13, 16);
      y    = pack(y_re, y_im);
      g    = int'(bits_model[line][j][15:4]);
      b    = int'(bits_model[line][j][3:0]);
      u    = pack(sat((y_re * g + 512) >>> 10, 16), sat((y_im * g + 512) >>> 10, 16));

      e_re = part_re(u) - decide(part_re(u), (b + 1) / 2);
      e_im = part_im(u) - decide(part_im(u), b / 2);
      if (lms && b > 0 && k != pilot_tone) begin
        p_re = e_re * part_re(x) + e_im * part_im(x);
        p_im = e_im * part_re(x) - e_re * part_im(x);
        h = pack(sat(part_re(h) - ((p_re + (longint'(1) <<< (m - 1))) >>> m), 16),
                 sat(part_im(h) - ((p_im + (longint'(1) <<< (m - 1))) >>> m), 16));
      end
      tap_model[line][j] = h;

      if (k == pilot_tone && !pilot_found) begin
        pilot_found       = 1;
        pilot_expect      = vector_angle(y) - 16'h2000 - 16'(quadrant * 16384);
        pilot_expect_line = line;
      end

      dec_expect.push_back({2'(line), j == 0, 9'(j), 4'(b), u[15:0], u[31:16]});
      u_slot[j] = u;
      e_slot[j] = {14'(sat(e_re >>> 1, 14)), 14'(sat(e_im >>> 1, 14))};

      if (j % 4 == symbol % 4) begin
        entry = line * 128 + j / 4;
        ei    = 14'(sat(e_re >>> 1, 14));
        eq    = 14'(sat(e_im >>> 1, 14));
        queue_model[entry] = {4'(symbol), ei, eq};
        queue_flag[entry]  = 1;
      end
    end
    if (!pilot_found) begin
      pilot_expect_line = -1;
    end

    // Compare this bench's arithmetic with the reference model's
    disagree = 0;
    if (breaking("reference")) begin
      u_slot[2] = ~u_slot[2];
    end
    for (int j = 0; j < tone_count; j++) begin
      if (u_slot[j] != reference.u[j] || e_slot[j] != {reference.error_i[j], reference.error_q[j]}) begin
        disagree++;
      end
    end
    for (int j = 0; j < 512; j++) begin
      if (tap_model[line][j] != reference.taps[j]) begin
        disagree++;
      end
    end
    if (reference.slots != tone_count || reference.pilot_valid != pilot_found ||
        (pilot_found && reference.pilot_value != pilot_expect)) begin
      disagree++;
    end
    check(disagree == 0, $sformatf("reference model disagrees on %0d values of line %0d symbol %0d", disagree, line, symbol));
  endtask

  function automatic logic [39:0] vec_word(input int entry);
    logic [31:0] word;
    word = queue_model[entry];
    return {2'(entry / 128), 7'(entry % 128), word[29:28], word[28], word[27:0]};
  endfunction

  // Drivers

  int window_cycles;

  task automatic window_write(input int addr, input logic [31:0] data);
    @(negedge clk);
    win_req   <= 1'b1;
    win_we    <= 1'b1;
    win_addr  <= 14'(addr);
    win_wdata <= data;
    @(negedge clk);
    win_req <= 1'b0;
    window_cycles = 1;
    do begin
      @(negedge clk);
      window_cycles++;
    end while (!win_ack);
  endtask

  bit window_setup = 1'b0;

  task automatic window_read(input int addr, output logic [31:0] data);
    @(negedge clk);
    win_req  <= 1'b1;
    win_we   <= 1'b0;
    win_addr <= 14'(addr);
    @(negedge clk);
    win_req <= 1'b0;
    window_cycles = 1;
    do begin
      @(negedge clk);
      window_cycles++;
    end while (!win_ack);
    data = win_rdata ^ 32'(window_setup && breaking("window"));
  endtask

  task automatic fill(input bit to_bits, input int line, input logic [31:0] value);
    int mark;
    mark = fills_done;
    @(negedge clk);
    fill_req   <= 1'b1;
    fill_bits  <= to_bits;
    fill_line  <= 2'(line);
    fill_value <= value;
    @(negedge clk);
    fill_req <= 1'b0;
    while (fills_done == mark) begin
      @(negedge clk);
    end
    for (int j = 0; j < 512; j++) begin
      if (to_bits) begin
        bits_model[line][j] = value[15:0];
      end else begin
        tap_model[line][j] = value;
      end
    end
  endtask

  // Window address of the tap word holding slot j of a line
  function automatic int tap_addr(input int line, input int j);
    return (line % 2) * 1024 + ((line / 2) * 256 + j / 2) * 2 + (j % 2);
  endfunction

  function automatic int bits_addr(input int line, input int j);
    return 2048 + (line * 128 + j / 4) * 2 + (j % 4) / 2;
  endfunction

  task automatic write_tap(input int line, input int j, input logic [31:0] value);
    window_write(tap_addr(line, j), value);
    tap_model[line][j] = value;
  endtask

  task automatic write_bits_pair(input int line, input int j, input logic [15:0] low, input logic [15:0] high);
    window_write(bits_addr(line, j), {high, low});
    bits_model[line][j]     = low;
    bits_model[line][j + 1] = high;
  endtask

  // Read every tap of a line through the window and compare with the reference
  task automatic check_taps(input int line, input string what);
    logic [31:0] word;
    int          bad;
    bad = 0;
    for (int j = 0; j < 512; j++) begin
      window_read(tap_addr(line, j), word);
      if (breaking("taps") && j == 3) begin
        word = ~word;
      end
      if (word != tap_model[line][j]) begin
        bad++;
        if (bad <= 4) begin
          $display("  tap line %0d slot %0d: got %08x expected %08x", line, j, word, tap_model[line][j]);
        end
      end
    end
    check(bad == 0, $sformatf("%s: %0d taps of line %0d differ", what, bad, line));
  endtask

  // Run one tone slot and return the cycles from tone_start to tone_done.
  // An idle scheduler starts a slot only while turn_hold is low; one that
  // already took the symbol at its deskew time goes on.
  task automatic run_slot(input int line, input int symbol, input bit lms, output int cycles);
    @(negedge clk);
    if (!scheduler_busy) begin
      while (turn_hold) begin
        @(negedge clk);
      end
      scheduler_busy = 1'b1;
    end
    tone_start  <= 1'b1;
    tone_line   <= 2'(line);
    tone_symbol <= 4'(symbol);
    tone_lms    <= lms;
    cycles = 0;
    do begin
      @(negedge clk);
      tone_start <= 1'b0;
      cycles++;
    end while (!tone_done);

    // Go idle after the edge that takes tone_done, as the scheduler does
    if (!more_slots) begin
      fork
        begin
          @(posedge clk);
          #1 scheduler_busy = 1'b0;
        end
      join_none
    end
  endtask

  // Deskew time of a symbol. With slots to run, the scheduler takes the
  // symbol in the cycle of symbol_start unless turn_hold was high before it.
  task automatic strobe_symbol(input bit slots);
    @(negedge clk);
    symbol_start <= 1'b1;
    if (slots && !turn_hold) begin
      scheduler_busy = 1'b1;
    end
    @(negedge clk);
    symbol_start <= 1'b0;
    if (slots && !scheduler_busy) begin
      while (turn_hold) begin
        @(negedge clk);
      end
      scheduler_busy = 1'b1;
    end
  endtask

  task automatic scheduler_release();
    @(negedge clk);
    scheduler_busy = 1'b0;
    more_slots     = 1'b0;
  endtask

  // Wait for the first rotation request after mark and return its cycle
  task automatic wait_pass_start(input int mark, input int limit, output int at);
    int waited;
    waited = 0;
    while (rot_requests == mark && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    at = (rot_requests == mark) ? -1 : rot_last_cycle;
  endtask

  // Wait for turn_hold to fall and return the cycles waited, or -1
  task automatic wait_hold_low(input int limit, output int waited);
    waited = 0;
    @(negedge clk);
    while (turn_hold && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (turn_hold) begin
      waited = -1;
    end

    // Let the monitor see the fall
    @(negedge clk);
  endtask

  function automatic bit tone_of(input int line, input int k);
    int tones [512];
    int count;
    count = slot_tones(line, tones);
    for (int j = 0; j < count; j++) begin
      if (tones[j] == k) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Tap j of a line as the next pass will leave it
  function automatic logic [31:0] turned(input int line, input int j, input bit later);
    int tones [512];
    int count;
    count = slot_tones(line, tones);
    if (j >= count) begin
      return tap_model[line][j];
    end
    return cmul(tap_model[line][j], later ? twiddle(tones[j]) : conj(twiddle(tones[j])));
  endfunction

  // Turn the reference taps of the slots with a tone, as a pass does
  task automatic model_pass(input int line, input bit later);
    int          tones [512];
    int          count;
    int          disagree;
    drx_model_pkg::drx_tone_model reference;

    reference = new();
    for (int b = 0; b < 4; b++) begin
      reference.set_band(b, int'(band[4*line+b][10:0]), int'(band[4*line+b][26:16]));
    end
    for (int j = 0; j < 512; j++) begin
      reference.taps[j] = tap_model[line][j];
    end
    reference.rotate(later);

    count = slot_tones(line, tones);
    for (int j = 0; j < count; j++) begin
      tap_model[line][j] = cmul(tap_model[line][j], later ? twiddle(tones[j]) : conj(twiddle(tones[j])));
    end
    if (breaking("turnref")) begin
      tap_model[line][count / 2] = ~tap_model[line][count / 2];
    end

    disagree = 0;
    for (int j = 0; j < 512; j++) begin
      if (tap_model[line][j] != reference.taps[j]) begin
        disagree++;
      end
    end
    check(disagree == 0, $sformatf("reference model disagrees on %0d turned taps of line %0d", disagree, line));
  endtask

  task automatic report_move(input int line, input bit later);
    @(negedge clk);
    slip_valid[line] <= 1'b1;
    slip_dir[line]   <= later;
    @(negedge clk);
    slip_valid <= 4'd0;
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  // Compare the decoder words of the last slot, all of them or those not dropped
  task automatic check_decoder(input string what, input bit allow_drops);
    int          at;
    int          missing;
    logic [47:0] want;
    if (breaking("dec") && dec_expect.size() > 5) begin
      dec_expect[5][0] = !dec_expect[5][0];
    end
    if (breaking("count")) begin
      dec_expect.push_back(48'd0);
    end
    missing = 0;
    at      = 0;
    for (int i = 0; i < dec_got.size(); i++) begin
      while (at < dec_expect.size() && dec_expect[at][44:36] != dec_got[i][44:36] && allow_drops) begin
        at++;
        missing++;
      end
      want = (at < dec_expect.size()) ? dec_expect[at] : 48'd0;
      if (dec_got[i] != want) begin
        check(0, $sformatf("%s: decoder word %0d is %012x, expected %012x", what, i, dec_got[i], want));
        return;
      end
      at++;
    end
    missing = missing + dec_expect.size() - at;
    if (allow_drops) begin
      check(missing == drops, $sformatf("%s: %0d tones missing, %0d drops counted", what, missing, drops));
    end else begin
      check(dec_got.size() == dec_expect.size(),
            $sformatf("%s: %0d decoder words, expected %0d", what, dec_got.size(), dec_expect.size()));
    end
  endtask

  task automatic check_pilot(input int events_before, input string what);
    if (breaking("pilot")) begin
      pilot_expect = pilot_expect + 16'd1;
    end
    if (pilot_expect_line < 0) begin
      check(pilot_events == events_before, $sformatf("%s: pilot sent without a pilot slot", what));
    end else begin
      check(pilot_events == events_before + 1 + int'(breaking("pilotcount")), $sformatf("%s: %0d pilot phases sent", what, pilot_events - events_before));
      check(pilot_line_seen == pilot_expect_line && pilot_phase_seen == pilot_expect,
            $sformatf("%s: pilot line %0d phase %0d, expected line %0d phase %0d", what,
                      pilot_line_seen, $signed(pilot_phase_seen), pilot_expect_line, $signed(pilot_expect)));
    end
  endtask

  // Compare the errors sent so far with the reference queue, in scan order
  task automatic check_errors(input int from_entry, input int count, input string what);
    int bad;
    int entry;
    bad = 0;
    if (breaking("errors") && vec_got.size() > 0) begin
      vec_got[0][0] = !vec_got[0][0];
    end
    check(vec_got.size() == count + int'(breaking("errcount")), $sformatf("%s: %0d errors sent, expected %0d", what, vec_got.size(), count));
    for (int i = 0; i < vec_got.size() && i < count; i++) begin
      entry = (from_entry + i) % count;
      if (vec_got[i] != vec_word(entry)) begin
        bad++;
        if (bad <= 4) begin
          $display("  error %0d: got %010x expected %010x", i, vec_got[i], vec_word(entry));
        end
      end
    end
    check(bad == 0, $sformatf("%s: %0d errors differ", what, bad));
  endtask

  // Test sequence

  int          seed = 1;
  int          cycles;
  int          mark;
  int          expected_cycles;
  int          expected_overwrites;
  int          waited;
  int          at;
  int          baseline;
  int          fill_start_cycle;
  int          baseline_other;
  int          baseline_bits;
  int          partial;
  int          first_unturned;
  logic [31:0] turned_early;
  logic [31:0] taps_before [512];
  logic [31:0] word;
  logic [39:0] first_old [$];

  function automatic int next_random(input int range);
    seed = seed * 1103515245 + 12345;
    return int'((seed >>> 8) & 32'h7FFFFF) % range;
  endfunction

  initial begin
    if (!$value$plusargs("break=%s", broken)) begin
      broken = "";
    end
    if (broken != "") begin
      $display("tone testbench: expectation '%s' is corrupted on purpose", broken);
    end

    // Build the tables and the transform
    for (int r = 0; r < 512; r++) begin
      table_word[r] = table_entry(r);
    end
    table_word[512] = {16'd23170, 16'd23170};
    for (int p = 0; p < 2048; p++) begin
      if (p % 97 == 5) begin
        z_point[p] = {16'h8000, 16'h7FFF};
      end else begin
        z_point[p] = pack(next_random(48000) - 24000, next_random(48000) - 24000);
      end
    end

    // Put tone 45 and its mirror at the corners so that both split parts saturate
    z_point[45]   = {16'h7FFF, 16'h7FFF};
    z_point[2003] = {16'h8000, 16'h8000};

    for (int p = 0; p < 2048; p++) begin
      z_reference[p] = z_point[p];
    end

    // Line 0 runs past 512 tones, line 1 has an odd count and tones near 2047
    band[0]  = {11'd120, 5'd0, 11'd40};
    band[1]  = {11'd0, 5'd0, 11'd0};
    band[2]  = {11'd300, 5'd0, 11'd200};
    band[3]  = {11'd1500, 5'd0, 11'd700};
    band[4]  = {11'd60, 5'd0, 11'd50};
    band[5]  = {11'd10, 5'd0, 11'd30};
    band[6]  = {11'd2047, 5'd0, 11'd2040};
    band[7]  = {11'd0, 5'd0, 11'd0};
    pilot[0] = {2'd1, 5'd0, 11'd64};
    pilot[1] = {2'd3, 5'd0, 11'd2043};
    for (int e = 0; e < 512; e++) begin
      queue_flag[e] = 0;
    end

    repeat (5) @(negedge clk);
    rst_n <= 1'b1;
    repeat (5) @(negedge clk);

    $display("tone testbench: fills and window");
    fill(0, 0, pack(7000, 1000));
    fill(0, 1, pack(9000, -500));
    fill(0, 2, pack(-3, 4));
    fill(1, 0, {16'd0, 12'd1100, 4'd6});
    fill(1, 1, {16'd0, 12'd900, 4'd9});
    check(fills_done == (breaking("fill") ? 4 : 5), $sformatf("%0d fills done, expected 5", fills_done));

    // Vary the bit loading and taps through half-word writes
    for (int j = 0; j < 512; j += 2) begin
      if (j % 6 == 0) begin
        write_bits_pair(0, j, {12'(512 + next_random(1500)), 4'(next_random(16))},
                              {12'(512 + next_random(1500)), 4'(next_random(16))});
      end
    end
    for (int j = 0; j < 512; j += 5) begin
      write_tap(0, j, pack(next_random(12000) - 2000, next_random(6000) - 3000));
    end
    write_bits_pair(0, 0, {12'd1024, 4'd15}, {12'd1024, 4'd0});
    write_bits_pair(0, 2, {12'd2047, 4'd1}, {12'd300, 4'd2});
    write_bits_pair(1, 18, {12'd1500, 4'd8}, {12'd1500, 4'd8});

    window_setup = 1'b1;
    for (int j = 0; j < 512; j += 37) begin
      window_read(bits_addr(0, j), word);
      check(word == {bits_model[0][(j / 2) * 2 + 1], bits_model[0][(j / 2) * 2]},
            $sformatf("bit loading word of slot %0d reads back", j));
    end
    window_read(tap_addr(2, 77), word);
    check(word == pack(-3, 4), "line 2 taps share the first memory");
    window_write(14'hC05, 32'h1234_5678);
    window_read(14'hC05, word);
    check(word == 32'h1234_5678, "error queue entry reads back through the window");
    window_read(14'hE00, word);
    check(word == 32'd0, "unused window address reads 0");
    window_setup = 1'b0;

    $display("tone testbench: slot of line 0 with LMS");
    lms_shift = 5'd20;
    model_slot(0, 5, 1, 0);
    mark = pilot_events;
    dec_got.delete();
    vec_got.delete();
    run_slot(0, 5, 1, cycles);
    expected_cycles = breaking("timing") ? 533 : 532;
    check(cycles == expected_cycles, $sformatf("slot of line 0 took %0d cycles", cycles));
    wait_cycles(600);
    check_decoder("line 0 slot", 0);
    check(last_tones == 1, $sformatf("%0d last-tone pulses after one slot", last_tones));
    check_pilot(mark, "line 0 slot");
    check_errors(0, 128, "line 0 errors");
    for (int e = 0; e < 512; e++) begin
      queue_flag[e] = 0;
    end
    check_taps(0, "LMS on line 0");

    $display("tone testbench: slot of line 1, odd tone count, pilot held by a busy CORDIC");
    lms_shift = 5'd3;
    cordic_hold = 1'b1;
    model_slot(1, 6, 1, 0);
    mark = pilot_events;
    dec_got.delete();
    vec_got.delete();
    run_slot(1, 6, 1, cycles);
    check(cycles == expected_cycles, $sformatf("slot of line 1 took %0d cycles", cycles));
    wait_cycles(100);
    check(pilot_events == mark, "pilot waits for the CORDIC");
    cordic_hold = 1'b0;
    wait_cycles(100);
    check_decoder("line 1 slot", 0);
    check_pilot(mark, "line 1 slot");
    check(vec_got.size() == 5 + int'(breaking("errcount")), $sformatf("line 1 sent %0d errors", vec_got.size()));
    check_taps(1, "LMS on line 1");
    check_taps(0, "line 0 untouched by line 1");

    $display("tone testbench: commanded moves");
    report_move(0, 1);
    report_move(1, 0);
    wait_cycles(20);
    check(turn_hold == breaking("early"), "reported moves wait for the deskew time");
    mark = rot_requests;
    strobe_symbol(1);
    more_slots = 1'b1;
    model_slot(0, 6, 0, 0);
    dec_got.delete();
    run_slot(0, 6, 0, cycles);
    wait_cycles(60);
    check_decoder("line 0 before its move", 0);
    check_taps(0, "no rotation before the move's symbol");
    check(turn_hold != breaking("slothold") && rot_requests == mark,
          "taken moves hold the slots and wait for an idle scheduler");

    // Release the scheduler and time the passes of lines 0 and 1
    scheduler_release();
    mark = cycle;
    wait_pass_start(rot_requests, 100, at);
    check(at >= 0 && tone_of(0, rot_last_tone) != breaking("lineorder") && !tone_of(1, rot_last_tone),
          $sformatf("line 0 turned first, first factor for tone %0d", rot_last_tone));
    wait_hold_low(2000, waited);
    $display("  passes of lines 0 and 1 took %0d cycles", hold_fall_cycle - mark);
    check(waited >= 0 && hold_fall_cycle - mark <= 522 + 50 - 100 * int'(breaking("budget")),
          $sformatf("passes of lines 0 and 1 took %0d cycles, budget 572", hold_fall_cycle - mark));
    model_pass(0, breaking("rotation") ? 0 : 1);
    model_pass(1, breaking("earlier") ? 1 : 0);
    check_taps(0, "pass turned line 0 one sample later");
    check_taps(1, "pass turned line 1 one sample earlier");

    strobe_symbol(1);
    more_slots = 1'b1;
    model_slot(0, 7, 0, 0);
    dec_got.delete();
    run_slot(0, 7, 0, cycles);
    wait_cycles(60);
    check_decoder("line 0 with rotated taps", 0);
    check_taps(0, "rotation of line 0 one sample later");
    $display("tone testbench: window reads during a slot");
    more_slots = 1'b0;
    model_slot(1, 7, 0, 0);
    dec_got.delete();
    mark = slots_done;
    fork
      run_slot(1, 7, 0, cycles);
      begin
        wait_cycles(40);
        window_read(tap_addr(0, 7), word);
        check(word == tap_model[0][7] && slots_done == mark + int'(breaking("arbitration")),
              "tap of the other memory read during the slot");
        window_read(14'hC00 + 3, word);
        check(slots_done == mark + int'(breaking("arbitration")), "error queue read during the slot");
        window_read(tap_addr(1, 7), word);
        check(word == tap_model[1][7] && slots_done == mark + (breaking("arbitration") ? 0 : 1),
              "tap of the slot's memory waits for the end of the slot");
      end
    join
    wait_cycles(60);
    check_decoder("line 1 with rotated taps", 0);
    check_taps(1, "rotation of line 1 one sample earlier");
    strobe_symbol(1);
    model_slot(0, 8, 0, 0);
    dec_got.delete();
    run_slot(0, 8, 0, cycles);
    wait_cycles(60);
    check_taps(0, "one rotation a move");

    $display("tone testbench: back-pressure past the stall bound");
    vec_got.delete();
    vec_ready   = 1'b0;
    strobe_symbol(1);
    stall_bound = 16'd100;
    lms_shift   = 5'd22;
    model_slot(0, 8, 1, 0);
    dec_got.delete();
    mark = drops;
    drops  = 0;
    last_tones = 0;
    dec_ready <= 1'b0;
    fork
      run_slot(0, 8, 1, cycles);
      begin
        wait_cycles(400);
        dec_ready <= 1'b1;
      end
    join
    wait_cycles(100);
    check(stall_cycles >= 100 && stall_cycles <= (breaking("stall") ? 99 : 102), $sformatf("%0d stall cycles at a bound of 100", stall_cycles));
    check(drops > (breaking("drops") ? 600 : 200), $sformatf("%0d tones dropped", drops));
    check(cycles == expected_cycles + int'(stall_cycles), $sformatf("slot took %0d cycles with %0d stalls", cycles, stall_cycles));
    check_decoder("line 0 under back-pressure", 1);
    check(last_tones == 1, $sformatf("%0d last-tone pulses under back-pressure", last_tones));
    check_taps(0, "LMS under back-pressure");
    check(vec_got.size() == int'(breaking("errcount")), "no error sent while the engine waits");

    $display("tone testbench: error queue overwrites");
    for (int e = 0; e < 4; e++) begin
      first_old.push_back(vec_word(e) ^ 40'(breaking("errors")));
      queue_flag[e] = 0;
    end
    expected_overwrites = 124;
    if (breaking("overwrite")) begin
      expected_overwrites = 125;
    end
    strobe_symbol(1);
    model_slot(0, 12, 0, 0);
    mark = overwrites;
    run_slot(0, 12, 0, cycles);
    wait_cycles(40);
    check(overwrites - mark == expected_overwrites, $sformatf("%0d overwrites counted", overwrites - mark));
    vec_ready = 1'b1;
    wait_cycles(800);
    check(vec_got.size() == 132 + int'(breaking("errcount")), $sformatf("%0d errors sent after the engine resumed", vec_got.size()));
    for (int i = 0; i < 4 && i < vec_got.size(); i++) begin
      check(vec_got[i] == first_old[i], $sformatf("error %0d taken before the overwrite", i));
    end
    for (int i = 4; i < vec_got.size(); i++) begin
      vec_got[i - 4] = vec_got[i];
    end
    for (int i = 0; i < 4; i++) begin
      void'(vec_got.pop_back());
    end
    check_errors(4, 128, "errors after the overwrite, scan resumed at entry 4");

    $display("tone testbench: rotation passes, two moves in a row");
    band[8] = {11'd355, 5'd0, 11'd100};
    fill(0, 2, pack(12000, -7000));
    report_move(2, 1);
    strobe_symbol(0);
    wait_hold_low(1000, waited);
    check(waited >= 0 && waited <= 2 * 128 + 10 - 200 * int'(breaking("skipped")),
          $sformatf("pass starts at once when every slot was skipped, %0d cycles", waited));
    if (!breaking("first")) begin
      model_pass(2, 1);
    end
    check_taps(2, "first of two moves on line 2");
    report_move(2, 1);
    strobe_symbol(0);
    wait_hold_low(1000, waited);
    if (!breaking("twice")) begin
      model_pass(2, 1);
    end
    check_taps(2, "second move turns line 2 again");

    $display("tone testbench: moves that wait behind running slots");
    mark = rot_requests;
    report_move(2, 0);
    strobe_symbol(1);
    report_move(2, 1);
    strobe_symbol(0);
    check(turn_hold == breaking("cancel"), "an opposite move cancels the waiting one");
    scheduler_release();
    wait_cycles(300);
    check(rot_requests == mark + int'(breaking("cancelcount")),
          $sformatf("%0d rotation requests after a cancelled move", rot_requests - mark));
    if (breaking("cancelturn")) begin
      model_pass(2, 1);
    end
    check_taps(2, "cancelled move leaves line 2 as it was");
    report_move(2, 1);
    strobe_symbol(1);
    report_move(2, 1);
    strobe_symbol(0);
    check(turn_hold != breaking("keep"), "a move in the same direction keeps the waiting one");
    scheduler_release();
    wait_hold_low(1000, waited);
    model_pass(2, 1);
    if (breaking("lost")) begin
      model_pass(2, 1);
    end
    check_taps(2, "second move in the same direction is lost");

    $display("tone testbench: fill of a line during its pass");
    report_move(0, 1);
    mark = rot_requests;
    strobe_symbol(0);
    wait_pass_start(mark, 100, at);
    wait_cycles(40);
    check(at >= 0 && turn_hold != breaking("during"), "fill arrives while line 0 is turned");
    fill(0, 0, pack(-9000, 5000));
    $display("  pass legs ended at %0d, fill done at %0d", pass_leg_cycle - at, fill_done_cycle - at);
    check(fill_done_cycle - pass_leg_cycle >= (breaking("fillwait") ? 1024 : 256),
          $sformatf("fill done %0d cycles after the pass, not before it ended", fill_done_cycle - pass_leg_cycle));
    if (breaking("fillpass")) begin
      model_pass(0, 1);
    end
    check_taps(0, "fill during the pass: every tap as filled");

    $display("tone testbench: pass due during a fill");
    report_move(0, 0);
    report_move(1, 1);
    fork
      fill(0, 0, pack(11000, 3000));
      begin
        wait_cycles(3);
        mark = rot_requests;
        strobe_symbol(0);
        wait_pass_start(mark, 400, at);
      end
    join
    $display("  first rotation request at %0d, fill done at %0d", at, fill_done_cycle);
    check(at >= 0 && (breaking("order") ? at > fill_done_cycle : at < fill_done_cycle),
          "line 1 turned while the fill of line 0 runs");
    wait_hold_low(2000, waited);
    if (!breaking("passfill")) begin
      model_pass(0, 0);
    end
    if (!breaking("aheadturn")) begin
      model_pass(1, 1);
    end
    check_taps(0, "pass due during the fill turns every filled tap");
    check_taps(1, "line 1 turned ahead of the filled line");

    $display("tone testbench: fill of the other line on the memory being turned");
    report_move(0, 1);
    mark = rot_requests;
    strobe_symbol(0);
    wait_pass_start(mark, 100, at);
    wait_cycles(30);
    fill_start_cycle = cycle;
    fill(0, 2, pack(4000, -12000));
    wait_hold_low(2000, waited);
    $display("  pass of line 0 held turn_hold for %0d cycles, the fill of line 2 took %0d",
             hold_fall_cycle - hold_rise_cycle, fill_done_cycle - fill_start_cycle);
    check(hold_fall_cycle - hold_rise_cycle >= 512 + 256 + 1024 * int'(breaking("otherfill")),
          $sformatf("pass of line 0 stops for the fill of line 2 (%0d cycles)", hold_fall_cycle - hold_rise_cycle));
    if (!breaking("around")) begin
      model_pass(0, 1);
    end
    if (breaking("filled2")) begin
      model_pass(2, 1);
    end
    check_taps(0, "line 0 turned around the fill of line 2");
    check_taps(2, "line 2 filled during the pass of line 0");

    $display("tone testbench: window accesses during a pass");
    window_read(tap_addr(0, 100), word);
    baseline = window_cycles;
    window_read(tap_addr(1, 3), word);
    baseline_other = window_cycles;
    window_read(bits_addr(0, 10), word);
    baseline_bits = window_cycles;
    turned_early = turned(0, 2, 1);
    report_move(0, 1);
    mark = rot_requests;
    strobe_symbol(0);
    wait_pass_start(mark, 100, at);
    wait_cycles(20);

    window_read(tap_addr(0, 400), word);
    $display("  tap read took %0d cycles in the pass, %0d outside it", window_cycles, baseline);
    check(word == (tap_model[0][400] ^ 32'(breaking("ahead"))), "tap ahead of the pass reads as before");
    check(window_cycles <= baseline + 12 - 16 * int'(breaking("wait")),
          $sformatf("tap access in the pass took %0d cycles, %0d outside it", window_cycles, baseline));
    window_write(tap_addr(0, 450), pack(-20000, 15000));
    tap_model[0][450] = pack(-20000, 15000);
    window_read(tap_addr(0, 2), word);
    check(word == (turned_early ^ 32'(breaking("behind"))), "tap behind the pass reads turned");
    window_write(tap_addr(0, 6), pack(300, -25000));
    window_read(tap_addr(1, 3), word);
    check(window_cycles == baseline_other + int'(breaking("free")), "other tap memory is free during the pass");
    window_read(bits_addr(0, 10), word);
    check(window_cycles == baseline_bits + int'(breaking("bitsfree")), "bit loading is free during the pass");
    check(turn_hold != breaking("inpass"), "window accesses made while line 0 is turned");
    wait_hold_low(2000, waited);
    model_pass(0, 1);
    tap_model[0][6] = breaking("written") ? turned(0, 6, 1) : pack(300, -25000);
    check_taps(0, "taps written during the pass, turned only ahead of it");

    $display("tone testbench: move taken at a deskew time inside its line's pass");
    report_move(2, 0);
    mark = rot_requests;
    strobe_symbol(0);
    wait_pass_start(mark, 100, at);
    report_move(2, 0);
    strobe_symbol(0);
    wait_hold_low(2000, waited);
    model_pass(2, 0);
    model_pass(2, 0);
    check_taps(2, "both moves turned before the slots may start");

    $display("tone testbench: core reset during a pass");

    // Take any move still reported, so that the reset meets one pass only
    strobe_symbol(0);
    wait_hold_low(2000, waited);
    for (int j = 0; j < 512; j++) begin
      taps_before[j] = tap_model[0][j];
    end
    report_move(0, 0);
    report_move(1, 0);
    mark = rot_requests;
    strobe_symbol(0);
    wait_pass_start(mark, 100, at);
    wait_cycles(100);
    rst_n <= 1'b0;
    wait_cycles(8);
    rst_n <= 1'b1;
    mark = rot_requests;
    wait_cycles(20);
    check(turn_hold == breaking("reset"), "reset drops the pass and the waiting move");
    strobe_symbol(0);
    wait_cycles(600);
    check(rot_requests == mark + int'(breaking("resetcount")),
          $sformatf("%0d rotation requests after the reset", rot_requests - mark));
    if (breaking("dropped")) begin
      model_pass(1, 0);
    end
    check_taps(1, "waiting move of line 1 dropped");
    model_pass(0, 0);
    partial = 0;
    first_unturned = -1;
    for (int j = 0; j < 512; j++) begin
      window_read(tap_addr(0, j), word);
      if (word == tap_model[0][j] && word != taps_before[j]) begin
        partial++;
        if (first_unturned >= 0) begin
          first_unturned = 1000;
        end
      end else if (word == taps_before[j]) begin
        if (first_unturned < 0) begin
          first_unturned = j;
        end
      end else begin
        first_unturned = 2000;
      end
    end
    $display("  %0d taps of line 0 turned before the reset, first unturned slot %0d", partial, first_unturned);
    check(partial > 0 && partial < 400 - 400 * int'(breaking("partial")) && first_unturned < 512,
          $sformatf("line 0 keeps its first %0d taps turned and the rest as before", partial));

    check(hold_faults == 0, $sformatf("%0d valid/data hold faults on the ports", hold_faults));
    check(service_fault == 0, "tone requests carry the tone as twiddle exponent");
    check(misuse == 0, $sformatf("%0d requests to the FFT outside slots and passes", misuse));
    check(multi_pilot == 0, "one pilot line at a time");

    if (failures == 0) begin
      $display("tone testbench: %0d checks", checks);
      $display("BENCH PASS");
    end else begin
      $display("tone testbench: %0d of %0d checks failed", failures, checks);
      $display("BENCH FAIL");
      $error("tone testbench failed");
    end
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $display("tone testbench: time-out");
    $display("BENCH FAIL");
    $error("tone testbench timed out");
    $finish;
  end

endmodule
