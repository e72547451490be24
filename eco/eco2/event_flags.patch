--- a/rtl/top/zsc_regfile.sv
+++ b/rtl/top/zsc_regfile.sv
@@ -28,7 +28,11 @@
   input  logic [BANKS-1:0] evt_hit,
   input  logic [BANKS-1:0] evt_miss,
   input  logic [BANKS-1:0] evt_wait_full,
-  input  logic [BANKS-1:0] stencil_wait
+  input  logic [BANKS-1:0] stencil_wait,
+
+  // flags of the scoreboard in EVENT
+  input  logic [BANKS-1:0] evict_wait,
+  output logic [BANKS-1:0] evict_wait_clear
 );
 
   localparam int WAIT_W = 4;
@@ -163,7 +167,7 @@
     case (access_addr)
       REG_ID: read_value = ZSC_ID;
       REG_STATUS: read_value = {31'd0, busy};
-      REG_EVENT: read_value = {{(32 - BANKS){1'b0}}, event_q};
+      REG_EVENT: read_value = {{(32 - 2 * BANKS){1'b0}}, evict_wait, event_q};
       REG_DEPTH_BASE: read_value = {depth_base_q, 8'd0};
       REG_STENCIL_BASE: read_value = {stencil_base_q, 6'd0};
       REG_META_BASE: read_value = {meta_base_q, 6'd0};
@@ -291,6 +295,8 @@
     end
   end
 
+  assign evict_wait_clear = {BANKS{commit & is_event}} & access_wdata[2*BANKS-1:BANKS];
+
   assign cfg_valid = cfg_valid_q;
   assign cfg_addr = cfg_addr_q;
   assign cfg_data = cfg_data_q;
--- a/rtl/top/zsc_scoreboard.sv
+++ b/rtl/top/zsc_scoreboard.sv
@@ -31,7 +31,11 @@
   output logic [BANKS-1:0] evict_agree,
 
   // cycles in which a stencil-disabled quad waits only for its stencil tile
-  output logic [BANKS-1:0] stencil_wait
+  output logic [BANKS-1:0] stencil_wait,
+
+  // evictions refused while the other plane was busy, until cleared
+  input  logic [BANKS-1:0] evict_wait_clear,
+  output logic [BANKS-1:0] evict_wait
 );
 
   // entries
@@ -51,6 +55,7 @@
   logic [BANKS-1:0] evict_reply_valid_q;
   logic [BANKS-1:0] evict_agree_q;
   logic [BANKS-1:0] stencil_wait_q;
+  logic [BANKS-1:0] evict_wait_q;
 
   logic [BANKS-1:0][WAIT_DEPTH-1:0] release_ready;
   logic [BANKS-1:0][WAIT_DEPTH-1:0] releasing;
@@ -212,10 +217,20 @@
     end
   end
 
+  // A refusal in the cycle of a clearing write leaves the flag set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      evict_wait_q <= '0;
+    end else begin
+      evict_wait_q <= (evict_wait_q & ~evict_wait_clear) | (evict_valid & evict_other_busy);
+    end
+  end
+
   assign release_valid = release_valid_q;
   assign release_entry = release_entry_q;
   assign evict_reply_valid = evict_reply_valid_q;
   assign evict_agree = evict_agree_q;
   assign stencil_wait = stencil_wait_q;
+  assign evict_wait = evict_wait_q;
 
 endmodule
--- a/rtl/top/zsc_top.sv
+++ b/rtl/top/zsc_top.sv
@@ -183,6 +183,8 @@
   logic [BANKS-1:0] sb_evict_reply_valid;
   logic [BANKS-1:0] sb_evict_agree;
   logic [BANKS-1:0] stencil_wait;
+  logic [BANKS-1:0] evict_wait;
+  logic [BANKS-1:0] evict_wait_clear;
 
   // configuration and events
   logic cfg_valid;
@@ -388,7 +390,9 @@
     .evict_other_busy(sb_evict_other_busy),
     .evict_reply_valid(sb_evict_reply_valid),
     .evict_agree(sb_evict_agree),
-    .stencil_wait(stencil_wait)
+    .stencil_wait(stencil_wait),
+    .evict_wait_clear(evict_wait_clear),
+    .evict_wait(evict_wait)
   );
 
   // fill requests
@@ -519,7 +523,9 @@
     .evt_hit(evt_hit_q),
     .evt_miss(evt_miss_q),
     .evt_wait_full(evt_wait_full_q),
-    .stencil_wait(stencil_wait)
+    .stencil_wait(stencil_wait),
+    .evict_wait(evict_wait),
+    .evict_wait_clear(evict_wait_clear)
   );
 
   zsc_stage #(
