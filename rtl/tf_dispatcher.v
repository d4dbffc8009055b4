// Combination dispatcher

module tf_dispatcher (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         combination_valid,
    input  wire [159:0] combination_data,
    output wire         combination_take,

    input  wire         item_valid,
    input  wire         item_broadcast,
    input  wire [1:0]   item_kind,
    input  wire [2:0]   item_engine,
    input  wire [55:0]  item_data,
    output wire         item_issued,

    input  wire [7:0]   cmb_ready,
    output wire [7:0]   cmb_valid,
    output wire [1:0]   cmb_kind,
    output wire [159:0] cmb_data
);

    reg [7:0]   ready_seen;
    reg [7:0]   valid;
    reg [7:0]   valid_previous;
    reg [7:0]   above_last;
    reg [1:0]   kind;
    reg [159:0] data;

    // Find the engines sure to have a free queue entry next cycle
    // cmb_ready is seen one cycle late, so an engine served in either of the last two cycles waits.
    wire [7:0] eligible = ready_seen & ~valid & ~valid_previous;
    wire       all_eligible = &eligible;

    // Issue the ordered item once its engines can take it
    wire [7:0] item_target = 8'd1 << item_engine;
    wire       item_target_eligible = |(eligible & item_target);
    wire       issue_item = item_valid & (item_broadcast ? all_eligible : item_target_eligible);
    wire [7:0] item_valid_next = item_broadcast ? 8'hff : item_target;

    // Pick round-robin after the last engine served
    wire [7:0] eligible_above = eligible & above_last;
    wire [7:0] first_above = eligible_above & (~eligible_above + 8'd1);
    wire [7:0] first_any = eligible & (~eligible + 8'd1);
    wire [7:0] pick = (|eligible_above) ? first_above : first_any;
    wire       issue_combination = ~item_valid & combination_valid & (|eligible);

    // Form the next outputs
    wire       issue = issue_item | issue_combination;
    wire [7:0] valid_next = issue_item ? item_valid_next : (issue_combination ? pick : 8'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_seen <= 8'd0;
            valid <= 8'd0;
            valid_previous <= 8'd0;
            above_last <= 8'd0;
        end else begin
            ready_seen <= cmb_ready;
            valid <= valid_next;
            valid_previous <= valid;
            if (issue_combination)
                above_last <= ~(pick | (pick - 8'd1));
        end
    end

    // Load the shared item register
    wire item_clock;

    tf_clock_gate u_item_gate (
        .clk         (clk),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (item_clock)
    );

    always @(posedge item_clock) begin
        kind <= issue_item ? item_kind : 2'd0;
        data <= issue_item ? {104'd0, item_data} : combination_data;
    end

    // Drive the outputs
    assign combination_take = issue_combination;
    assign item_issued = issue_item;
    assign cmb_valid = valid;
    assign cmb_kind = kind;
    assign cmb_data = data;

endmodule
