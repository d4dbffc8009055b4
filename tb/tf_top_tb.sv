// Track-fit core testbench
module tf_top_tb;
  import tf_model_pkg::*;

  localparam int RESET_GRACE = 4;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int WINDOWS = 256;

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
  logic         scan_en;
  logic         test_mode;
  logic [39:0]  scan_in;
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
  logic run_started;

  // Reference state
  logic [15:0] image [SECTORS][PLACES];
  sector_image_t work_image;
  logic [9:0] cut_model;
  logic [15:0] bin_shift_model;
  buffer_t filter_buffer;
  longint reject_count_model;
  longint drop_count_model;
  longint received_count;
  longint last_track_cycle;
  longint track_spacing;
  logic core_reset_seen;
  int combination_count;
  int next_tag;

  // Ordered write windows
  logic window_active;
  int window_id;
  logic window_is_cut;
  int window_sector;
  int window_pair;
  logic [31:0] window_value;
  logic [9:0] window_cut;
  int window_max_old [WINDOWS];
  int window_min_new [WINDOWS];

  // Expected results
  typedef struct packed {
    logic [159:0] hit;
    logic [31:0]  number;
    logic [63:0]  sent_cycle;
    logic         allow_none;
    logic [1:0]   count;
    logic [7:0]   window;
    logic         none_is_old;
    logic [111:0] track0;
    logic [111:0] track1;
    logic [111:0] track2;
  } expect_t;

  expect_t pending [$];

  // Latency and throughput figures
  logic measure_latency;
  longint latency_all_max;
  longint latency_guessed_max;
  longint latency_all_count;
  longint latency_guessed_count;
  longint kind_latency_min [9];
  longint kind_latency_max [9];
  longint steady_first_cycle;
  longint steady_last_cycle;
  longint steady_first_count;
  longint steady_last_count;

  // Reset bookkeeping
  longint core_reset_start;
  logic monitors_on;

  // Traffic drivers
  typedef struct packed {
    logic [159:0] hit;
    logic [15:0]  gap;
  } hit_item_t;

  hit_item_t hit_queue [$];
  int trk_mode;
  int trk_ready_percent;
  int trk_allowance;

  // Report an error
  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d (%0t): %s", cycle, $realtime, message);
    if (errors >= 40) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Draw random numbers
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

  // Count clk cycles
  always @(posedge clk)
    cycle <= cycle + 1;

  // Build combinations
  function automatic logic [7:0] mask_of_kind(int kind);
    logic [7:0] mask;
    mask = 8'hFF;
    if (kind > 0)
      mask[kind - 1] = 1'b0;
    return mask;
  endfunction

  // Short loops stay loops: unrolled into every call that the compiler inlines, they made the
  // bench take twenty minutes to build
  function automatic logic [131:0] random_coordinates();
    logic [131:0] coordinates;
    /* verilator unroll_disable */
    for (int j = 0; j < COORDINATES; j++)
      coordinates[12 * j +: 12] = random32() & 32'hFFF;
    return coordinates;
  endfunction

  function automatic int take_tag();
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) & 32'h7FFF;
    return tag;
  endfunction

  function automatic logic [159:0] random_hit(int sector, int kind);
    return hit_word(15'(take_tag()), 5'(sector), mask_of_kind(kind), random_coordinates());
  endfunction

  task automatic queue_hit(logic [159:0] hit, int gap);
    hit_item_t item;
    item.hit = hit;
    item.gap = 16'(gap);
    hit_queue.push_back(item);
  endtask

  // Compute one combination's result against a constant image
  function automatic fit_t fit_with(int sector, logic [159:0] hit, logic [9:0] cut, logic apply_window);
    for (int p = 0; p < PLACES; p++)
      work_image[p] = image[sector][p];
    if (apply_window && !window_is_cut && window_sector == sector) begin
      work_image[2 * window_pair] = window_value[15:0];
      work_image[2 * window_pair + 1] = window_value[31:16];
    end
    return fit(work_image, hit, cut);
  endfunction

  function automatic logic window_touches(logic [159:0] hit);
    if (!window_active)
      return 1'b0;
    return window_is_cut || (int'(hit[144:140]) == window_sector);
  endfunction

  // Add an alternative to an expectation
  function automatic void add_alternative(inout expect_t record, input fit_t result, input logic [159:0] hit);
    logic [111:0] word;
    if (!result.passed) begin
      if (!record.allow_none) begin
        record.allow_none = 1'b1;
        record.none_is_old = 1'b0;
      end
      return;
    end
    word = track_word(hit, result, 1'b0);
    if (record.count > 0 && record.track0 == word)
      return;
    if (record.count > 1 && record.track1 == word)
      return;
    if (record.count > 2 && record.track2 == word)
      return;
    case (record.count)
      2'd0: record.track0 = word;
      2'd1: record.track1 = word;
      2'd2: record.track2 = word;
      default: return;
    endcase
    record.count = record.count + 1'b1;
  endfunction

  // Record a hit transfer
  function automatic void hit_transferred(logic [159:0] hit);
    expect_t record;
    fit_t result;
    fit_t second;
    filter_step_t step;
    logic [111:0] word;
    int sector;

    sector = int'(hit[144:140]);
    if ($countones(hit[139:132]) < 7) begin
      reject_count_model++;
      combination_count++;
      return;
    end
    record = '0;
    record.hit = hit;
    record.number = 32'(combination_count);
    record.sent_cycle = 64'(cycle);
    combination_count++;
    result = fit_with(sector, hit, cut_model, 1'b0);

    if (window_touches(hit)) begin
      // Either side of the split point
      second = fit_with(sector, hit, window_is_cut ? window_cut : cut_model, 1'b1);
      record.window = 8'(window_id);
      if (result.passed) begin
        record.track0 = track_word(hit, result, 1'b0);
        record.count = 2'd1;
      end else begin
        record.allow_none = 1'b1;
        record.none_is_old = 1'b1;
      end
      add_alternative(record, second, hit);
      if (result.passed) begin
        step = filter(filter_buffer, record.track0, bin_shift_model);
        if (!step.send || step.replacement)
          fail("bench: an ordered-write window met a duplicate");
        filter_buffer = step.buffer;
      end
      pending.push_back(record);
      return;
    end

    if (!result.passed)
      return;
    word = track_word(hit, result, 1'b0);
    step = filter(filter_buffer, word, bin_shift_model);
    filter_buffer = step.buffer;
    if (!step.send) begin
      drop_count_model++;
      return;
    end
    record.track0 = track_word(hit, result, step.replacement);
    record.count = 2'd1;
    pending.push_back(record);
  endfunction

  // Classify a resolved window expectation
  function automatic void classify(expect_t record, int alternative);
    int window;
    window = int'(record.window);
    if (window == 0 || int'(record.count) + int'(record.allow_none) != 2)
      return;
    // alternative: 0 old, 1 new
    if (alternative == 0) begin
      if (int'(record.number) > window_max_old[window])
        window_max_old[window] = int'(record.number);
    end else begin
      if (int'(record.number) < window_min_new[window])
        window_min_new[window] = int'(record.number);
    end
  endfunction

  // Match a track against the expected results
  function automatic void track_received(logic [111:0] word);
    logic [14:0] tag;
    int found;
    int matched;
    int kind;
    longint latency;
    expect_t record;

    tag = word[111:97];
    received_count++;
    track_spacing = cycle - last_track_cycle;
    last_track_cycle = cycle;
    found = -1;
    matched = -1;
    for (int index = 0; index < pending.size(); index++) begin
      if (pending[index].hit[159:145] != tag)
        continue;
      record = pending[index];
      if (record.count > 0 && record.track0 == word)
        matched = 0;
      else if (record.count > 1 && record.track1 == word)
        matched = 1;
      else if (record.count > 2 && record.track2 == word)
        matched = 2;
      if (matched >= 0) begin
        found = index;
        break;
      end
      if (!record.allow_none) begin
        fail($sformatf("track %h for tag %0d, expected %h (hit %h)", word, tag, record.track0, record.hit));
        pending.delete(index);
        return;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected track %h (tag %0d)", word, tag));
      return;
    end
    record = pending[found];
    if (record.window != 0) begin
      if (matched == 0 && !record.none_is_old)
        classify(record, 0);
      else if (matched == 0)
        classify(record, 1);
      else if (matched == 1 && !record.allow_none)
        classify(record, 1);
    end
    // Window records passed over are resolved as sending nothing
    for (int index = found - 1; index >= 0; index--) begin
      if (pending[index].hit[159:145] == tag && pending[index].allow_none) begin
        if (pending[index].window != 0)
          classify(pending[index], pending[index].none_is_old ? 0 : 1);
        pending.delete(index);
        found--;
      end
    end
    latency = cycle - longint'(record.sent_cycle);
    if (measure_latency) begin
      kind = 0;
      for (int layer = 0; layer < LAYERS; layer++)
        if (!record.hit[132 + layer])
          kind = layer + 1;
      if (latency < kind_latency_min[kind])
        kind_latency_min[kind] = latency;
      if (latency > kind_latency_max[kind])
        kind_latency_max[kind] = latency;
      if (word[0]) begin
        latency_guessed_count++;
        if (latency > latency_guessed_max)
          latency_guessed_max = latency;
      end else begin
        latency_all_count++;
        if (latency > latency_all_max)
          latency_all_max = latency;
      end
    end
    pending.delete(found);
  endfunction

  function automatic int required_pending();
    int count;
    count = 0;
    foreach (pending[index])
      if (!pending[index].allow_none)
        count++;
    return count;
  endfunction

  // Forget expectations that may send nothing
  function automatic void prune_pending();
    for (int index = pending.size() - 1; index >= 0; index--) begin
      if (pending[index].allow_none) begin
        if (pending[index].window != 0)
          classify(pending[index], pending[index].none_is_old ? 0 : 1);
        pending.delete(index);
      end
    end
  endfunction

  function automatic void check_windows();
    for (int window = 1; window < WINDOWS; window++) begin
      if (window_max_old[window] >= 0 && window_min_new[window] < 32'h7FFF_FFFF
          && window_max_old[window] > window_min_new[window])
        fail($sformatf("ordered write %0d: combination %0d used the new value, later %0d the old",
                       window, window_min_new[window], window_max_old[window]));
    end
  endfunction

  // Forget everything a core reset clears
  function automatic void clear_for_core_reset();
    pending.delete();
    filter_buffer = '0;
    cut_model = CHI2_CUT_DEFAULT;
    bin_shift_model = 16'h0000;
    reject_count_model = 0;
    drop_count_model = 0;
    received_count = 0;
  endfunction

  // Hit link driver
  always @(posedge clk) begin
    if (hit_valid && hit_ready) begin
      if (!rst_n && cycle >= core_reset_start + RESET_GRACE)
        fail("hit transfer during core reset");
      hit_transferred(hit_data);
      hit_valid <= 1'b0;
    end
    if (!hit_valid || hit_ready) begin
      if (hit_queue.size() > 0) begin
        if (hit_queue[0].gap > 0) begin
          hit_queue[0].gap = hit_queue[0].gap - 1'b1;
        end else begin
          hit_data <= hit_queue[0].hit;
          hit_valid <= 1'b1;
          void'(hit_queue.pop_front());
        end
      end
    end
  end

  // Track link monitor and trk_ready driver
  logic trk_valid_last;
  logic trk_ready_last;
  logic [111:0] trk_data_last;

  always @(posedge clk) begin
    if (monitors_on && rst_n && trk_valid_last && !trk_ready_last) begin
      if (!trk_valid)
        fail("trk_valid fell before its transfer");
      else if (trk_data !== trk_data_last)
        fail("trk_data changed before its transfer");
    end
    if (monitors_on && !rst_n && cycle >= core_reset_start + RESET_GRACE) begin
      if (trk_valid)
        fail("trk_valid high during core reset");
      if (hit_ready)
        fail("hit_ready high during core reset");
    end
    if (monitors_on && trk_valid && trk_ready)
      track_received(trk_data);
    trk_valid_last <= trk_valid;
    trk_ready_last <= trk_ready;
    trk_data_last <= trk_data;

    if (trk_mode == 3 && trk_valid && trk_ready)
      trk_allowance = trk_allowance - 1;
    case (trk_mode)
      0: trk_ready <= 1'b1;
      1: trk_ready <= (random_range(0, 99) < trk_ready_percent);
      3: trk_ready <= (trk_allowance > 0);
      default: trk_ready <= 1'b0;
    endcase
  end

  // Register link monitor
  logic reg_ack_last;
  logic reg_req_last;

  always @(posedge reg_clk) begin
    if (monitors_on && reg_ack && !reg_ack_last && !reg_req_last)
      fail("reg_ack rose without a request");
    reg_ack_last <= reg_ack;
    reg_req_last <= reg_req;
  end

  // Register access
  logic host_holds_in_reset;
  longint request_cycle;
  longint acknowledge_cycle;
  realtime acknowledge_time;
  logic acknowledge_in_reset;

  logic host_start;
  logic host_write;
  logic [15:0] host_address;
  logic [31:0] host_data;
  logic [31:0] host_read_data;
  logic host_completed;

  // Register host: performs one posted access at a time
  initial begin
    int waited;
    realtime finished_at;
    host_start = 1'b0;
    finished_at = -1.0;
    forever begin
      wait (host_start === 1'b1);
      host_completed = 1'b0;
      host_read_data = 32'h0;
      waited = 0;
      // The next request may rise at the edge that saw reg_ack fall
      if ($realtime != finished_at)
        @(posedge reg_clk);
      while (reg_ack || !reg_rst_n) begin
        @(posedge reg_clk);
        waited++;
        if (waited > ACCESS_TIMEOUT) begin
          fail("reg_ack stuck high before a request");
          break;
        end
      end
      if (waited <= ACCESS_TIMEOUT) begin
        reg_req <= 1'b1;
        reg_write <= host_write;
        reg_addr <= host_address;
        reg_wdata <= host_data;
        request_cycle = cycle;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          waited++;
          if (!reg_rst_n && !host_holds_in_reset) begin
            reg_req <= 1'b0;
            break;
          end
          if (waited > ACCESS_TIMEOUT) begin
            fail($sformatf("register access to %h hung without reg_ack", host_address));
            reg_req <= 1'b0;
            break;
          end
          if (reg_ack) begin
            acknowledge_cycle = cycle;
            acknowledge_time = $realtime;
            acknowledge_in_reset = !reg_rst_n;
            host_read_data = reg_rdata;
            reg_req <= 1'b0;
            waited = 0;
            forever begin
              @(posedge reg_clk);
              waited++;
              if (!reg_rst_n && !host_holds_in_reset)
                break;
              if (waited > ACCESS_TIMEOUT) begin
                fail($sformatf("reg_ack for %h stayed high", host_address));
                break;
              end
              if (!reg_ack) begin
                host_completed = 1'b1;
                finished_at = $realtime;
                break;
              end
            end
            break;
          end
        end
      end
      host_start = 1'b0;
    end
  end

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic completed);
    host_write = write;
    host_address = address;
    host_data = data;
    host_start = 1'b1;
    wait (host_start === 1'b0);
    read_data = host_read_data;
    completed = host_completed;
  endtask

  task automatic reg_write32(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic completed;
    reg_access(1'b1, address, data, unused, completed);
    if (!completed)
      fail($sformatf("write to %h did not complete", address));
  endtask

  task automatic reg_read32(logic [15:0] address, output logic [31:0] data);
    logic completed;
    reg_access(1'b0, address, 32'h0, data, completed);
    if (!completed)
      fail($sformatf("read of %h did not complete", address));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read32(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // STATUS as the model expects it
  function automatic logic [31:0] status_word(logic busy, logic refused, logic read_done);
    return {28'h0, core_reset_seen, read_done, refused, busy};
  endfunction

  // Wait for the ordered slot
  task automatic wait_slot_idle(output logic [31:0] status, input int limit);
    int polls;
    polls = 0;
    do begin
      reg_read32(ADDRESS_STATUS, status);
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS.BUSY stayed set (STATUS %h)", status));
        return;
      end
    end while (status[0]);
  endtask

  // Ordered writes with their split point
  function automatic void open_window(longint retro_cycles);
    window_id = (window_id % (WINDOWS - 1)) + 1;
    window_max_old[window_id] = -1;
    window_min_new[window_id] = 32'h7FFF_FFFF;
    window_active = 1'b1;
    // Pending combinations may still fall after the split point
    foreach (pending[index]) begin
      if (window_touches(pending[index].hit) && pending[index].window == 0
          && longint'(pending[index].sent_cycle) + retro_cycles >= cycle) begin
        fit_t second;
        expect_t record;
        record = pending[index];
        second = fit_with(int'(record.hit[144:140]), record.hit, window_is_cut ? window_cut : cut_model,
                          1'b1);
        record.window = 8'(window_id);
        record.none_is_old = 1'b0;
        add_alternative(record, second, record.hit);
        pending[index] = record;
      end
    end
  endfunction

  function automatic void close_window();
    if (window_is_cut) begin
      cut_model = window_cut;
    end else begin
      image[window_sector][2 * window_pair] = window_value[15:0];
      image[window_sector][2 * window_pair + 1] = window_value[31:16];
    end
    window_active = 1'b0;
  endfunction

  task automatic constant_write(int sector, int pair, logic [31:0] value);
    constant_write_after(sector, pair, value, 64'h7FFF_FFFF);
  endtask

  task automatic constant_write_after(int sector, int pair, logic [31:0] value, longint retro_cycles);
    window_is_cut = 1'b0;
    window_sector = sector;
    window_pair = pair;
    window_value = value;
    open_window(retro_cycles);
    reg_write32(constant_address(0, sector, pair / 4, pair % 4), value);
    close_window();
  endtask

  task automatic cut_write(logic [31:0] value);
    window_is_cut = 1'b1;
    window_cut = value[9:0];
    open_window(64'h7FFF_FFFF);
    reg_write32(ADDRESS_CHI2_CUT, value);
    close_window();
  endtask

  task automatic bin_shift_write(logic [15:0] value);
    reg_write32(ADDRESS_BIN_SHIFT, {16'h0, value});
    bin_shift_model = value;
  endtask

  function automatic logic [31:0] pair_value(int sector, int pair);
    return {image[sector][2 * pair + 1], image[sector][2 * pair]};
  endfunction

  // Read one constant pair back from an engine
  task automatic constant_read(int engine, int sector, int pair, output logic [31:0] value);
    logic [31:0] status;
    reg_read32(constant_address(engine, sector, pair / 4, pair % 4), value);
    wait_slot_idle(status, 200);
    if (status[2:0] !== 3'b100)
      fail($sformatf("constant read: STATUS %h, expected READ_DONE alone", status));
    reg_read32(ADDRESS_READ_DATA, value);
  endtask

  task automatic expect_constant(int engine, int sector, int pair, string what);
    logic [31:0] value;
    constant_read(engine, sector, pair, value);
    if (value !== pair_value(sector, pair))
      fail($sformatf("%s: engine %0d sector %0d pair %0d reads %h, expected %h", what, engine, sector,
                     pair, value, pair_value(sector, pair)));
  endtask

  // Constant sets
  function automatic void clear_sector(int sector);
    for (int p = 0; p < PLACES; p++)
      image[sector][p] = 16'h0000;
  endfunction

  function automatic logic [15:0] random_constant(int magnitude);
    return 16'(random_range(-magnitude, magnitude));
  endfunction

  function automatic void random_sector(int sector, int constraint_magnitude, int parameter_magnitude,
                                        int offset_magnitude, int estimate_magnitude);
    clear_sector(sector);
    /* verilator unroll_disable */
    for (int j = 0; j < COORDINATES; j++) begin
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++)
        image[sector][constraint_place(k, j)] = random_constant(constraint_magnitude);
      /* verilator unroll_disable */
      for (int i = 0; i < 5; i++)
        image[sector][parameter_place(i, j)] = random_constant(parameter_magnitude);
    end
    /* verilator unroll_disable */
    // Constraint offsets stay near the rows' spread, so chi2 covers the cut's range
    for (int k = 0; k < 6; k++)
      image[sector][constraint_offset_place(k)] = random_constant((4 * constraint_magnitude < offset_magnitude)
                                                                 ? 4 * constraint_magnitude : offset_magnitude);
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++)
      image[sector][parameter_offset_place(i)] = random_constant(offset_magnitude);
    /* verilator unroll_disable */
    for (int layer = 0; layer < LAYERS; layer++)
      for (int r = 0; r < layer_width(layer); r++)
        for (int k = 0; k < 6; k++)
          image[sector][estimate_place(layer, r, k)] = random_constant(estimate_magnitude);
  endfunction

  // p0..p3 = x0..x3 - 2048, p4 = x4, chi2 = (x5 * x5) >> 8
  function automatic void identity_sector(int sector);
    clear_sector(sector);
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++)
      image[sector][parameter_place(i, i)] = 16'd4096;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++)
      image[sector][parameter_offset_place(i)] = -16'sd2048;
    image[sector][constraint_place(0, 5)] = 16'd4096;
  endfunction

  // Estimates follow coordinate 6 to both ends of the range and beyond
  function automatic void estimate_sector(int sector);
    clear_sector(sector);
    image[sector][constraint_place(0, 6)] = 16'd4096;
    image[sector][constraint_offset_place(0)] = -16'sd100;
    image[sector][constraint_place(1, 6)] = 16'd4096;
    image[sector][constraint_offset_place(1)] = 16'sd100;
    image[sector][constraint_place(4, 6)] = 16'd4096;
    image[sector][constraint_offset_place(4)] = 16'sd1000;
    image[sector][constraint_place(5, 6)] = 16'd4096;
    image[sector][constraint_offset_place(5)] = -16'sd5000;
    // Pixel layers
    image[sector][estimate_place(0, 0, 4)] = 16'sd32767;
    image[sector][estimate_place(0, 1, 5)] = 16'sd32767;
    image[sector][estimate_place(1, 0, 0)] = 16'd4096;
    image[sector][estimate_place(1, 1, 1)] = 16'd4096;
    image[sector][estimate_place(2, 0, 1)] = 16'd4096;
    image[sector][estimate_place(2, 1, 0)] = 16'd4096;
    // Strip layers
    image[sector][estimate_place(3, 0, 0)] = 16'd4096;
    image[sector][estimate_place(4, 0, 4)] = -16'sd32768;
    image[sector][estimate_place(5, 0, 1)] = 16'd4096;
    image[sector][estimate_place(6, 0, 5)] = -16'sd32768;
    image[sector][estimate_place(7, 0, 0)] = 16'd4096;
    // Parameters show the estimates
    image[sector][parameter_place(0, 0)] = 16'd4096;
    image[sector][parameter_place(1, 1)] = 16'd4096;
    image[sector][parameter_place(0, 2)] = 16'd4096;
    image[sector][parameter_place(1, 3)] = 16'd4096;
    image[sector][parameter_place(2, 4)] = 16'd4096;
    image[sector][parameter_place(3, 5)] = 16'd4096;
    image[sector][parameter_place(4, 6)] = 16'd4096;
    image[sector][parameter_place(2, 7)] = 16'd4096;
    image[sector][parameter_place(3, 8)] = 16'd4096;
    image[sector][parameter_place(2, 9)] = 16'd4096;
    image[sector][parameter_place(3, 10)] = 16'd4096;
  endfunction

  // Load a sector through the register port
  task automatic load_sector(int sector, logic with_estimates);
    logic [31:0] status;
    int last_pair;
    last_pair = with_estimates ? 104 : 69;
    for (int pair = 0; pair <= last_pair; pair++) begin
      if (pair >= 61 && pair < 64)
        continue;
      if (pair >= 70 && pair < 72)
        continue;
      reg_write32(constant_address(0, sector, pair / 4, pair % 4), pair_value(sector, pair));
    end
    wait_slot_idle(status, 50);
    if (status[1])
      fail($sformatf("loading sector %0d: STATUS %h shows a refused write", sector, status));
  endtask

  // Wait until every expected track has left
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (hit_queue.size() > 0 || hit_valid || required_pending() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("drain: %0d tracks missing, %0d combinations unsent", required_pending(),
                       hit_queue.size()));
        if (pending.size() > 0)
          $display("  first missing: tag %0d expected %h", pending[0].hit[159:145], pending[0].track0);
        pending.delete();
        hit_queue.delete();
        return;
      end
    end
    repeat (120) @(posedge clk);
    prune_pending();
  endtask

  task automatic check_counters(string what);
    expect_register(ADDRESS_REJECT_COUNT, 32'(reject_count_model), {what, " REJECT_COUNT"});
    expect_register(ADDRESS_DROP_COUNT, 32'(drop_count_model), {what, " DROP_COUNT"});
    expect_register(ADDRESS_TRACK_COUNT, 32'(received_count), {what, " TRACK_COUNT"});
  endtask

  // Resets
  task automatic core_reset(int length);
    @(posedge clk);
    rst_n <= 1'b0;
    core_reset_start = cycle + 1;
    hit_queue.delete();
    repeat (RESET_GRACE + 1) @(posedge clk);
    clear_for_core_reset();
    core_reset_seen = 1'b1;
    repeat (length - RESET_GRACE - 1) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  task automatic register_reset(int reg_cycles);
    reg_rst_n = 1'b0;
    core_reset_seen = 1'b0;
    repeat (reg_cycles) @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b1;
  endtask

  // Start of every run
  task automatic start();
    logic [31:0] value;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_reset_start = 0;
    core_reset_seen = 1'b1;
    // Outputs mean nothing until both resets have acted
    repeat (8) @(posedge reg_clk);
    monitors_on = 1'b1;
    reg_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    expect_register(ADDRESS_ID, ID_VALUE, "after power-up");
    // The core reset ended after the port's, so STATUS reports it
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "after power-up");
    reg_write32(ADDRESS_STATUS, 32'h8);
    core_reset_seen = 1'b0;
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "after clearing CORE_RESET_SEEN");
    expect_register(ADDRESS_CHI2_CUT, 32'd1023, "after power-up");
  endtask

  // Send isolated combinations and measure latency
  task automatic send_and_wait(logic [159:0] hit, int limit);
    int waited;
    queue_hit(hit, 0);
    waited = 0;
    while (hit_queue.size() > 0 || hit_valid || required_pending() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("isolated combination gave no track in time");
        pending.delete();
        return;
      end
    end
  endtask

  // Wait for a count of tracks
  task automatic wait_tracks(longint count, int limit);
    int waited;
    waited = 0;
    while (received_count < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d of %0d tracks arrived", received_count, count));
        return;
      end
    end
  endtask

  task automatic wait_queue_sent(int limit);
    int waited;
    waited = 0;
    while (hit_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("combinations were not taken");
        hit_queue.delete();
        return;
      end
    end
  endtask

  function automatic logic [7:0] random_mask(int reject_percent);
    logic [7:0] mask;
    if (random_range(0, 99) < reject_percent) begin
      mask = 8'(random32());
      while ($countones(mask) >= 7)
        mask = mask & 8'(random32());
      return mask;
    end
    return mask_of_kind(random_range(0, 8));
  endfunction

  // Fill every queue while trk_ready is low
  task automatic fill_with_trk_low(int sector, int count);
    trk_mode = 2;
    for (int n = 0; n < count; n++)
      queue_hit(random_hit(sector, 0), 0);
    repeat (300) @(posedge clk);
    if (hit_ready)
      fail("hit_ready still high with trk_ready held low");
  endtask

  // Run: sustained all-layer traffic
  task automatic run_workload();
    int total;
    real rate;
    total = 2400;
    random_sector(0, 24, 700, 2000, 0);
    load_sector(0, 1'b0);
    repeat (20) @(posedge clk);
    for (int n = 0; n < total; n++)
      queue_hit(random_hit(0, 0), 0);
    wait_tracks(300, 20000);
    steady_first_cycle = cycle;
    steady_first_count = received_count;
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    wait_tracks(total - 300, 20000);
    steady_last_cycle = cycle;
    steady_last_count = received_count;
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    drain(5000);
    rate = 1000.0 * real'(steady_last_count - steady_first_count) / real'(steady_last_cycle - steady_first_cycle);
    $display("FIGURE combinations_per_kcycle %0.1f", rate);
    check_counters("workload");
  endtask

  // Run: isolated combinations on every engine and missing layer
  task automatic run_latency();
    random_sector(2, 24, 700, 2000, 16384);
    load_sector(2, 1'b1);
    measure_latency = 1'b1;
    // 72 = 8 engines x 9 fit kinds, in round-robin order
    for (int n = 0; n < 72; n++) begin
      send_and_wait(random_hit(2, n % 9), 400);
      repeat (8) @(posedge clk);
    end
    measure_latency = 1'b0;
    if (latency_all_count != 8 || latency_guessed_count != 64)
      fail($sformatf("latency run measured %0d all-layer and %0d guessed fits", latency_all_count,
                     latency_guessed_count));
    // The engines are identical, so each kind of fit takes one latency on all of them
    for (int kind = 0; kind < 9; kind++) begin
      $display("fit kind %0d (missing layer %0d): %0d to %0d cycles", kind, kind - 1, kind_latency_min[kind],
               kind_latency_max[kind]);
      if (kind_latency_min[kind] != kind_latency_max[kind])
        fail($sformatf("fits with missing layer %0d took %0d to %0d cycles on different engines", kind - 1,
                       kind_latency_min[kind], kind_latency_max[kind]));
    end
    $display("FIGURE latency_all_layer_cycles %0d", latency_all_max);
    $display("FIGURE latency_guessed_cycles %0d", latency_guessed_max);
    drain(2000);
    check_counters("latency");
  endtask

  // Run: guessed fits with estimates at the range ends
  task automatic run_guessed();
    int values [14] = '{0, 1, 99, 100, 101, 904, 905, 3095, 3096, 3995, 3996, 3997, 4094, 4095};
    logic [131:0] coordinates;
    estimate_sector(3);
    load_sector(3, 1'b1);
    /* verilator unroll_disable */
    for (int kind = 0; kind <= 8; kind++) begin
      /* verilator unroll_disable */
      foreach (values[v]) begin
        // One copy for each engine
        for (int copy = 0; copy < 8; copy++) begin
          coordinates = random_coordinates();
          coordinates[12 * 6 +: 12] = 12'(values[v]);
          queue_hit(hit_word(15'(take_tag()), 5'd3, mask_of_kind(kind), coordinates), 0);
        end
      end
    end
    for (int n = 0; n < 300; n++)
      queue_hit(random_hit(3, random_range(0, 8)), random_range(0, 2));
    drain(20000);
    check_counters("guessed");
  endtask

  // Run: random trk_ready
  task automatic run_backpressure();
    int percents [4] = '{90, 50, 10, 70};
    random_sector(5, 32, 700, 2000, 16384);
    load_sector(5, 1'b1);
    cut_write(32'(random_range(600, 1000)));
    /* verilator unroll_disable */
    foreach (percents[phase]) begin
      trk_mode = 1;
      trk_ready_percent = percents[phase];
      for (int n = 0; n < 150; n++)
        queue_hit(hit_word(15'(take_tag()), 5'd5, random_mask(5), random_coordinates()),
                  random_range(0, 3));
      wait_queue_sent(40000);
    end
    trk_mode = 0;
    drain(10000);
    check_counters("backpressure");
  endtask

  // Duplicate filter cases on a sector whose parameters follow the coordinates
  function automatic logic [159:0] dup_hit(int tag, int p0, int p1, int p2, int p3, int root);
    logic [131:0] coordinates;
    coordinates = random_coordinates();
    coordinates[0 +: 12] = 12'(p0 + 2048);
    coordinates[12 +: 12] = 12'(p1 + 2048);
    coordinates[24 +: 12] = 12'(p2 + 2048);
    coordinates[36 +: 12] = 12'(p3 + 2048);
    coordinates[60 +: 12] = 12'(16 * root);
    return hit_word(15'(tag), 5'd7, 8'hFF, coordinates);
  endfunction

  task automatic send_group(logic [159:0] hits [$], int gap);
    foreach (hits[n])
      queue_hit(hits[n], (n == 0) ? 0 : gap);
    drain(3000);
  endtask

  task automatic run_duplicates();
    int tag;
    int center;
    logic [159:0] hits [$];
    identity_sector(7);
    load_sector(7, 1'b0);

    // Agreeing tracks on consecutive cycles, better first, then better second
    /* verilator unroll_disable */
    for (int order = 0; order < 2; order++) begin
      /* verilator unroll_disable */
      for (int gap = 0; gap < 3; gap++) begin
        tag = take_tag();
        hits = '{dup_hit(tag, 100, 100, 100, 100, order == 0 ? 5 : 6),
                 dup_hit(tag, 101, 100, 99, 100, order == 0 ? 6 : 5)};
        send_group(hits, gap);
        if (order == 1)
          $display("better track second, hits %0d cycles apart: tracks left %0d cycles apart", gap + 1,
                   track_spacing);
      end
    end

    // Consecutive pairs behind an older matching entry
    /* verilator unroll_disable */
    for (int older = 0; older < 2; older++) begin
      tag = take_tag();
      send_group('{dup_hit(tag, 500, 500, 500, 500, older == 0 ? 4 : 7)}, 0);
      hits = '{dup_hit(tag, 501, 500, 500, 500, 5), dup_hit(tag, 500, 500, 500, 501, older == 0 ? 3 : 6)};
      send_group(hits, 0);
    end

    // A dropped track followed by one that agrees only with it
    tag = take_tag();
    hits = '{dup_hit(tag, 1000, 1000, 1000, 1000, 3), dup_hit(tag, 1001, 1000, 1000, 1000, 4),
             dup_hit(tag, 1002, 1000, 1000, 1000, 5)};
    send_group(hits, 0);
    send_group(hits, 1);

    // Equal chi2 against one of several matches
    tag = take_tag();
    hits = '{dup_hit(tag, 2000, 2000, 2000, 2000, 6), dup_hit(tag, 2000, 2000, 2002, 2000, 4),
             dup_hit(tag, 2000, 2000, 2001, 2000, 4)};
    send_group(hits, 2);

    // Lower than every match: only the newest match goes
    tag = take_tag();
    hits = '{dup_hit(tag, -900, -900, -900, -900, 6), dup_hit(tag, -900, -900, -898, -900, 5),
             dup_hit(tag, -900, -900, -899, -900, 2), dup_hit(tag, -900, -900, -901, -900, 7),
             dup_hit(tag, -900, -900, -897, -900, 5)};
    send_group(hits, 4);

    // Replacement, then eviction order
    tag = take_tag();
    hits = '{dup_hit(tag, 1500, 1500, 1500, 1500, 6), dup_hit(tag, 1500, 1500, 1502, 1500, 6)};
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++)
      hits.push_back(dup_hit(take_tag(), 0, 0, 0, 0, 1));
    hits.push_back(dup_hit(tag, 1500, 1500, 1501, 1500, 2));
    /* verilator unroll_disable */
    for (int n = 0; n < 11; n++)
      hits.push_back(dup_hit(take_tag(), 0, 0, 0, 0, 1));
    hits.push_back(dup_hit(tag, 1500, 1500, 1499, 1500, 7));
    hits.push_back(dup_hit(take_tag(), 0, 0, 0, 0, 1));
    hits.push_back(dup_hit(tag, 1500, 1500, 1499, 1500, 7));
    /* verilator unroll_disable */
    for (int n = 0; n < 13; n++)
      hits.push_back(dup_hit(take_tag(), 0, 0, 0, 0, 1));
    hits.push_back(dup_hit(tag, 1500, 1500, 1501, 1501, 3));
    hits.push_back(dup_hit(take_tag(), 0, 0, 0, 0, 1));
    hits.push_back(dup_hit(tag, 1500, 1500, 1501, 1501, 3));
    send_group(hits, 4);

    // A matching entry at every depth of the buffer, against each parameter
    /* verilator unroll_disable */
    for (int depth = 0; depth < 16; depth++) begin
      int step;
      tag = take_tag();
      center = random_range(-1500, 1500);
      step = depth[0] ? 2 : -2;
      hits = '{dup_hit(tag, center, center, center, center, 3)};
      for (int n = 0; n < depth; n++)
        hits.push_back(dup_hit(take_tag(), 0, 0, 0, 0, 1));
      hits.push_back(dup_hit(tag, center + step / 2, center - step / 2, center + step / 2, center - step / 2, 4));
      hits.push_back(dup_hit(tag, center + step, center, center, center, 4));
      hits.push_back(dup_hit(tag, center, center + step, center, center, 4));
      hits.push_back(dup_hit(tag, center, center, center + step, center, 4));
      hits.push_back(dup_hit(tag, center, center, center, center + step, 4));
      send_group(hits, 4);
    end

    // Coarse bins
    bin_shift_write(16'h2143);
    tag = take_tag();
    hits = '{dup_hit(tag, 800, 800, 800, 800, 5), dup_hit(tag, 815, 831, 803, 806, 4),
             dup_hit(tag, 823, 800, 800, 800, 3), dup_hit(tag, -301, -300, -300, -300, 5),
             dup_hit(tag, -308, -315, -302, -304, 4), dup_hit(tag, -285, -300, -300, -300, 4)};
    send_group(hits, 0);

    // Random agreeing tracks in order
    /* verilator unroll_disable */
    for (int round = 0; round < 4; round++) begin
      bin_shift_write(round < 2 ? 16'h0000 : 16'(random32() & 32'h3333));
      center = random_range(-1500, 1500);
      hits = '{};
      /* verilator unroll_disable */
      for (int n = 0; n < 60; n++)
        hits.push_back(dup_hit(32'h7000 + random_range(0, 2), center + random_range(-3, 3),
                               center + random_range(-3, 3), center + random_range(-3, 3),
                               center + random_range(-3, 3), random_range(0, 31)));
      send_group(hits, 4);
    end
    check_counters("duplicates");
  endtask

  // New constants for a pair, as large as the sector's own
  function automatic logic [15:0] random_place_value(int place);
    if (place < PARAMETER_BASE)
      return random_constant(32);
    if (place < CONSTRAINT_OFFSET_BASE)
      return random_constant(700);
    if (place < PARAMETER_OFFSET_BASE)
      return random_constant(128);
    if (place < ESTIMATE_BASE)
      return random_constant(2000);
    return random_constant(3000);
  endfunction

  function automatic logic [31:0] random_pair_value(int pair);
    return {random_place_value(2 * pair + 1), random_place_value(2 * pair)};
  endfunction

  function automatic int random_pair();
    int pair;
    pair = random_range(0, 100);
    if (pair >= 61)
      pair = pair + 3;
    if (pair >= 70)
      pair = pair + 2;
    return pair;
  endfunction

  // Find an all-layer combination that passes or fails the cut
  function automatic logic [159:0] passing_hit(int sector, logic passes);
    logic [159:0] hit;
    fit_t result;
    for (int tries = 0; tries < 2000; tries++) begin
      hit = random_hit(sector, 0);
      result = fit_with(sector, hit, cut_model, 1'b0);
      if (result.passed == passes)
        return hit;
    end
    fail($sformatf("no combination of sector %0d %s the cut %0d", sector, passes ? "passes" : "fails", cut_model));
    return hit;
  endfunction

  // Hold trk_ready low until the hit link stops
  task automatic fill_until_stopped(int sector);
    int low_cycles;
    int sent;
    logic [159:0] hit;
    trk_mode = 2;
    low_cycles = 0;
    sent = 0;
    while (low_cycles < 100) begin
      if (hit_queue.size() < 4) begin
        // Only tracks that pass the cut fill the queues
        hit = passing_hit(sector, 1'b1);
        queue_hit(hit, 0);
        sent++;
      end
      @(posedge clk);
      low_cycles = hit_ready ? 0 : low_cycles + 1;
      if (sent > 1000) begin
        fail("the hit link never stopped with trk_ready low");
        return;
      end
    end
  endtask

  task automatic expect_busy(string what);
    logic [31:0] status;
    reg_read32(ADDRESS_STATUS, status);
    if (!status[0])
      fail({what, ": STATUS.BUSY is not set with every queue full"});
  endtask

  // Run: constant and control writes during traffic
  task automatic run_writes();
    logic [31:0] status;
    logic [31:0] value;
    longint low_start;
    int pair;
    logic [159:0] hit;
    random_sector(8, 32, 700, 2000, 3000);
    load_sector(8, 1'b1);

    // A combination right behind a constant write of its sector
    /* verilator unroll_disable */
    for (int trial = 0; trial < 6; trial++) begin
      pair = (trial % 2 == 0) ? 33 + random_range(0, 27) : random_range(0, 32);
      if (trial >= 4)
        pair = 72 + random_range(0, 32);
      queue_hit(random_hit(8, trial), 0);
      repeat (8) @(posedge clk);
      // Taken and started long before the request, so the old constants are certain
      constant_write_after(8, pair, random_pair_value(pair), 0);
      queue_hit(random_hit(8, trial), 0);
      drain(2000);
    end

    // Writes into a full stream split it at one point
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      /* verilator unroll_disable */
      for (int n = 0; n < 40; n++)
        queue_hit(random_hit(8, random_range(0, 8)), 0);
      repeat (random_range(10, 40)) @(posedge clk);
      pair = random_pair();
      constant_write(8, pair, random_pair_value(pair));
      /* verilator unroll_disable */
      for (int n = 0; n < 20; n++)
        queue_hit(random_hit(8, random_range(0, 8)), 0);
      wait_slot_idle(status, 100);
    end
    drain(5000);

    // Cut, bin-width and constant writes in sustained traffic
    for (int n = 0; n < 600; n++)
      queue_hit(random_hit(8, random_range(0, 8)), random_range(0, 2));
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      repeat (random_range(20, 200)) @(posedge clk);
      cut_write(32'(random_range(300, 1023)));
      wait_slot_idle(status, 100);
      bin_shift_write(16'(random32()));
      pair = random_pair();
      constant_write(8, pair, random_pair_value(pair));
      wait_slot_idle(status, 100);
    end
    drain(10000);
    expect_register(ADDRESS_CHI2_CUT, {22'h0, cut_model}, "cut after traffic");
    expect_register(ADDRESS_BIN_SHIFT, {16'h0, bin_shift_model}, "bin widths after traffic");

    // trk_ready low for 1,000 cycles: acknowledged, refused, then completed
    low_start = cycle;
    fill_until_stopped(8);
    cut_write(32'd700);
    bin_shift_write(16'h1234);
    expect_busy("cut write with trk_ready low");
    expect_register(ADDRESS_ID, ID_VALUE, "ID while busy");
    expect_register(ADDRESS_BIN_SHIFT, 32'h1234, "BIN_SHIFT while busy");
    reg_write32(constant_address(0, 8, 1, 1), ~pair_value(8, 5));
    reg_read32(ADDRESS_STATUS, status);
    if (status[2:0] !== 3'b011)
      fail($sformatf("second ordered access: STATUS %h, expected BUSY and REFUSED", status));
    reg_read32(constant_address(2, 8, 1, 1), value);
    while (cycle < low_start + 1000)
      @(posedge clk);
    expect_busy("after 1,000 cycles with trk_ready low");
    trk_mode = 0;
    wait_slot_idle(status, 100);
    if (status[2:0] !== 3'b010)
      fail($sformatf("after the drain: STATUS %h, expected REFUSED alone", status));
    reg_write32(ADDRESS_STATUS, 32'h0000_0005);
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b1, 1'b0), "STATUS after writing ones to BUSY and READ_DONE");
    reg_write32(ADDRESS_STATUS, 32'h0000_0002);
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "STATUS after clearing REFUSED");
    expect_register(ADDRESS_CHI2_CUT, 32'd700, "cut after the drain");
    drain(5000);
    expect_constant(4, 8, 5, "refused write");

    // Replies queued behind tracks in the engines' result queues
    /* verilator unroll_disable */
    for (int count = 8; count <= 24; count += 2) begin
      trk_mode = 2;
      for (int n = 0; n < count; n++)
        queue_hit(passing_hit(8, 1'b1), 0);
      repeat (120) @(posedge clk);
      if (count % 4 == 0) begin
        pair = random_pair();
        reg_read32(constant_address(7 - (count / 4) % 2, 8, pair / 4, pair % 4), value);
        repeat (60) @(posedge clk);
        trk_mode = 0;
        wait_slot_idle(status, 100);
        expect_register(ADDRESS_READ_DATA, pair_value(8, pair), "read reply behind tracks");
      end else begin
        pair = random_pair();
        constant_write(8, pair, random_pair_value(pair));
        repeat (60) @(posedge clk);
        trk_mode = 0;
        wait_slot_idle(status, 100);
      end
      drain(3000);
    end
    expect_constant(7, 8, pair, "write reply behind tracks");

    // A write while a combination that fails the cut is in flight
    cut_write(32'd5);
    /* verilator unroll_disable */
    for (int trial = 0; trial < 4; trial++) begin
      hit = passing_hit(8, 1'b0);
      queue_hit(hit, 0);
      repeat (trial * 3) @(posedge clk);
      pair = random_pair();
      constant_write(8, pair, random_pair_value(pair));
      wait_slot_idle(status, 100);
    end
    cut_write(32'hFFFF_FFFF);
    expect_register(ADDRESS_CHI2_CUT, 32'h3FF, "cut with high bits written");
    /* verilator unroll_disable */
    for (int n = 0; n < 40; n++)
      queue_hit(random_hit(8, random_range(0, 8)), random_range(0, 2));
    drain(3000);

    // Addresses that hold nothing, and read-only registers
    expect_register(16'h0008, 32'h0, "unlisted address");
    expect_register(16'h7FFF, 32'h0, "unlisted address");
    reg_write32(16'h0010, 32'hFFFF_FFFF);
    reg_write32(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_constant(6, 8, 40, "read data");
    reg_write32(ADDRESS_READ_DATA, ~pair_value(8, 40));
    expect_register(ADDRESS_READ_DATA, pair_value(8, 40), "READ_DATA after a write");
    reg_write32(ADDRESS_BIN_SHIFT, 32'hFFFF_0000);
    bin_shift_model = 16'h0;
    expect_register(ADDRESS_BIN_SHIFT, 32'h0, "BIN_SHIFT high bits");
    check_counters("writes");
    reg_write32(ADDRESS_REJECT_COUNT, 32'h1);
    reg_write32(ADDRESS_DROP_COUNT, 32'h1);
    reg_write32(ADDRESS_TRACK_COUNT, 32'h1);
    reject_count_model = 0;
    drop_count_model = 0;
    received_count = 0;
    check_counters("cleared");
  endtask

  // Run: core reset in mid-traffic
  task automatic run_core_reset();
    logic [31:0] status;
    logic [31:0] value;
    int pair;
    random_sector(10, 32, 700, 2000, 3000);
    load_sector(10, 1'b1);

    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      bin_shift_write(16'h1111);
      cut_write(32'd900);
      trk_mode = 1;
      trk_ready_percent = 70;
      for (int n = 0; n < 300; n++)
        queue_hit(hit_word(15'(take_tag()), 5'd10, random_mask(5), random_coordinates()), random_range(0, 2));
      repeat (random_range(150, 500)) @(posedge clk);
      core_reset(random_range(6, 20));
      trk_mode = 0;
      drain(3000);
      expect_register(ADDRESS_BIN_SHIFT, 32'h0, "BIN_SHIFT after core reset");
      expect_register(ADDRESS_CHI2_CUT, 32'd1023, "CHI2_CUT after core reset");
      check_counters("after core reset");
    end

    // Constants survive the reset
    /* verilator unroll_disable */
    for (int n = 0; n < 60; n++)
      queue_hit(random_hit(10, random_range(0, 8)), random_range(0, 2));
    drain(5000);

    // An acknowledged constant write caught by the reset lands everywhere
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      fill_until_stopped(10);
      pair = random_pair();
      constant_write(10, pair, random_pair_value(pair));
      expect_busy("write before the core reset");
      core_reset(10);
      trk_mode = 0;
      /* verilator unroll_disable */
      for (int n = 0; n < 30; n++)
        queue_hit(random_hit(10, random_range(0, 8)), random_range(0, 2));
      wait_slot_idle(status, 100);
      drain(3000);
      expect_constant(trial, 10, pair, "write caught by core reset");
      expect_constant(7 - trial, 10, pair, "write caught by core reset");
    end

    // A constant read pending across the core reset is issued again
    fill_until_stopped(10);
    pair = random_pair();
    reg_read32(constant_address(5, 10, pair / 4, pair % 4), value);
    expect_busy("read before the core reset");
    core_reset(10);
    trk_mode = 0;
    wait_slot_idle(status, 100);
    if (status[2:0] !== 3'b100)
      fail($sformatf("read across core reset: STATUS %h, expected READ_DONE alone", status));
    expect_register(ADDRESS_READ_DATA, pair_value(10, pair), "read across core reset");
    drain(3000);

    // A constant read pending across a port reset is forgotten
    fill_until_stopped(10);
    pair = random_pair();
    reg_read32(constant_address(2, 10, pair / 4, pair % 4), value);
    expect_busy("read before the port reset");
    register_reset(2);
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "STATUS after port reset with a read pending");
    expect_register(ADDRESS_READ_DATA, 32'h0, "READ_DATA after port reset");
    trk_mode = 0;
    drain(3000);
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "STATUS once the old read has run");
    expect_register(ADDRESS_READ_DATA, 32'h0, "READ_DATA once the old read has run");
    pair = (pair + 1) % 61;
    expect_constant(2, 10, pair, "read after port reset");
    check_counters("core reset");
  endtask

  // One access with a reset moved across it
  logic [31:0] trial_data;
  logic trial_completed;
  realtime reset_time;

  task automatic access_with_reset(logic write, logic [15:0] address, logic [31:0] data, int delay,
                                   logic core);
    trial_completed = 1'b0;
    fork
      reg_access(write, address, data, trial_data, trial_completed);
      begin
        wait (reg_req === 1'b1);
        repeat (delay) @(posedge clk);
        reset_time = $realtime;
        if (core)
          core_reset(12);
        else
          register_reset(2);
      end
    join
  endtask

  // Run: both resets moved across a write and a read, clk cycle by clk cycle
  task automatic run_reg_reset();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] written;
    logic [31:0] cut;
    int span;

    reg_write32(ADDRESS_BIN_SHIFT, 32'h0042);
    span = int'(acknowledge_cycle - request_cycle) + 2;
    $display("request to acknowledge: %0d clk cycles", span - 2);

    // Core reset across a write and a status read
    constant_read(1, 0, 0, value);
    for (int delay = 0; delay <= span; delay++) begin
      written = 32'h1000 + 32'(delay);
      access_with_reset(1'b1, ADDRESS_BIN_SHIFT, written, delay, 1'b1);
      if (!trial_completed)
        fail($sformatf("write with core reset at %0d: no acknowledge", delay));
      if (delay % 4 == 0) begin
        reg_read32(ADDRESS_BIN_SHIFT, value);
        if (value !== 32'h0 && value !== written)
          fail($sformatf("write with core reset at %0d: BIN_SHIFT %h", delay, value));
      end
      access_with_reset(1'b0, ADDRESS_STATUS, 32'h0, delay, 1'b1);
      if (!trial_completed || trial_data !== status_word(1'b0, 1'b0, 1'b1))
        fail($sformatf("status read with core reset at %0d: %h, expected %h", delay, trial_data,
                       status_word(1'b0, 1'b0, 1'b1)));
    end

    // Port reset across a write and a read, the request dropped or held
    cut = 32'h2A5;
    cut_write(cut);
    reg_read32(ADDRESS_BIN_SHIFT, previous);
    for (int delay = 0; delay <= span; delay++) begin
      host_holds_in_reset = delay[0];
      written = 32'h2000 + 32'(delay);
      access_with_reset(1'b1, ADDRESS_BIN_SHIFT, written, delay, 1'b0);
      if (delay[0] && !trial_completed)
        fail($sformatf("held write across port reset at %0d: no acknowledge", delay));
      host_holds_in_reset = 1'b0;
      if (delay % 2 == 0) begin
        reg_read32(ADDRESS_BIN_SHIFT, value);
        if (value !== written && value !== previous)
          fail($sformatf("write with port reset at %0d: BIN_SHIFT %h", delay, value));
        previous = value;
      end else begin
        previous = written;
      end
      host_holds_in_reset = delay[1];
      access_with_reset(1'b0, ADDRESS_CHI2_CUT, 32'h0, delay, 1'b0);
      host_holds_in_reset = 1'b0;
      if (delay[1] && !trial_completed)
        fail($sformatf("held read across port reset at %0d: no acknowledge", delay));
      if (trial_completed && trial_data !== cut)
        fail($sformatf("read with port reset %0d clk cycles after the request: reg_rdata %h, expected %h (reg_ack seen %0.1f ns after reg_rst_n fell, reg_rst_n %0d)",
                       delay, trial_data, cut, acknowledge_time - reset_time, !acknowledge_in_reset));
    end
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "STATUS after the port resets");
    check_counters("port reset");

    // A stale write completion whose tag has come round
    restart_core();
    stale_write_case();
  endtask

  // Run: accesses in the first cycle after each reset
  task automatic run_after_reset();
    logic [31:0] value;
    logic [31:0] status;
    int pair;
    random_sector(13, 32, 700, 2000, 3000);
    load_sector(13, 1'b1);

    // A hit offered through a core reset
    /* verilator unroll_disable */
    for (int kind = 0; kind < 3; kind++) begin
      cut_write(32'd700);
      bin_shift_write(16'h3333);
      fork
        core_reset(16);
        begin
          repeat (2) @(posedge clk);
          queue_hit(random_hit(13, kind * 4), 0);
          queue_hit(random_hit(13, kind), 0);
        end
      join
      drain(2000);
    end

    // A register access during a core reset waits for its end
    cut_write(32'd700);
    fork
      core_reset(60);
      begin
        repeat (RESET_GRACE + 2) @(posedge clk);
        reg_read32(ADDRESS_CHI2_CUT, value);
      end
    join
    if (value !== 32'd1023)
      fail($sformatf("read during core reset returned %h", value));
    if (acknowledge_cycle < core_reset_start + 60)
      fail("register access acknowledged during core reset");

    // Register access and hits in the first cycle after a core reset
    cut_write(32'd700);
    bin_shift_write(16'h3333);
    reg_write32(ADDRESS_STATUS, 32'h8);
    core_reset_seen = 1'b0;
    core_reset(10);
    queue_hit(random_hit(13, 0), 0);
    expect_register(ADDRESS_CHI2_CUT, 32'd1023, "first access after core reset");
    expect_register(ADDRESS_BIN_SHIFT, 32'h0, "BIN_SHIFT after core reset");
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "CORE_RESET_SEEN after core reset");
    drain(2000);

    // A write busy across the reset goes ahead of the first hit
    fill_until_stopped(13);
    pair = 33 + random_range(0, 27);
    constant_write(13, pair, random_pair_value(pair));
    expect_busy("write before the reset");
    fork
      core_reset(16);
      begin
        repeat (2) @(posedge clk);
        trk_mode = 0;
        queue_hit(random_hit(13, 0), 0);
        /* verilator unroll_disable */
        for (int n = 0; n < 8; n++)
          queue_hit(random_hit(13, random_range(0, 8)), 0);
      end
    join
    drain(3000);
    wait_slot_idle(status, 100);
    expect_constant(2, 13, pair, "write across the reset");
    expect_constant(6, 13, pair, "write across the reset");

    // Accesses in the first reg_clk cycle after a port reset, with traffic running on
    bin_shift_write(16'h3333);
    for (int n = 0; n < 200; n++)
      queue_hit(random_hit(13, random_range(0, 8)), random_range(0, 1));
    register_reset(2);
    expect_register(ADDRESS_BIN_SHIFT, 32'h3333, "first access after port reset");
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "CORE_RESET_SEEN after port reset");
    register_reset(2);
    bin_shift_write(16'h0101);
    expect_register(ADDRESS_BIN_SHIFT, 32'h0101, "write after port reset");
    register_reset(2);
    pair = random_pair();
    constant_write(13, pair, random_pair_value(pair));
    wait_slot_idle(status, 100);
    expect_constant(4, 13, pair, "constant write after port reset");
    drain(5000);
    check_counters("after resets");
  endtask

  // Run: rejected masks and saturation
  task automatic run_rejects();
    int cuts [3] = '{1023, 0, 512};
    random_sector(14, 24, 32767, 32767, 32767);
    random_sector(15, 32767, 32767, 32767, 0);
    load_sector(14, 1'b1);
    load_sector(15, 1'b0);
    /* verilator unroll_disable */
    foreach (cuts[phase]) begin
      cut_write(32'(cuts[phase]));
      for (int n = 0; n < 200; n++)
        queue_hit(hit_word(15'(take_tag()), 5'd14, random_mask(30), random_coordinates()), random_range(0, 2));
      /* verilator unroll_disable */
      for (int n = 0; n < 40; n++)
        queue_hit(random_hit(15, 0), random_range(0, 2));
      drain(8000);
    end
    // Every mask with two layers missing, and none present
    /* verilator unroll_disable */
    for (int first = 0; first < 8; first++)
      for (int second = first + 1; second < 8; second++)
        queue_hit(hit_word(15'(take_tag()), 5'd14, ~((8'h1 << first) | (8'h1 << second)), random_coordinates()), 0);
    queue_hit(hit_word(15'(take_tag()), 5'd14, 8'h00, random_coordinates()), 0);
    drain(3000);
    check_counters("rejects");
  endtask

  // Case: replies of ordered items abandoned by a register-port reset
  // An item issued before a register-port reset runs on in its engine while trk_ready holds that
  // engine's results back. Its reply must complete no later access, even once sixteen further ordered
  // accesses have brought the 4-bit tag round to its own.
  localparam int STALE_SECTOR = 27;
  localparam int STALE_FIRST_PAIR = 124;   // word 31, quarter 0
  localparam int STALE_SECOND_PAIR = 121;  // word 30, quarter 1

  // Restart the core, so that combinations are dispatched from engine 0 again
  task automatic restart_core();
    core_reset(12);
    repeat (20) @(posedge clk);
    reg_write32(ADDRESS_STATUS, 32'h8);
    core_reset_seen = 1'b0;
  endtask

  task automatic block_engine_4(string what);
    // Seven all-layer combinations go to engines 0 to 6 in turn, and with trk_ready low the track
    // output, the filter and the merge fill, so engine 4 holds a track that cannot leave.
    trk_mode = 2;
    for (int n = 0; n < 7; n++)
      queue_hit(passing_hit(STALE_SECTOR, 1'b1), 0);
    repeat (300) @(posedge clk);
    /* verilator unroll_disable */
    for (int engine = 0; engine < 4; engine++)
      expect_constant(engine, STALE_SECTOR, STALE_FIRST_PAIR, {what, ", read on an open engine"});
  endtask

  task automatic stale_read_case();
    logic [31:0] status;
    logic [31:0] value;
    random_sector(STALE_SECTOR, 32, 700, 2000, 3000);
    load_sector(STALE_SECTOR, 1'b1);
    constant_write(STALE_SECTOR, STALE_FIRST_PAIR, 32'hA5A5_FC15);
    constant_write(STALE_SECTOR, STALE_SECOND_PAIR, 32'h5A5A_220E);
    wait_slot_idle(status, 100);

    // A read stays busy behind engine 4's track, and a register-port reset abandons it
    block_engine_4("stale read");
    reg_read32(constant_address(4, STALE_SECTOR, STALE_FIRST_PAIR / 4, STALE_FIRST_PAIR % 4), value);
    repeat (60) @(posedge clk);
    expect_busy("read on the blocked engine");
    register_reset(3);
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "STATUS after the port reset");

    // Fifteen reads bring the tag round; the sixteenth access reads another word of engine 4
    /* verilator unroll_disable */
    for (int n = 0; n < 15; n++)
      expect_constant(n % 4, STALE_SECTOR, STALE_FIRST_PAIR, "read between the reset and the repeat");
    reg_read32(constant_address(4, STALE_SECTOR, STALE_SECOND_PAIR / 4, STALE_SECOND_PAIR % 4), value);
    repeat (60) @(posedge clk);
    expect_busy("second read on the blocked engine");
    trk_mode = 0;
    wait_slot_idle(status, 200);
    if (status[2:0] !== 3'b100)
      fail($sformatf("read with the tag of a stale reply: STATUS %h, expected READ_DONE alone", status));
    expect_register(ADDRESS_READ_DATA, pair_value(STALE_SECTOR, STALE_SECOND_PAIR),
                    "read with the tag of a stale reply");
    drain(3000);
    expect_constant(4, STALE_SECTOR, STALE_SECOND_PAIR, "read after the stale reply");
    check_counters("stale replies");
  endtask

  // Case: a write completion of an abandoned write meets a later write with the same tag
  // Engine 4 then holds the stale completion, a track and the later write's completion, in that
  // order. Eight tracks are let out, which frees the stale completion and leaves the track, so the
  // later write must stay busy until engine 4 has emptied that track.
  task automatic stale_write_case();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] second;
    random_sector(STALE_SECTOR, 32, 700, 2000, 3000);
    load_sector(STALE_SECTOR, 1'b1);
    first = 32'hA5A5_FC15;
    second = 32'h5A5A_220E;
    constant_write(STALE_SECTOR, STALE_FIRST_PAIR, ~first);
    constant_write(STALE_SECTOR, STALE_SECOND_PAIR, ~second);
    wait_slot_idle(status, 100);

    // The first write stays busy behind engine 4's track, and a register-port reset abandons it
    block_engine_4("stale write");
    reg_write32(constant_address(0, STALE_SECTOR, STALE_FIRST_PAIR / 4, STALE_FIRST_PAIR % 4), first);
    image[STALE_SECTOR][2 * STALE_FIRST_PAIR] = first[15:0];
    image[STALE_SECTOR][2 * STALE_FIRST_PAIR + 1] = first[31:16];
    repeat (60) @(posedge clk);
    expect_busy("write on the blocked engines");
    register_reset(3);
    expect_register(ADDRESS_STATUS, status_word(1'b0, 1'b0, 1'b0), "STATUS after the port reset");

    // Fifteen reads bring the tag round
    /* verilator unroll_disable */
    for (int n = 0; n < 15; n++)
      expect_constant(n % 4, STALE_SECTOR, STALE_FIRST_PAIR, "read between the reset and the write");

    // Six combinations reach engines 7, 0 to 3 and 4, then the second write takes the tag
    for (int n = 0; n < 6; n++)
      queue_hit(passing_hit(STALE_SECTOR, 1'b1), 0);
    wait_queue_sent(200);
    repeat (100) @(posedge clk);
    reg_write32(constant_address(0, STALE_SECTOR, STALE_SECOND_PAIR / 4, STALE_SECOND_PAIR % 4), second);
    repeat (60) @(posedge clk);
    expect_busy("second write on the blocked engines");

    // Let out the tracks ahead of engine 4's second track
    trk_allowance = 8;
    trk_mode = 3;
    wait_tracks(8, 2000);
    repeat (200) @(posedge clk);
    expect_busy("second write with engine 4's track ahead of it");

    // Drain, then every engine holds both words
    trk_mode = 0;
    wait_slot_idle(status, 200);
    if (status[2:0] !== 3'b000)
      fail($sformatf("write after a stale completion: STATUS %h, expected idle", status));
    image[STALE_SECTOR][2 * STALE_SECOND_PAIR] = second[15:0];
    image[STALE_SECTOR][2 * STALE_SECOND_PAIR + 1] = second[31:16];
    drain(3000);
    /* verilator unroll_disable */
    for (int engine = 0; engine < 8; engine++) begin
      expect_constant(engine, STALE_SECTOR, STALE_SECOND_PAIR, "second write");
      expect_constant(engine, STALE_SECTOR, STALE_FIRST_PAIR, "first write");
    end
    check_counters("stale completions");
  endtask

  // Run: constants read back from every engine
  task automatic run_readback();
    logic [31:0] status;
    int pair;
    random_sector(17, 32767, 32767, 32767, 32767);
    load_sector(17, 1'b1);
    /* verilator unroll_disable */
    for (int engine = 0; engine < 8; engine++) begin
      expect_constant(engine, 17, engine * 8 + engine % 4, "readback");
      expect_constant(engine, 17, engine % 2 == 0 ? 64 + engine / 2 : 72 + 4 * engine + engine % 4, "readback");
    end

    // Reads in order with traffic
    for (int n = 0; n < 200; n++)
      queue_hit(random_hit(17, random_range(0, 8)), random_range(0, 2));
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++)
      expect_constant(random_range(0, 7), 17, random_pair(), "readback in traffic");
    drain(5000);

    // READ_DONE clears when the next ordered access starts
    pair = random_pair();
    constant_write(17, pair, random_pair_value(pair));
    reg_read32(ADDRESS_STATUS, status);
    if (status[2])
      fail("READ_DONE still set after a new ordered access");
    wait_slot_idle(status, 100);
    expect_constant(5, 17, pair, "read after write");
    check_counters("readback");

    // A stale read reply whose tag has come round
    restart_core();
    stale_read_case();
  endtask

  // Watchdog
  initial begin
    longint limit_ns;
    limit_ns = 4_000_000;
    void'($value$plusargs("limit_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // Run selection
  initial begin
    cycle = 0;
    errors = 0;
    run_started = 1'b0;
    hit_valid = 1'b0;
    hit_data = '0;
    trk_ready = 1'b1;
    trk_mode = 0;
    trk_ready_percent = 100;
    trk_allowance = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    host_holds_in_reset = 1'b0;
    monitors_on = 1'b0;
    trk_valid_last = 1'b0;
    trk_ready_last = 1'b0;
    trk_data_last = '0;
    reg_ack_last = 1'b0;
    reg_req_last = 1'b0;
    window_active = 1'b0;
    window_id = 0;
    measure_latency = 1'b0;
    latency_all_max = 0;
    latency_guessed_max = 0;
    latency_all_count = 0;
    latency_guessed_count = 0;
    for (int kind = 0; kind < 9; kind++) begin
      kind_latency_min[kind] = 1000;
      kind_latency_max[kind] = 0;
    end
    combination_count = 0;
    next_tag = 1;
    for (int window = 0; window < WINDOWS; window++) begin
      window_max_old[window] = -1;
      window_min_new[window] = 32'h7FFF_FFFF;
    end
    /* verilator unroll_disable */
    for (int sector = 0; sector < SECTORS; sector++)
      clear_sector(sector);
    clear_for_core_reset();
    last_track_cycle = 0;
    track_spacing = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1234_5678;
    $display("run %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);

    start();
    run_started = 1'b1;
    if (!known_run(test_name)) begin
      fail({"unknown run ", test_name});
      finish_run();
    end
  end

  function automatic logic known_run(string name);
    return name == "workload" || name == "latency" || name == "guessed" || name == "backpressure"
        || name == "duplicates" || name == "writes" || name == "core_reset" || name == "reg_reset"
        || name == "after_reset" || name == "rejects" || name == "readback";
  endfunction

  task automatic finish_run();
    check_windows();
    $display("cycles %0d, combinations %0d, tracks %0d", cycle, combination_count, received_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Runs, one process each
  initial begin
    wait (run_started === 1'b1);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "latency") begin
      run_latency();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "guessed") begin
      run_guessed();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "backpressure") begin
      run_backpressure();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "duplicates") begin
      run_duplicates();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "writes") begin
      run_writes();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "after_reset") begin
      run_after_reset();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "rejects") begin
      run_rejects();
      finish_run();
    end
  end

  initial begin
    wait (run_started === 1'b1);
    if (test_name == "readback") begin
      run_readback();
      finish_run();
    end
  end

endmodule
