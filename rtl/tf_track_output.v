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
    reg [111:0] main_data;
    reg         skid_valid;
    reg [111:0] skid_data;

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

    // Drive the outputs
    assign track_ready = ready;
    assign trk_valid = main_valid;
    assign trk_data = main_data;

endmodule
