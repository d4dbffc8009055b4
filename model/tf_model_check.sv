// Reference model self-test
module tf_model_check;
  import tf_model_pkg::*;

  int errors = 0;
  sector_image_t image;
  fit_t result;
  buffer_t buffer;
  filter_step_t step;
  int lanes;

  task automatic expect_equal(string what, longint actual, longint expected);
    if (actual !== expected) begin
      $display("MODEL FAIL %s: %0d, expected %0d", what, actual, expected);
      errors++;
    end
  endtask

  function automatic logic [131:0] coordinates(int x0, int x1, int x2, int x3, int x4, int x5,
                                               int x6, int x7, int x8, int x9, int x10);
    logic [131:0] word;
    word = {x10[11:0], x9[11:0], x8[11:0], x7[11:0], x6[11:0], x5[11:0],
            x4[11:0], x3[11:0], x2[11:0], x1[11:0], x0[11:0]};
    return word;
  endfunction

  function automatic longint parameter_of(fit_t value, int i);
    return longint'($signed(value.parameters[16 * i +: 16]));
  endfunction

  function automatic longint estimate_of(fit_t value, int r);
    return longint'($signed(value.estimates[16 * r +: 16]));
  endfunction

  function automatic logic [111:0] track(int tag, int p0, int p1, int p2, int p3, int chi2);
    logic [111:0] word;
    word = '0;
    word[111:97] = tag[14:0];
    word[27:12] = p0[15:0];
    word[43:28] = p1[15:0];
    word[59:44] = p2[15:0];
    word[75:60] = p3[15:0];
    word[11:2] = chi2[9:0];
    return word;
  endfunction

  task automatic clear_image();
    for (int p = 0; p < PLACES; p++)
      image[p] = 16'h0000;
  endtask

  task automatic run_filter(string what, logic [111:0] word, logic [15:0] bin_shift, logic send,
                            logic replacement);
    step = filter(buffer, word, bin_shift);
    expect_equal({what, " send"}, step.send, send);
    expect_equal({what, " replacement"}, step.replacement, replacement);
    buffer = step.buffer;
  endtask

  function automatic string fit_name(int layer);
    return (layer < 0) ? "all layers" : $sformatf("layer %0d missing", layer);
  endfunction

  function automatic string window_kind_name(int kind);
    case (kind)
      WINDOW_PRESENT: return "present";
      WINDOW_ESTIMATE: return "estimate";
      default: return "missing";
    endcase
  endfunction

  // Walk every window of every fit and sector through the SRAM addressing
  // A window's first place gives its first word W and the address h = floor(W/4). SRAM position r
  // reads address h, or h+1 where r lies below W mod 4, so every place must lie in words W to W+3.
  // With two 256 x 256 SRAMs, SRAM j reads the address of its position 2j+1 for both its positions.
  task automatic check_window_addresses(int lanes);
    int windows;
    int failed_windows;
    int reported;
    int place;
    int first_word;
    int high;
    int low;
    int word;
    int read_position;
    int read_address;
    int needed_address;
    int words;
    int most_words;
    int last_place;
    logic window_failed;
    int counts [3];

    windows = 0;
    failed_windows = 0;
    reported = 0;
    for (int sector = 0; sector < SECTORS; sector++) begin
      for (int layer = -1; layer < LAYERS; layer++) begin
        most_words = 0;
        counts[WINDOW_PRESENT] = 0;
        counts[WINDOW_ESTIMATE] = 0;
        counts[WINDOW_MISSING] = 0;
        for (int window = 0; window < fit_window_count(layer, lanes); window++) begin
          windows++;
          counts[fit_window_kind(layer, lanes, window)]++;
          window_failed = 1'b0;
          first_word = fit_window_place(layer, lanes, window, 0) / 8;
          high = first_word / 4;
          low = first_word % 4;
          last_place = 0;
          for (int lane = 0; lane < lanes; lane++) begin
            place = fit_window_place(layer, lanes, window, lane);
            if (place < 0)
              continue;
            last_place = place;
            word = place / 8;
            if (word < first_word || word > first_word + 3) begin
              if (reported++ < 8)
                $display("MODEL FAIL four words: sector %0d, %s, lanes %0d, %s window %0d: place %0d in word %0d, outside words %0d to %0d",
                         sector, fit_name(layer), lanes, window_kind_name(fit_window_kind(layer, lanes, window)),
                         window, place, word, first_word, first_word + 3);
              window_failed = 1'b1;
            end
