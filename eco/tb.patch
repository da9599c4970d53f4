diff --git a/design.json b/design.json
index 55e9eed..87f8048 100644
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=saturation,mbist_stuck +seed=7 +sram_stuck=u_part0.*g_bank0.u_sram_re:1023:31:1",
       "+test=errors +seed=8",
       "+test=reseed +seed=9",
-      "+test=bist +seed=10",
+      "+test=bist,bist_reset +seed=10",
       "+test=random +seed=11",
       "+test=random +seed=12"
     ]
diff --git a/designs/ntff_part.json b/designs/ntff_part.json
index 05e55be..10c58db 100644
--- a/designs/ntff_part.json
+++ b/designs/ntff_part.json
@@ -57,7 +57,7 @@
       "+test=saturation,mbist_stuck +seed=7 +sram_stuck=u_part0.*g_bank0.u_sram_re:1023:31:1",
       "+test=errors +seed=8",
       "+test=reseed +seed=9",
-      "+test=bist +seed=10",
+      "+test=bist,bist_reset +seed=10",
       "+test=random +seed=11",
       "+test=random +seed=12"
     ],
diff --git a/tb/ntff_tb.sv b/tb/ntff_tb.sv
index b1a59b4..e8edac4 100644
--- a/tb/ntff_tb.sv
+++ b/tb/ntff_tb.sv
@@ -2866,6 +2866,106 @@ module ntff_tb;
     bist_mode_in_sweep();
   endtask
 
