diff --git a/rtl/ntff_sram_2p.sv b/rtl/ntff_sram_2p.sv
index 1564b23..6e346f9 100644
--- a/rtl/ntff_sram_2p.sv
+++ b/rtl/ntff_sram_2p.sv
@@ -23,16 +23,21 @@ module ntff_sram_2p #(
   // The datasheet wants every enable low on the edges on both sides of a change of
   // *_BIST_EN. We drive *_BIST_EN from a register and blank the enables while the
   // raw mode differs from it, and for one more cycle.
+  // The register has no reset: the core reset drops the engine's and the ports' enables
+  // at any time in a cycle, so *_BIST_EN must not change with it. It follows the static
+  // mode on every edge, in reset too.
   logic bist_enable;
   logic bist_changed;
   logic blank;
 
+  always_ff @(posedge clk) begin
+    bist_enable <= bist_mode;
+  end
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      bist_enable <= 1'b0;
       bist_changed <= 1'b0;
     end else begin
-      bist_enable <= bist_mode;
       bist_changed <= bist_mode ^ bist_enable;
     end
   end
