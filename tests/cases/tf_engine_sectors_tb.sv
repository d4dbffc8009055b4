// Engine bench over every sector
// Each sector holds its own random constants, so a constant read or a fit that reaches another
// sector's row, in either SRAM, returns another sector's data.
module tf_engine_sectors_tb;
  import tf_model_pkg::*;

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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  // Run state
  int unsigned seed;
  logic [31:0] random_state;
  longint cycle;
  int errors;
  int checked;
  int next_tag;
  int tracks;

  logic [15:0] image [SECTORS][PLACES];
  sector_image_t work_image;

  typedef struct packed {
    logic [1:0]   kind;
    logic [159:0] data;
  } item_t;

  typedef struct packed {
    logic         kind;
    logic [111:0] data;
  } result_t;

  item_t item_queue [$];
  result_t expected [$];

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
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // Register item of a constant pair: pair 4w+q is quarter q of word w
  function automatic logic [159:0] access_word(int sector, int pair, int tag, logic [31:0] data);
    logic [159:0] word;
    word = '0;
    word[31:0] = data;
    word[33:32] = 2'(pair % 4);
    word[38:34] = 5'(pair / 4);
    word[43:39] = 5'(sector);
    word[47:44] = 4'(tag);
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

  // Random constant of a place
  // Small constraint rows keep chi2 under half the default cut, so that guessed fits send tracks too.
  function automatic logic [15:0] random_constant(int place);
    if (place < PARAMETER_BASE)
      return 16'(random_range(-4, 4));
    if (place < 121)
      return 16'(random_range(-700, 700));
    if (place >= CONSTRAINT_OFFSET_BASE && place < PARAMETER_OFFSET_BASE)
      return 16'(random_range(-8, 8));
    if (place >= PARAMETER_OFFSET_BASE && place < 139)
      return 16'(random_range(-2000, 2000));
    if (place >= ESTIMATE_BASE && place < 210)
      return 16'(random_range(-3000, 3000));
    return 16'(random32());
  endfunction

  // Expected result of an item, from the image at its turn
  function automatic void item_taken(logic [1:0] kind, logic [159:0] data);
    result_t result;
    fit_t fit_result;
    int sector;
    int pair;
    sector = int'(data[43:39]);
    pair = 4 * int'(data[38:34]) + int'(data[33:32]);
    result = '0;
    case (kind)
      2'd0: begin
        sector = int'(data[144:140]);
        for (int p = 0; p < PLACES; p++)
          work_image[p] = image[sector][p];
        fit_result = fit(work_image, data, CHI2_CUT_DEFAULT);
        if (!fit_result.passed)
          return;
        result.data = track_word(data, fit_result, 1'b0);
        tracks++;
      end
      2'd1: begin
        image[sector][2 * pair] = data[15:0];
        image[sector][2 * pair + 1] = data[31:16];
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
  always @(posedge clk) begin
    if (cmb_valid && cmb_ready) begin
      item_taken(cmb_kind, cmb_data);
      cmb_valid <= 1'b0;
    end
    if ((!cmb_valid || cmb_ready) && item_queue.size() > 0) begin
      cmb_kind <= item_queue[0].kind;
      cmb_data <= item_queue[0].data;
      cmb_valid <= 1'b1;
      void'(item_queue.pop_front());
    end
  end

  // Result monitor
  always @(posedge clk) begin
    result_t result;
    if (res_valid && res_ready && rst_n) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected result kind %0d %h", res_kind, res_data));
      end else begin
        result = expected.pop_front();
        checked++;
        if (res_kind !== result.kind || res_data !== result.data)
          fail($sformatf("result kind %0d %h, expected kind %0d %h", res_kind, res_data, result.kind, result.data));
      end
    end
  end

  // Intervals between consecutive tracks
  logic measure_interval;
  longint last_track_cycle;
  longint interval_min;
  longint interval_max;

  always @(posedge clk) begin
    if (measure_interval && res_valid && res_ready && !res_kind) begin
      if (last_track_cycle >= 0) begin
        if (cycle - last_track_cycle < interval_min)
          interval_min = cycle - last_track_cycle;
        if (cycle - last_track_cycle > interval_max)
          interval_max = cycle - last_track_cycle;
      end
      last_track_cycle <= cycle;
    end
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
    repeat (20) @(posedge clk);
  endtask

  // Watchdog
  initial begin
    #(200_000.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Fit of one kind in one sector, kind 0 with every layer and kind k without layer k-1
  function automatic item_t fit_item(int kind, int sector);
    item_t item;
    logic [7:0] mask;
    logic [131:0] coordinates;
    mask = 8'hFF;
    if (kind > 0)
      mask[kind - 1] = 1'b0;
    for (int j = 0; j < COORDINATES; j++)
      coordinates[12 * j +: 12] = random32() & 32'hFFF;
    next_tag = (next_tag + 1) & 32'h7FFF;
    item.kind = 2'd0;
    item.data = hit_word(15'(next_tag), 5'(sector), mask, coordinates);
    return item;
  endfunction

  // Send fits of one kind back to back, each result due one fit's issue cycles after the last
  // The offsets are read ahead of each fit's first window, so they cost no issue slot.
  task automatic check_back_to_back(int kind, int sector, int issue_cycles);
    interval_min = 1000;
    interval_max = 0;
    last_track_cycle = -1;
    measure_interval = 1'b1;
    for (int n = 0; n < 12; n++)
      item_queue.push_back(fit_item(kind, sector));
    drain(1000);
    measure_interval = 1'b0;
    $display("sectors: fit kind %0d back to back in sector %0d, a track every %0d to %0d cycles", kind, sector,
             interval_min, interval_max);
    if (interval_min != issue_cycles || interval_max != issue_cycles)
      fail($sformatf("fit kind %0d back to back: a track every %0d to %0d cycles, expected %0d", kind,
                     interval_min, interval_max, issue_cycles));
  endtask

  // Send a fit of another sector at every delay after a fit of each kind
  // The next fit's offsets are then read ahead in every cycle of the fit in flight, estimate
  // windows included, and a read that takes SRAM 0 from a window changes that fit's result.
  task automatic check_next_fit_delays(int kind, int sector);
    for (int delay = 0; delay < 24; delay++) begin
      item_queue.push_back(fit_item(kind, sector));
      while (item_queue.size() > 0 || cmb_valid)
        @(posedge clk);
      repeat (delay) @(posedge clk);
      item_queue.push_back(fit_item(delay % (LAYERS + 1), (sector + 1 + delay) % SECTORS));
      drain(300);
    end
  endtask

  initial begin
    item_t item;
    cycle = 0;
    errors = 0;
    checked = 0;
    next_tag = 0;
    tracks = 0;
    measure_interval = 1'b0;
    last_track_cycle = -1;
    rst_n = 1'b0;
    cmb_valid = 1'b0;
    cmb_kind = 2'd0;
    cmb_data = '0;
    res_ready = 1'b1;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101);
    $display("run sectors seed %0d clk period %0.4f ns", seed, period_ns);
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // Write every pair of every sector
    for (int sector = 0; sector < SECTORS; sector++) begin
      for (int pair = 0; pair < PLACES / 2; pair++) begin
        item.kind = 2'd1;
        item.data = access_word(sector, pair, pair % 16, {random_constant(2 * pair + 1), random_constant(2 * pair)});
        item_queue.push_back(item);
      end
      drain(2000);
    end
    $display("sectors: %0d constant writes checked", checked);

    // Fit every kind in every sector, sectors interleaved
    for (int kind = 0; kind <= LAYERS; kind++) begin
      for (int sector = 0; sector < SECTORS; sector++)
        item_queue.push_back(fit_item(kind, sector));
      drain(3000);
    end
    $display("sectors: %0d results checked after the fits, %0d tracks", checked, tracks);

    // Fit each kind back to back at the fit schedule's issue cycles
    for (int kind = 0; kind <= LAYERS; kind++)
      check_back_to_back(kind, (7 * kind + 3) % SECTORS, (kind == 0) ? 14 : ((kind <= 3) ? 18 : 16));

    // Send the next fit at every delay after each fit kind
    for (int kind = 0; kind <= LAYERS; kind++)
      check_next_fit_delays(kind, (5 * kind + 2) % SECTORS);
    $display("sectors: %0d results checked after the next fit at every delay, %0d tracks", checked, tracks);

    // Read one quarter of every word of every sector
    for (int sector = 0; sector < SECTORS; sector++) begin
      for (int word = 0; word < 32; word++) begin
        item.kind = 2'd3;
        item.data = access_word(sector, 4 * word + (word + sector) % 4, word % 16, 32'h0);
        item_queue.push_back(item);
      end
      drain(1000);
    end
    $display("cycles %0d, results checked %0d", cycle, checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
