// Merge order bench of the top
module tf_top_merge_order_tb;
  import tf_model_pkg::*;

  localparam int ROUNDS = 8;
  localparam int SECTOR = 9;
  localparam int WORDS_READ = 18;
  localparam int TIMEOUT = 4000;

  // Clocks
  real period_ns;
  logic clk;
  logic reg_clk;

  initial begin
    period_ns = 0.8889;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #7.3;
    forever #10.0 reg_clk = ~reg_clk;
  end

  // Design under test
  logic         rst_n;
  logic         reg_rst_n;
  logic         hit_valid;
  wire          hit_ready;
  logic [159:0] hit_data;
  wire          trk_valid;
  logic         trk_ready;
  wire  [111:0] trk_data;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [39:0]  scan_out;

  tf_top dut (
    .hit_valid (hit_valid),
    .hit_ready (hit_ready),
    .hit_data  (hit_data),
    .trk_valid (trk_valid),
    .trk_ready (trk_ready),
    .trk_data  (trk_data),
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (40'd0),
    .scan_out  (scan_out)
  );

  // Run state
  int unsigned seed;
  logic [31:0] random_state;
  longint cycle;
  int errors;
  int next_tag;
  sector_image_t image;

  logic [159:0] hit_queue [$];
  logic [111:0] tracks [$];
  logic monitors_on;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 20) begin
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

  // Watchdog
  initial begin
    #400000;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Hit link driver
  always @(posedge clk) begin
    if (hit_valid && hit_ready)
      hit_valid <= 1'b0;
    if (!hit_valid || hit_ready) begin
      if (hit_queue.size() > 0) begin
        hit_data <= hit_queue[0];
        hit_valid <= 1'b1;
        void'(hit_queue.pop_front());
      end
    end
  end

  // Track link monitor
  always @(posedge clk)
    if (monitors_on && trk_valid && trk_ready)
      tracks.push_back(trk_data);

  // Register access, one four-phase handshake
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack)
      fail($sformatf("register access to %h got no reg_ack", address));
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack && waited < 100);
    if (reg_ack)
      fail($sformatf("reg_ack for %h stayed high", address));
  endtask

  // Write one constant pair and wait until every engine holds it
  task automatic constant_write(int word, int quarter, logic [31:0] value);
    logic [31:0] status;
    int polls;
    reg_access(1'b1, constant_address(0, SECTOR, word, quarter), value, status);
    polls = 0;
    do begin
      reg_access(1'b0, ADDRESS_STATUS, 32'h0, status);
      polls++;
    end while (status[0] && polls < 50);
    if (status[0] || status[1])
      fail($sformatf("constant word %0d quarter %0d: STATUS %h", word, quarter, status));
  endtask

  // Load the places that an all-layer fit reads
  // A fit of any chi2 is sent at the default cut of 1023, so every combination gives a track.
  task automatic load_sector();
    logic [15:0] low;
    logic [15:0] high;
    for (int place = 0; place < PLACES; place++)
      image[place] = 16'h0000;
    for (int word = 0; word < WORDS_READ; word++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        low = 16'(random_range(-300, 300));
        high = 16'(random_range(-300, 300));
        image[8 * word + 2 * quarter] = low;
        image[8 * word + 2 * quarter + 1] = high;
        constant_write(word, quarter, {high, low});
      end
    end
    $display("merge order: sector %0d loaded through the register port", SECTOR);
  endtask

  function automatic logic [159:0] random_hit();
    logic [131:0] coordinates;
    for (int coordinate = 0; coordinate < COORDINATES; coordinate++)
      coordinates[12 * coordinate +: 12] = 12'(random32());
    next_tag++;
    return hit_word(15'(next_tag), 5'(SECTOR), 8'hFF, coordinates);
  endfunction

  // Wait for a count of tracks
  task automatic wait_tracks(int count);
    int waited;
    waited = 0;
    while (tracks.size() < count && waited < TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (tracks.size() < count)
      fail($sformatf("only %0d of %0d tracks left", tracks.size(), count));
  endtask

  // Check the tracks that left against the combinations, in order
  function automatic logic check_tracks(logic [159:0] sent [$], string what);
    logic [111:0] expected;
    if (tracks.size() != sent.size()) begin
      fail($sformatf("%s: %0d tracks left for %0d combinations", what, tracks.size(), sent.size()));
      return 1'b0;
    end
    foreach (sent[n]) begin
      expected = track_word(sent[n], fit(image, sent[n], CHI2_CUT_DEFAULT), 1'b0);
      if (tracks[n][111:97] != sent[n][159:145]) begin
        fail($sformatf("%s: track %0d of %0d has tag %0d, its combination's order gives tag %0d", what, n + 1,
                       sent.size(), tracks[n][111:97], sent[n][159:145]));
        return 1'b0;
      end
      if (tracks[n] !== expected) begin
        fail($sformatf("%s: track %0d is %h, the model gives %h", what, n + 1, tracks[n], expected));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Send one batch with trk_ready held low
  // The dispatcher sends combinations round-robin from the last engine served, and the merge grants
  // its full registers round-robin from the engine after the last one granted. From an idle core the
  // first results of a batch take the track path until it stops, the merge then serves the engines
  // after the last one it granted, and an engine's second result refills its register before its turn
  // comes again, so the tracks must leave in the order of their combinations. A fixed priority would
  // serve the lowest full engine first. Single combinations ahead of the batch make round r start r
  // engines after the engine of the first combination, so the eight rounds start at every engine, and
  // round r sends 9 + r combinations.
  task automatic run_round(int round);
    logic [159:0] sent [$];
    logic [159:0] hit;
    int singles;
    int count;
    singles = (round - next_tag % 8 + 8) % 8;
    for (int n = 0; n < singles; n++) begin
      sent.delete();
      tracks.delete();
      hit = random_hit();
      sent.push_back(hit);
      hit_queue.push_back(hit);
      wait_tracks(1);
      repeat (40) @(posedge clk);
      void'(check_tracks(sent, $sformatf("round %0d, single combination", round)));
    end

    count = 9 + round;
    sent.delete();
    tracks.delete();
    trk_ready <= 1'b0;
    repeat (4) @(posedge clk);
    for (int n = 0; n < count; n++) begin
      hit = random_hit();
      sent.push_back(hit);
      hit_queue.push_back(hit);
    end
    repeat (600) @(posedge clk);
    if (hit_queue.size() > 0 || hit_valid)
      fail($sformatf("round %0d: the hit link stopped with %0d combinations unsent", round, hit_queue.size()));
    trk_ready <= 1'b1;
    wait_tracks(count);
    repeat (40) @(posedge clk);
    if (check_tracks(sent, $sformatf("round %0d", round)))
      $display("merge order: round %0d, %0d tracks after %0d single ones, in the order of their combinations",
               round, count, singles);
  endtask

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    errors = 0;
    next_tag = 0;
    cycle = 0;
    monitors_on = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    trk_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    $display("run merge order seed %0d clk period %0.4f ns", seed, period_ns);

    // Reset both domains
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    monitors_on = 1'b1;

    load_sector();
    for (int round = 0; round < ROUNDS; round++)
      run_round(round);

    $display("cycles %0d, combinations %0d", cycle, next_tag);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