+  // core reset during memory BIST
+
+  // both results low for count cycles
+  task automatic mbist_low(int count, string when);
+    for (int n = 0; n < count; n++) begin
+      clk_wait(1);
+      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
+        fail($sformatf("mbist_done %b, mbist_fail %b %s", mbist_done, mbist_fail, when));
+        break;
+      end
+    end
+  endtask
+
+  // Starts a March test and holds rst_n low for its minimum length from cycle `offset`, where
+  // cycle 0 begins at the edge that took mbist_start. Returns 8 cycles after rst_n rose, the
+  // earliest that a new start may come.
+  task automatic march_reset(int offset);
+    pulse_mbist_start();
+    if (offset > 0)
+      clk_wait(offset);
+    core_reset_start();
+    fork
+      #(CORE_RESET_NS);
+      mbist_low(int'(CORE_RESET_NS / period) - 1, "in a core reset during memory BIST");
+    join
+    rst_n = 1'b1;
+    mbist_low(8, "after a core reset during memory BIST");
+  endtask
+
+  // The next start must run a whole March test, with both results low until it ends. Gives the
+  // edges from the one that took mbist_start to the one that raised mbist_done.
+  task automatic march_after_reset(input bit expect_fail, output int cycles);
+    pulse_mbist_start();
+    cycles = 0;
+    while (mbist_done === 1'b0 && mbist_fail === 1'b0 && cycles < 8000) begin
+      clk_wait(1);
+      cycles++;
+    end
+    if (mbist_done !== 1'b1)
+      fail($sformatf("memory BIST after a core reset: mbist_done %b, mbist_fail %b after %0d cycles",
+                     mbist_done, mbist_fail, cycles));
+    else if (mbist_fail !== expect_fail)
+      fail($sformatf("memory BIST after a core reset ended with mbist_fail %b, expected %b", mbist_fail,
+                     expect_fail));
+    else if (cycles < 6 * DEPTH)
+      fail($sformatf("memory BIST after a core reset ended after %0d cycles, less than six passes of %0d words",
+                     cycles, DEPTH));
+    for (int n = 0; n < 100; n++) begin
+      clk_wait(1);
+      if (mbist_done !== 1'b1 || mbist_fail !== expect_fail) begin
+        fail($sformatf("memory BIST after a core reset: result changed to mbist_done %b, mbist_fail %b",
+                       mbist_done, mbist_fail));
+        break;
+      end
+    end
+  endtask
+
+  // Core resets at five points of a March test, each followed by a whole test that must pass,
+  // then a clear and a run in functional mode. The points are counted in cycles from the start
+  // pulse, as march_reset does. A 256-word engine runs 6 x 256 + 4 cycles and a 1,024-word one
+  // 6 x 1,024 + 4, and the start reaches the partitions two link registers after the row
+  // buffers, so the row buffers' engine runs in cycles 1 to 1,540 and the partition engines in
+  // cycles 3 to 6,150.
+  task automatic test_bist_reset();
+    int offsets[5];
+    int cycles;
+    int whole;
+
+    // cycle of each reset, and where it falls in the partitions' and the row buffers' engines
+    offsets[0] = 0;     // the start still in the links, no engine running
+    offsets[1] = 203;   // up w0 at word 200 in both, which only writes
+    offsets[2] = 1027;  // first cycle of up r0 w1; last cycle of down r0 w1 in the row buffers
+    offsets[3] = 2051;  // last cycle of up r0 w1, with only the write of word 1,023 left; row buffers done
+    offsets[4] = 5203;  // up r0 at word 76, which only reads; row buffers done
+
+    power_on();
+    mbist_en = 1'b1;
+    clk_wait(10);
+    whole = 0;
+    foreach (offsets[i]) begin
+      march_reset(offsets[i]);
+      march_after_reset(1'b0, cycles);
+      $display("memory BIST after a core reset in cycle %0d took %0d cycles", offsets[i], cycles);
+      if (i == 0)
+        whole = cycles;
+      else if (cycles != whole)
+        fail($sformatf("memory BIST after a core reset in cycle %0d took %0d cycles, the first one %0d",
+                       offsets[i], cycles, whole));
+    end
+
+    // The March patterns were cut part-written, so no sum is known until the clear.
+    mbist_en = 1'b0;
+    clk_wait(3);
+    if (mbist_done !== 1'b0)
+      fail("mbist_done high after mbist_en fell");
+    clk_wait(10);
+    model.forget_sums();
+    normal_run();
+  endtask
+
   // random geometries
 
   // Every component of every face is a linear field sampled at its Yee position: E_u and H_v
@@ -3491,6 +3591,7 @@ module ntff_tb;
   task automatic test_mbist_stuck();
     string request;
     int    waited;
+    int    after_reset;
     if (!$value$plusargs("sram_stuck=%s", request)) begin
       fail("test mbist_stuck needs +sram_stuck=PATH:WORD:BIT:LEVEL");
       return;
@@ -3498,26 +3599,35 @@ module ntff_tb;
     power_on();
     mbist_en = 1'b1;
     clk_wait(10);
-    for (int run = 0; run < 2; run++) begin
-      pulse_mbist_start();
-      clk_wait(2);
-      if (mbist_done !== 1'b0)
-        fail("mbist_done still high after mbist_start");
-      waited = 0;
-      while (mbist_done !== 1'b1 && waited < 20000) begin
-        clk_wait(1);
-        waited++;
-      end
-      if (mbist_done !== 1'b1)
-        fail("mbist_done never rose");
-      $display("memory BIST with %s took %0d cycles, mbist_fail %b", request, waited, mbist_fail);
-      for (int n = 0; n < 200; n++) begin
-        if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) begin
-          fail($sformatf("memory BIST with a stuck bit: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
-          break;
-        end
-        clk_wait(1);
+
+    // A core reset once both faults have been read: the partition engines are in up r1 w0
+    // and the row buffers' engine is done. The next whole test must find the fault again.
+    march_reset(2103);
+    march_after_reset(1'b1, after_reset);
+    $display("memory BIST with %s after a core reset took %0d cycles, mbist_fail %b", request, after_reset,
+             mbist_fail);
+
+    // a start right after a failed test
+    pulse_mbist_start();
+    clk_wait(2);
+    if (mbist_done !== 1'b0)
+      fail("mbist_done still high after mbist_start");
+    waited = 2;
+    while (mbist_done !== 1'b1 && waited < 20000) begin
+      clk_wait(1);
+      waited++;
+    end
+    if (mbist_done !== 1'b1)
+      fail("mbist_done never rose");
+    $display("memory BIST with %s took %0d cycles, mbist_fail %b", request, waited, mbist_fail);
+    if (waited != after_reset)
+      fail($sformatf("memory BIST took %0d cycles, %0d after a core reset", waited, after_reset));
+    for (int n = 0; n < 200; n++) begin
+      if (mbist_done !== 1'b1 || mbist_fail !== 1'b1) begin
+        fail($sformatf("memory BIST with a stuck bit: mbist_done %b, mbist_fail %b", mbist_done, mbist_fail));
+        break;
       end
+      clk_wait(1);
     end
     mbist_en = 1'b0;
     clk_wait(3);
@@ -3547,7 +3657,8 @@ module ntff_tb;
     TEST_APB_CORE_RESET,
     TEST_RESET_IN_RUN,
     TEST_STEP1023,
-    TEST_MBIST_STUCK
+    TEST_MBIST_STUCK,
+    TEST_BIST_RESET
   } test_e;
 
   test_e active_test = TEST_NONE;
@@ -3570,6 +3681,7 @@ module ntff_tb;
       "reset_in_run": return TEST_RESET_IN_RUN;
       "step1023": return TEST_STEP1023;
       "mbist_stuck": return TEST_MBIST_STUCK;
+      "bist_reset": return TEST_BIST_RESET;
       default: return TEST_NONE;
     endcase
   endfunction
@@ -3764,4 +3876,10 @@ module ntff_tb;
     active_test = TEST_NONE;
   end
 
+  initial forever begin
+    wait (active_test == TEST_BIST_RESET);
+    test_bist_reset();
+    active_test = TEST_NONE;
+  end
+
 endmodule
