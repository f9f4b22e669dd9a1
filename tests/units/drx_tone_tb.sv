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
  logic [31:0]       mul0_p;
  logic              mul1_req;
  logic [31:0]       mul1_x;
  logic [31:0]       mul1_w;
  logic [31:0]       mul1_p;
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
    .mul0_p        (mul0_p),
    .mul1_req      (mul1_req),
    .mul1_x        (mul1_x),
    .mul1_w        (mul1_w),
    .mul1_p        (mul1_p),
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

  logic [31:0] z_point [2048];
  drx_model_pkg::cpx_t z_reference [2048];
  logic [63:0] z_pipe [4];
  logic [31:0] tw_pipe [4];
  logic [31:0] rot_pipe [4];
  logic [31:0] mul0_pipe [3];
  logic [31:0] mul1_pipe [3];
  int          service_fault = 0;

  always @(posedge clk) begin
    z_pipe[0]    <= z_req ? {z_point[(2048 - int'(z_k)) % 2048], z_point[z_k]} : 64'd0;
    tw_pipe[0]   <= tw_req ? twiddle(int'(tw_e)) : 32'd0;
    rot_pipe[0]  <= rot_req ? twiddle(int'(rot_e)) : 32'd0;
    mul0_pipe[0] <= mul0_req ? cmul(mul0_x, mul0_w) : 32'd0;
    mul1_pipe[0] <= mul1_req ? cmul(mul1_x, mul1_w) : 32'd0;
    for (int s = 1; s < 4; s++) begin
      z_pipe[s]   <= z_pipe[s-1];
      tw_pipe[s]  <= tw_pipe[s-1];
      rot_pipe[s] <= rot_pipe[s-1];
    end
    for (int s = 1; s < 3; s++) begin
      mul0_pipe[s] <= mul0_pipe[s-1];
      mul1_pipe[s] <= mul1_pipe[s-1];
    end
    if (z_req && (z_k == 11'd0 || tw_e != {1'b0, z_k} + 12'(breaking("service")))) begin
      service_fault <= service_fault + 1;
    end
  end

  assign z_k_data = z_pipe[3][31:0];
  assign z_m_data = z_pipe[3][63:32];
  assign tw_data  = tw_pipe[3];
  assign rot_data = rot_pipe[3];
  assign mul0_p   = mul0_pipe[2];
  assign mul1_p   = mul1_pipe[2];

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

  task automatic window_write(input int addr, input logic [31:0] data);
    @(negedge clk);
    win_req   <= 1'b1;
    win_we    <= 1'b1;
    win_addr  <= 14'(addr);
    win_wdata <= data;
    @(negedge clk);
    win_req <= 1'b0;
    do begin
      @(negedge clk);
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
    do begin
      @(negedge clk);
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

  // Run one tone slot and return the cycles from tone_start to tone_done
  task automatic run_slot(input int line, input int symbol, input bit lms, output int cycles);
    @(negedge clk);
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
  endtask

  task automatic strobe_symbol();
    @(negedge clk);
    symbol_start <= 1'b1;
    @(negedge clk);
    symbol_start <= 1'b0;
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
    strobe_symbol();
    model_slot(0, 6, 0, 0);
    dec_got.delete();
    run_slot(0, 6, 0, cycles);
    wait_cycles(60);
    check_decoder("line 0 before its move", 0);
    check_taps(0, "no rotation before the move's symbol");
    strobe_symbol();
    model_slot(0, 7, 0, breaking("rotation") ? -1 : 1);
    dec_got.delete();
    run_slot(0, 7, 0, cycles);
    wait_cycles(60);
    check_decoder("line 0 with rotated taps", 0);
    check_taps(0, "rotation of line 0 one sample later");
    $display("tone testbench: window reads during a slot");
    model_slot(1, 7, 0, -1);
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
    model_slot(0, 8, 0, 0);
    dec_got.delete();
    run_slot(0, 8, 0, cycles);
    wait_cycles(60);
    check_taps(0, "one rotation a move");

    $display("tone testbench: back-pressure past the stall bound");
    vec_got.delete();
    vec_ready   = 1'b0;
    strobe_symbol();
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
    strobe_symbol();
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

    check(hold_faults == 0, $sformatf("%0d valid/data hold faults on the ports", hold_faults));
    check(service_fault == 0, "tone requests carry the tone as twiddle exponent");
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
