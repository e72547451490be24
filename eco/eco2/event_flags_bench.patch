--- a/tb/zsc_tb_tests.svh
+++ b/tb/zsc_tb_tests.svh
@@ -796,6 +796,47 @@
     wait_idle();
   endtask
 
+  // Four tiles of bank b keep their stencil planes raw in L2, with the reads of those lines held,
+  // and get stencil-disabled quads through slot 0 of the standard slots, which return once the
+  // depth tiles are filled. A flush then asks to evict each depth tile while its stencil fill is
+  // still in flight, which the scoreboard refuses until the reads are let go.
+  task automatic refuse_eviction(int unsigned b, int unsigned first);
+    logic [31:0] events;
+    string fault;
+    int unsigned start = cycle;
+    int unsigned results = pipes.pipe_results[b];
+    for (int n = 0; n < 4; n++) begin
+      int unsigned tile = first + 4 * n + b;
+      stencil_tile_t image;
+      for (int k = 0; k < 16; k++)
+        image[32*k +: 32] = random.next();
+      model.store_depth(tile, '0, STATE_CLEARED);
+      model.store_stencil(tile, image, STATE_RAW);
+      l2.held_lines[line_index_t'((32'h2000_0000 + 64 * tile) >> 6)] = 1;
+      pipes.pending[b].push_back(stimulus.quad(tile, n, 4'hF, 0, 0));
+    end
+    while (pipes.pipe_results[b] - results < 4 && cycle - start < 3000)
+      cycles(1);
+    if (pipes.pipe_results[b] - results < 4)
+      fail($sformatf("bank %0d returned %0d of 4 stencil-disabled quads with their stencil tiles held", b,
+                     pipes.pipe_results[b] - results));
+    reg_write(ADDR_CONTROL, 32'h1);
+    start = cycle;
+    do begin
+      cycles(20);
+      reg_read(ADDR_EVENT, events);
+    end while (events[4 + b] !== 1'b1 && cycle - start < 2000);
+    if (events[7:4] !== 4'(1 << b))
+      fail($sformatf("EVENT bits 7:4 read %b while bank %0d's evictions were refused; expected only bit %0d", events[7:4], b,
+                     4 + b));
+    l2.held_lines.delete();
+    wait_idle();
+    wait_not_busy();
+    fault = model.check_l2();
+    if (fault != "")
+      fail($sformatf("after a flush, %s", fault));
+  endtask
+
   task automatic test_registers();
     logic [11:0] unused [$];
     logic [11:0] writable [$];
@@ -941,6 +982,23 @@
     reg_expect(ADDR_EVENT, 32'h0, 32'hFF);
     flush_and_check();
 
+    // ECO 2: one sticky flag a bank for evictions refused while the other plane is busy
+    standard_slots();
+    for (int b = 0; b < 4; b++) begin
+      phase($sformatf("EVENT bit %0d set by a refused eviction of bank %0d", 4 + b, b));
+      refuse_eviction(b, 32'h4200 + 256 * b);
+      reg_expect(ADDR_EVENT, 32'h1 << (4 + b), 32'hF0);
+      phase($sformatf("EVENT bit %0d kept by a write of 0", 4 + b));
+      reg_write(ADDR_EVENT, ~(32'h1 << (4 + b)) & 32'hF0);
+      reg_write(ADDR_EVENT, 32'h0);
+      reg_expect(ADDR_EVENT, 32'h1 << (4 + b), 32'hF0);
+      phase($sformatf("EVENT bit %0d cleared by a write of 1", 4 + b));
+      reg_write(ADDR_EVENT, 32'h1 << (4 + b));
+      reg_expect(ADDR_EVENT, 32'h0, 32'hF0);
+    end
+    reg_write(ADDR_EVENT, 32'hFF);
+    flush_and_check();
+
     exact_counts();
     draw_state_bits();
   endtask
@@ -1034,11 +1092,16 @@
     bit asserted;
     int unsigned reads_before;
 
-    phase("traffic before a core reset");
+    // ECO 2: bank 2's flag is set here and must read 0 after the reset
+    phase("bank 2's EVENT flag set before a core reset");
     default_configuration();
+    refuse_eviction(2, 32'h4600);
+
+    phase("traffic before a core reset");
     stimulus.make_pool(32'h1800, 40);
     stimulus.sweep(4, 10);
     stimulus.traffic(100, 4, 10);
+    reg_expect(ADDR_EVENT, 32'h40, 32'hF0);
 
     // rst_n falls between clk edges after the first wait state of an AHB-Lite write to bank 0's
     // hit counter, with L2 writes unacknowledged; the write ends OKAY or ERROR, and the reset
