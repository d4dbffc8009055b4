// Item queue, two entries

module tf_item_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         cmb_valid,
    output reg          cmb_ready,
    input  wire [1:0]   cmb_kind,
    input  wire [159:0] cmb_data,

    output wire         head_valid,
    output wire [1:0]   head_kind,
    output wire [159:0] head_data,
    input  wire         head_pop
);

    reg [161:0] entry0;
    reg [161:0] entry1;
    reg         write_pointer;
    reg         read_pointer;
    reg [1:0]   count;

    wire entry0_clk;
    wire entry1_clk;

    wire push = cmb_valid & cmb_ready;
    wire pop = head_pop & head_valid;

    wire [1:0] count_next = count + {1'b0, push} - {1'b0, pop};

    // Capture the port into the free entry
`ifdef TF_GRADE_1250MHZ
    // At the faster clock the entry under the write pointer follows the port while the queue has
    // room, so cmb_valid from the spine ends at the pointers' and the count's D pins and never at a
    // clock gate's enable. A push moves the pointer, which keeps the pushed item.
    tf_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (cmb_ready & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    tf_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (cmb_ready & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );
`else
    tf_clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push & ~write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    tf_clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push & write_pointer),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );
`endif

    always @(posedge entry0_clk) begin
        entry0 <= {cmb_kind, cmb_data};
    end

    always @(posedge entry1_clk) begin
        entry1 <= {cmb_kind, cmb_data};
    end

    // Pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            cmb_ready <= 1'b0;
        end else begin
            write_pointer <= write_pointer ^ push;
            read_pointer <= read_pointer ^ pop;
            count <= count_next;
            cmb_ready <= (count_next != 2'd2);
        end
    end

    // Head of the queue
    wire [161:0] head_entry = read_pointer ? entry1 : entry0;

    assign head_valid = (count != 2'd0);
    assign head_kind = head_entry[161:160];
    assign head_data = head_entry[159:0];

endmodule
