// Track-fit reference model
package tf_model_pkg;

  localparam int SECTORS = 32;
  localparam int PLACES = 256;
  localparam int COORDINATES = 11;
  localparam int LAYERS = 8;

  // Constant places within a sector
  localparam int CONSTRAINT_BASE = 0;
  localparam int PARAMETER_BASE = 66;
  localparam int CONSTRAINT_OFFSET_BASE = 128;
  localparam int PARAMETER_OFFSET_BASE = 134;
  localparam int ESTIMATE_BASE = 144;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0001;
  localparam logic [15:0] ADDRESS_BIN_SHIFT = 16'h0002;
  localparam logic [15:0] ADDRESS_CHI2_CUT = 16'h0003;
  localparam logic [15:0] ADDRESS_READ_DATA = 16'h0004;
  localparam logic [15:0] ADDRESS_REJECT_COUNT = 16'h0005;
  localparam logic [15:0] ADDRESS_DROP_COUNT = 16'h0006;
  localparam logic [15:0] ADDRESS_TRACK_COUNT = 16'h0007;
  localparam logic [31:0] ID_VALUE = 32'h5446_0001;
  localparam logic [9:0] CHI2_CUT_DEFAULT = 10'd1023;

  typedef logic [15:0] sector_image_t [PLACES];

  typedef struct packed {
    logic        rejected;
    logic        guessed;
    logic        passed;
    logic [9:0]  chi2;
    logic [79:0] parameters;
    logic [31:0] estimates;
  } fit_t;

  typedef struct packed {
    logic        valid;
    logic [14:0] tag;
    logic [63:0] parameters;
    logic [9:0]  chi2;
  } entry_t;

  typedef entry_t [15:0] buffer_t;

  typedef struct packed {
    logic    send;
    logic    replacement;
    buffer_t buffer;
  } filter_step_t;

  // Place of a constant
  function automatic int constraint_place(int row, int column);
    return CONSTRAINT_BASE + 6 * column + row;
  endfunction

  function automatic int parameter_place(int row, int column);
    return PARAMETER_BASE + 5 * column + row;
  endfunction

  function automatic int constraint_offset_place(int row);
    return CONSTRAINT_OFFSET_BASE + row;
  endfunction

  function automatic int parameter_offset_place(int row);
    return PARAMETER_OFFSET_BASE + row;
  endfunction

  function automatic int estimate_block_base(int layer);
    case (layer)
      0: return 0;
      1: return 12;
      2: return 24;
      3: return 36;
      4: return 42;
      5: return 48;
      6: return 54;
      default: return 60;
    endcase
  endfunction

  function automatic int estimate_place(int layer, int coordinate_index, int row);
    return ESTIMATE_BASE + estimate_block_base(layer) + 6 * coordinate_index + row;
  endfunction

  // Register address of a constant pair
  function automatic logic [15:0] constant_address(int engine, int sector, int word, int quarter);
    logic [15:0] address;
    address = 16'h8000;
    address[14:12] = engine[2:0];
    address[11:7] = sector[4:0];
    address[6:2] = word[4:0];
    address[1:0] = quarter[1:0];
    return address;
  endfunction

  // Layer to coordinate mapping
  function automatic int layer_width(int layer);
    return (layer < 3) ? 2 : 1;
  endfunction

  function automatic int layer_coordinate(int layer, int index);
    return (layer < 3) ? 2 * layer + index : layer + 3;
  endfunction

  function automatic logic is_layer_coordinate(int layer, int coordinate);
    if (layer < 0)
      return 1'b0;
    for (int r = 0; r < layer_width(layer); r++) begin
      if (layer_coordinate(layer, r) == coordinate)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Arithmetic
  function automatic longint saturate16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint scale(longint accumulator);
    return saturate16(accumulator >>> 12);
  endfunction

  function automatic longint signed_constant(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [159:0] hit_word(logic [14:0] tag, logic [4:0] sector, logic [7:0] mask,
                                            logic [131:0] coordinates);
    return {tag, sector, mask, coordinates};
  endfunction

  // Fit of one combination
  function automatic fit_t fit(sector_image_t image, logic [159:0] hit, logic [9:0] cut);
    /* verilator no_inline_task */
    fit_t result;
    logic [7:0] mask;
    int missing_count;
    int missing_layer;
    longint x [COORDINATES];
    longint constraint_accumulator [6];
    longint parameter_accumulator [5];
    longint terms [6];
    longint chi [6];
    longint estimate_sum;
    longint estimate [2];
    logic [32:0] chi2_full;
    logic [32:0] chi2_shifted;

    result = '0;
    mask = hit[139:132];
    missing_count = 0;
    missing_layer = -1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!mask[layer]) begin
        missing_count++;
        missing_layer = layer;
      end
    end
    if (missing_count >= 2) begin
      result.rejected = 1'b1;
      return result;
    end
    result.guessed = (missing_count == 1);

    for (int j = 0; j < COORDINATES; j++)
      x[j] = longint'(hit[12 * j +: 12]);

    // Offsets preloaded
    for (int k = 0; k < 6; k++)
      constraint_accumulator[k] = signed_constant(image[constraint_offset_place(k)]) <<< 12;
    for (int i = 0; i < 5; i++)
      parameter_accumulator[i] = signed_constant(image[parameter_offset_place(i)]) <<< 12;

    // Estimate of the missing coordinates
    estimate[0] = 0;
    estimate[1] = 0;
    if (result.guessed) begin
      for (int k = 0; k < 6; k++) begin
        terms[k] = constraint_accumulator[k];
        for (int j = 0; j < COORDINATES; j++) begin
          if (!is_layer_coordinate(missing_layer, j))
            terms[k] += signed_constant(image[constraint_place(k, j)]) * x[j];
        end
        terms[k] = scale(terms[k]);
      end
      for (int r = 0; r < layer_width(missing_layer); r++) begin
        estimate_sum = 0;
        for (int k = 0; k < 6; k++)
          estimate_sum += signed_constant(image[estimate_place(missing_layer, r, k)]) * terms[k];
        estimate[r] = saturate16(estimate_sum >>> 12);
        x[layer_coordinate(missing_layer, r)] = estimate[r];
      end
    end
    result.estimates = {estimate[1][15:0], estimate[0][15:0]};

    // Full fit
    for (int j = 0; j < COORDINATES; j++) begin
      for (int k = 0; k < 6; k++)
        constraint_accumulator[k] += signed_constant(image[constraint_place(k, j)]) * x[j];
      for (int i = 0; i < 5; i++)
        parameter_accumulator[i] += signed_constant(image[parameter_place(i, j)]) * x[j];
    end

    chi2_full = '0;
    for (int k = 0; k < 6; k++) begin
      chi[k] = scale(constraint_accumulator[k]);
      chi2_full += 33'(chi[k] * chi[k]);
    end
    chi2_shifted = chi2_full >> 8;
    result.chi2 = (chi2_shifted > 1023) ? 10'd1023 : chi2_shifted[9:0];

    for (int i = 0; i < 5; i++) begin
      longint value;
      value = scale(parameter_accumulator[i]);
      result.parameters[16 * i +: 16] = value[15:0];
    end
    result.passed = (result.chi2 <= cut);
    return result;
  endfunction


  // Track word as it leaves the core
  function automatic logic [111:0] track_word(logic [159:0] hit, fit_t result, logic replacement);
    return {hit[159:145], hit[144:140], result.parameters, result.chi2, replacement, result.guessed};
  endfunction

  // Duplicate filter
  function automatic logic [15:0] coarse(logic [15:0] value, logic [3:0] shift);
    return $signed(value) >>> shift;
  endfunction

  function automatic logic agrees(entry_t entry, logic [111:0] track, logic [15:0] bin_shift);
    longint difference;
    if (!entry.valid)
      return 1'b0;
    if (entry.tag != track[111:97])
      return 1'b0;
    for (int i = 0; i < 4; i++) begin
      difference = longint'($signed(coarse(track[12 + 16 * i +: 16], bin_shift[4 * i +: 4])))
                 - longint'($signed(coarse(entry.parameters[16 * i +: 16], bin_shift[4 * i +: 4])));
      if (difference > 1 || difference < -1)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic filter_step_t filter(buffer_t buffer, logic [111:0] track, logic [15:0] bin_shift);
    /* verilator no_inline_task */
    filter_step_t step;
    entry_t incoming;
    int newest_match;
    logic lower_than_all;

    incoming.valid = 1'b1;
    incoming.tag = track[111:97];
    incoming.parameters = track[75:12];
    incoming.chi2 = track[11:2];

    newest_match = -1;
    lower_than_all = 1'b1;
    for (int e = 15; e >= 0; e--) begin
      if (agrees(buffer[e], track, bin_shift)) begin
        newest_match = e;
        if (buffer[e].chi2 <= incoming.chi2)
          lower_than_all = 1'b0;
      end
    end

    step.buffer = buffer;
    if (newest_match < 0) begin
      step.send = 1'b1;
      step.replacement = 1'b0;
      for (int e = 15; e > 0; e--)
        step.buffer[e] = buffer[e - 1];
      step.buffer[0] = incoming;
    end else if (lower_than_all) begin
      step.send = 1'b1;
      step.replacement = 1'b1;
      for (int e = newest_match; e > 0; e--)
        step.buffer[e] = buffer[e - 1];
      step.buffer[0] = incoming;
    end else begin
      step.send = 1'b0;
      step.replacement = 1'b0;
    end
    return step;
  endfunction

  // Fit schedule
  // A fit is named by its missing layer, -1 for all layers. Its windows are listed present windows
  // first, then estimate windows, then missing windows; the engine issues an estimate window in the
  // slot of a present window, but each kind keeps this order.
  localparam int WINDOW_PRESENT = 0;
  localparam int WINDOW_ESTIMATE = 1;
  localparam int WINDOW_MISSING = 2;

  function automatic int missing_width(int layer);
    return (layer < 0) ? 0 : layer_width(layer);
  endfunction

  function automatic int present_place_count(int layer);
    return 11 * (COORDINATES - missing_width(layer));
  endfunction

  // Column of the n-th present coordinate
  function automatic int present_column(int layer, int n);
    int found;
    found = 0;
    for (int j = 0; j < COORDINATES; j++) begin
      if (!is_layer_coordinate(layer, j)) begin
        if (found == n)
          return j;
        found++;
      end
    end
    return -1;
  endfunction

  // Present places in issue order: constraint rows column by column, then parameter rows
  function automatic int present_place(int layer, int entry);
    int constraint_count;
    constraint_count = 6 * (COORDINATES - missing_width(layer));
    if (entry < constraint_count)
      return constraint_place(entry % 6, present_column(layer, entry / 6));
    return parameter_place((entry - constraint_count) % 5, present_column(layer, (entry - constraint_count) / 5));
  endfunction

  // Window counts of each phase
  // Present windows count from the fit's first place, across the step from constraint to parameter
  // rows. Missing windows count from the first place of each row kind.
  function automatic int present_window_count(int layer, int lanes);
    return (present_place_count(layer) + lanes - 1) / lanes;
  endfunction

  function automatic int missing_constraint_window_count(int layer, int lanes);
    return (6 * missing_width(layer) + lanes - 1) / lanes;
  endfunction

  function automatic int missing_parameter_window_count(int layer, int lanes);
    return (5 * missing_width(layer) + lanes - 1) / lanes;
  endfunction

  function automatic int fit_window_count(int layer, int lanes);
    return present_window_count(layer, lanes) + missing_width(layer) + missing_constraint_window_count(layer, lanes)
         + missing_parameter_window_count(layer, lanes);
  endfunction

  function automatic int fit_window_kind(int layer, int lanes, int window);
    if (window < present_window_count(layer, lanes))
      return WINDOW_PRESENT;
    if (window < present_window_count(layer, lanes) + missing_width(layer))
      return WINDOW_ESTIMATE;
    return WINDOW_MISSING;
  endfunction

  // Place that a lane of a window reads, or -1 for an idle lane
  function automatic int fit_window_place(int layer, int lanes, int window, int lane);
    int index;
    int entry;
    index = window;
    if (lane >= lanes)
      return -1;

    // Present windows
    if (index < present_window_count(layer, lanes)) begin
      entry = index * lanes + lane;
      return (entry < present_place_count(layer)) ? present_place(layer, entry) : -1;
    end
    index -= present_window_count(layer, lanes);

    // Estimate windows: lanes 0 to 5 read one row of terms
    if (index < missing_width(layer))
      return (lane < 6) ? estimate_place(layer, index, lane) : -1;
    index -= missing_width(layer);

    // Missing windows, constraint rows then parameter rows
    if (index < missing_constraint_window_count(layer, lanes)) begin
      entry = index * lanes + lane;
      return (entry < 6 * missing_width(layer)) ? constraint_place(entry % 6, layer_coordinate(layer, entry / 6)) : -1;
    end
    index -= missing_constraint_window_count(layer, lanes);
    entry = index * lanes + lane;
    return (entry < 5 * missing_width(layer)) ? parameter_place(entry % 5, layer_coordinate(layer, entry / 5)) : -1;
  endfunction

endpackage
