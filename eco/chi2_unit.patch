--- a/rtl/tf_chi2_unit.v
+++ b/rtl/tf_chi2_unit.v
@@ -141,7 +141,7 @@
 
     always @(posedge verdict_clk) begin
         chi2 <= chi2_value;
-        pass <= (chi2_value <= cut);
+        pass <= (chi2_value <= cut) & (~guessed | (chi2_value <= {1'b0, cut[9:1]}));
     end
 
     // Pipeline flags
