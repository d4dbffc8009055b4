// Duplicate track filter

module tf_duplicate_filter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [15:0]  bin_shift,

    input  wire         track_valid,
    input  wire [111:2] track_fields,
    input  wire         track_guessed,
    output wire         track_take,

    input  wire         out_ready,
    output wire         out_valid,
    output wire [111:0] out_data,
    output wire         drop
);

    // Keep tag, p3 to p0 and chi2 of a sent track
    localparam RECORD = 89;

    reg         stage_valid;
    reg [111:2] stage_fields;
    reg         stage_guessed;
    reg [63:0]  stage_low;
    reg [63:0]  stage_high;
    reg [15:0]  entry_valid;

    wire [16*RECORD-1:0] entry_record;
    wire [15:0]          match;
    wire [15:0]          better;
    wire [15:0]          earlier_match;
    wire [15:0]          shift_enable;

    // Form the bin window of each incoming parameter
    // A stored b agrees with a new a, |floor(a/2^s) - floor(b/2^s)| <= 1, exactly when b lies in
    // [floor(a/2^s)*2^s - 2^s, floor(a/2^s)*2^s + 2^(s+1) - 1]. Comparing with this window clamped to
    // 16 bits leaves the stored parameters unshifted.
    wire [63:0] window_low;
    wire [63:0] window_high;

    reg [63:0] below_bin;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_window
            wire [15:0] parameter_value = track_fields[12 + 16*i +: 16];
            wire [15:0] below = below_bin[16*i +: 16];
            wire [15:0] bin_base = parameter_value & ~below;
            wire [17:0] base_wide = {{2{bin_base[15]}}, bin_base};
            wire [17:0] low_wide = base_wide + {2'b11, ~below};
            wire [17:0] high_wide = base_wide + {1'b0, below, 1'b1};
            wire        low_clamped = (low_wide[17:15] != {3{low_wide[15]}});
            wire        high_clamped = (high_wide[17:15] != {3{high_wide[15]}});

            assign window_low[16*i +: 16] = low_clamped ? 16'h8000 : low_wide[15:0];
            assign window_high[16*i +: 16] = high_clamped ? 16'h7fff : high_wide[15:0];
        end
    endgenerate

    // Decode the bits below each bin
    integer parameter_index;

    always @(posedge clk) begin
        for (parameter_index = 0; parameter_index < 4; parameter_index = parameter_index + 1)
            below_bin[16*parameter_index +: 16] <= (16'd1 << bin_shift[4*parameter_index +: 4]) - 16'd1;
    end

    // Advance the stage
    wire advance = ~stage_valid | out_ready;
    wire resolve = stage_valid & out_ready;

    assign track_take = track_valid & advance;

    always @(posedge clk) begin
        if (!rst_n)
            stage_valid <= 1'b0;
        else if (advance)
            stage_valid <= track_valid;
    end

    // Load the stage register
    wire stage_clock;

    tf_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (track_take),
        .test_enable (scan_en),
        .gated_clk   (stage_clock)
    );

    always @(posedge stage_clock) begin
        stage_fields <= track_fields;
        stage_guessed <= track_guessed;
        stage_low <= window_low;
        stage_high <= window_high;
    end

    wire [14:0] stage_tag = stage_fields[111:97];
    wire [9:0]  stage_chi2 = stage_fields[11:2];
    wire [RECORD-1:0] stage_record = {stage_tag, stage_fields[75:12], stage_chi2};

    // Compare with every buffer entry
    genvar k;
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_entry
            wire [RECORD-1:0] record = entry_record[RECORD*k +: RECORD];
            wire [14:0]       tag = record[88:74];
            wire [9:0]        chi2 = record[9:0];
            wire [3:0]        within_bins;

            for (i = 0; i < 4; i = i + 1) begin : g_parameter
                wire signed [15:0] value = record[10 + 16*i +: 16];
                wire signed [15:0] low = stage_low[16*i +: 16];
                wire signed [15:0] high = stage_high[16*i +: 16];

                assign within_bins[i] = (value >= low) & (value <= high);
            end

            assign match[k] = entry_valid[k] & (tag == stage_tag) & (&within_bins);
            assign better[k] = (stage_chi2 < chi2);

            if (k == 0) begin : g_first
                assign earlier_match[k] = 1'b0;
            end else begin : g_later
                assign earlier_match[k] = |match[k-1:0];
            end
        end
    endgenerate

    // Send, send as a replacement, or drop
    wire any_match = |match;
    wire all_better = &(better | ~match);
    wire duplicate = any_match & ~all_better;
    wire insert = resolve & ~duplicate;

    // Shift entries up to the most recent match, or all of them
    assign shift_enable = {16{insert}} & ~earlier_match;

    generate
        for (k = 0; k < 16; k = k + 1) begin : g_storage
            wire              entry_clock;
            wire [RECORD-1:0] source;
            reg  [RECORD-1:0] record;

            if (k == 0) begin : g_first
                assign source = stage_record;
            end else begin : g_later
                assign source = entry_record[RECORD*(k-1) +: RECORD];
            end

            tf_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (shift_enable[k]),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                record <= source;
            end

            assign entry_record[RECORD*k +: RECORD] = record;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            entry_valid <= 16'd0;
        else
            entry_valid <= (entry_valid & ~shift_enable) | ({entry_valid[14:0], 1'b1} & shift_enable);
    end

    // Drive the outputs
    assign out_valid = insert;
    assign out_data = {stage_fields, any_match, stage_guessed};
    assign drop = resolve & duplicate;

endmodule
