--- a/model/tf_model_pkg.sv
+++ b/model/tf_model_pkg.sv
@@ -222,7 +222,7 @@
       value = scale(parameter_accumulator[i]);
       result.parameters[16 * i +: 16] = value[15:0];
     end
-    result.passed = (result.chi2 <= cut);
+    result.passed = (result.chi2 <= cut) && (!result.guessed || result.chi2 <= {1'b0, cut[9:1]});
     return result;
   endfunction
 
--- a/model/tf_model_check.sv
+++ b/model/tf_model_check.sv
@@ -90,6 +90,25 @@
                  10'd1023);
     expect_equal("two missing", result.rejected, 1);
 
+    // Check the halved cut of a guessed fit, chi2 39 with layer 7 missing
+    result = fit(image, hit_word(15'd7, 5'd3, 8'h7F, coordinates(10, 20, 30, 40, 50, 100, 0, 0, 0, 0, 0)),
+                 10'd79);
+    expect_equal("guessed chi2", result.chi2, 39);
+    expect_equal("guessed at odd cut 79", result.passed, 1);
+    result = fit(image, hit_word(15'd7, 5'd3, 8'h7F, coordinates(10, 20, 30, 40, 50, 100, 0, 0, 0, 0, 0)),
+                 10'd77);
+    expect_equal("guessed at cut 77", result.passed, 0);
+    result = fit(image, hit_word(15'd7, 5'd3, 8'hFF, coordinates(10, 20, 30, 40, 50, 100, 0, 0, 0, 0, 0)),
+                 10'd77);
+    expect_equal("all layers at cut 77", result.passed, 1);
+    result = fit(image, hit_word(15'd7, 5'd3, 8'hF7, coordinates(10, 20, 30, 40, 50, 600, 0, 0, 0, 0, 0)),
+                 10'd1023);
+    expect_equal("guessed saturated", result.chi2, 1023);
+    expect_equal("guessed saturated at cut 1023", result.passed, 0);
+    result = fit(image, hit_word(15'd7, 5'd3, 8'hF7, coordinates(10, 20, 30, 40, 50, 0, 0, 0, 0, 0, 0)),
+                 10'd1);
+    expect_equal("guessed chi2 0 at cut 1", result.passed, 1);
+
     // Check estimates around the coordinate range
     clear_image();
     image[constraint_place(0, 6)] = 16'd4096;
