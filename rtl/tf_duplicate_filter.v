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

    reg              stage_valid;
    reg [111:2]      stage_fields;
    reg              stage_guessed;
    reg [63:0]       stage_below;
    reg [63:0]       stage_far;
    reg [3:0]        stage_far_valid;
    reg [RECORD-1:0] pending_record;
    reg [15:0]       pending_shift;
    reg [15:0]       entry_valid;

    wire [16*RECORD-1:0] entry_record;
    wire [17*RECORD-1:0] chain_record;
    wire [16:0]          chain_valid;
    wire [16:0]          found;
    wire [16:0]          blocking;
    wire [15:0]          match;
    wire [15:0]          blocked;
    wire [15:0]          earlier_match;
    wire [15:0]          shift_enable;

    // Form the far neighbor of each incoming parameter
    // A stored b agrees with a new a, |floor(a/2^s) - floor(b/2^s)| <= 1, exactly when b equals a
    // above bit s, or equals above bit s - 1 the far neighbor (the bin above an odd bin, below an
    // even one) where that stays in the 16-bit range. The far neighbor flips a's bits from s up to
    // the first change of value above s, so no adder lies before the equality tests.
    wire [63:0] far_target;
    wire [3:0]  far_valid;

    reg [63:0] below_bin;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_neighbor
            wire [15:0] parameter_value = track_fields[12 + 16*i +: 16];
            wire [15:0] below = below_bin[16*i +: 16];
            wire [14:0] change = (parameter_value[14:0] ^ parameter_value[15:1]) & ~below[14:0];
            wire [15:0] run;

            for (j = 0; j < 16; j = j + 1) begin : g_run
                if (j < 2) begin : g_low
                    assign run[j] = ~below[j];
                end else begin : g_high
                    assign run[j] = ~below[j] & ~(|change[j-2:0]);
                end
            end

            assign far_target[16*i +: 16] = parameter_value ^ run;
            assign far_valid[i] = ~(run[15] & change[14]);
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
        stage_below <= below_bin;
        stage_far <= far_target;
        stage_far_valid <= far_valid;
    end

    wire [14:0] stage_tag = stage_fields[111:97];
    wire [9:0]  stage_chi2 = stage_fields[11:2];
    wire [RECORD-1:0] stage_record = {stage_tag, stage_fields[75:12], stage_chi2};

    // Line up the pending track and the entries in shift order
    // The buffer takes each decision a cycle late, from pending_shift and pending_record, so that
    // the late decision drives only a few registers. Until then entry k of the buffer as decided
    // is chain record k if it shifts and chain record k+1 if it keeps its place.
    assign chain_record = {entry_record, pending_record};
    assign chain_valid = {entry_valid, 1'b1};

    // Compare the stage track with every chain record
    genvar k;
    generate
        for (k = 0; k < 17; k = k + 1) begin : g_compare
            wire [RECORD-1:0] record = chain_record[RECORD*k +: RECORD];
            wire [14:0]       tag = record[88:74];
            wire [9:0]        chi2 = record[9:0];
            wire [3:0]        within_bins;

            for (i = 0; i < 4; i = i + 1) begin : g_parameter
                wire [15:0] value = record[10 + 16*i +: 16];
                wire [15:0] incoming = stage_fields[12 + 16*i +: 16];
                wire [15:0] below = stage_below[16*i +: 16];
                wire [15:0] near_difference = (value ^ incoming) & ~{below[14:0], 1'b1};
                wire [15:0] far_difference = (value ^ stage_far[16*i +: 16]) & ~below;
                wire        near_agrees = (near_difference == 16'd0);
                wire        far_agrees = (far_difference == 16'd0) & stage_far_valid[i];

                assign within_bins[i] = near_agrees | far_agrees;
            end

            assign found[k] = chain_valid[k] & (tag == stage_tag) & (&within_bins);
            assign blocking[k] = found[k] & (chi2 <= stage_chi2);
        end
    endgenerate

    // Choose each entry's result by its pending shift
    assign match = (found[15:0] & pending_shift) | (found[16:1] & ~pending_shift);
    assign blocked = (blocking[15:0] & pending_shift) | (blocking[16:1] & ~pending_shift);

    // Send, send as a replacement, or drop
    wire any_match = |match;
    wire duplicate = |blocked;
    wire insert = resolve & ~duplicate;

    // Shift entries up to the most recent match, or all of them
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_earlier
            if (k == 0) begin : g_first
                assign earlier_match[k] = 1'b0;
            end else begin : g_later
                assign earlier_match[k] = |match[k-1:0];
            end
        end
    endgenerate

    assign shift_enable = {16{insert}} & ~earlier_match;

    // Hold the decision for the buffer
    wire pending_clock;

    tf_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (resolve),
        .test_enable (scan_en),
        .gated_clk   (pending_clock)
    );

    always @(posedge pending_clock) begin
        pending_record <= stage_record;
    end

    always @(posedge clk) begin
        if (!rst_n)
            pending_shift <= 16'd0;
        else
            pending_shift <= shift_enable;
    end

    // Apply the pending decision to the buffer
    generate
        for (k = 0; k < 16; k = k + 1) begin : g_storage
            wire             entry_clock;
            reg [RECORD-1:0] record;

            tf_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (pending_shift[k]),
                .test_enable (scan_en),
                .gated_clk   (entry_clock)
            );

            always @(posedge entry_clock) begin
                record <= chain_record[RECORD*k +: RECORD];
            end

            assign entry_record[RECORD*k +: RECORD] = record;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            entry_valid <= 16'd0;
        else
            entry_valid <= (entry_valid & ~pending_shift) | (chain_valid[15:0] & pending_shift);
    end

    // Drive the outputs
    assign out_valid = insert;
    assign out_data = {stage_fields, any_match, stage_guessed};
    assign drop = resolve & duplicate;

endmodule
