--- a/tb/drx_top_tb.sv
+++ b/tb/drx_top_tb.sv
@@ -26,6 +26,9 @@
   localparam int TABLES_CYCLES = 512 * 17;
   localparam int TABLES_SLACK  = 16;
 
+  // Shortest core reset
+  localparam int CORE_RESET_MIN = 32;
+
   // High-water registers, new in release 1.3
   localparam int REG_SYMBOL_CYCLES_MAX = 'h000D;
   localparam int REG_STALL_CYCLES_MAX  = 'h000E;
@@ -36,6 +39,7 @@
   real    core_period = 8.0;
   real    reg_period = 20.0;
   longint cycle = 0;
+  longint reg_cycle = 0;
   longint watchdog_cycles = 400000;
   longint dec_transfers = 0;
   longint vec_transfers = 0;
@@ -708,6 +712,7 @@
     forever begin
       #(reg_period / 2.0);
       reg_clk = ~reg_clk;
+      if (reg_clk) reg_cycle++;
     end
   endtask
 
@@ -918,6 +923,33 @@
     reg_we = 1'b0;
   endtask
 
+  // Reg edges of the last request, acknowledge and core reset
+  longint req_edge = -1;
+  longint ack_rise_edge = -1;
+  longint ack_fall_edge = -1;
+  longint reset_edge = -1;
+  longint release_edge = -1;
+
+  always @(posedge reg_req) begin
+    req_edge = reg_cycle;
+    ack_rise_edge = -1;
+    ack_fall_edge = -1;
+  end
+
+  always @(negedge core_rst_n) reset_edge = reg_cycle;
+  always @(posedge core_rst_n) release_edge = reg_cycle;
+
+  always @(negedge reg_ack) begin
+    if (ack_rise_edge >= 0 && ack_fall_edge < 0) ack_fall_edge = reg_cycle;
+  end
+
+  // check that reg_ack never rises while the core is held in reset
+  always @(posedge reg_ack) begin
+    if (ack_rise_edge < 0) ack_rise_edge = reg_cycle;
+    if (reg_ack === 1'b1 && core_rst_n === 1'b0)
+      sb.fail($sformatf("reg_ack rose while core_rst_n was low (access to %h)", reg_addr));
+  end
+
   // Output monitors
 
   logic [143:0] pt_history [2];
@@ -1447,7 +1479,7 @@
       "reset_core": begin
         lane_ppm = '{40.0, -40.0, 80.0, -80.0};
         cfg_lms = '{1'b1, 1'b1, 1'b1, 1'b1};
-        watchdog_cycles = 175000;
+        watchdog_cycles = 290000;
       end
       "reset_lane": begin
         lane_ppm = '{15.0, -25.0, 35.0, -45.0};
@@ -1467,7 +1499,7 @@
       end
       "random_start": begin
         lane_ppm = '{-85.0, 35.0, 65.0, -5.0};
-        watchdog_cycles = 120000;
+        watchdog_cycles = 300000;
       end
       "idle": begin
         lane_ppm = '{-30.0, 50.0, -65.0, 85.0};
@@ -1978,7 +2010,7 @@
     // a core reset writes the tables again and restores the registers
     sb.note("core reset");
     strobe_auto = 1'b0;
-    core_reset(8);
+    core_reset(CORE_RESET_MIN);
     reg_check(REG_STATUS, 32'h0, 32'h0000_030F, "STATUS right after a core reset");
     reg_check(REG_CTRL, 32'h0000_000F, '1, "CTRL after a core reset");
     reg_check(REG_DESKEW, 32'd1900, '1, "DESKEW after a core reset");
@@ -2406,7 +2438,7 @@
     hw_sample("a symbol after the sweep");
     reg_reset(4);
     hw_check("in the first access after a reg reset");
-    core_reset(8);
+    core_reset(CORE_RESET_MIN);
     hw_mark = '{0, 0};
     hw_origin = '{HW_RESET, HW_RESET};
     hw_check("in the first access after a core reset");
