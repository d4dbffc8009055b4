// Fit engine testbench
module tf_engine_tb;
  import tf_model_pkg::*;

  localparam int SECTOR_A = 5;
  localparam int SECTOR_B = 21;

  // Clock
  real period_ns;
  logic clk;

  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Design under test
  logic         rst_n;
  logic         cmb_valid;
  wire          cmb_ready;
  logic [1:0]   cmb_kind;
  logic [159:0] cmb_data;
  wire          res_valid;
  logic         res_ready;
  wire          res_kind;
  wire  [111:0] res_data;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  tf_engine dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cmb_valid (cmb_valid),
    .cmb_ready (cmb_ready),
    .cmb_kind  (cmb_kind),
    .cmb_data  (cmb_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_kind  (res_kind),
    .res_data  (res_data),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run state
  string test_name;
  int unsigned seed;
  logic [31:0] random_state;
  longint cycle;
  int errors;

  // Reference state
  logic [15:0] image [SECTORS][PLACES];
  sector_image_t work_image;
  logic [9:0] cut_model;
  int next_tag;

  // Items waiting to be offered, and results expected in order
  typedef struct packed {
    logic [1:0]   kind;
    logic [159:0] data;
    logic [15:0]  gap;
  } item_t;

  typedef struct packed {
    logic         kind;
    logic [111:0] data;
    logic [63:0]  sent_cycle;
    logic         guessed;
  } result_t;

  item_t item_queue [$];
  result_t expected [$];
  int res_ready_percent;
  int checked;

  // Figures
  longint latency_all_max;
  longint latency_guessed_max;
  longint last_result_cycle;
  longint interval_min;
  longint interval_max;
  logic measure;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random32() % span);
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Build items
  function automatic logic [131:0] random_coordinates();
    logic [131:0] coordinates;
    /* verilator unroll_disable */
    for (int j = 0; j < COORDINATES; j++)
      coordinates[12 * j +: 12] = random32() & 32'hFFF;
    return coordinates;
  endfunction

  function automatic logic [159:0] random_hit(int sector, int kind);
    logic [7:0] mask;
    mask = 8'hFF;
    if (kind > 0)
      mask[kind - 1] = 1'b0;
    next_tag = (next_tag + 1) & 32'h7FFF;
    return hit_word(15'(next_tag), 5'(sector), mask, random_coordinates());
  endfunction

  function automatic logic [159:0] access_word(int sector, int pair, int tag, logic [31:0] data,
                                              int index);
    logic [159:0] word;
    word = '0;
    word[31:0] = data;
    word[33:32] = 2'(pair % 4);
    word[38:34] = 5'(pair / 4);
    word[43:39] = 5'(sector);
    word[47:44] = 4'(tag);
    word[55:48] = 8'(index);
    return word;
  endfunction

  function automatic logic [111:0] reply_word(int tag, logic write, logic [31:0] data);
    logic [111:0] word;
    word = '0;
    word[31:0] = data;
    word[35:32] = 4'(tag);
    word[36] = write;
    return word;
  endfunction

  // A pair that the loads write
  function automatic int loaded_pair();
    int pair;
    pair = random_range(0, 99);
    if (pair >= 61)
      pair = pair + 3;
    if (pair >= 70)
      pair = pair + 2;
    return pair;
  endfunction

  task automatic queue_item(logic [1:0] kind, logic [159:0] data, int gap);
    item_t item;
    item.kind = kind;
    item.data = data;
    item.gap = 16'(gap);
    item_queue.push_back(item);
  endtask

  // Expected result of an item, from the model's state at its turn
  function automatic void item_taken(logic [1:0] kind, logic [159:0] data);
    result_t result;
    fit_t fit_result;
    int sector;
    int pair;
    result = '0;
    result.sent_cycle = 64'(cycle);
    sector = int'(data[43:39]);
    pair = 4 * int'(data[38:34]) + int'(data[33:32]);
    case (kind)
      2'd0: begin
        sector = int'(data[144:140]);
        for (int p = 0; p < PLACES; p++)
          work_image[p] = image[sector][p];
        fit_result = fit(work_image, data, cut_model);
        if (!fit_result.passed)
          return;
        result.data = track_word(data, fit_result, 1'b0);
        result.guessed = fit_result.guessed;
      end
      2'd1: begin
        image[sector][2 * pair] = data[15:0];
        image[sector][2 * pair + 1] = data[31:16];
        result.kind = 1'b1;
        result.data = reply_word(int'(data[47:44]), 1'b1, 32'h0);
      end
      2'd2: begin
        if (data[55:48] == 8'd0)
          cut_model = data[9:0];
        result.kind = 1'b1;
        result.data = reply_word(int'(data[47:44]), 1'b1, 32'h0);
      end
      default: begin
        result.kind = 1'b1;
        result.data = reply_word(int'(data[47:44]), 1'b0, {image[sector][2 * pair + 1], image[sector][2 * pair]});
      end
    endcase
    expected.push_back(result);
  endfunction

  // Item driver
  logic hold_items;
  logic rst_n_last;

  always @(posedge clk) begin
    if (cmb_valid && cmb_ready) begin
      item_taken(cmb_kind, cmb_data);
      cmb_valid <= 1'b0;
    end
    if (!hold_items && (!cmb_valid || cmb_ready)) begin
      if (item_queue.size() > 0) begin
        if (item_queue[0].gap > 0) begin
          item_queue[0].gap = item_queue[0].gap - 1'b1;
        end else begin
          cmb_kind <= item_queue[0].kind;
          cmb_data <= item_queue[0].data;
          cmb_valid <= 1'b1;
          void'(item_queue.pop_front());
        end
      end
    end
  end

  // Result monitor
  logic res_valid_last;
  logic res_ready_last;
  logic [112:0] res_last;

  always @(posedge clk) begin
    result_t result;
    longint latency;
    // The synchronous reset has acted from the second edge on
    if (!rst_n && !rst_n_last) begin
      if (res_valid)
        fail("res_valid high during reset");
      if (cmb_ready)
        fail("cmb_ready high during reset");
    end
    rst_n_last <= rst_n;
    if (rst_n && rst_n_last && res_valid_last && !res_ready_last && (!res_valid || {res_kind, res_data} !== res_last))
      fail("res_valid or res_data changed before the transfer");
    if (res_valid && res_ready && rst_n) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected result kind %0d %h", res_kind, res_data));
      end else begin
        result = expected.pop_front();
        checked++;
        if (res_kind !== result.kind || res_data !== result.data)
          fail($sformatf("result kind %0d %h, expected kind %0d %h", res_kind, res_data, result.kind,
                         result.data));
        latency = cycle - longint'(result.sent_cycle);
        if (measure && !result.kind) begin
          if (result.guessed && latency > latency_guessed_max)
            latency_guessed_max = latency;
          if (!result.guessed && latency > latency_all_max)
            latency_all_max = latency;
        end
      end
    end
    res_valid_last <= res_valid;
    res_ready_last <= res_ready;
    res_last <= {res_kind, res_data};
    res_ready <= (random_range(0, 99) < res_ready_percent);
  end

  // Wait until every result has left
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (item_queue.size() > 0 || cmb_valid || expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: %0d results missing", expected.size()));
        expected.delete();
        item_queue.delete();
        return;
      end
    end
    repeat (40) @(posedge clk);
  endtask

  // Load a sector with random constants
  task automatic load_sector(int sector, int constraint_magnitude, int offset_magnitude);
    logic [15:0] low;
    logic [15:0] high;
    for (int pair = 0; pair < 105; pair++) begin
      if ((pair >= 61 && pair < 64) || (pair >= 70 && pair < 72))
        continue;
      if (pair < 33) begin
        low = 16'(random_range(-constraint_magnitude, constraint_magnitude));
        high = 16'(random_range(-constraint_magnitude, constraint_magnitude));
      end else if (pair < 64) begin
        low = 16'(random_range(-700, 700));
        high = 16'(random_range(-700, 700));
      end else if (pair < 72) begin
        low = 16'(random_range(-offset_magnitude, offset_magnitude));
        high = 16'(random_range(-offset_magnitude, offset_magnitude));
      end else begin
        low = 16'(random_range(-3000, 3000));
        high = 16'(random_range(-3000, 3000));
      end
      queue_item(2'd1, access_word(sector, pair, pair % 16, {high, low}, 0), 0);
    end
    drain(5000);
  endtask

  task automatic reset_engine(int length);
    @(posedge clk);
    hold_items = 1'b1;
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    item_queue.delete();
    expected.delete();
    cut_model = CHI2_CUT_DEFAULT;
    repeat (length) @(posedge clk);
    rst_n <= 1'b1;
    hold_items = 1'b0;
  endtask

  // Run: random items with random res_ready
  task automatic run_stream();
    load_sector(SECTOR_A, 32, 128);
    load_sector(SECTOR_B, 32767, 32767);
    /* verilator unroll_disable */
    for (int phase = 0; phase < 4; phase++) begin
      res_ready_percent = (phase == 0) ? 100 : random_range(10, 90);
      for (int n = 0; n < 300; n++) begin
        int choice;
        choice = random_range(0, 99);
        if (choice < 80)
          queue_item(2'd0, random_hit(random_range(0, 3) == 0 ? SECTOR_B : SECTOR_A, random_range(0, 8)),
                     random_range(0, 3));
        else if (choice < 88)
          queue_item(2'd3, access_word(SECTOR_A, loaded_pair(), random_range(0, 15), 32'h0, 0), 0);
        else if (choice < 94)
          queue_item(2'd2, access_word(0, 0, random_range(0, 15), 32'(random_range(200, 1023)),
                                       random_range(0, 3) == 0 ? random_range(1, 255) : 0), 0);
        else
          queue_item(2'd1, access_word(SECTOR_A, random_range(64, 69), random_range(0, 15),
                                       {16'(random_range(-128, 128)), 16'(random_range(-128, 128))}, 0), 0);
      end
      drain(20000);
    end
  endtask

  // Run: pin-to-pin latency and the back-to-back result interval
  task automatic run_timing();
    load_sector(SECTOR_A, 32, 128);
    measure = 1'b1;
    /* verilator unroll_disable */
    for (int kind = 0; kind <= 8; kind++) begin
      queue_item(2'd0, random_hit(SECTOR_A, kind), 0);
      drain(200);
    end
    measure = 1'b0;
    $display("FIGURE engine_latency_all_layer_cycles %0d", latency_all_max);
    $display("FIGURE engine_latency_guessed_cycles %0d", latency_guessed_max);
    if (latency_all_max > 28 || latency_guessed_max > 46)
      fail($sformatf("engine latency %0d and %0d cycles, above 28 and 46", latency_all_max, latency_guessed_max));

    // Back to back, the same sector and two sectors
    load_sector(SECTOR_B, 32, 128);
    interval_min = 1000;
    interval_max = 0;
    last_result_cycle = -1;
    measure_interval = 1'b1;
    for (int n = 0; n < 60; n++)
      queue_item(2'd0, random_hit((n < 30 || n % 2 == 0) ? SECTOR_A : SECTOR_B, 0), 0);
    drain(3000);
    measure_interval = 1'b0;
    $display("FIGURE engine_result_interval_cycles %0d", interval_max);
    if (interval_max > 16 || interval_min != interval_max)
      fail($sformatf("back-to-back results every %0d to %0d cycles, expected one steady interval of at most 16",
                     interval_min, interval_max));
  endtask

  // Intervals between consecutive tracks while the queue stays full
  logic measure_interval;

  always @(posedge clk) begin
    if (measure_interval && res_valid && res_ready && !res_kind) begin
      if (last_result_cycle >= 0 && item_queue.size() > 2) begin
        if (cycle - last_result_cycle < interval_min)
          interval_min = cycle - last_result_cycle;
        if (cycle - last_result_cycle > interval_max)
          interval_max = cycle - last_result_cycle;
      end
      last_result_cycle <= cycle;
    end
  end

  // Run: reset in mid-traffic
  task automatic run_reset();
    load_sector(SECTOR_A, 32, 128);
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      res_ready_percent = random_range(20, 100);
      queue_item(2'd2, access_word(0, 0, 1, 32'd600, 0), 0);
      for (int n = 0; n < 100; n++)
        queue_item(2'd0, random_hit(SECTOR_A, random_range(0, 8)), random_range(0, 2));
      repeat (random_range(50, 400)) @(posedge clk);
      reset_engine(random_range(1, 8));
      res_ready_percent = 100;
      // Accepted in the first cycle after the reset, with the cut at its default
      for (int n = 0; n < 20; n++)
        queue_item(2'd0, random_hit(SECTOR_A, random_range(0, 8)), 0);
      queue_item(2'd3, access_word(SECTOR_A, loaded_pair(), 3, 32'h0, 0), 0);
      drain(3000);
    end
  endtask

  // Watchdog
  initial begin
    #(200_000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    cycle = 0;
    errors = 0;
    checked = 0;
    rst_n = 1'b0;
    cmb_valid = 1'b0;
    cmb_kind = 2'd0;
    cmb_data = '0;
    res_ready = 1'b1;
    res_ready_percent = 100;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    res_valid_last = 1'b0;
    res_ready_last = 1'b0;
    res_last = '0;
    cut_model = CHI2_CUT_DEFAULT;
    next_tag = 0;
    measure = 1'b0;
    latency_all_max = 0;
    latency_guessed_max = 0;
    last_result_cycle = -1;
    interval_min = 1000;
    interval_max = 0;
    measure_interval = 1'b0;
    hold_items = 1'b0;
    rst_n_last = 1'b1;
    for (int sector = 0; sector < SECTORS; sector++)
      for (int p = 0; p < PLACES; p++)
        image[sector][p] = 16'h0000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stream";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
    $display("run %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (test_name == "stream")
      run_stream();
    else if (test_name == "timing")
      run_timing();
    else if (test_name == "reset")
      run_reset();
    else
      fail({"unknown run ", test_name});
    $display("cycles %0d, results checked %0d", cycle, checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
