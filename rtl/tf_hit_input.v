// Hit input buffer

module tf_hit_input (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         hit_valid,
    output wire         hit_ready,
    input  wire [159:0] hit_data,

    output wire         combination_valid,
    output wire [159:0] combination_data,
    input  wire         combination_take,
    output wire         reject
);

    reg         ready;
    reg         main_valid;
    reg         main_reject;
    reg [159:0] main_data;
    reg         skid_valid;
    reg         skid_reject;
    reg [159:0] skid_data;

    // Flag masks with two or more layers missing
    wire [7:0] missing = ~hit_data[139:132];
    wire       one_missing_at_most = ((missing & (missing - 8'd1)) == 8'd0);
    wire       input_reject = ~one_missing_at_most;

    // Move entries on the handshakes
    wire push = hit_valid & ready;
    wire pop = main_valid & (main_reject | combination_take);
    wire main_free = pop | ~main_valid;
`ifndef TF_GRADE_1250MHZ
    wire load_main = main_free & (skid_valid | push);
    wire load_skid = push & ~main_free;
`endif

    // Update the entry states
    wire main_valid_next = main_free ? (skid_valid | push) : 1'b1;
    wire skid_valid_next = main_free ? 1'b0 : (skid_valid | push);

    always @(posedge clk) begin
        if (!rst_n) begin
            ready <= 1'b0;
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready <= ~skid_valid_next;
            main_valid <= main_valid_next;
            skid_valid <= skid_valid_next;
        end
    end

    // Load the main entry
    wire main_clock;

`ifdef TF_GRADE_1250MHZ
    // At the faster clock the main entry loads whenever it is free, so hit_valid from the pin ends
    // at the valid flags' D pins and never at a clock gate's enable. A load without a push is
    // marked invalid by main_valid.
    tf_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_free),
        .test_enable (scan_en),
        .gated_clk   (main_clock)
    );
`else
    tf_clock_gate u_main_gate (
        .clk         (clk),
        .enable      (load_main),
        .test_enable (scan_en),
        .gated_clk   (main_clock)
    );
`endif

    always @(posedge main_clock) begin
        main_reject <= skid_valid ? skid_reject : input_reject;
        main_data <= skid_valid ? skid_data : hit_data;
    end

    // Load the skid entry
    wire skid_clock;

`ifdef TF_GRADE_1250MHZ
    // At the faster clock the skid entry follows the input while it is empty, so its gate's enable
    // comes straight from the ready register.
    tf_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
    );
`else
    tf_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (load_skid),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
    );
`endif

    always @(posedge skid_clock) begin
        skid_reject <= input_reject;
        skid_data <= hit_data;
    end

    // Drive the outputs
    assign hit_ready = ready;
    assign combination_valid = main_valid & ~main_reject;
    assign combination_data = main_data;
    assign reject = main_valid & main_reject;

endmodule