`ifdef TF_SRAM_256X256
            read_position = 2 * ((word % 4) / 2) + 1;
`else
            read_position = word % 4;
`endif
            read_address = 8 * sector + ((high + ((read_position < low) ? 1 : 0)) % 8);
            needed_address = 8 * sector + word / 4;
            if (read_address != needed_address) begin
              if (reported++ < 8)
                $display("MODEL FAIL one address: sector %0d, %s, lanes %0d, %s window %0d (places %0d to %0d): place %0d at position %0d needs address %0d, SRAM %0d reads address %0d",
                         sector, fit_name(layer), lanes, window_kind_name(fit_window_kind(layer, lanes, window)),
                         window, fit_window_place(layer, lanes, window, 0), last_window_place(layer, lanes, window),
                         place, word % 4, needed_address, (word % 4) / 2, read_address);
              window_failed = 1'b1;
            end
          end
          words = last_place / 8 - first_word + 1;
          if (words > most_words)
            most_words = words;
          if (window_failed)
            failed_windows++;
        end
        if (sector == 0)
          $display("model: lanes %0d, %s: windows %0d present, %0d estimate, %0d missing, at most %0d words",
                   lanes, fit_name(layer), counts[WINDOW_PRESENT], counts[WINDOW_ESTIMATE], counts[WINDOW_MISSING],
                   most_words);

        // Compare with the fit schedule table, which is given at nine lanes
        if (lanes == 9 && sector == 0) begin
          expect_equal({fit_name(layer), " present windows"}, counts[WINDOW_PRESENT],
                       (layer < 0) ? 14 : ((layer < 3) ? 11 : 13));
          expect_equal({fit_name(layer), " estimate windows"}, counts[WINDOW_ESTIMATE],
                       (layer < 0) ? 0 : ((layer < 3) ? 2 : 1));
          expect_equal({fit_name(layer), " missing windows"}, counts[WINDOW_MISSING],
                       (layer < 0) ? 0 : ((layer < 3) ? 4 : 2));
        end
      end
    end
    if (failed_windows > 0) begin
`ifdef TF_SRAM_256X256
      $display("MODEL FAIL one address: %0d of %0d windows at %0d lanes need a second address in one SRAM",
               failed_windows, windows, lanes);
`else
      $display("MODEL FAIL four words: %0d of %0d windows at %0d lanes reach past four words",
               failed_windows, windows, lanes);
`endif
      errors++;
    end else begin
`ifdef TF_SRAM_256X256
      $display("model: %0d windows over %0d sectors and 9 fit kinds at %0d lanes, each SRAM at one address",
               windows, SECTORS, lanes);
`else
      $display("model: %0d windows over %0d sectors and 9 fit kinds at %0d lanes, each within four words",
               windows, SECTORS, lanes);
