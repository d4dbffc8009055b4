--- a/tb/tf_top_tb.sv
+++ b/tb/tf_top_tb.sv
@@ -338,6 +338,7 @@
 
     tag = word[111:97];
     received_count++;
+    cut_track_seen(word);
     track_spacing = cycle - last_track_cycle;
     last_track_cycle = cycle;
     found = -1;
@@ -1869,6 +1870,381 @@
     stale_read_case();
   endtask
 
+  // Chi2 cut of the ECO build: a guessed fit also meets half the cut
+  function automatic logic cut_rule_passes(logic guessed, int chi2, logic [9:0] cut);
+    int limit;
+    limit = guessed ? int'(cut >> 1) : int'(cut);
+    return chi2 <= limit;
+  endfunction
+
+  // Cut cases by tag: the rule's verdict and the track seen
+  typedef struct packed {
+    logic        sends;
+    logic        guessed;
+    logic [9:0]  chi2;
+    logic [9:0]  cut;
+    logic        seen;
+    logic [63:0] seen_cycle;
+  } cut_case_t;
+
+  cut_case_t cut_cases [int];
+  int cut_model_differs;
+
+  function automatic void cut_fail(string message);
+    $error("%s", message);
+    fail(message);
+  endfunction
+
+  function automatic string cut_case_name(cut_case_t entry);
+    return $sformatf("%s fit, chi2 %0d, cut %0d", entry.guessed ? "guessed" : "all-layer", entry.chi2,
+                     entry.cut);
+  endfunction
+
+  function automatic void cut_track_seen(logic [111:0] word);
+    int tag;
+    tag = int'(word[111:97]);
+    if (!cut_cases.exists(tag))
+      return;
+    if (!cut_cases[tag].sends)
+      cut_fail($sformatf("cut rule: %s: a track was sent, the rule sends none", cut_case_name(cut_cases[tag])));
+    if (word[11:2] != cut_cases[tag].chi2 || word[0] != cut_cases[tag].guessed)
+      cut_fail($sformatf("cut rule: %s: track carries chi2 %0d, guessed %0d", cut_case_name(cut_cases[tag]),
+                     word[11:2], word[0]));
+    cut_cases[tag].seen = 1'b1;
+    cut_cases[tag].seen_cycle = 64'(cycle);
+  endfunction
+
+  function automatic int check_cut_cases();
+    int count;
+    count = 0;
+    foreach (cut_cases[tag]) begin
+      count++;
+      if (cut_cases[tag].sends && !cut_cases[tag].seen)
+        cut_fail($sformatf("cut rule: %s: no track, the rule sends one", cut_case_name(cut_cases[tag])));
+    end
+    cut_cases.delete();
+    return count;
+  endfunction
+
+  // chi_0 = x[first], chi_1 = x[second], p_i = x_i
+  function automatic void cut_sector(int sector, int first, int second);
+    clear_sector(sector);
+    image[sector][constraint_place(0, first)] = 16'd4096;
+    image[sector][constraint_place(1, second)] = 16'd4096;
+    /* verilator unroll_disable */
+    for (int i = 0; i < 5; i++)
+      image[sector][parameter_place(i, i)] = 16'd4096;
+  endfunction
+
+  // Pick the two constraint coordinates so that (a * a + b * b) >> 8 is the chosen chi2
+  // Sector 21 takes the terms from layers 0 and 7, so that a missing layer 2 or 3 leaves them present.
+  // Variant 1 saturates one term and variant 2 the sum, both for chi2 1023.
+  function automatic logic [159:0] cut_hit(int kind, int chi2, int variant, logic [9:0] cut);
+    logic [131:0] coordinates;
+    logic [159:0] hit;
+    fit_t result;
+    int sector;
+    int first;
+    int second;
+    int a;
+    int b;
+    sector = (kind == 3 || kind == 4) ? 21 : 20;
+    first = (sector == 21) ? 0 : 5;
+    second = (sector == 21) ? 10 : 6;
+    a = 0;
+    while ((a + 1) * (a + 1) <= 256 * chi2)
+      a++;
+    b = 0;
+    while (a * a + b * b < 256 * chi2)
+      b++;
+    if (variant == 1) begin
+      a = random_range(512, 4095);
+      b = random_range(0, 4095);
+    end else if (variant == 2) begin
+      a = 511;
+      b = 511;
+    end
+    coordinates = random_coordinates();
+    coordinates[12 * first +: 12] = 12'(a);
+    coordinates[12 * second +: 12] = 12'(b);
+    hit = hit_word(15'(take_tag()), 5'(sector), mask_of_kind(kind), coordinates);
+    result = fit_with(sector, hit, cut, 1'b0);
+    if (int'(result.chi2) != chi2 || result.guessed != (kind != 0))
+      fail($sformatf("bench: combination for chi2 %0d gives chi2 %0d, guessed %0d", chi2, result.chi2,
+                     result.guessed));
+    return hit;
+  endfunction
+
+  task automatic queue_cut_case(int kind, int chi2, int variant, logic [9:0] cut, int gap);
+    logic [159:0] hit;
+    cut_case_t entry;
+    hit = cut_hit(kind, chi2, variant, cut);
+    entry = '0;
+    entry.sends = cut_rule_passes(kind != 0, chi2, cut);
+    entry.guessed = (kind != 0);
+    entry.chi2 = 10'(chi2);
+    entry.cut = cut;
+    cut_cases[int'(hit[159:145])] = entry;
+    if (fit_with(int'(hit[144:140]), hit, cut, 1'b0).passed != entry.sends)
+      cut_model_differs++;
+    queue_hit(hit, gap);
+  endtask
+
+  task automatic cut_write_after(logic [31:0] value, longint retro_cycles);
+    window_is_cut = 1'b1;
+    window_cut = value[9:0];
+    open_window(retro_cycles);
+    reg_write32(ADDRESS_CHI2_CUT, value);
+    close_window();
+  endtask
+
+  // Estimates near the range ends, from constraint terms small enough for the halved cut
+  // With every coordinate sent as 0, each constraint term is its offset of 90 before the missing
+  // columns, and each estimate row M[L][r] is set so that (90 x sum of the row) >>> 12 gives its
+  // target. Every constraint coefficient is 1, so the estimates move chi2 a little (185 to 198),
+  // and parameter i adds the coordinates j with j mod 5 = i, so every estimate shows in a parameter.
+  int estimate_targets [11] = '{-1, 0, 1, 99, 2048, 4094, 4095, 4096, 4097, 4319, -4000};
+
+  function automatic int estimate_slot(int layer, int r);
+    return (layer < 3) ? 2 * layer + r : layer + 3;
+  endfunction
+
+  function automatic void estimate_cut_sector(int sector, int shift);
+    int slot;
+    int target;
+    longint sum;
+    longint base;
+    clear_sector(sector);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 6; k++)
+      image[sector][constraint_offset_place(k)] = 16'd90;
+    /* verilator unroll_disable */
+    for (int j = 0; j < COORDINATES; j++) begin
+      image[sector][parameter_place(j % 5, j)] = 16'd4096;
+      for (int k = 0; k < 6; k++)
+        image[sector][constraint_place(k, j)] = 16'd1;
+    end
+    slot = 0;
+    /* verilator unroll_disable */
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      for (int r = 0; r < layer_width(layer); r++) begin
+        target = estimate_targets[(slot + shift) % 11];
+        sum = (longint'(target) * 4096 + 89) / 90;
+        if (longint'(target) * 4096 + 89 < 0)
+          sum = -((-(longint'(target) * 4096 + 89)) / 90);
+        while (90 * sum < longint'(target) * 4096)
+          sum++;
+        while (90 * (sum - 1) >= longint'(target) * 4096)
+          sum--;
+        base = sum / 6;
+        for (int k = 0; k < 6; k++)
+          image[sector][estimate_place(layer, r, k)] = 16'((k == 0) ? sum - 5 * base : base);
+        slot++;
+      end
+    end
+  endfunction
+
+  task automatic run_estimate_cut(int shift, logic [9:0] cut, logic whole_sector);
+    logic [159:0] hit;
+    logic [31:0] status;
+    fit_t result;
+    int checked;
+    logic [9:0] chi2_low;
+    logic [9:0] chi2_high;
+    estimate_cut_sector(22, shift);
+    if (whole_sector) begin
+      load_sector(22, 1'b1);
+    end else begin
+      // Only the estimate rows change
+      for (int pair = 72; pair <= 104; pair++)
+        reg_write32(constant_address(0, 22, pair / 4, pair % 4), pair_value(22, pair));
+      wait_slot_idle(status, 50);
+      if (status[1])
+        fail($sformatf("estimate rows: STATUS %h shows a refused write", status));
+    end
+    cut_write({22'h0, cut});
+    checked = 0;
+    chi2_low = 10'd1023;
+    chi2_high = 10'd0;
+    /* verilator unroll_disable */
+    for (int kind = 0; kind <= 8; kind++) begin
+      for (int copy = 0; copy < 2; copy++) begin
+        hit = hit_word(15'(take_tag()), 5'd22, mask_of_kind(kind), 132'd0);
+        result = fit_with(22, hit, cut_model, 1'b0);
+        if (!result.passed)
+          fail($sformatf("bench: estimate fit with chi2 %0d fails the cut %0d", result.chi2, cut_model));
+        chi2_low = (result.chi2 < chi2_low) ? result.chi2 : chi2_low;
+        chi2_high = (result.chi2 > chi2_high) ? result.chi2 : chi2_high;
+        for (int r = 0; kind > 0 && r < layer_width(kind - 1); r++)
+          if (int'($signed(result.estimates[16 * r +: 16])) != estimate_targets[(estimate_slot(kind - 1, r) + shift) % 11])
+            fail($sformatf("bench: layer %0d estimate %0d is %0d", kind - 1, r, $signed(result.estimates[16 * r +: 16])));
+        if (result.passed != cut_rule_passes(kind > 0, int'(result.chi2), cut_model))
+          cut_fail($sformatf("cut rule: the model differs from the rule on a fit with chi2 %0d at cut %0d",
+                             result.chi2, cut_model));
+        queue_hit(hit, random_range(0, 2));
+        checked++;
+      end
+    end
+    drain(5000);
+    $display("estimates near the range ends, rotation %0d, cut %0d: %0d fits checked, chi2 %0d to %0d", shift,
+             cut_model, checked, chi2_low, chi2_high);
+  endtask
+
+  // Large estimates whose missing columns cancel the constraint terms
+  // With every coordinate sent as 0, rows 0 and 1 start at -4096, and an estimate row M[L][r] of
+  // -target in row r alone gives the target exactly. The missing column's coefficient in row r (in
+  // both rows for a strip layer) is 2^24 / target, rounded, so the completed terms return within a
+  // few units of 0 and chi2 to 0.
+  int large_targets [11] = '{32767, 30000, 28671, 24576, 16384, 8192, 4096, -4096, -8192, -24577, -32767};
+
+  function automatic void large_estimate_sector(int sector, int shift);
+    int target;
+    longint magnitude;
+    longint coefficient;
+    clear_sector(sector);
+    image[sector][constraint_offset_place(0)] = -16'sd4096;
+    image[sector][constraint_offset_place(1)] = -16'sd4096;
+    /* verilator unroll_disable */
+    for (int j = 0; j < COORDINATES; j++)
+      image[sector][parameter_place(j % 5, j)] = 16'd4096;
+    /* verilator unroll_disable */
+    for (int layer = 0; layer < LAYERS; layer++) begin
+      for (int r = 0; r < layer_width(layer); r++) begin
+        target = large_targets[(estimate_slot(layer, r) + shift) % 11];
+        magnitude = (target < 0) ? -longint'(target) : longint'(target);
+        coefficient = (longint'(1) << 24) / magnitude + ((((longint'(1) << 24) % magnitude) * 2 >= magnitude) ? 1 : 0);
+        image[sector][estimate_place(layer, r, r)] = 16'(-target);
+        image[sector][constraint_place(r, layer_coordinate(layer, r))] = 16'((target < 0) ? -coefficient : coefficient);
+        if (layer >= 3)
+          image[sector][constraint_place(1, layer_coordinate(layer, r))] = 16'((target < 0) ? -coefficient : coefficient);
+      end
+    end
+  endfunction
+
+  task automatic run_large_estimates(int shift, logic [9:0] cut);
+    logic [159:0] hit;
+    fit_t result;
+    int checked;
+    int sent;
+    large_estimate_sector(23, shift);
+    load_sector(23, 1'b1);
+    cut_write({22'h0, cut});
+    checked = 0;
+    sent = 0;
+    /* verilator unroll_disable */
+    for (int kind = 0; kind <= 8; kind++) begin
+      for (int copy = 0; copy < ((kind == 0) ? 1 : 8); copy++) begin
+        hit = hit_word(15'(take_tag()), 5'd23, mask_of_kind(kind), 132'd0);
+        result = fit_with(23, hit, cut_model, 1'b0);
+        for (int r = 0; kind > 0 && r < layer_width(kind - 1); r++)
+          if (int'($signed(result.estimates[16 * r +: 16])) != large_targets[(estimate_slot(kind - 1, r) + shift) % 11])
+            fail($sformatf("bench: layer %0d estimate %0d is %0d", kind - 1, r, $signed(result.estimates[16 * r +: 16])));
+        if (kind > 0 && result.chi2 != 10'd0)
+          fail($sformatf("bench: large estimates leave chi2 %0d", result.chi2));
+        if (result.passed != cut_rule_passes(kind > 0, int'(result.chi2), cut_model))
+          cut_fail($sformatf("cut rule: the model differs from the rule on a fit with chi2 %0d at cut %0d",
+                             result.chi2, cut_model));
+        sent += result.passed;
+        queue_hit(hit, random_range(0, 1));
+        checked++;
+      end
+    end
+    drain(5000);
+    $display("large estimates, rotation %0d, cut %0d: %0d fits checked, %0d send tracks", shift, cut_model,
+             checked, sent);
+  endtask
+
+  // Run: the halved cut of guessed fits against all-layer fits
+  task automatic run_eco_cut();
+    int cuts [10] = '{0, 1, 6, 7, 2, 600, 701, 511, 1022, 1023};
+    int flight_chi2 [5] = '{50, 51, 100, 150, 151};
+    int targets [8];
+    int kind;
+    int count;
+    int in_flight;
+    longint written_cycle;
+    logic [31:0] status;
+    logic [9:0] old_cut;
+    logic [9:0] new_cut;
+    cut_sector(20, 5, 6);
+    cut_sector(21, 0, 10);
+    load_sector(20, 1'b1);
+    load_sector(21, 1'b1);
+
+    // Fits around the cut and half the cut, and saturated ones
+    kind = 1;
+    /* verilator unroll_disable */
+    foreach (cuts[phase]) begin
+      cut_write(32'(cuts[phase]));
+      cut_model_differs = 0;
+      targets = '{0, cuts[phase] / 2 - 1, cuts[phase] / 2, cuts[phase] / 2 + 1, cuts[phase] - 1, cuts[phase],
+                  cuts[phase] + 1, 1023};
+      /* verilator unroll_disable */
+      foreach (targets[t]) begin
+        if (targets[t] < 0 || targets[t] > 1023)
+          continue;
+        queue_cut_case(0, targets[t], 0, cut_model, random_range(0, 2));
+        queue_cut_case(kind, targets[t], 0, cut_model, random_range(0, 2));
+        kind = (kind % 8) + 1;
+      end
+      /* verilator unroll_disable */
+      for (int variant = 1; variant <= 2; variant++) begin
+        queue_cut_case(0, 1023, variant, cut_model, random_range(0, 2));
+        queue_cut_case(kind, 1023, variant, cut_model, random_range(0, 2));
+        kind = (kind % 8) + 1;
+      end
+      drain(5000);
+      if (cut_model_differs != 0)
+        cut_fail($sformatf("cut rule: the model differs from the rule on %0d fits at cut %0d", cut_model_differs,
+                       cut_model));
+      count = check_cut_cases();
+      $display("cut %0d: %0d fits checked, guessed limit %0d", cut_model, count, cut_model >> 1);
+    end
+
+    // A cut written while guessed fits are in flight, two per engine
+    /* verilator unroll_disable */
+    for (int trial = 0; trial < 2; trial++) begin
+      old_cut = (trial == 0) ? 10'd300 : 10'd101;
+      new_cut = (trial == 0) ? 10'd101 : 10'd300;
+      cut_write({22'h0, old_cut});
+      wait_slot_idle(status, 100);
+      @(posedge reg_clk);
+      for (int n = 0; n < 16; n++)
+        queue_cut_case(1 + n % 8, flight_chi2[n % 5], 0, old_cut, 0);
+      wait_queue_sent(1000);
+      while (hit_valid)
+        @(posedge clk);
+      // Every earlier combination has reached an engine, so none can fall after the split
+      repeat (4) @(posedge clk);
+      cut_write_after({22'h0, new_cut}, 0);
+      written_cycle = request_cycle;
+      /* verilator unroll_disable */
+      for (int n = 0; n < 16; n++)
+        queue_cut_case(1 + n % 8, flight_chi2[n % 5], 0, new_cut, 0);
+      drain(5000);
+      in_flight = 0;
+      foreach (cut_cases[tag])
+        if (cut_cases[tag].cut == old_cut && cut_cases[tag].seen && longint'(cut_cases[tag].seen_cycle) > written_cycle)
+          in_flight++;
+      if (in_flight == 0)
+        fail("bench: every fit had returned before the cut write");
+      count = check_cut_cases();
+      $display("cut %0d written over %0d: %0d fits checked, %0d tracks of the old cut left after the request",
+               new_cut, old_cut, count, in_flight);
+    end
+
+    // Estimates near the range ends in guessed fits that meet the halved cut
+    run_estimate_cut(0, 10'd1023, 1'b1);
+    run_estimate_cut(6, 10'd396, 1'b0);
+    run_estimate_cut(3, 10'd397, 1'b0);
+
+    // Large estimates in guessed fits whose chi2 returns to 0
+    run_large_estimates(0, 10'd0);
+    run_large_estimates(4, 10'd7);
+    run_large_estimates(7, 10'd1023);
+    check_counters("eco_cut");
+  endtask
+
   // Watchdog
   initial begin
     longint limit_ns;
@@ -1951,7 +2327,7 @@
   function automatic logic known_run(string name);
     return name == "workload" || name == "latency" || name == "guessed" || name == "backpressure"
         || name == "duplicates" || name == "writes" || name == "core_reset" || name == "reg_reset"
-        || name == "after_reset" || name == "rejects" || name == "readback";
+        || name == "after_reset" || name == "rejects" || name == "readback" || name == "eco_cut";
   endfunction
 
   task automatic finish_run();
@@ -2052,5 +2428,13 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (run_started === 1'b1);
+    if (test_name == "eco_cut") begin
+      run_eco_cut();
+      finish_run();
+    end
+  end
 
 endmodule
