// Result queue, two entries

module tf_result_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         push,
    input  wire         push_kind,
    input  wire [111:0] push_data,

    output reg          res_valid,
    input  wire         res_ready,
    output reg          res_kind,
    output reg  [111:0] res_data,

    output reg          entry_freed
);

    reg         tail_valid;
`ifdef TF_GRADE_1250MHZ
    // Hold the two entries behind a read select at the faster clock, so that res_ready from the
    // spine reaches only the select and valid registers and never a clock gate's enable.
    reg         read_select;
    reg         write_select;
    reg         entry_0_kind;
    reg [111:0] entry_0_data;
    reg         entry_1_kind;
    reg [111:0] entry_1_data;
`else
    reg         tail_kind;
    reg [111:0] tail_data;

    wire head_clk;
    wire tail_clk;
`endif

    wire pop = res_valid & res_ready;

`ifdef TF_GRADE_1250MHZ
    // Move the selects on the handshakes
    // At the faster clock a pop moves only the read select and the valid flags, and no data moves
    // between the entries.
    wire tail_load = push & res_valid & (tail_valid == pop);

    always @(posedge clk) begin
        if (!rst_n) begin
            read_select <= 1'b0;
            write_select <= 1'b0;
        end else begin
            read_select <= read_select ^ pop;
            write_select <= write_select ^ push;
        end
    end

    // Load the entry under the write select on a push
    wire entry_0_clk;
    wire entry_1_clk;

    tf_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (push & ~write_select),
        .test_enable (scan_en),
        .gated_clk   (entry_0_clk)
    );

    tf_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (push & write_select),
        .test_enable (scan_en),
        .gated_clk   (entry_1_clk)
    );

    always @(posedge entry_0_clk) begin
        entry_0_kind <= push_kind;
        entry_0_data <= push_data;
    end

    always @(posedge entry_1_clk) begin
        entry_1_kind <= push_kind;
        entry_1_data <= push_data;
    end

    // Send the head entry through a 2:1 mux on the read select
    always @(*) begin
        res_kind = read_select ? entry_1_kind : entry_0_kind;
        res_data = read_select ? entry_1_data : entry_0_data;
    end
`else
    // Head takes the tail, or a push into an empty or draining queue
    wire head_load = pop | (push & ~res_valid);
    wire tail_load = push & res_valid & (tail_valid == pop);

    wire head_from_tail = tail_valid;

    tf_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    tf_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always @(posedge head_clk) begin
        res_kind <= head_from_tail ? tail_kind : push_kind;
        res_data <= head_from_tail ? tail_data : push_data;
    end

    always @(posedge tail_clk) begin
        tail_kind <= push_kind;
        tail_data <= push_data;
    end
`endif

    // Valid flags
    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            tail_valid <= 1'b0;
            entry_freed <= 1'b0;
        end else begin
            res_valid <= (res_valid & ~pop) | tail_valid | push;
            tail_valid <= (tail_valid & ~pop) | tail_load;
            entry_freed <= pop;
        end
    end

endmodule
