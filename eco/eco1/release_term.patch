--- a/rtl/top/zsc_release_term.sv
+++ b/rtl/top/zsc_release_term.sv
@@ -3,10 +3,11 @@
 (
   input  logic [SB_ENTRIES-1:0] depth_present,
   input  logic [SB_ENTRIES-1:0] stencil_present,
+  input  logic [SB_ENTRIES-1:0] stencil_enable,
   input  logic [SB_ENTRIES-1:0] linked,
   output logic [SB_ENTRIES-1:0] release_ready
 );
 
-  assign release_ready = depth_present & stencil_present & ~linked;
+  assign release_ready = depth_present & (stencil_present | ~stencil_enable) & ~linked;
 
 endmodule
--- a/rtl/top/zsc_scoreboard.sv
+++ b/rtl/top/zsc_scoreboard.sv
@@ -72,6 +72,7 @@
   zsc_release_term u_release_term (
     .depth_present(dpresent_q),
     .stencil_present(spresent_q),
+    .stencil_enable(stencil_en_q),
     .linked(linked_q),
     .release_ready(release_ready)
   );
