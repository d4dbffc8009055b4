// Track output buffer

module tf_track_output (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         track_valid,
    input  wire [111:0] track_data,
    output wire         track_ready,

    output wire         trk_valid,
    input  wire         trk_ready,
    output wire [111:0] trk_data
);

    reg         ready;
    reg         main_valid;
`ifdef TF_GRADE_1250MHZ
    // Hold the two entries behind a read select at the faster clock, so that trk_ready from the pin
    // reaches only the select and valid registers and never a data enable.
    reg         skid_valid;
    reg         read_select;
    reg         write_select;
    reg [111:0] entry_0_data;
    reg [111:0] entry_1_data;
`else
    reg [111:0] main_data;
    reg         skid_valid;
    reg [111:0] skid_data;
`endif

    // Move entries on the handshakes
    wire push = track_valid & ready;
    wire pop = main_valid & trk_ready;
    wire main_free = pop | ~main_valid;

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

`ifdef TF_GRADE_1250MHZ
    // Move the selects on the handshakes
    // At the faster clock a pop moves only the read select, and no data moves between the entries.
    always @(posedge clk) begin
        if (!rst_n) begin
            read_select <= 1'b0;
            write_select <= 1'b0;
        end else begin
            read_select <= read_select ^ pop;
            write_select <= write_select ^ push;
        end
    end

    // Load the write entry while the buffer has room
    // The entry follows the input until a push moves the write select, so both gate enables come
    // from registers and the filter's late decision stays off them.
    wire entry_0_clock;
    wire entry_1_clock;

    tf_clock_gate u_entry_0_gate (
        .clk         (clk),
        .enable      (ready & ~write_select),
        .test_enable (scan_en),
        .gated_clk   (entry_0_clock)
    );

    tf_clock_gate u_entry_1_gate (
        .clk         (clk),
        .enable      (ready & write_select),
        .test_enable (scan_en),
        .gated_clk   (entry_1_clock)
    );

    always @(posedge entry_0_clock) begin
        entry_0_data <= track_data;
    end

    always @(posedge entry_1_clock) begin
        entry_1_data <= track_data;
    end
`else
    // Load the main entry whenever it is free
    // Loading without waiting for a push keeps the filter's late decision off the 112 selects, and
    // trk_data carries no meaning while trk_valid is low.
    always @(posedge clk) begin
        if (main_free)
            main_data <= skid_valid ? skid_data : track_data;
    end

    // Load the skid entry while it is empty
    // The entry follows the input until a push finds the main entry busy, so the gate's enable
    // comes straight from the ready register.
    wire skid_clock;

    tf_clock_gate u_skid_gate (
        .clk         (clk),
        .enable      (ready),
        .test_enable (scan_en),
        .gated_clk   (skid_clock)
    );

    always @(posedge skid_clock) begin
        skid_data <= track_data;
    end
`endif

    // Drive the outputs
    assign track_ready = ready;
    assign trk_valid = main_valid;
`ifdef TF_GRADE_1250MHZ
    // Send the head entry through a 2:1 mux on the read select, which leaves the pin one register
    // and one mux away at the faster clock.
    assign trk_data = read_select ? entry_1_data : entry_0_data;
`else
    assign trk_data = main_data;
`endif

endmodule
