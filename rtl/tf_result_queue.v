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
    reg         tail_kind;
    reg [111:0] tail_data;

    wire head_clk;
    wire tail_clk;

    wire pop = res_valid & res_ready;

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
