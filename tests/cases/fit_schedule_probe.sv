// Fit schedule probe
// A second top beside tf_engine_tb. It reads the sequencer's window signals, compares every window
// with the reference model's schedule and counts each fit kind's windows, stalls and issue cycles.
module fit_schedule_probe;
  import tf_model_pkg::*;

  localparam int LANES = $bits(tf_engine_tb.dut.u_fit_sequencer.lane_valid);

  wire       clk = tf_engine_tb.clk;
  wire       rst_n = tf_engine_tb.rst_n;
  wire       start_fit = tf_engine_tb.dut.u_fit_sequencer.start_fit;
  wire [7:0] head_mask = tf_engine_tb.dut.u_fit_sequencer.head_mask;
  wire       present_issue = tf_engine_tb.dut.u_fit_sequencer.present_issue;
  wire       estimate_issue = tf_engine_tb.dut.u_fit_sequencer.estimate_issue;
  wire       missing_issue = tf_engine_tb.dut.u_fit_sequencer.missing_issue;
  wire       fit_done = tf_engine_tb.dut.u_fit_sequencer.fit_done;
  wire [3:0] window_uses = tf_engine_tb.dut.u_fit_sequencer.window_uses;
  wire [LANES-1:0]   lane_valid = tf_engine_tb.dut.u_fit_sequencer.lane_valid;
  wire [8*LANES-1:0] lane_place = tf_engine_tb.dut.u_fit_sequencer.lane_place;

  // State of the fit being issued
  logic open;
  int layer;
  int counts [3];
  int stalls;
  int issue_cycles;
  int sram0_free;
  logic issued;
  int mismatches;

  // Figures of each fit kind, layer + 1 as index
  int fits [9];
  int first_windows [9][3];
  int first_stalls [9];
  int first_issue_cycles [9];
  int first_sram0_free [9];
  int issue_min [9];
  int issue_max [9];

  function automatic string fit_name(int missing);
    return (missing < 0) ? "all layers" : $sformatf("layer %0d missing", missing);
  endfunction

  function automatic int missing_layer(logic [7:0] mask);
    for (int l = 0; l < LAYERS; l++)
      if (!mask[l])
        return l;
    return -1;
  endfunction

  // Compare one issued window with the model's window of the same kind and rank
  task automatic check_window(int kind);
    int window;
    int expected;
    int actual;
    window = counts[kind];
    if (kind != WINDOW_PRESENT)
      window += present_window_count(layer, LANES);
    if (kind == WINDOW_MISSING)
      window += missing_width(layer);
    if (fit_window_kind(layer, LANES, window) != kind || window >= fit_window_count(layer, LANES)) begin
      $error("schedule: %s: more windows of kind %0d than the model lists", fit_name(layer), kind);
      mismatches++;
      return;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      expected = fit_window_place(layer, LANES, window, lane);
      actual = lane_valid[lane] ? int'(lane_place[8 * lane +: 8]) : -1;
      if (actual != expected) begin
        $error("schedule: %s: window %0d lane %0d reads place %0d, the model %0d", fit_name(layer), window,
               lane, actual, expected);
        mismatches++;
      end
    end
  endtask

  initial begin
    open = 1'b0;
    mismatches = 0;
    for (int k = 0; k < 9; k++) begin
      fits[k] = 0;
      issue_min[k] = 1000;
      issue_max[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else begin
      // Count this cycle's window of the open fit
      if (open) begin
        if (present_issue || estimate_issue || missing_issue) begin
          if (estimate_issue)
            check_window(WINDOW_ESTIMATE);
          else if (missing_issue)
            check_window(WINDOW_MISSING);
          else
            check_window(WINDOW_PRESENT);
          counts[estimate_issue ? WINDOW_ESTIMATE : (missing_issue ? WINDOW_MISSING : WINDOW_PRESENT)]++;
          if (window_uses[1:0] == 2'b00)
            sram0_free++;
          issued = 1'b1;
          issue_cycles++;
        end else if (issued) begin
          stalls++;
          issue_cycles++;
        end
      end

      // Close the fit after its last window
      if (open && fit_done) begin
        if (counts[WINDOW_PRESENT] != present_window_count(layer, LANES)
            || counts[WINDOW_ESTIMATE] != missing_width(layer)
            || counts[WINDOW_ESTIMATE] + counts[WINDOW_MISSING] + counts[WINDOW_PRESENT] != fit_window_count(layer, LANES)) begin
          $error("schedule: %s: windows %0d, %0d, %0d, the model lists %0d in all", fit_name(layer),
                 counts[WINDOW_PRESENT], counts[WINDOW_ESTIMATE], counts[WINDOW_MISSING],
                 fit_window_count(layer, LANES));
          mismatches++;
        end
        if (fits[layer + 1] == 0) begin
          first_windows[layer + 1] = counts;
          first_stalls[layer + 1] = stalls;
          first_issue_cycles[layer + 1] = issue_cycles;
          first_sram0_free[layer + 1] = sram0_free;
        end
        fits[layer + 1]++;
        if (issue_cycles < issue_min[layer + 1])
          issue_min[layer + 1] = issue_cycles;
        if (issue_cycles > issue_max[layer + 1])
          issue_max[layer + 1] = issue_cycles;
        open = 1'b0;
      end

      // Open the next fit
      if (start_fit) begin
        if (open) begin
          $error("schedule: a fit starts while %s is still issuing", fit_name(layer));
          mismatches++;
        end
        open = 1'b1;
        layer = missing_layer(head_mask);
        counts = '{0, 0, 0};
        stalls = 0;
        issue_cycles = 0;
        sram0_free = 0;
        issued = 1'b0;
      end
    end
  end

  // Print the schedule of each fit kind
  final begin
    $display("schedule: %0d lanes, the first fit of each kind (windows present, estimate, missing)", LANES);
    for (int k = 0; k < 9; k++) begin
      if (fits[k] == 0) begin
        $display("schedule: %s: no fit seen", fit_name(k - 1));
        continue;
      end
      $display("schedule: %s: windows %0d, %0d, %0d, stalls %0d, issue cycles %0d, SRAM 0 free in %0d; %0d fits, issue cycles %0d to %0d",
               fit_name(k - 1), first_windows[k][WINDOW_PRESENT], first_windows[k][WINDOW_ESTIMATE],
               first_windows[k][WINDOW_MISSING], first_stalls[k], first_issue_cycles[k], first_sram0_free[k],
               fits[k], issue_min[k], issue_max[k]);
    end

    // Compare with the specification's table, which is given at nine lanes
    if (LANES == 9) begin
      for (int k = 0; k < 9; k++) begin
        int expected [5];
        if (k == 0)
          expected = '{14, 0, 0, 0, 14};
        else if (k <= 3)
          expected = '{11, 2, 4, 1, 18};
        else
          expected = '{13, 1, 2, 0, 16};
        if (fits[k] == 0 || first_windows[k][WINDOW_PRESENT] != expected[0]
            || first_windows[k][WINDOW_ESTIMATE] != expected[1] || first_windows[k][WINDOW_MISSING] != expected[2]
            || first_stalls[k] != expected[3] || first_issue_cycles[k] != expected[4]) begin
          $display("schedule: FAIL, %s differs from the table (windows %0d, %0d, %0d, stalls %0d, issue cycles %0d)",
                   fit_name(k - 1), expected[0], expected[1], expected[2], expected[3], expected[4]);
          mismatches++;
        end
      end
    end

    if (mismatches == 0)
      $display("schedule: every window as the model lists it");
    else
      $display("schedule: FAIL, %0d windows differ from the model", mismatches);
  end

endmodule
