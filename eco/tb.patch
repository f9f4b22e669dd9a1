--- a/tb/drx_top_tb.sv
+++ b/tb/drx_top_tb.sv
@@ -26,6 +26,10 @@
   localparam int TABLES_CYCLES = 512 * 17;
   localparam int TABLES_SLACK  = 16;
 
+  // High-water registers, new in release 1.3
+  localparam int REG_SYMBOL_CYCLES_MAX = 'h000D;
+  localparam int REG_STALL_CYCLES_MAX  = 'h000E;
+
   // Run selection and bench state
   string  run_name = "workload";
   string  fault = "";
@@ -1426,7 +1430,7 @@
         cfg_d = '{0, 0, 0, 0};
         cfg_c = '{0, 0, 0, 0};
         cfg_lms = '{1'b1, 1'b1, 1'b0, 1'b0};
-        watchdog_cycles = 250000;
+        watchdog_cycles = 850000;
       end
       "vec_stall": begin
         lane_ppm = '{30.0, -60.0, 75.0, 5.0};
@@ -1763,6 +1767,7 @@
     vec_low_to = 1 << 30;
 
     // first access after reset, before the tables are written
+    hw_check("in the first access after reset");
     reg_check(REG_STATUS, 32'h0, 32'h0000_030F, "STATUS right after reset");
     sb.note("reset values");
     reg_check(REG_ID, ID_VALUE, '1, "ID");
@@ -1777,6 +1782,8 @@
     reg_check(REG_SYMBOL, 0, '1, "SYMBOL");
     reg_check(REG_SYMBOL_CYCLES, 0, '1, "SYMBOL_CYCLES");
     reg_check(REG_STALL_CYCLES, 0, '1, "STALL_CYCLES");
+    reg_check(REG_SYMBOL_CYCLES_MAX, 0, '1, "SYMBOL_CYCLES_MAX");
+    reg_check(REG_STALL_CYCLES_MAX, 0, '1, "STALL_CYCLES_MAX");
     for (int i = 0; i < 8; i++) reg_check(REG_FILL_TAPS + i, 0, '1, "fill command read");
     for (int i = 0; i < 16; i++) reg_check(REG_BAND + i, 0, '1, $sformatf("BAND %0d", i));
     for (int i = 0; i < 4; i++) reg_check(REG_PILOT + i, 0, '1, $sformatf("PILOT %0d", i));
@@ -1878,9 +1885,15 @@
     reg_check(line_reg(1, LINE_ADJUST), 0, '1, "ADJUST after a write");
     reg_check(line_reg(1, LINE_PHASE), 0, '1, "PHASE after a write");
 
+    // a write restarts a high-water mark from its source, and the written data is ignored
+    reg_write(REG_SYMBOL_CYCLES_MAX, '1);
+    reg_write(REG_STALL_CYCLES_MAX, '1);
+    reg_check(REG_SYMBOL_CYCLES_MAX, 0, '1, "SYMBOL_CYCLES_MAX after a write");
+    reg_check(REG_STALL_CYCLES_MAX, 0, '1, "STALL_CYCLES_MAX after a write");
+
     // unlisted addresses read 0 and change nothing
     sb.note("unlisted addresses");
-    unlisted = '{'h000D, 'h000E, 'h000F, 'h0018, 'h001F, 'h0034, 'h003F, 'h0040, 'h00FF, 'h010B, 'h013F,
+    unlisted = '{'h000F, 'h0018, 'h001F, 'h0034, 'h003F, 'h0040, 'h00FF, 'h010B, 'h013F,
                  'h01FF, 'h028B, 'h0300, 'h0FFF, 'h1400, 'h1FFF, 'h2800, 'h2FFF, 'h3E00, 'h3FFF, 'h4000,
                  'h8001, 'hFFFF};
     foreach (unlisted[i]) reg_write(unlisted[i], '1);
@@ -2029,6 +2042,387 @@
     end
   endtask
 
+  // High-water registers
+  // Index 0 is SYMBOL_CYCLES with its mark SYMBOL_CYCLES_MAX, index 1 STALL_CYCLES with STALL_CYCLES_MAX.
+  // hw_value is each source as the bench last read it, and hw_mark the mark that follows from the values
+  // read and the writes made: next = write ? V : max(MAX, V).
+  int hw_value [2] = '{0, 0};
+  int hw_mark [2] = '{0, 0};
+
+  // How each mark took its present value, and the bits that checks have seen on each path
+  typedef enum {HW_RESET, HW_RISE, HW_WRITE, HW_WRITE_AT_LOAD} hw_origin_t;
+  hw_origin_t  hw_origin [2] = '{HW_RESET, HW_RESET};
+  logic [15:0] hw_rise_ones [2] = '{16'h0, 16'h0};
+  logic [15:0] hw_rise_zeros [2] = '{16'h0, 16'h0};
+  logic [15:0] hw_write_ones [2] = '{16'h0, 16'h0};
+  logic [15:0] hw_write_zeros [2] = '{16'h0, 16'h0};
+
+  function automatic int hw_source(int r);
+    return r == 0 ? REG_SYMBOL_CYCLES : REG_STALL_CYCLES;
+  endfunction
+
+  function automatic int hw_address(int r);
+    return r == 0 ? REG_SYMBOL_CYCLES_MAX : REG_STALL_CYCLES_MAX;
+  endfunction
+
+  function automatic string hw_name(int r);
+    return r == 0 ? "SYMBOL_CYCLES" : "STALL_CYCLES";
+  endfunction
+
+  // A check after a rise tests the max path with the mark's bits, and one after a write the write path.
+  // A bit that a write loses comes back through max(MAX, V) a cycle later, so a write shows the bits that
+  // read 1 only when it falls in the cycle in which its source loads a smaller value.
+  function automatic void hw_cover(int r);
+    logic [15:0] mark;
+    mark = 16'(hw_mark[r]);
+    case (hw_origin[r])
+      HW_RISE: begin
+        hw_rise_ones[r] |= mark;
+        hw_rise_zeros[r] |= ~mark;
+      end
+      HW_WRITE_AT_LOAD: begin
+        hw_write_ones[r] |= mark;
+        hw_write_zeros[r] |= ~mark;
+      end
+      HW_WRITE: hw_write_zeros[r] |= ~mark;
+      default: ;
+    endcase
+  endfunction
+
+  // Read both marks, bits 31:16 included
+  task automatic hw_check(string when);
+    for (int r = 0; r < 2; r++) begin
+      reg_check(hw_address(r), 32'(hw_mark[r]), '1, $sformatf("%s_MAX %s", hw_name(r), when));
+      hw_cover(r);
+    end
+  endtask
+
+  // Take a source's value, and into its mark if larger
+  function automatic void hw_take(int r, int value);
+    hw_value[r] = value;
+    if (value > hw_mark[r]) begin
+      hw_mark[r] = value;
+      hw_origin[r] = HW_RISE;
+    end
+  endfunction
+
+  // Read both sources while neither is loaded, take them into the marks and check the marks
+  task automatic hw_sample(string when);
+    logic [31:0] data;
+    for (int r = 0; r < 2; r++) begin
+      reg_read(hw_source(r), data);
+      hw_take(r, int'(data[15:0]));
+    end
+    hw_check(when);
+  endtask
+
+  // Restart a mark from its source's present value
+  task automatic hw_restart(int r);
+    reg_write(hw_address(r), 32'h5A5A_A5A5);
+    hw_mark[r] = hw_value[r];
+    hw_origin[r] = HW_WRITE;
+  endtask
+
+  // Search state of the sweep, for each source: y* lies in (lo, hi], and a read at lo (hi) has been
+  // seen to take the new (old) value where lo_seen (hi_seen) is set
+  int hw_lo [2];
+  int hw_hi [2];
+  bit hw_lo_seen [2];
+  bit hw_hi_seen [2];
+  int hw_stage [2];
+  int hw_hits [2];
+
+  function automatic void hw_seen(int r, int y, bit took_old);
+    if (took_old) begin
+      if (hw_lo_seen[r] && y <= hw_lo[r]) begin
+        sb.fail($sformatf("a read of %s launched at y %0d took the old value, one at y %0d the new one", hw_name(r), y,
+                          hw_lo[r]));
+      end else if (!hw_hi_seen[r] || y < hw_hi[r]) begin
+        hw_hi[r] = y;
+        hw_hi_seen[r] = 1'b1;
+        if (hw_lo[r] >= y) begin
+          hw_lo[r] = y - 1;
+          hw_lo_seen[r] = 1'b0;
+        end
+      end
+    end else begin
+      if (hw_hi_seen[r] && y >= hw_hi[r]) begin
+        sb.fail($sformatf("a read of %s launched at y %0d took the new value, one at y %0d the old one", hw_name(r), y,
+                          hw_hi[r]));
+      end else if (!hw_lo_seen[r] || y > hw_lo[r]) begin
+        hw_lo[r] = y;
+        hw_lo_seen[r] = 1'b1;
+        if (hw_hi[r] <= y) begin
+          hw_hi[r] = y + 1;
+          hw_hi_seen[r] = 1'b0;
+        end
+      end
+    end
+  endfunction
+
+  // The next probe of source r: kind 0 none, 1 a read of the source, 2 a write of its mark, at y = want.
+  // Reads halve the range of y* until reads at y* - 1 and y* are both seen; then a write at y*, the write
+  // in the cycle in which the source loads its new value, and one at y* - 1, a cycle after the load.
+  function automatic void hw_plan(int r, output int kind, output int want);
+    kind = 0;
+    want = 0;
+    if (hw_stage[r] == 0 && hw_lo_seen[r] && hw_hi_seen[r] && hw_hi[r] - hw_lo[r] == 1) hw_stage[r] = 1;
+    case (hw_stage[r])
+      0: begin
+        kind = 1;
+        if (hw_hi[r] - hw_lo[r] >= 2) want = hw_lo[r] + (hw_hi[r] - hw_lo[r]) / 2;
+        else if (!hw_lo_seen[r]) want = hw_lo[r];
+        else want = hw_hi[r];
+      end
+      1: begin
+        kind = 2;
+        want = hw_hi[r];
+      end
+      2: begin
+        kind = 2;
+        want = hw_hi[r] - 1;
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // Holds of line 3 after the search. Each rise takes both marks up on the max path, and the short hold
+  // after it meets a write in the cycle of the fall, which keeps the large value. Together the rises set
+  // every bit that the sources reach, where a symbol without a hold takes 16,490 to 16,496 cycles.
+  // A stall ends only on the issue parity of its tone, so STALL_CYCLES stays even. While a symbol's last
+  // tone leaves before the next strobe, STALL_CYCLES also stays below 16,384 and SYMBOL_CYCLES below 32,768.
+  localparam int HW_RISES [3] = '{13168, 3286, 971};
+  localparam int HW_FALL = 200;
+  localparam int HW_LAST = 450;
+  localparam int HW_STEPS = 7;
+  localparam int HW_BOUND = 16000;
+  localparam int HW_DESKEW = 1200;
+  localparam logic [15:0] HW_REACH [2] = '{16'h7FFF, 16'h3FFE};
+
+  // Writes of the marks swept across their sources' loads, in a stall run with the strobes P apart
+  // The bench sees only the ports, so it finds the cycle of a load with reads of the source itself.
+  // An access reaches the core a fixed time after its launch, a time that depends only on where the launch
+  // falls between reg edges. P is a whole number of reg periods, so a launch at the same place relative to
+  // the nominal strobes, P apart, reaches the core at the same place in every period. The bench moves the
+  // loads instead, cycle by cycle: STALL_CYCLES is loaded D cycles after the strobe, which comes a few cycles
+  // early or late, and SYMBOL_CYCLES once the last tone has left, which a hold of line 3's slot delays.
+  // y is the load's cycle (strobe + D, or strobe + SYMBOL_CYCLES) less the launch's. A read of the source
+  // takes the old value for y >= y* and the new one below, and a write launched alike reaches the core in
+  // the cycle in which that read would. In the search the holds shrink from symbol to symbol, so each load
+  // lowers both sources, and a write in the cycle of the load keeps the old, larger value, one a cycle
+  // later the new.
+  // Once y* is known, the steps alternate between a rise of line 3's hold and a fall back to a short hold.
+  // Even steps write STALL_CYCLES_MAX at its load and odd steps SYMBOL_CYCLES_MAX, and the mark whose
+  // source rises next is restarted first. The last two steps run at a DESKEW of 1,200, which puts
+  // SYMBOL_CYCLES below 16,384.
+  task automatic hw_sweep();
+    int k0, k, j, coarse, quotient, hold, h_offset, stall_now, expected, step;
+    bit planned;
+    int kind [2];
+    int want [2];
+    int y [2];
+    int old [2];
+    longint first, nominal;
+    longint launch [2];
+    logic [31:0] data;
+    logic [31:0] taken [2];
+
+    // y* is searched among eight values around a first guess, 1 for SYMBOL_CYCLES and 4 for STALL_CYCLES,
+    // and further out if the reads show it there
+    hw_lo = '{-3, 0};
+    hw_hi = '{5, 8};
+    hw_lo_seen = '{1'b0, 1'b0};
+    hw_hi_seen = '{1'b0, 1'b0};
+    hw_stage = '{0, 0};
+    hw_hits = '{0, 0};
+    taken = '{32'h0, 32'h0};
+
+    // The last symbol had no hold. One with a hold of H cycles in line 3's slot takes H more cycles; the
+    // bench learns the difference again from every symbol.
+    hw_sample("before the sweep");
+    h_offset = hw_value[0];
+
+    // the next strobe is due P after the last; later ones are planned one at a time
+    strobe_auto = 1'b0;
+    k0 = sb.strobe_cyc.size();
+    first = sb.strobe_cyc[k0 - 1] + PERIOD_CYCLES;
+    j = 0;
+    hw_plan(0, kind[0], want[0]);
+    hw_plan(1, kind[1], want[1]);
+    coarse = (want[1] + 1002) / 5 - 200;
+    step = -1;
+    planned = 1'b0;
+    for (int p = 0; p < 8 + HW_STEPS; p++) begin
+      k = k0 + p;
+      nominal = first + longint'(p) * PERIOD_CYCLES;
+      wait_strobe(k);
+      if (sb.strobe_cyc[k] != nominal + j)
+        sb.fail($sformatf("strobe %0d came at cycle %0d, planned for %0d", k, sb.strobe_cyc[k], nominal + j));
+      old = hw_value;
+
+      // STALL_CYCLES: a launch D - 5 * coarse cycles after the nominal strobe, y = j + 5 * coarse
+      launch[1] = nominal + sb.deskew - 5 * coarse;
+      y[1] = int'(sb.strobe_cyc[k] + sb.deskew - launch[1]);
+      if (kind[1] != 0) begin
+        if (cycle >= launch[1]) sb.fail($sformatf("the probe of STALL_CYCLES after strobe %0d was set too late", k));
+        wait_cycle(launch[1]);
+        if (kind[1] == 1) reg_read(REG_STALL_CYCLES, taken[1]);
+        else reg_write(REG_STALL_CYCLES_MAX, 32'hA5A5_5A5A);
+      end
+
+      // a write in mid-run restarts its mark from the last symbol's value and leaves the other mark
+      if (p == 0) begin
+        wait_cycle(sb.strobe_cyc[k] + sb.deskew + 200);
+        reg_read(REG_STALL_CYCLES, data);
+        stall_now = int'(data[15:0]);
+        if (stall_now > hw_mark[1]) begin
+          hw_mark[1] = stall_now;
+          hw_origin[1] = HW_RISE;
+        end
+        reg_write(REG_SYMBOL_CYCLES_MAX, 32'hFFFF_FFFF);
+        hw_mark[0] = hw_value[0];
+        hw_origin[0] = HW_WRITE;
+        hw_check("after a write of SYMBOL_CYCLES_MAX in mid-run");
+        reg_write(REG_STALL_CYCLES_MAX, 32'h0000_FFFF);
+        hw_mark[1] = stall_now;
+        hw_origin[1] = HW_WRITE;
+        hw_check("after a write of STALL_CYCLES_MAX in mid-run");
+      end
+
+      // SYMBOL_CYCLES: a launch 5 * quotient cycles after the nominal strobe, and a hold of line 3 that
+      // puts y = j + SYMBOL_CYCLES - 5 * quotient at want. Holds of an even number of cycles keep the
+      // parity of SYMBOL_CYCLES, on which the time from the last tone to the load may depend, and steps of
+      // two cycles reach every remainder of five.
+      if (step < 0) hold = (p == 0 ? 1200 : 1150 - 60 * (p - 1));
+      else if (step % 2 == 1) hold = HW_FALL;
+      else if (step == HW_STEPS - 1) hold = HW_LAST;
+      else hold = HW_RISES[step / 2];
+      if (step < 0 || kind[0] != 0)
+        while ((j + h_offset + hold - want[0]) % 5 != 0) hold += 2;
+      quotient = (j + h_offset + hold - want[0]) / 5;
+      launch[0] = nominal + 5 * quotient;
+      hold_decoder(k, 3, 0, hold);
+      if (kind[0] != 0) begin
+        if (cycle >= launch[0]) sb.fail($sformatf("the probe of SYMBOL_CYCLES after strobe %0d was set too late", k));
+        wait_cycle(launch[0]);
+        if (kind[0] == 1) reg_read(REG_SYMBOL_CYCLES, taken[0]);
+        else reg_write(REG_SYMBOL_CYCLES_MAX, 32'h0000_0000);
+      end
+
+      // take both new values, then judge the probes
+      wait_cycle(sb.strobe_cyc[k] + h_offset + hold + 300);
+      for (int r = 0; r < 2; r++) begin
+        reg_read(hw_source(r), data);
+        hw_value[r] = int'(data[15:0]);
+      end
+      h_offset = hw_value[0] - hold;
+      y[0] = int'(sb.strobe_cyc[k] + hw_value[0] - launch[0]);
+      for (int r = 0; r < 2; r++) begin
+        if (kind[r] == 1) begin
+          if (hw_value[r] == old[r])
+            sb.fail($sformatf("%s kept %0d after strobe %0d, so its read tells nothing", hw_name(r), old[r], k));
+          else if (int'(taken[r]) == old[r]) hw_seen(r, y[r], 1'b1);
+          else if (int'(taken[r]) == hw_value[r]) hw_seen(r, y[r], 1'b0);
+          else
+            sb.fail($sformatf("%s read at its load after strobe %0d reads %h, neither the old %0d nor the new %0d",
+                              hw_name(r), k, taken[r], old[r], hw_value[r]));
+          sb.note($sformatf("%s read at y %0d takes %0d (%0d to %0d): y* in %0d to %0d", hw_name(r), y[r],
+                            taken[r], old[r], hw_value[r], hw_lo[r] + 1, hw_hi[r]));
+        end
+        if (kind[r] == 2) begin
+          if (hw_value[r] >= old[r])
+            sb.fail($sformatf("%s rose from %0d to %0d after strobe %0d, so the write tells nothing", hw_name(r),
+                              old[r], hw_value[r], k));
+          expected = y[r] >= hw_hi[r] ? old[r] : hw_value[r];
+          sb.note($sformatf("%s_MAX written at y %0d (y* %0d) as %s loads %0d over %0d: expected %0d", hw_name(r),
+                            y[r], hw_hi[r], hw_name(r), hw_value[r], old[r], expected));
+          hw_mark[r] = expected;
+          hw_origin[r] = y[r] == hw_hi[r] && hw_value[r] < old[r] ? HW_WRITE_AT_LOAD : HW_WRITE;
+          if (hw_stage[r] == 1 && y[r] == hw_hi[r]) begin
+            hw_hits[r]++;
+            hw_stage[r] = 2;
+          end else if (hw_stage[r] == 2 && y[r] == hw_hi[r] - 1) begin
+            hw_stage[r] = 3;
+          end else if (step >= 0 && y[r] == hw_hi[r]) begin
+            hw_hits[r]++;
+          end else if (step >= 0) begin
+            sb.fail($sformatf("the write of %s_MAX after strobe %0d came at y %0d, not in the cycle of the load (y* %0d)",
+                              hw_name(r), k, y[r], hw_hi[r]));
+          end
+        end else begin
+          hw_take(r, hw_value[r]);
+        end
+      end
+      hw_check($sformatf("after the loads of strobe %0d", k));
+
+      // plan the next period: the strobe's offset j places the probe of STALL_CYCLES
+      planned = 1'b0;
+      if (step < 0) begin
+        hw_plan(0, kind[0], want[0]);
+        hw_plan(1, kind[1], want[1]);
+        if (hw_stage[0] == 3 && hw_stage[1] == 3) begin
+          step = 0;
+
+          // raise the bound for the long holds, which fall after line 3's load and so meet no deadline
+          reg_write(REG_STALL_BOUND, 32'(HW_BOUND));
+        end else if (p == 7) begin
+          break;
+        end
+      end else begin
+        step++;
+        if (step == HW_STEPS) break;
+      end
+      if (step >= 0) begin
+
+        // write the falling source's mark at its load, and restart the other one
+        kind[0] = step % 2 == 1 ? 2 : 0;
+        kind[1] = step % 2 == 0 ? 2 : 0;
+        want = hw_hi;
+        hw_restart(step % 2 == 0 ? 0 : 1);
+
+        // lower DESKEW for the last two steps
+        if (step == HW_STEPS - 2) begin
+          h_offset += HW_DESKEW - sb.deskew;
+          reg_write(REG_DESKEW, 32'(HW_DESKEW));
+        end
+        hw_check($sformatf("before step %0d of the sweep", step));
+      end
+      coarse = (want[1] + 1002) / 5 - 200;
+      j = kind[1] == 0 ? 0 : want[1] - 5 * coarse;
+      plan_strobe(nominal + PERIOD_CYCLES + j);
+      planned = 1'b1;
+    end
+    for (int r = 0; r < 2; r++) begin
+      sb.note($sformatf("%s_MAX: %0d writes in the cycle in which %s loads a new value", hw_name(r), hw_hits[r],
+                        hw_name(r)));
+      if (hw_hits[r] == 0)
+        sb.fail($sformatf("no write of %s_MAX met the cycle in which %s loads a new value", hw_name(r), hw_name(r)));
+    end
+    if (!planned) plan_strobe(nominal + PERIOD_CYCLES);
+    strobe_auto = 1'b1;
+
+    // a reg reset alone keeps both marks, and a core reset clears both, each read in the first access after it
+    wait_symbol_done(sb.strobe_cyc.size());
+    hw_sample("a symbol after the sweep");
+    reg_reset(4);
+    hw_check("in the first access after a reg reset");
+    core_reset(8);
+    hw_mark = '{0, 0};
+    hw_origin = '{HW_RESET, HW_RESET};
+    hw_check("in the first access after a core reset");
+
+    // check that every bit that the sources reach was seen as 1 and as 0 on both paths
+    for (int r = 0; r < 2; r++) begin
+      sb.note($sformatf("%s_MAX checked after rises with ones %h and zeros %h, after writes with ones %h and zeros %h",
+                        hw_name(r), hw_rise_ones[r], hw_rise_zeros[r], hw_write_ones[r], hw_write_zeros[r]));
+      if ((hw_rise_ones[r] & HW_REACH[r]) != HW_REACH[r] || hw_rise_zeros[r] != 16'hFFFF ||
+          (hw_write_ones[r] & HW_REACH[r]) != HW_REACH[r] || hw_write_zeros[r] != 16'hFFFF)
+        sb.fail($sformatf("%s_MAX bits never checked: ones %h and zeros %h after a rise, ones %h and zeros %h after a write",
+                          hw_name(r), HW_REACH[r] & ~hw_rise_ones[r], ~hw_rise_zeros[r],
+                          HW_REACH[r] & ~hw_write_ones[r], ~hw_write_zeros[r]));
+    end
+  endtask
+
   // Hold dec_ready low from 20 cycles into a line's tone stage of symbol k - 1. The earlier stalls
   // of that symbol (shift) move the slot later.
   task automatic hold_decoder(int k, int line, int shift, int cycles);
@@ -2077,7 +2471,9 @@
     end
     wait_cycle(sb.strobe_cyc[2] + sb.deskew + 3 * SLOT_CYCLES + TONE_OFFSET + 100);
     reg_check(REG_STALL_CYCLES, 0, '1, "STALL_CYCLES while symbol 1 is served");
+    hw_sample("while symbol 1 is served");
     read_stall(3, stall);
+    hw_sample("after STALL_CYCLES of symbol 1");
     if (stall != 0) sb.fail($sformatf("STALL_CYCLES reads %0d after symbol 1, served with dec_ready high", stall));
     for (int line = 0; line < 4; line++) check_delivered(line, 1, "with dec_ready high");
 
@@ -2088,6 +2484,7 @@
     hold_decoder(3, 0, 0, 1410);
     if (fault == "line3_stall") hold_decoder(3, 3, 1410, 600);
     read_stall(4, stall);
+    hw_sample("after STALL_CYCLES of symbol 2");
     if (stall < 1394 || stall > 1411) sb.fail($sformatf("STALL_CYCLES reads %0d after 1,410 cycles held", stall));
     reg_check(REG_DEC_DROPS, 0, '1, "DEC_DROPS after 1,410 cycles held");
     reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS after 1,410 cycles held");
@@ -2106,6 +2503,7 @@
       hold_decoder(4, 2, first_part, 1600 - first_part + lead);
     end
     read_stall(5, stall);
+    hw_sample("after STALL_CYCLES of symbol 3");
     if (stall != 1600) sb.fail($sformatf("STALL_CYCLES reads %0d after holds summed to the bound of 1,600", stall));
     reg_check(REG_DEC_DROPS, 0, '1, "DEC_DROPS with stalls summed to the bound");
     reg_check(REG_STATUS, 32'h0000_0200, '1, "STATUS with stalls summed to the bound");
@@ -2119,6 +2517,7 @@
     hold_decoder(5, 0, 0, 1410);
     hold_decoder(5, 2, first_part, 1600 - first_part + lead + 2);
     read_stall(6, stall);
+    hw_sample("after STALL_CYCLES of symbol 4");
     if (stall != 1600) sb.fail($sformatf("STALL_CYCLES reads %0d after holds just past the bound", stall));
     drops = sb.tally_dropped.exists(4) ? sb.tally_dropped[4] : 0;
     sb.note($sformatf("%0d tones dropped just past the bound", drops));
@@ -2133,6 +2532,7 @@
     sb.drop_symbols[5] = 1'b1;
     hold_decoder(6, 1, 0, 2500);
     read_stall(7, stall);
+    hw_sample("after STALL_CYCLES of symbol 5");
     if (stall != 1600) sb.fail($sformatf("STALL_CYCLES reads %0d after 2,500 cycles held", stall));
     drops = sb.tally_dropped.exists(5) ? sb.tally_dropped[5] : 0;
     sb.note($sformatf("%0d tones dropped after 2,500 cycles held", drops));
@@ -2153,6 +2553,9 @@
                      sb.symbol_first[6] - sb.strobe_cyc[7], sb.symbol_first[1] - sb.strobe_cyc[2]));
     check_aligned(4'hF);
     check_vec_drained();
+
+    // the high-water marks across their sources' loads, then a reg reset and a core reset
+    hw_sweep();
   endtask
 
   // Vectoring back-pressure long enough to overwrite the error queue
@@ -2483,6 +2886,7 @@
       end
     join
     reg_check(REG_ID, ID_VALUE, '1, "ID in the first access after all resets");
+    hw_check("after all resets, from a start without reset");
     bring_up(cycle + 1200);
     wait_symbol_done(2);
     check_aligned(4'hF);
