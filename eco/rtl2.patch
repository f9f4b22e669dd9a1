--- a/rtl/top/drx_reg_port.sv
+++ b/rtl/top/drx_reg_port.sv
@@ -29,6 +29,7 @@
   logic        ack_sync;
   logic        busy_sync;
   logic        core_up_sync;
+  logic        ack_rst_n;
   logic        take;
 
   logic        request_sync;
@@ -44,10 +45,17 @@
     .rst_sync_n (reg_rst_sync_n)
   );
 
+  // A core reset clears the acknowledge synchronizer as soon as it is
+  // asserted, so that an acknowledge on its way when the core is reset never
+  // raises reg_ack: the request stays up and the core performs the access
+  // after the reset. The synchronizer's input is low from the reset until
+  // the core has performed an access, so the reset's release meets no edge.
+  assign ack_rst_n = reg_rst_sync_n & rst_n;
+
   // bring acknowledge, busy and core-up levels to the reg side
   drx_sync2 #(.RESET_VALUE(1'b0)) u_ack_sync (
     .clk   (reg_clk),
-    .rst_n (reg_rst_sync_n),
+    .rst_n (ack_rst_n),
     .d     (ack_level),
     .q     (ack_sync)
   );
--- a/rtl/top/drx_scheduler.sv
+++ b/rtl/top/drx_scheduler.sv
@@ -58,6 +58,7 @@
   logic [3:0]      sb_ok_seen;
   logic [3:0]      line_down_seen;
   logic [3:0][3:0] sequence_done;
+  logic [3:0]      sequence_valid;
   logic [3:0]      pending;
   logic            pass_request;
   logic            pass_open;
@@ -110,10 +111,13 @@
   assign decide     = start || (state == TONES && tone_done);
   assign remaining  = start ? 4'hF : pending;
 
-  // pick the next line with a new valid symbol, skipping the lines before it
+  // Pick the next line with a new valid symbol, skipping the lines before it.
+  // A valid symbol is new when the line's previous slot saw no valid symbol,
+  // as after a core reset, or saw another sb_seq.
   always_comb begin
     for (int line = 0; line < 4; line++) begin
-      fresh[line] = line_enable[line] && sb_ok_seen[line] && sb_seq_seen[line] != sequence_done[line];
+      fresh[line] = line_enable[line] && sb_ok_seen[line]
+                    && (!sequence_valid[line] || sb_seq_seen[line] != sequence_done[line]);
     end
     candidates = remaining & fresh;
     choose     = candidates != 4'd0;
@@ -138,6 +142,7 @@
       pending       <= '0;
       pass_request  <= 1'b0;
       sequence_done <= '0;
+      sequence_valid <= '0;
       fft_start     <= 1'b0;
       fft_slot      <= '0;
       tone_start    <= 1'b0;
@@ -155,7 +160,8 @@
         pending <= remaining & ~passed;
         for (int line = 0; line < 4; line++) begin
           if (passed[line]) begin
-            sequence_done[line] <= sb_seq_seen[line];
+            sequence_done[line]  <= sb_seq_seen[line];
+            sequence_valid[line] <= sb_ok_seen[line];
           end
         end
         if (choose) begin
