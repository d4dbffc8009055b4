// Fit engine

module tf_engine #(
    parameter LANES = 9
) (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         cmb_valid,
    output wire         cmb_ready,
    input  wire [1:0]   cmb_kind,
    input  wire [159:0] cmb_data,

    output wire         res_valid,
    input  wire         res_ready,
    output wire         res_kind,
    output wire [111:0] res_data,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // Reset for the logic behind the port registers
    reg core_rst_n;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // Item queue
    wire         head_valid;
    wire [1:0]   head_kind;
    wire [159:0] head_data;
    wire         head_pop;

    tf_item_queue u_item_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .cmb_valid  (cmb_valid),
        .cmb_ready  (cmb_ready),
        .cmb_kind   (cmb_kind),
        .cmb_data   (cmb_data),
        .head_valid (head_valid),
        .head_kind  (head_kind),
        .head_data  (head_data),
        .head_pop   (head_pop)
    );

    // Sequencer
    wire                entry_freed;
    wire                fit_complete;
    wire                fit_dropped;
    wire [31:0]         sram_address;
    wire [3:0]          sram_enable;
    wire [3:0]          sram_write;
    wire [5*LANES-1:0]  fetch_select;
    wire [LANES-1:0]    gather_valid;
    wire [1:0]          offset_load;
    wire                word_load;
    wire [1:0]          word_sram;
    wire                word_replace;
    wire [1:0]          word_quarter;
    wire [31:0]         word_data;
    wire [31:0]         read_quarter;
    wire [15:0]         estimate_0;
    wire [15:0]         estimate_1;
    wire [16*6-1:0]     constraint_scaled;
    wire [16*LANES-1:0] lane_operand;
    wire [LANES-1:0]    product_valid;
    wire [11*LANES-1:0] row_select;
    wire                compress_first;
    wire                estimate_valid;
    wire                estimate_index;
    wire                capture_constraint;
    wire                capture_param;
    wire [9:0]          context_cut;
    wire [14:0]         context_event_tag;
    wire [4:0]          context_sector;
    wire                context_guessed;
    wire                reply_push;
    wire [111:0]        reply_data;

    tf_fit_sequencer #(
        .LANES (LANES)
    ) u_fit_sequencer (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .head_valid         (head_valid),
        .head_kind          (head_kind),
        .head_data          (head_data),
        .head_pop           (head_pop),
        .entry_freed        (entry_freed),
        .fit_complete       (fit_complete),
        .fit_dropped        (fit_dropped),
        .sram_address       (sram_address),
        .sram_enable        (sram_enable),
        .sram_write         (sram_write),
        .fetch_select       (fetch_select),
        .gather_valid       (gather_valid),
        .offset_load        (offset_load),
        .word_load          (word_load),
        .word_sram          (word_sram),
        .word_replace       (word_replace),
        .word_quarter       (word_quarter),
        .word_data          (word_data),
        .read_quarter       (read_quarter),
        .estimate_0         (estimate_0),
        .estimate_1         (estimate_1),
        .constraint_scaled  (constraint_scaled),
        .lane_operand       (lane_operand),
        .product_valid      (product_valid),
        .row_select         (row_select),
        .compress_first     (compress_first),
        .estimate_valid     (estimate_valid),
        .estimate_index     (estimate_index),
        .capture_constraint (capture_constraint),
        .capture_param      (capture_param),
        .context_cut        (context_cut),
        .context_event_tag  (context_event_tag),
        .context_sector     (context_sector),
        .context_guessed    (context_guessed),
        .reply_push         (reply_push),
        .reply_data         (reply_data)
    );

    // Constant store
    wire [16*LANES-1:0] lane_constant;
    wire [16*11-1:0]    offsets;

    tf_constant_store #(
        .LANES (LANES)
    ) u_constant_store (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .sram_address  (sram_address),
        .sram_enable   (sram_enable),
        .sram_write    (sram_write),
        .fetch_select  (fetch_select),
        .offset_load   (offset_load),
        .word_load     (word_load),
        .word_sram     (word_sram),
        .word_replace  (word_replace),
        .word_quarter  (word_quarter),
        .word_data     (word_data),
        .lane_constant (lane_constant),
        .offsets       (offsets),
        .read_quarter  (read_quarter)
    );

    // Multiplier lanes
    wire [32*LANES-1:0] product_sum;
    wire [32*LANES-1:0] product_carry;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            tf_lane u_lane (
                .clk               (clk),
                .scan_en           (scan_en),
                .load_enable       (gather_valid[lane]),
                .multiplicand_next (lane_constant[16*lane+15:16*lane]),
                .multiplier_next   (lane_operand[16*lane+15:16*lane]),
                .product_enable    (product_valid[lane]),
                .product_sum       (product_sum[32*lane+31:32*lane]),
                .product_carry     (product_carry[32*lane+31:32*lane])
            );
        end
    endgenerate

    // Accumulators
    wire              param_valid;
    wire [16*5-1:0]   parameters;

    tf_accumulator_bank #(
        .LANES (LANES)
    ) u_accumulator_bank (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .product_sum       (product_sum),
        .product_carry     (product_carry),
        .row_select        (row_select),
        .compress_first    (compress_first),
        .estimate_valid    (estimate_valid),
        .estimate_index    (estimate_index),
        .offsets           (offsets),
        .capture_param     (capture_param),
        .param_taken       (fit_complete),
        .constraint_scaled (constraint_scaled),
        .estimate_0        (estimate_0),
        .estimate_1        (estimate_1),
        .param_valid       (param_valid),
        .parameters        (parameters)
    );

    // Chi-square and cut
    wire         track_push;
    wire [111:0] track_data;

    tf_chi2_unit u_chi2_unit (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .capture_constraint (capture_constraint),
        .constraint_scaled  (constraint_scaled),
        .cut                (context_cut),
        .event_tag          (context_event_tag),
        .sector             (context_sector),
        .guessed            (context_guessed),
        .param_valid        (param_valid),
        .parameters         (parameters),
        .fit_complete       (fit_complete),
        .fit_dropped        (fit_dropped),
        .track_push         (track_push),
        .track_data         (track_data)
    );

    // Result queue; tracks and replies never meet
    tf_result_queue u_result_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .push        (track_push | reply_push),
        .push_kind   (reply_push),
        .push_data   (reply_push ? reply_data : track_data),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_kind    (res_kind),
        .res_data    (res_data),
        .entry_freed (entry_freed)
    );

    // Scan chains are stitched in layout
    assign scan_out = 4'd0;

endmodule
