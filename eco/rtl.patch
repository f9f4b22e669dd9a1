--- a/rtl/top/drx_reg_decoder.sv
+++ b/rtl/top/drx_reg_decoder.sv
@@ -70,6 +70,8 @@
   localparam logic [5:0] ADDR_SYMBOL          = 6'h0A;
   localparam logic [5:0] ADDR_SYMBOL_CYCLES   = 6'h0B;
   localparam logic [5:0] ADDR_STALL_CYCLES    = 6'h0C;
+  localparam logic [5:0] ADDR_SYMBOL_CYCLES_MAX = 6'h0D;
+  localparam logic [5:0] ADDR_STALL_CYCLES_MAX  = 6'h0E;
 
   typedef enum logic [1:0] {
     IDLE,
@@ -99,6 +101,8 @@
   logic [15:0]      strobe_faults;
   logic [15:0]      dec_drops;
   logic [15:0]      errq_overwrites;
+  logic [15:0]      symbol_cycles_max;
+  logic [15:0]      stall_cycles_max;
   logic [15:0][10:0] band_start;
   logic [15:0][10:0] band_stop;
   logic [3:0][10:0]  pilot_tone;
@@ -340,6 +344,25 @@
     end
   end
 
+  // hold the largest symbol and stall cycles, restarted by a write
+  always_ff @(posedge core_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      symbol_cycles_max <= '0;
+      stall_cycles_max  <= '0;
+    end else begin
+      if (global_write && cmd_addr[5:0] == ADDR_SYMBOL_CYCLES_MAX) begin
+        symbol_cycles_max <= symbol_cycles;
+      end else if (symbol_cycles > symbol_cycles_max) begin
+        symbol_cycles_max <= symbol_cycles;
+      end
+      if (global_write && cmd_addr[5:0] == ADDR_STALL_CYCLES_MAX) begin
+        stall_cycles_max <= stall_cycles;
+      end else if (stall_cycles > stall_cycles_max) begin
+        stall_cycles_max <= stall_cycles;
+      end
+    end
+  end
+
   // read the global registers
   always_comb begin
     global_rdata = '0;
@@ -357,6 +380,8 @@
       ADDR_SYMBOL:          global_rdata = {16'd0, symbol};
       ADDR_SYMBOL_CYCLES:   global_rdata = {16'd0, symbol_cycles};
       ADDR_STALL_CYCLES:    global_rdata = {16'd0, stall_cycles};
+      ADDR_SYMBOL_CYCLES_MAX: global_rdata = {16'd0, symbol_cycles_max};
+      ADDR_STALL_CYCLES_MAX:  global_rdata = {16'd0, stall_cycles_max};
       default: begin
         if (cmd_addr[5:4] == 2'b10) begin
           global_rdata = {5'd0, band[cmd_addr[3:0]]};
