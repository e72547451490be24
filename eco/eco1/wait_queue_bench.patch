--- a/tb/zsc_tb_tests.svh
+++ b/tb/zsc_tb_tests.svh
@@ -279,6 +279,7 @@
   task automatic test_wait_queue();
     int unsigned warm [4];
     int unsigned earlier;
+    int unsigned results [4];
 
     phase("wait queue set-up");
     default_configuration();
@@ -335,6 +336,46 @@
       reg_expect(ADDR_EVENT, 32'h0, 32'hFF);
     end
 
+    // Each tile below keeps its stencil plane raw in L2 and its depth plane cleared. The reads of
+    // the stencil lines are held, so each tile's depth plane is filled and its stencil plane is
+    // not. Each pipe sends a stencil-enabled quad of one bank and a stencil-disabled one of the
+    // next, and only the second may return.
+    phase("stencil-disabled quads released on their depth tiles alone");
+    for (int b = 0; b < 4; b++) begin
+      for (int n = 0; n < 2; n++) begin
+        int unsigned tile = 32'h4100 + 4 * n + b;
+        stencil_tile_t image;
+        for (int k = 0; k < 16; k++)
+          image[32*k +: 32] = random.next();
+        model.store_depth(tile, '0, STATE_CLEARED);
+        model.store_stencil(tile, image, STATE_RAW);
+        l2.held_lines[line_index_t'((32'h2000_0000 + 64 * tile) >> 6)] = 1;
+      end
+      results[b] = pipes.pipe_results[b];
+      pipes.pending[(b + 1) % 4].push_back(stimulus.quad(32'h4104 + b, 0, 4'hF, 1, 0));
+    end
+    for (int b = 0; b < 4; b++)
+      pipes.pending[b].push_back(stimulus.quad(32'h4100 + b, 0, 4'hF, 0, 0));
+
+    // the codec reads the tile states and fills the eight tiles one after another
+    earlier = cycle;
+    forever begin
+      int unsigned released = 0;
+      for (int b = 0; b < 4; b++)
+        if (pipes.pending[b].size() == 0 && !pipes.offering[b] && pipes.outstanding_on(b) == 1 &&
+            pipes.pipe_results[b] - results[b] == 1)
+          released++;
+      if (released == 4 || cycle - earlier >= 2000)
+        break;
+      cycles(1);
+    end
+    for (int b = 0; b < 4; b++)
+      if (pipes.pipe_results[b] - results[b] != 1 || pipes.outstanding_on(b) != 1)
+        fail($sformatf("pipe %0d: %0d results and %0d quads outstanding %0d cycles after its quads were sent with the stencil tiles held; expected the stencil-disabled quad's result alone",
+                       b, pipes.pipe_results[b] - results[b], pipes.outstanding_on(b), cycle - earlier));
+    l2.held_lines.delete();
+    wait_idle();
+
     phase("flush after full wait queues");
     flush_and_check();
   endtask