@@ -2651,7 +2683,186 @@
     for (int line = 0; line < 4; line++) check_line_status(line, 1'b1);
   endtask
 
-  // Core reset in mid-traffic, with an access across it and one right after it
+  // Accesses caught by a core reset
+  // Reg cycles are counted from the edge after which reg_req rises. A reset that begins before
+  // reg_ack rises has caught the access, and the core must perform it after the reset. One that
+  // begins between the rise and the fall of reg_ack may meet a request that the core performs again.
+  localparam int ACCESS_WRITE = 0;
+  localparam int ACCESS_READ  = 1;
+  localparam int ACCESS_FILL  = 2;
+  localparam int FILL_LINE    = 1;
+  localparam int FILL_WORDS   = 256;
+  localparam int FILL_SLOTS [6] = '{0, 1, 170, 341, 510, 511};
+  localparam logic [31:0] CTRL_RESET   = 32'h0000_000F;
+  localparam logic [31:0] CTRL_BEFORE  = 32'h0000_0003;
+  localparam logic [31:0] CTRL_WRITTEN = 32'h0000_0005;
+
+  function automatic string access_name(int kind);
+    case (kind)
+      ACCESS_WRITE: return "write of CTRL";
+      ACCESS_READ:  return "read of CTRL";
+      default:      return $sformatf("tap fill of line %0d", FILL_LINE);
+    endcase
+  endfunction
+
+  function automatic logic [31:0] fill_pattern(int start);
+    return {16'(1000 + 37 * start), 16'(-3000 - 53 * start)};
+  endfunction
+
+  // Raise one access a few reg cycles from now, with a core reset from reg cycle 'start' of it
+  task automatic access_with_reset(int kind, logic [31:0] value, bit reset, int start,
+                                   output logic [31:0] data);
+    longint launch;
+    bit     marked, late, skip;
+    launch = reg_cycle + 4 + (start < 0 ? -start : 0);
+    reset_edge = -1;
+    release_edge = -1;
+    data = '0;
+
+    // Decide the faults here: a string compare inside a wait condition does not build on every
+    // simulator.
+    marked = kind == ACCESS_WRITE && reset && start == 4;
+    late = marked && fault == "request_late";
+    skip = marked && fault == "reset_skip";
+    if (late) sb.note("fault: the request raised a reg cycle late");
+    if (skip) sb.note("fault: no core reset");
+
+    fork
+      begin
+        wait (reg_cycle >= launch - 1 + late);
+        #(reg_period * 0.6);
+        if (kind == ACCESS_READ) reg_read(REG_CTRL, data);
+        else if (kind == ACCESS_WRITE) reg_write(REG_CTRL, value);
+        else reg_write(REG_FILL_TAPS + FILL_LINE, value);
+      end
+      begin
+        if (reset && !skip) begin
+          wait (reg_cycle >= launch + start);
+          #1.0;
+          core_reset(CORE_RESET_MIN);
+        end
+      end
+    join
+
+    // The reset may end in this time step, so let the edge monitors run before they are read.
+    #1.0;
+    if (req_edge != launch)
+      sb.fail($sformatf("%s raised after reg edge %0d, planned for %0d", access_name(kind), req_edge, launch));
+  endtask
+
+  // One access with a core reset from reg cycle 'start', judged by where the reset began
+  task automatic reset_access_case(int kind, int start);
+    logic [31:0] value, data;
+    longint reset_at, release_at, ack_at, fall_at, ack_delay;
+    bit caught, open, ok;
+    string when, result;
+
+    // set a value that the reset changes
+    if (kind == ACCESS_FILL) begin
+      value = fill_pattern(start);
+    end else begin
+      reg_write(REG_CTRL, fault == "ctrl_poke" ? 32'h0000_0007 : CTRL_BEFORE);
+      value = CTRL_WRITTEN;
+    end
+
+    access_with_reset(kind, value, 1'b1, start, data);
+    ack_delay = sb.ack_cycle - core_release;
+    if (reset_edge < 0 || release_edge < 0 || ack_rise_edge < 0 || ack_fall_edge < 0) begin
+      sb.fail($sformatf("%s with a core reset from reg cycle %0d: reset or handshake not seen", access_name(kind),
+                        start));
+      return;
+    end
+    reset_at = reset_edge - req_edge;
+    release_at = release_edge - req_edge;
+    ack_at = ack_rise_edge - req_edge;
+    fall_at = ack_fall_edge - req_edge;
+    if (reset_at != start)
+      sb.fail($sformatf("core reset planned for reg cycle %0d of the %s began in cycle %0d", start, access_name(kind),
+                        reset_at));
+    caught = reset_edge < ack_rise_edge;
+    open = !caught && reset_edge < ack_fall_edge;
+    when = caught ? "caught by the reset" : open ? "reset after reg_ack rose" : "reset after the handshake";
+    if (fault == "ctrl_poke" && kind == ACCESS_WRITE) reg_write(REG_CTRL, 32'h0000_0007);
+    if (fault == "tap_poke" && kind == ACCESS_FILL && start % 10 == 0) reg_write(tap_addr(FILL_LINE, 511), ~value);
+
+    if (caught && ack_rise_edge <= release_edge)
+      sb.fail($sformatf("%s caught by a core reset from reg cycle %0d acknowledged in cycle %0d, before the release in %0d",
+                        access_name(kind), start, ack_at, release_at));
+
+    // compare the result with the outcomes allowed for this start
+    // Between the rise and the fall of reg_ack the core may still see the request after the reset and
+    // write again, so both values are allowed there.
+    case (kind)
+      ACCESS_WRITE: begin
+        reg_read(REG_CTRL, data);
+        if (caught) ok = data === CTRL_WRITTEN;
+        else if (open) ok = data === CTRL_WRITTEN || data === CTRL_RESET;
+        else ok = data === CTRL_RESET;
+        if (!ok)
+          sb.fail($sformatf("CTRL reads %h after a write of %h %s in reg cycle %0d (reg_ack in cycle %0d), expected %s",
+                            data, CTRL_WRITTEN, when, start, ack_at,
+                            caught ? "the written value" : open ? "the written or the reset value" : "the reset value"));
+        result = $sformatf("CTRL %h", data);
+      end
+      ACCESS_READ: begin
+        ok = data === (caught ? CTRL_RESET : CTRL_BEFORE);
+        if (!ok)
+          sb.fail($sformatf("read of CTRL %s in reg cycle %0d (reg_ack in cycle %0d) returns %h, expected %h", when,
+                            start, ack_at, data, caught ? CTRL_RESET : CTRL_BEFORE));
+        result = $sformatf("read %h", data);
+      end
+      default: begin
+
+        // check that a caught fill ran again in full after the release
+        if (caught && ack_delay < FILL_WORDS)
+          sb.fail($sformatf("%s caught by a core reset from reg cycle %0d acknowledged %0d core cycles %s",
+                            access_name(kind), start, ack_delay,
+                            $sformatf("from the release, under the %0d words it writes", FILL_WORDS)));
+        result = caught ? $sformatf("acknowledged %0d core cycles from the release", ack_delay)
+                        : "acknowledged before the reset";
+        foreach (FILL_SLOTS[i]) begin
+          reg_read(tap_addr(FILL_LINE, FILL_SLOTS[i]), data);
+          if (data !== value) begin
+            sb.fail($sformatf("line %0d tap %0d reads %h after a fill of %h %s in reg cycle %0d, expected the fill value",
+                              FILL_LINE, FILL_SLOTS[i], data, value, when, start));
+            break;
+          end
+        end
+      end
+    endcase
+    sb.note($sformatf("%s with a core reset in reg cycle %0d (released in %0d), reg_ack %0d to %0d, %s, %s",
+                      access_name(kind), start, release_at, ack_at, fall_at, when, result));
+  endtask
+
+  // Sweep the start of a core reset from before the request to after the handshake
+  task automatic reset_access_sweep(int kind);
+    logic [31:0] data, value;
+    int first, last;
+
+    // time the access without a reset
+    first = -(int'($ceil(CORE_RESET_MIN * core_period / reg_period)) + 2);
+    if (kind == ACCESS_FILL) begin
+      value = fill_pattern(first - 1);
+    end else begin
+      reg_write(REG_CTRL, fault == "ctrl_poke" ? 32'h0000_0007 : CTRL_BEFORE);
+      value = CTRL_WRITTEN;
+    end
+    access_with_reset(kind, value, 1'b0, 0, data);
+    if (ack_rise_edge < 0 || ack_fall_edge < 0) begin
+      sb.fail($sformatf("%s without a reset: no complete handshake seen", access_name(kind)));
+      return;
+    end
+    if (kind == ACCESS_READ && data !== CTRL_BEFORE)
+      sb.fail($sformatf("read of CTRL without a reset returns %h, expected %h", data, CTRL_BEFORE));
+    last = int'(ack_fall_edge - req_edge) + 2;
+    sb.note($sformatf("%s without a reset has reg_ack from reg cycle %0d to %0d, and resets from cycle %0d to %0d follow",
+                      access_name(kind), ack_rise_edge - req_edge, ack_fall_edge - req_edge, first, last));
+
+    for (int start = first; start <= last; start++) reset_access_case(kind, start);
+  endtask
+
+  // Core reset in mid-traffic, with an access across it and one right after it, then core resets
+  // swept across single accesses
   task automatic run_reset_core();
     logic [31:0] data;
     longint fill_request;
@@ -2666,7 +2877,7 @@
       begin
         wait (reg_req === 1'b1);
         repeat (2) @(posedge reg_clk);
-        core_reset(8);
+        core_reset(CORE_RESET_MIN);
       end
     join
     if (sb.ack_cycle <= core_release) sb.fail("the write in flight was acknowledged during the core reset");
@@ -2674,7 +2885,7 @@
 
     sb.note("core reset with a read in the first reg cycle after it");
     wait_cycle(cycle + 300);
-    core_reset(8);
+    core_reset(CORE_RESET_MIN);
     reg_check(REG_STATUS, 32'h0, 32'h0000_030F, "STATUS in the first access after a core reset");
     reg_check(REG_CTRL, 32'h0000_000F, '1, "CTRL after a core reset");
     reg_check(REG_STALL_BOUND, 32'd1600, '1, "STALL_BOUND after a core reset");
@@ -2685,6 +2896,18 @@
     check_aligned(4'hF);
     check_vec_drained();
     check_counters(0, 0, expected_status(1'b0, 1'b0));
+
+    // sweep a core reset across a write, a read and a tap fill
+    // One more core reset stops the traffic first, so that no symbol is in flight during the sweeps.
+    sb.note("core resets across single accesses");
+    if (fault == "ctrl_poke") sb.note("fault: CTRL written with 7 before each read and after each write");
+    if (fault == "tap_poke") sb.note("fault: line 1 tap 511 written after every tenth fill");
+    core_reset(CORE_RESET_MIN);
+    reg_check(REG_ID, ID_VALUE, '1, "ID before the access sweeps");
+    reset_access_sweep(ACCESS_WRITE);
+    reset_access_sweep(ACCESS_READ);
+    reset_access_sweep(ACCESS_FILL);
+    reg_check(REG_ID, ID_VALUE, '1, "ID after the access sweeps");
   endtask
 
   // Each lane reset alone, two in one symbol and two in the next
@@ -2746,7 +2969,7 @@
     end
     for (int target = 44; target <= 92; target += 2) begin
       for (int line = 0; line < 4; line++) begin
-        core_reset(8);
+        core_reset(CORE_RESET_MIN);
         wait_cycle(core_release + target);
         reg_read(line_reg(line, LINE_LSTATUS), data);
         offset = int'(sb.req_cycle - core_release);
@@ -2835,7 +3058,7 @@
 
   task automatic reset_everything();
     fork
-      core_reset(8);
+      core_reset(CORE_RESET_MIN);
       reg_reset(4);
       lane_reset(0, 4);
       lane_reset(1, 4);
@@ -2862,7 +3085,97 @@
     check_counters(0, 0, expected_status(1'b0, 1'b0));
   endtask
 
-  // Start without reset, with random inputs, then reset everything at the minimum lengths
+  // Core reset in mid-run, then every line tracking before strobe 0 and symbols 0 to 2
+  // The lines restart more than a period before strobe 0, so symbol 0 is valid on every line and
+  // leaves at D after strobe 1 in the same place as later symbols after theirs.
+  localparam int TRACKING_LEAD = 33250;
+
+  task automatic symbol_zero_after_reset();
+    longint zero_strobe, restart_last;
+
+    // reset the core and set the lines up again
+    // The symbol records of the earlier traffic go too, so that no check below can pass on them.
+    sb.note("core reset, then every line tracking before strobe 0");
+    core_reset(CORE_RESET_MIN);
+    for (int line = 0; line < 4; line++) begin
+      sb.line_first[line].delete();
+      sb.tally_sent[line].delete();
+      sb.tally_expected[line].delete();
+    end
+    configure_lines();
+    wait_tables("after the core reset in mid-run");
+
+    // Put strobe 0 a whole number of periods after FIRST_STROBE, where the sources place their
+    // symbols on the windows, and far enough out for every line to track before it.
+    zero_strobe = FIRST_STROBE;
+    while (zero_strobe < cycle + TRACKING_LEAD + 200) zero_strobe += PERIOD_CYCLES;
+    sb.note($sformatf("strobe 0 planned for cycle %0d", zero_strobe));
+
+    // restart every line a little over a period before strobe 0
+    wait_cycle(zero_strobe - TRACKING_LEAD - 200);
+    if (fault == "late_start") begin
+      sb.note("fault: lines restarted 2,500 cycles late");
+      wait_cycle(cycle + 2500);
+    end
+    start_lines();
+    restart_last = 0;
+    for (int line = 0; line < 4; line++)
+      if (sb.restart_cycle[line] > restart_last) restart_last = sb.restart_cycle[line];
+    sb.note($sformatf("lines restarted, the last %0d cycles before strobe 0", zero_strobe - restart_last));
+    if (zero_strobe - restart_last < TRACKING_LEAD)
+      sb.fail($sformatf("a line restarted only %0d cycles before strobe 0", zero_strobe - restart_last));
+
+    // check that every line tracks before the first strobe
+    strobe_reference = 1'b1;
+    strobe_auto = 1'b1;
+    plan_strobe(zero_strobe);
+    wait_cycle(zero_strobe - 400);
+    for (int line = 0; line < 4; line++)
+      reg_check(line_reg(line, LINE_LSTATUS), 32'h0000_0300, 32'h0000_0700,
+                $sformatf("line %0d LSTATUS tracking before strobe 0", line));
+    clear_line_status();
+    if (sb.strobe_cyc.size() != 0) sb.fail("strobe 0 came before the lines were checked");
+
+    if (fault == "tap_poke") begin
+      cpx_t kept;
+      wait_strobe(0);
+      sb.note("fault: line 0 tap 16 written behind the model's back during symbol 0");
+      kept = sb.tone[0].taps[16];
+      reg_write(tap_addr(0, 16), {16'(-400), 16'(6000)});
+      sb.tone[0].taps[16] = kept;
+    end
+    if (fault == "hold_zero") begin
+      wait_strobe(1);
+      hold_decoder(1, 2, 0, 40);
+    end
+
+    wait_symbol_done(3);
+    check_aligned(4'hF);
+
+    // check symbol 0 like symbols 1 and 2, in the same place after its strobe
+    // A line without symbol 0 has already failed in the scoreboard and has no model for the later symbols.
+    for (int line = 0; line < 4; line++) begin
+      if (!sb.line_first[line].exists(0)) begin
+        sb.fail($sformatf("line %0d: no tone of symbol 0 left on dec_data after strobe 1", line));
+        continue;
+      end
+      sb.note($sformatf("line %0d: symbol 0 started %0d cycles after strobe 1", line,
+                        sb.line_first[line][0] - sb.strobe_cyc[1]));
+      if (!sb.line_first[line].exists(1))
+        sb.fail($sformatf("line %0d: no tone of symbol 1 left on dec_data after strobe 2", line));
+      else if (sb.line_first[line][0] - sb.strobe_cyc[1] != sb.line_first[line][1] - sb.strobe_cyc[2])
+        sb.fail($sformatf("line %0d: symbol 0 started %0d cycles after strobe 1, symbol 1 %0d after strobe 2", line,
+                          sb.line_first[line][0] - sb.strobe_cyc[1], sb.line_first[line][1] - sb.strobe_cyc[2]));
+      for (int n = 0; n < 3; n++) check_delivered(line, n, "with the line tracking from before strobe 0");
+    end
+    check_vec_drained();
+    check_counters(0, 0, expected_status(1'b0, 1'b0));
+    for (int line = 0; line < 4; line++)
+      if (sb.line_state[line] == LINE_ALIGNED) check_line_status(line, 1'b1);
+  endtask
+
+  // Start without reset, with random inputs, then reset everything at the minimum lengths. A core
+  // reset in mid-run follows, with symbol 0 valid on every line.
   task automatic run_random_start();
     sb.note("running without reset");
     inputs_random = 1'b1;
@@ -2892,6 +3205,8 @@
     check_aligned(4'hF);
     check_vec_drained();
     check_counters(0, 0, expected_status(1'b0, 1'b0));
+
+    symbol_zero_after_reset();
   endtask
 
   // A lane clock stopped for 56 periods in mid-traffic