`endif
    end
  endtask

  function automatic int last_window_place(int layer, int lanes, int window);
    int last;
    last = -1;
    for (int lane = 0; lane < lanes; lane++) begin
      if (fit_window_place(layer, lanes, window, lane) >= 0)
        last = fit_window_place(layer, lanes, window, lane);
    end
    return last;
  endfunction

  initial begin
    // Check scaling and saturation
    expect_equal("scale -1", scale(-1), -1);
    expect_equal("scale 4095", scale(4095), 0);
    expect_equal("scale 4096", scale(4096), 1);
    expect_equal("scale -4097", scale(-4097), -2);
    expect_equal("scale high", scale(longint'(32768) <<< 12), 32767);
    expect_equal("scale low", scale(longint'(-32769) <<< 12), -32768);

    // Check an identity sector
    clear_image();
    for (int i = 0; i < 5; i++)
      image[parameter_place(i, i)] = 16'd4096;
    image[constraint_place(0, 5)] = 16'd4096;
    image[parameter_offset_place(4)] = 16'hFFFE;
    result = fit(image, hit_word(15'd7, 5'd3, 8'hFF, coordinates(10, 20, 30, 40, 50, 100, 0, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("identity p0", parameter_of(result, 0), 10);
    expect_equal("identity p3", parameter_of(result, 3), 40);
    expect_equal("identity p4", parameter_of(result, 4), 48);
    expect_equal("identity chi2", result.chi2, 39);
    expect_equal("identity passed", result.passed, 1);
    expect_equal("identity guessed", result.guessed, 0);
    result = fit(image, hit_word(15'd7, 5'd3, 8'hFF, coordinates(10, 20, 30, 40, 50, 100, 0, 0, 0, 0, 0)),
                 10'd38);
    expect_equal("cut 38", result.passed, 0);
    result = fit(image, hit_word(15'd7, 5'd3, 8'hFF, coordinates(10, 20, 30, 40, 50, 600, 0, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("chi2 saturated", result.chi2, 1023);
    expect_equal("saturated passes", result.passed, 1);
    result = fit(image, hit_word(15'd7, 5'd3, 8'hFC, coordinates(10, 20, 30, 40, 50, 600, 0, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("two missing", result.rejected, 1);

    // Check estimates around the coordinate range
    clear_image();
    image[constraint_place(0, 6)] = 16'd4096;
    image[constraint_offset_place(0)] = -16'sd100;
    image[constraint_place(1, 6)] = 16'd4096;
    image[constraint_offset_place(1)] = 16'sd100;
    image[estimate_place(1, 0, 0)] = 16'd4096;
    image[estimate_place(1, 1, 1)] = 16'd4096;
    image[estimate_place(5, 0, 1)] = 16'd4096;
    image[constraint_place(4, 6)] = 16'd4096;
    image[constraint_offset_place(4)] = 16'sd1000;
    image[estimate_place(0, 0, 4)] = 16'sd32767;
    image[estimate_place(0, 1, 4)] = -16'sd32768;
    image[parameter_place(0, 2)] = 16'd4096;
    image[parameter_place(1, 3)] = 16'd4096;
    image[parameter_place(2, 8)] = 16'd4096;
    image[parameter_place(3, 0)] = 16'd4096;
    image[parameter_place(4, 1)] = 16'd4096;
    result = fit(image, hit_word(15'd1, 5'd0, 8'hFD, coordinates(0, 0, 4095, 4095, 0, 0, 99, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("pixel estimate -1", estimate_of(result, 0), -1);
    expect_equal("pixel estimate 199", estimate_of(result, 1), 199);
    expect_equal("pixel p0", parameter_of(result, 0), -1);
    expect_equal("pixel guessed", result.guessed, 1);
    result = fit(image, hit_word(15'd1, 5'd0, 8'hFD, coordinates(0, 0, 0, 0, 0, 0, 100, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("pixel estimate 0", estimate_of(result, 0), 0);
    result = fit(image, hit_word(15'd1, 5'd0, 8'hDF, coordinates(0, 0, 0, 0, 0, 0, 3995, 0, 4095, 0, 0)),
                 10'd1023);
    expect_equal("strip estimate 4095", estimate_of(result, 0), 4095);
    expect_equal("strip p2", parameter_of(result, 2), 4095);
    result = fit(image, hit_word(15'd1, 5'd0, 8'hDF, coordinates(0, 0, 0, 0, 0, 0, 3996, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("strip estimate 4096", estimate_of(result, 0), 4096);
    expect_equal("strip p2 4096", parameter_of(result, 2), 4096);
    result = fit(image, hit_word(15'd1, 5'd0, 8'hFE, coordinates(0, 0, 0, 0, 0, 0, 4095, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("estimate high", estimate_of(result, 0), 32767);
    expect_equal("estimate low", estimate_of(result, 1), -32768);
    expect_equal("p3 high", parameter_of(result, 3), 32767);
    result = fit(image, hit_word(15'd1, 5'd0, 8'hFE, coordinates(0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("estimate 8x", estimate_of(result, 0), 7999);

    // Check constraint saturation before squaring
    clear_image();
    image[constraint_offset_place(2)] = 16'sd32767;
    image[constraint_place(2, 0)] = 16'sd32767;
    result = fit(image, hit_word(15'd1, 5'd0, 8'hFF, coordinates(4095, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("chi saturated", result.chi2, 1023);
    clear_image();
    image[constraint_offset_place(2)] = -16'sd32768;
    image[constraint_place(2, 0)] = -16'sd32768;
    image[constraint_place(3, 0)] = 16'sd160;
    result = fit(image, hit_word(15'd1, 5'd0, 8'hFF, coordinates(4095, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0)),
                 10'd1023);
    expect_equal("chi low saturated", result.chi2, 1023);

    // Check the filter: better track second
    buffer = '0;
    run_filter("first", track(5, 100, 100, 100, 100, 50), 16'h0000, 1, 0);
    run_filter("better second", track(5, 101, 99, 100, 100, 40), 16'h0000, 1, 1);
    run_filter("worse third", track(5, 100, 100, 101, 100, 45), 16'h0000, 0, 0);
    run_filter("equal fourth", track(5, 100, 100, 101, 100, 40), 16'h0000, 0, 0);
    run_filter("other tag", track(6, 100, 100, 100, 100, 90), 16'h0000, 1, 0);

    // Check a dropped track suppressing nothing
    buffer = '0;
    run_filter("base", track(9, 10, 10, 10, 10, 20), 16'h0000, 1, 0);
    run_filter("dropped", track(9, 11, 10, 10, 10, 30), 16'h0000, 0, 0);
    run_filter("agrees with dropped only", track(9, 12, 10, 10, 10, 40), 16'h0000, 1, 0);

    // Check bin widths
    buffer = '0;
    run_filter("coarse base", track(3, 0, 0, 0, 0, 10), 16'h0000, 1, 0);
    run_filter("coarse apart", track(3, 2, 0, 0, 0, 10), 16'h0000, 1, 0);
    run_filter("coarse shifted", track(3, 7, 0, 0, 0, 10), 16'h0002, 0, 0);
    run_filter("coarse negative", track(3, -1, 0, 0, 0, 5), 16'h0000, 1, 1);

    // Check replacement of the newest match and the eviction order
    buffer = '0;
    run_filter("older match", track(20, 0, 0, 0, 0, 30), 16'h0000, 1, 0);
    run_filter("newer match", track(20, 0, 0, 2, 0, 30), 16'h0000, 1, 0);
    for (int n = 0; n < 3; n++)
      run_filter("filler", track(21 + n, 0, 0, 0, 0, 30), 16'h0000, 1, 0);
    run_filter("replaces newer", track(20, 0, 0, 1, 0, 10), 16'h0000, 1, 1);
    expect_equal("entry 0 tag", buffer[0].tag, 20);
    expect_equal("entry 0 p2", $signed(buffer[0].parameters[47:32]), 1);
    expect_equal("entry 4 tag", buffer[4].tag, 20);
    expect_equal("entry 4 p2", $signed(buffer[4].parameters[47:32]), 0);
    expect_equal("entry 1 tag", buffer[1].tag, 23);
    for (int n = 0; n < 11; n++)
      run_filter("filler", track(30 + n, 0, 0, 0, 0, 30), 16'h0000, 1, 0);
    expect_equal("entry 15 tag", buffer[15].tag, 20);
    run_filter("evicts older", track(41, 0, 0, 0, 0, 30), 16'h0000, 1, 0);
    run_filter("older gone", track(20, 0, 0, -1, 0, 31), 16'h0000, 1, 0);
    for (int n = 0; n < 3; n++)
      run_filter("evicts newer", track(42 + n, 0, 0, 0, 0, 30), 16'h0000, 1, 0);
    run_filter("newer gone", track(20, 0, 0, 1, 0, 31), 16'h0000, 1, 0);

    // Check the products of each fit
    expect_equal("all layers present places", present_place_count(-1), 121);
    expect_equal("pixel present places", present_place_count(1), 99);
    expect_equal("strip present places", present_place_count(5), 110);
    expect_equal("layer 1 present entry 9", present_place(1, 9), 9);
    expect_equal("layer 1 present entry 12", present_place(1, 12), 24);
    expect_equal("layer 1 present entry 63", present_place(1, 63), 75);
    expect_equal("layer 1 present entry 64", present_place(1, 64), 86);
    expect_equal("layer 1 last present place", present_place(1, 98), 120);
    expect_equal("layer 6 estimate place", fit_window_place(6, 9, 13, 5), 144 + 54 + 5);
    expect_equal("layer 2 missing parameter place", fit_window_place(2, 9, 15, 0), 66 + 5 * 4);

    // Check the offsets: words 16 and 17 are positions 0 and 1 of one address, so SRAM 0 reads both
    expect_equal("constraint offset address", constraint_offset_place(0) / 32, 4);
    expect_equal("parameter offset address", parameter_offset_place(4) / 32, 4);
    expect_equal("constraint offset position", (constraint_offset_place(0) / 8) % 4, 0);
    expect_equal("parameter offset position", (parameter_offset_place(4) / 8) % 4, 1);

    // Check the SRAM addressing of every window
    lanes = 9;
    void'($value$plusargs("lanes=%d", lanes));
    if (lanes < 6 || lanes > 16) begin
      $display("MODEL FAIL lanes %0d outside 6 to 16", lanes);
      errors++;
    end else begin
      check_window_addresses(lanes);
    end

    if (errors == 0)
      $display("MODEL PASS");
    else
      $fatal(1, "MODEL FAIL %0d", errors);
    $finish;
  end
endmodule
