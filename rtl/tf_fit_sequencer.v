// Fit sequencer

module tf_fit_sequencer #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // Item queue head
    input  wire                head_valid,
    input  wire [1:0]          head_kind,
    input  wire [159:0]        head_data,
    output wire                head_pop,

    // Result queue credits
    input  wire                entry_freed,
    input  wire                fit_complete,
    input  wire                fit_dropped,

    // SRAM requests, registered in the constant store
    output reg  [31:0]         sram_address,
    output reg  [3:0]          sram_enable,
    output reg  [3:0]          sram_write,

    // Fetch and gather stages
    output wire [5*LANES-1:0]  fetch_select,
    output wire [LANES-1:0]    gather_valid,
    output wire [1:0]          offset_load,
    output wire                word_load,
    output wire [1:0]          word_sram,
    output wire                word_replace,
    output wire [1:0]          word_quarter,
    output wire [31:0]         word_data,
    input  wire [31:0]         read_quarter,

    // Lane operands
    input  wire [15:0]         estimate_0,
    input  wire [15:0]         estimate_1,
    input  wire [16*6-1:0]     constraint_scaled,
    output wire [16*LANES-1:0] lane_operand,

    // Lane products
    output wire [LANES-1:0]    product_valid,

    // Compress and accumulate stages
    output reg  [11*LANES-1:0] row_select,
    output wire                compress_first,
    output wire                estimate_valid,
    output wire                estimate_index,
    output wire                capture_constraint,
    output wire                capture_param,

    // Oldest fit in flight
    output wire [9:0]          context_cut,
    output wire [14:0]         context_event_tag,
    output wire [4:0]          context_sector,
    output wire                context_guessed,

    // Replies
    output wire                reply_push,
    output wire [111:0]        reply_data
);

    localparam ROWS = 11;

    localparam KIND_FIT = 2'd0;
    localparam KIND_CONSTANT_WRITE = 2'd1;
    localparam KIND_CONTROL_WRITE = 2'd2;
    localparam KIND_CONSTANT_READ = 2'd3;

    localparam OPERAND_COORDINATE = 2'd0;
    localparam OPERAND_ESTIMATE_0 = 2'd1;
    localparam OPERAND_ESTIMATE_1 = 2'd2;
    localparam OPERAND_CONSTRAINT = 2'd3;

    localparam ROW_NONE = 4'd15;

    localparam [7:0] LANE_COUNT = LANES;

    // Column and row of a product place
    function [7:0] place_position;
        input [7:0] place;
        integer step;
        reg [3:0] column;
        reg [3:0] row;
        begin
            column = 4'd0;
            if (place < 8'd66) begin
                for (step = 1; step < 11; step = step + 1) begin
                    if ({24'd0, place} >= 6 * step) begin
                        column = step[3:0];
                    end
                end
                row = place[3:0] - 4'd6 * column;
            end else begin
                for (step = 1; step < 11; step = step + 1) begin
                    if ({24'd0, place} >= 66 + 5 * step) begin
                        column = step[3:0];
                    end
                end
                row = place[3:0] - 4'd12 - 4'd5 * column;
            end
            place_position = {column, row};
        end
    endfunction

    // Head item fields
    wire head_fit = head_valid & (head_kind == KIND_FIT);
    wire head_control = head_valid & (head_kind != KIND_FIT);

    wire [14:0]  head_event_tag = head_data[159:145];
    wire [4:0]   head_sector = head_data[144:140];
    wire [7:0]   head_mask = head_data[139:132];
    wire [131:0] head_coordinates = head_data[131:0];

    wire [31:0] item_data = head_data[31:0];
    wire [1:0]  item_quarter = head_data[33:32];
    wire [4:0]  item_word = head_data[38:34];
    wire [4:0]  item_sector = head_data[43:39];
    wire [3:0]  item_tag = head_data[47:44];
    wire [7:0]  item_index = head_data[55:48];

    // Missing layer of the head combination
    reg [2:0] missing_layer;
    integer layer;
    always @* begin
        missing_layer = 3'd0;
        for (layer = 7; layer >= 0; layer = layer - 1) begin
            if (!head_mask[layer]) begin
                missing_layer = layer[2:0];
            end
        end
    end

    wire       head_guessed = ~&head_mask;
    wire       head_pixel = (missing_layer < 3'd3);
    wire [7:0] head_first_missing = !head_guessed ? 8'd0 : (head_pixel ? {4'd0, missing_layer, 1'b0} : {5'd0, missing_layer} + 8'd3);
    wire [7:0] head_missing_count = !head_guessed ? 8'd0 : (head_pixel ? 8'd2 : 8'd1);

    wire [7:0] head_skip_start = 8'd6 * head_first_missing;
    wire [7:0] head_skip_offset = 8'd6 * head_missing_count;

    reg [7:0] head_estimate_base;
    always @* begin
        case (missing_layer)
            3'd0: head_estimate_base = 8'd0;
            3'd1: head_estimate_base = 8'd12;
            3'd2: head_estimate_base = 8'd24;
            3'd3: head_estimate_base = 8'd36;
            3'd4: head_estimate_base = 8'd42;
            3'd5: head_estimate_base = 8'd48;
            3'd6: head_estimate_base = 8'd54;
            default: head_estimate_base = 8'd60;
        endcase
    end

    // Fit state
    reg         fit_active;
    reg [4:0]   relative_cycle;
    reg [7:0]   present_index;
    reg [7:0]   missing_index;
    reg         missing_phase;
    reg         missing_active;
    reg [1:0]   estimate_count;
    reg         estimate_armed;
    reg [4:0]   estimate_due_cycle;
    reg         missing_armed;
    reg [4:0]   missing_due_cycle;
    reg [1:0]   offsets_prefetched;
    reg         control_busy;
    reg [2:0]   control_step;
    reg [1:0]   credit_count;
    reg [9:0]   cut;

    // Constants of the fit being issued
    reg         fit_guessed;
    reg [1:0]   fit_missing_count;
    reg [7:0]   fit_present_length;
    reg [7:0]   fit_constraint_length;
    reg [7:0]   fit_skip_start;
    reg [7:0]   fit_parameter_skip;
    reg [7:0]   fit_skip_offset;
    reg [7:0]   fit_parameter_offset;
    reg [7:0]   fit_missing_constraint_place;
    reg [7:0]   fit_missing_parameter_place;
    reg [7:0]   fit_missing_constraint_length;
    reg [7:0]   fit_missing_parameter_length;
    reg [7:0]   fit_estimate_place;
    reg [4:0]   fit_sector;
    reg [131:0] fit_coordinates;

    // Candidate windows, prepared a cycle ahead
    reg [LANES-1:0]   present_candidate_valid;
    reg [8*LANES-1:0] present_candidate_place;
    reg [3:0]         present_candidate_uses;
    reg               present_candidate_constraint_done;
    reg               present_candidate_last;
    reg               present_candidate_arm;

    reg [LANES-1:0]   missing_candidate_valid;
    reg [8*LANES-1:0] missing_candidate_place;
    reg [LANES-1:0]   missing_candidate_second;
    reg [3:0]         missing_candidate_uses;
    reg               missing_candidate_end;

    // Choose this cycle's window. Present columns go out in place order. In a
    // guessed fit an estimate window replaces a present window four cycles
    // after the last present constraint place, once the scaled terms are in
    // the accumulators. The missing columns follow the present ones, no
    // earlier than four cycles after the last estimate window, when the
    // estimate is back; constraint rows go before parameter rows.
    wire present_remaining = (present_index < fit_present_length);
    wire estimate_remaining = (estimate_count != fit_missing_count);

    wire estimate_issue = fit_active & estimate_remaining & estimate_armed & (relative_cycle >= estimate_due_cycle);
    wire present_issue = fit_active & ~estimate_issue & present_remaining;
    wire missing_issue = fit_active & ~estimate_issue & ~present_remaining & missing_active & missing_armed
                         & (relative_cycle >= missing_due_cycle);
    wire window_issue = estimate_issue | present_issue | missing_issue;

    wire present_constraint_done = present_issue & ~fit_guessed & present_candidate_constraint_done;
    wire present_last = present_issue & ~fit_guessed & present_candidate_last;
    wire missing_constraint_done = missing_issue & ~missing_phase & missing_candidate_end;
    wire missing_last = missing_issue & missing_phase & missing_candidate_end;
    wire window_constraint_done = present_constraint_done | missing_constraint_done;
    wire window_last = present_last | missing_last;
    wire window_first = present_issue & (relative_cycle == 5'd0);
    wire arm_estimate = present_issue & fit_guessed & ~estimate_armed & present_candidate_arm;
    wire last_estimate = estimate_issue & (estimate_count + 2'd1 == fit_missing_count);

    wire [7:0] present_end = present_index + LANE_COUNT;
    wire [7:0] missing_end = missing_index + LANE_COUNT;

    // Estimate window: lanes 0 to 5 read one row of terms
    wire [7:0] estimate_start = fit_estimate_place + (estimate_count[0] ? 8'd6 : 8'd0);

    // Lane places of the window
    wire [LANES-1:0]   lane_valid;
    wire [8*LANES-1:0] lane_place;
    wire [2*LANES-1:0] lane_kind;
    wire [LANES-1:0]   estimate_lane_valid;
    wire [8*LANES-1:0] estimate_lane_place;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : window
            localparam [7:0] LANE_OFFSET = lane;

            assign estimate_lane_valid[lane] = (lane < 6);
            assign estimate_lane_place[8*lane+7:8*lane] = estimate_start + LANE_OFFSET;

            assign lane_valid[lane] = present_issue ? present_candidate_valid[lane]
                                    : (missing_issue ? missing_candidate_valid[lane] : (estimate_issue & estimate_lane_valid[lane]));
            assign lane_place[8*lane+7:8*lane] = present_issue ? present_candidate_place[8*lane+7:8*lane]
                                               : (missing_issue ? missing_candidate_place[8*lane+7:8*lane]
                                                                : estimate_lane_place[8*lane+7:8*lane]);
            assign lane_kind[2*lane+1:2*lane] = estimate_issue ? OPERAND_CONSTRAINT
                                              : (missing_issue ? (missing_candidate_second[lane] ? OPERAND_ESTIMATE_1 : OPERAND_ESTIMATE_0)
                                                               : OPERAND_COORDINATE);
        end
    endgenerate

    // SRAMs that a set of lanes reads
    function [3:0] sram_uses;
        input [LANES-1:0]   valid;
        input [8*LANES-1:0] place;
        integer use_lane;
        begin
            sram_uses = 4'd0;
            for (use_lane = 0; use_lane < LANES; use_lane = use_lane + 1) begin
                if (valid[use_lane]) begin
                    sram_uses[place[8*use_lane+3 +: 2]] = 1'b1;
                end
            end
        end
    endfunction

    wire [3:0] estimate_uses = sram_uses(estimate_lane_valid, estimate_lane_place);
    wire [3:0] window_uses = present_issue ? present_candidate_uses
                           : (missing_issue ? missing_candidate_uses : (estimate_issue ? estimate_uses : 4'd0));

    // Offsets are words 16 and 17, read from SRAMs 0 and 1 when a window
    // leaves them free; an estimate window counts as busy
`ifdef TF_SRAM_256X256
    // With two 256 x 256 SRAMs both offsets lie in SRAM 0, which holds positions 0 and 1, and are
    // read together in one access when a window leaves that SRAM free
    wire [1:0] offset_busy = {2{(present_issue & (|present_candidate_uses[1:0]))
                              | (missing_issue & (|missing_candidate_uses[1:0]))
                              | estimate_issue}};
`else
    wire [1:0] offset_busy = (present_issue ? present_candidate_uses[1:0] : 2'd0)
                           | (missing_issue ? missing_candidate_uses[1:0] : 2'd0)
                           | {2{estimate_issue}};
`endif

    // Start of a fit or a register item
    wire credit_available = (credit_count != 2'd2);
    wire fit_done = window_issue & window_last;
    wire sequencer_free = ~control_busy & (~fit_active | fit_done);

    wire start_fit = head_fit & credit_available & sequencer_free & (&(offsets_prefetched | ~offset_busy));
    wire prefetch_allowed = head_fit & ~start_fit & ~control_busy & (~fit_active | (relative_cycle >= 5'd3));
    wire [1:0] prefetch = {2{prefetch_allowed}} & ~offsets_prefetched & ~offset_busy;
    wire [1:0] offset_read = ({2{start_fit}} & ~offsets_prefetched) | prefetch;

    reg [1:0] context_count;
    wire context_empty = (context_count == 2'd0);
    wire start_control = head_control & credit_available & ~fit_active & ~control_busy & context_empty;

    wire control_write = (head_kind == KIND_CONTROL_WRITE);
    wire constant_write = (head_kind == KIND_CONSTANT_WRITE);
    wire control_request = (start_control & ~control_write) | (control_busy & (control_step == 3'd3) & constant_write);
    wire control_finish = control_busy & (control_step == 3'd4);

    assign head_pop = start_fit | (start_control & control_write) | control_finish;

    // SRAM requests
    wire [2:0] window_high = lane_place[7:5];
    wire [1:0] window_low = lane_place[4:3];

    integer bank;
    always @* begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
            sram_address[8*bank +: 8] = {fit_sector, window_high + {2'd0, (bank < window_low)}};
            sram_enable[bank] = window_issue & window_uses[bank];
            sram_write[bank] = 1'b0;
            if (bank < 2 && offset_read[bank]) begin
                sram_address[8*bank +: 8] = {head_sector, 3'd4};
                sram_enable[bank] = 1'b1;
            end
`ifdef TF_SRAM_256X256
            // A register item addresses both positions of its SRAM, which holds the word in one half
            if (control_request && item_word[1] == bank[1]) begin
`else
            if (control_request && item_word[1:0] == bank[1:0]) begin
`endif
                sram_address[8*bank +: 8] = {item_sector, item_word[4:2]};
                sram_enable[bank] = 1'b1;
                sram_write[bank] = control_busy & constant_write;
            end
        end
    end

    // Fit state updates
    always @(posedge clk) begin
        if (!rst_n) begin
            fit_active <= 1'b0;
            relative_cycle <= 5'd0;
            present_index <= 8'd0;
            missing_index <= 8'd0;
            missing_phase <= 1'b0;
            missing_active <= 1'b0;
            estimate_count <= 2'd0;
            estimate_armed <= 1'b0;
            estimate_due_cycle <= 5'd0;
            missing_armed <= 1'b0;
            missing_due_cycle <= 5'd0;
            offsets_prefetched <= 2'd0;
        end else begin
            if (start_fit) begin
                fit_active <= 1'b1;
                relative_cycle <= 5'd0;
                present_index <= 8'd0;
                missing_index <= 8'd0;
                missing_phase <= 1'b0;
                missing_active <= head_guessed;
                estimate_count <= 2'd0;
                estimate_armed <= 1'b0;
                missing_armed <= 1'b0;
            end else begin
                if (fit_done) begin
                    fit_active <= 1'b0;
                end
                if (fit_active && relative_cycle != 5'd31) begin
                    relative_cycle <= relative_cycle + 5'd1;
                end
                if (present_issue) begin
                    present_index <= present_end;
                end
                if (arm_estimate) begin
                    estimate_armed <= 1'b1;
                    estimate_due_cycle <= relative_cycle + 5'd4;
                end
                if (estimate_issue) begin
                    estimate_count <= estimate_count + 2'd1;
                end
                if (last_estimate) begin
                    missing_armed <= 1'b1;
                    missing_due_cycle <= relative_cycle + 5'd4;
                end
                if (missing_issue) begin
                    if (missing_candidate_end) begin
                        missing_index <= 8'd0;
                        missing_phase <= 1'b1;
                        missing_active <= ~missing_phase;
                    end else begin
                        missing_index <= missing_end;
                    end
                end
            end
            if (start_fit) begin
                offsets_prefetched <= 2'd0;
            end else begin
                offsets_prefetched <= offsets_prefetched | prefetch;
            end
        end
    end

    // Next candidate windows
    wire [LANES-1:0]   present_next_valid;
    wire [8*LANES-1:0] present_next_place;
    wire [LANES-1:0]   present_start_valid;
    wire [8*LANES-1:0] present_start_place;
    wire [LANES-1:0]   missing_next_valid;
    wire [8*LANES-1:0] missing_next_place;
    wire [LANES-1:0]   missing_next_second;
    wire [LANES-1:0]   missing_start_valid;
    wire [8*LANES-1:0] missing_start_place;
    wire [LANES-1:0]   missing_start_second;

    wire [7:0] missing_next_index = missing_candidate_end ? 8'd0 : missing_end;
    wire       missing_next_phase = missing_candidate_end | missing_phase;
    wire [7:0] missing_next_length = missing_next_phase ? fit_missing_parameter_length : fit_missing_constraint_length;
    wire [7:0] missing_next_start = missing_next_phase ? fit_missing_parameter_place : fit_missing_constraint_place;
    wire [7:0] head_missing_length = 8'd6 * head_missing_count;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : candidate
            localparam [7:0] LANE_OFFSET = lane;

            // Present window after the one issued now
            wire [7:0] present_entry = present_end + LANE_OFFSET;
            wire [7:0] present_offset = (present_entry < fit_skip_start) ? 8'd0
                                      : ((present_entry < fit_parameter_skip) ? fit_skip_offset : fit_parameter_offset);
            assign present_next_valid[lane] = (present_entry < fit_present_length);
            assign present_next_place[8*lane+7:8*lane] = present_entry + present_offset;

            // First present window of the head combination
            assign present_start_valid[lane] = 1'b1;
            assign present_start_place[8*lane+7:8*lane] = (LANE_OFFSET < head_skip_start) ? LANE_OFFSET
                                                                                          : LANE_OFFSET + head_skip_offset;

            // Missing-column window after the one issued now
            wire [7:0] missing_entry = missing_next_index + LANE_OFFSET;
            assign missing_next_valid[lane] = (missing_entry < missing_next_length);
            assign missing_next_place[8*lane+7:8*lane] = missing_next_start + missing_entry;
            assign missing_next_second[lane] = missing_next_phase ? (missing_entry >= 8'd5) : (missing_entry >= 8'd6);

            // First missing-column window of the head combination
            assign missing_start_valid[lane] = (LANE_OFFSET < head_missing_length);
            assign missing_start_place[8*lane+7:8*lane] = head_skip_start + LANE_OFFSET;
            assign missing_start_second[lane] = (LANE_OFFSET >= 8'd6);
        end
    endgenerate

    wire present_candidate_clk;
    wire missing_candidate_clk;

    tf_clock_gate u_present_candidate_gate (
        .clk         (clk),
        .enable      (start_fit | present_issue),
        .test_enable (scan_en),
        .gated_clk   (present_candidate_clk)
    );

    always @(posedge present_candidate_clk) begin
        if (start_fit) begin
            present_candidate_valid <= present_start_valid;
            present_candidate_place <= present_start_place;
            present_candidate_uses <= sram_uses(present_start_valid, present_start_place);
            present_candidate_constraint_done <= 1'b0;
            present_candidate_last <= 1'b0;
            present_candidate_arm <= 1'b0;
        end else begin
            present_candidate_valid <= present_next_valid;
            present_candidate_place <= present_next_place;
            present_candidate_uses <= sram_uses(present_next_valid, present_next_place);
            present_candidate_constraint_done <= (present_end < 8'd66) & (present_end + LANE_COUNT >= 8'd66);
            present_candidate_last <= (present_end + LANE_COUNT >= fit_present_length);
            present_candidate_arm <= (present_end + LANE_COUNT >= fit_constraint_length);
        end
    end

    tf_clock_gate u_missing_candidate_gate (
        .clk         (clk),
        .enable      (start_fit | missing_issue),
        .test_enable (scan_en),
        .gated_clk   (missing_candidate_clk)
    );

    always @(posedge missing_candidate_clk) begin
        if (start_fit) begin
            missing_candidate_valid <= missing_start_valid;
            missing_candidate_place <= missing_start_place;
            missing_candidate_second <= missing_start_second;
            missing_candidate_uses <= sram_uses(missing_start_valid, missing_start_place);
            missing_candidate_end <= (LANE_COUNT >= head_missing_length);
        end else begin
            missing_candidate_valid <= missing_next_valid;
            missing_candidate_place <= missing_next_place;
            missing_candidate_second <= missing_next_second;
            missing_candidate_uses <= sram_uses(missing_next_valid, missing_next_place);
            missing_candidate_end <= (missing_next_index + LANE_COUNT >= missing_next_length);
        end
    end

    // Constants of a starting fit
    wire context_clk;

    tf_clock_gate u_context_gate (
        .clk         (clk),
        .enable      (start_fit),
        .test_enable (scan_en),
        .gated_clk   (context_clk)
    );

    always @(posedge context_clk) begin
        fit_guessed <= head_guessed;
        fit_missing_count <= head_missing_count[1:0];
        fit_present_length <= 8'd121 - 8'd11 * head_missing_count;
        fit_constraint_length <= 8'd66 - 8'd6 * head_missing_count;
        fit_skip_start <= 8'd6 * head_first_missing;
        fit_parameter_skip <= 8'd66 - 8'd6 * head_missing_count + 8'd5 * head_first_missing;
        fit_skip_offset <= 8'd6 * head_missing_count;
        fit_parameter_offset <= 8'd11 * head_missing_count;
        fit_missing_constraint_place <= 8'd6 * head_first_missing;
        fit_missing_parameter_place <= 8'd66 + 8'd5 * head_first_missing;
        fit_missing_constraint_length <= 8'd6 * head_missing_count;
        fit_missing_parameter_length <= 8'd5 * head_missing_count;
        fit_estimate_place <= 8'd144 + head_estimate_base;
        fit_sector <= head_sector;
        fit_coordinates <= head_coordinates;
    end

    // Register items
    always @(posedge clk) begin
        if (!rst_n) begin
            control_busy <= 1'b0;
            control_step <= 3'd0;
            cut <= 10'd1023;
        end else begin
            if (start_control && !control_write) begin
                control_busy <= 1'b1;
                control_step <= 3'd1;
            end else if (control_busy) begin
                control_step <= control_step + 3'd1;
                if (control_step == 3'd4) begin
                    control_busy <= 1'b0;
                end
            end
            if (start_control && control_write && item_index == 8'd0) begin
                cut <= item_data[9:0];
            end
        end
    end

    assign word_load = control_busy & (control_step == 3'd3);
    assign word_sram = item_word[1:0];
    assign word_replace = constant_write;
    assign word_quarter = item_quarter;
    assign word_data = item_data;

    // Register each reply, so that the result queue's select comes straight
    // from a flop
    wire reply_next = (start_control & control_write) | control_finish;
    wire reply_clk;

    reg        reply_valid;
    reg [36:0] reply_fields;

    tf_clock_gate u_reply_gate (
        .clk         (clk),
        .enable      (reply_next),
        .test_enable (scan_en),
        .gated_clk   (reply_clk)
    );

    always @(posedge reply_clk) begin
        reply_fields <= {(head_kind != KIND_CONSTANT_READ), item_tag, (head_kind == KIND_CONSTANT_READ) ? read_quarter : 32'd0};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reply_valid <= 1'b0;
        end else begin
            reply_valid <= reply_next;
        end
    end

    assign reply_push = reply_valid;
    assign reply_data = {75'd0, reply_fields};

    // Result queue credits
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_count <= 2'd0;
        end else begin
            credit_count <= credit_count + {1'b0, start_fit | start_control} - {1'b0, entry_freed} - {1'b0, fit_dropped};
        end
    end

    // Context of fits in flight
    reg [30:0] context_entry0;
    reg [30:0] context_entry1;
    reg        context_write_pointer;
    reg        context_read_pointer;

    wire context_entry0_clk;
    wire context_entry1_clk;

    tf_clock_gate u_context_entry0_gate (
        .clk         (clk),
        .enable      (start_fit & ~context_write_pointer),
        .test_enable (scan_en),
        .gated_clk   (context_entry0_clk)
    );

    tf_clock_gate u_context_entry1_gate (
        .clk         (clk),
        .enable      (start_fit & context_write_pointer),
        .test_enable (scan_en),
        .gated_clk   (context_entry1_clk)
    );

    always @(posedge context_entry0_clk) begin
        context_entry0 <= {cut, head_event_tag, head_sector, head_guessed};
    end

    always @(posedge context_entry1_clk) begin
        context_entry1 <= {cut, head_event_tag, head_sector, head_guessed};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            context_write_pointer <= 1'b0;
            context_read_pointer <= 1'b0;
            context_count <= 2'd0;
        end else begin
            context_write_pointer <= context_write_pointer ^ start_fit;
            context_read_pointer <= context_read_pointer ^ fit_complete;
            context_count <= context_count + {1'b0, start_fit} - {1'b0, fit_complete};
        end
    end

    wire [30:0] context_head = context_read_pointer ? context_entry1 : context_entry0;

    assign context_cut = context_head[30:21];
    assign context_event_tag = context_head[20:6];
    assign context_sector = context_head[5:1];
    assign context_guessed = context_head[0];

    // Issue stage registers
    reg [LANES-1:0]   issue_valid;
    reg [8*LANES-1:0] issue_place;
    reg [2*LANES-1:0] issue_kind;
    reg               issue_first;
    reg               issue_estimate;
    reg               issue_estimate_index;
    reg               issue_constraint_done;
    reg               issue_last;
    reg [1:0]         issue_offset_read;

    always @(posedge clk) begin
        issue_place <= lane_place;
        issue_kind <= lane_kind;
        issue_estimate_index <= estimate_count[0];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= {LANES{1'b0}};
            issue_first <= 1'b0;
            issue_estimate <= 1'b0;
            issue_constraint_done <= 1'b0;
            issue_last <= 1'b0;
            issue_offset_read <= 2'd0;
        end else begin
            issue_valid <= lane_valid;
            issue_first <= window_first;
            issue_estimate <= estimate_issue;
            issue_constraint_done <= window_constraint_done;
            issue_last <= fit_done;
            issue_offset_read <= offset_read;
        end
    end

    // Column and row of each lane
    wire [5*LANES-1:0] lookup_select;
    wire [4*LANES-1:0] lookup_column;
    wire [4*LANES-1:0] lookup_row;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lookup
            wire [7:0] place = issue_place[8*lane+7:8*lane];
            wire [7:0] position = place_position(place);
            assign lookup_select[5*lane+4:5*lane] = place[4:0];
            assign lookup_column[4*lane+3:4*lane] = position[7:4];
            assign lookup_row[4*lane+3:4*lane] = issue_estimate ? ROW_NONE : position[3:0];
        end
    endgenerate

    // Fetch stage registers, while the SRAMs are read
    reg [LANES-1:0]   fetch_lane_valid;
    reg [5*LANES-1:0] fetch_lane_select;
    reg [4*LANES-1:0] fetch_column;
    reg [4*LANES-1:0] fetch_row;
    reg [2*LANES-1:0] fetch_kind;
    reg               fetch_first;
    reg               fetch_estimate;
    reg               fetch_estimate_index;
    reg               fetch_constraint_done;
    reg               fetch_last;
    reg [1:0]         fetch_offset_read;

    always @(posedge clk) begin
        fetch_lane_select <= lookup_select;
        fetch_column <= lookup_column;
        fetch_row <= lookup_row;
        fetch_kind <= issue_kind;
        fetch_estimate_index <= issue_estimate_index;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_lane_valid <= {LANES{1'b0}};
            fetch_first <= 1'b0;
            fetch_estimate <= 1'b0;
            fetch_constraint_done <= 1'b0;
            fetch_last <= 1'b0;
            fetch_offset_read <= 2'd0;
        end else begin
            fetch_lane_valid <= issue_valid;
            fetch_first <= issue_first;
            fetch_estimate <= issue_estimate;
            fetch_constraint_done <= issue_constraint_done;
            fetch_last <= issue_last;
            fetch_offset_read <= issue_offset_read;
        end
    end

    assign fetch_select = fetch_lane_select;

    // Gather stage registers, while the read words are gathered
    reg [LANES-1:0]   gather_lane_valid;
    reg [4*LANES-1:0] gather_column;
    reg [4*LANES-1:0] gather_row;
    reg [2*LANES-1:0] gather_kind;
    reg               gather_first;
    reg               gather_estimate;
    reg               gather_estimate_index;
    reg               gather_constraint_done;
    reg               gather_last;
    reg [1:0]         gather_offset_read;
    reg [131:0]       gather_coordinates;

    always @(posedge clk) begin
        gather_column <= fetch_column;
        gather_row <= fetch_row;
        gather_kind <= fetch_kind;
        gather_estimate_index <= fetch_estimate_index;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            gather_lane_valid <= {LANES{1'b0}};
            gather_first <= 1'b0;
            gather_estimate <= 1'b0;
            gather_constraint_done <= 1'b0;
            gather_last <= 1'b0;
            gather_offset_read <= 2'd0;
        end else begin
            gather_lane_valid <= fetch_lane_valid;
            gather_first <= fetch_first;
            gather_estimate <= fetch_estimate;
            gather_constraint_done <= fetch_constraint_done;
            gather_last <= fetch_last;
            gather_offset_read <= fetch_offset_read;
        end
    end

    // Coordinates follow the fit's first window
    wire coordinate_clk;

    tf_clock_gate u_coordinate_gate (
        .clk         (clk),
        .enable      (fetch_first),
        .test_enable (scan_en),
        .gated_clk   (coordinate_clk)
    );

    always @(posedge coordinate_clk) begin
        gather_coordinates <= fit_coordinates;
    end

    assign offset_load = gather_offset_read;

    // Lane operands, registered in the lanes
    assign gather_valid = gather_lane_valid;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : operand
            wire [3:0] column = gather_column[4*lane+3:4*lane];
            wire [1:0] kind = gather_kind[2*lane+1:2*lane];
            reg  [11:0] coordinate;
            reg  [15:0] value;
            integer coordinate_index;

            always @* begin
                coordinate = 12'd0;
                for (coordinate_index = 0; coordinate_index < 11; coordinate_index = coordinate_index + 1) begin
                    if (column == coordinate_index[3:0]) begin
                        coordinate = gather_coordinates[12*coordinate_index +: 12];
                    end
                end
            end

            if (lane < 6) begin : constraint_lane
                always @* begin
                    case (kind)
                        OPERAND_COORDINATE: value = {4'd0, coordinate};
                        OPERAND_ESTIMATE_0: value = estimate_0;
                        OPERAND_ESTIMATE_1: value = estimate_1;
                        default: value = constraint_scaled[16*lane+15:16*lane];
                    endcase
                end
            end else begin : plain_lane
                always @* begin
                    case (kind)
                        OPERAND_COORDINATE: value = {4'd0, coordinate};
                        OPERAND_ESTIMATE_0: value = estimate_0;
                        default: value = estimate_1;
                    endcase
                end
            end

            assign lane_operand[16*lane+15:16*lane] = value;
        end
    endgenerate

    // Multiplier stage registers
    reg [LANES-1:0]   multiply_valid;
    reg [4*LANES-1:0] multiply_row;
    reg               multiply_first;
    reg               multiply_estimate;
    reg               multiply_estimate_index;
    reg               multiply_constraint_done;
    reg               multiply_last;

    always @(posedge clk) begin
        multiply_row <= gather_row;
        multiply_estimate_index <= gather_estimate_index;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            multiply_valid <= {LANES{1'b0}};
            multiply_first <= 1'b0;
            multiply_estimate <= 1'b0;
            multiply_constraint_done <= 1'b0;
            multiply_last <= 1'b0;
        end else begin
            multiply_valid <= gather_lane_valid;
            multiply_first <= gather_first;
            multiply_estimate <= gather_estimate;
            multiply_constraint_done <= gather_constraint_done;
            multiply_last <= gather_last;
        end
    end

    assign product_valid = multiply_valid;

    // Compress stage registers
    reg compress_first_flag;
    reg compress_estimate;
    reg compress_estimate_index;
    reg compress_constraint_done;
    reg compress_last;

    integer select_lane;
    integer select_row;
    always @(posedge clk) begin
        if (!rst_n) begin
            row_select <= {ROWS*LANES{1'b0}};
        end else begin
            for (select_lane = 0; select_lane < LANES; select_lane = select_lane + 1) begin
                for (select_row = 0; select_row < ROWS; select_row = select_row + 1) begin
                    row_select[ROWS*select_lane+select_row] <= multiply_valid[select_lane]
                        & (multiply_row[4*select_lane +: 4] == select_row[3:0]);
                end
            end
        end
    end

    always @(posedge clk) begin
        compress_estimate_index <= multiply_estimate_index;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            compress_first_flag <= 1'b0;
            compress_estimate <= 1'b0;
            compress_constraint_done <= 1'b0;
            compress_last <= 1'b0;
        end else begin
            compress_first_flag <= multiply_first;
            compress_estimate <= multiply_estimate;
            compress_constraint_done <= multiply_constraint_done;
            compress_last <= multiply_last;
        end
    end

    assign compress_first = compress_first_flag;
    assign estimate_valid = compress_estimate;
    assign estimate_index = compress_estimate_index;

    // Accumulate stage registers
    reg accumulate_constraint_done;
    reg accumulate_last;
    reg capture_constraint_flag;
    reg capture_param_flag;

    always @(posedge clk) begin
        if (!rst_n) begin
            accumulate_constraint_done <= 1'b0;
            accumulate_last <= 1'b0;
            capture_constraint_flag <= 1'b0;
            capture_param_flag <= 1'b0;
        end else begin
            accumulate_constraint_done <= compress_constraint_done;
            accumulate_last <= compress_last;
            capture_constraint_flag <= accumulate_constraint_done;
            capture_param_flag <= accumulate_last;
        end
    end

    assign capture_constraint = capture_constraint_flag;
    assign capture_param = capture_param_flag;

endmodule
