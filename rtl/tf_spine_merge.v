// Result merge from the spine

module tf_spine_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [7:0]   res_valid,
    output wire [7:0]   res_ready,
    input  wire [7:0]   res_kind,
    input  wire [895:0] res_data,

    output wire         track_valid,
    output wire [111:2] track_fields,
    output wire         track_guessed,
    input  wire         track_take,

    output wire         reply_valid,
    output wire [2:0]   reply_engine,
    output wire [36:0]  reply_data
);

    reg [7:0]   full;
    reg [7:0]   ready;
    reg [7:0]   above_last;
    reg         track_held;
    reg [111:2] track;
    reg         guessed;
    reg         reply_held;
    reg [2:0]   reply_source;
    reg [36:0]  reply;

    wire [7:0]   held_kind;
    wire [895:0] held_data;

    // Capture each engine's result
    wire [7:0] accept = res_valid & ready;

    genvar e;
    generate
        for (e = 0; e < 8; e = e + 1) begin : g_input
            wire        input_clock;
            reg         kind;
            reg [111:0] data;

            tf_clock_gate u_input_gate (
                .clk         (clk),
                .enable      (accept[e]),
                .test_enable (scan_en),
                .gated_clk   (input_clock)
            );

            always @(posedge input_clock) begin
                kind <= res_kind[e];
                data <= res_data[112*e +: 112];
            end

            assign held_kind[e] = kind;
            assign held_data[112*e +: 112] = data;
        end
    endgenerate

    // Let replies pass a waiting track
    wire       track_free = ~track_held | track_take;
    wire [7:0] candidate = full & (held_kind | {8{track_free}});

    // Grant round-robin after the last engine served
    wire [7:0] candidate_above = candidate & above_last;
    wire [7:0] first_above = candidate_above & (~candidate_above + 8'd1);
    wire [7:0] first_any = candidate & (~candidate + 8'd1);
    wire [7:0] grant = (|candidate_above) ? first_above : first_any;
    wire       grant_track = |(grant & ~held_kind);
    wire       grant_reply = |(grant & held_kind);

    // Select the granted register
    reg [111:0] selected;
    reg [2:0]   selected_engine;
    integer     index;

    always @(*) begin
        selected = 112'd0;
        selected_engine = 3'd0;
        for (index = 0; index < 8; index = index + 1) begin
            selected = selected | ({112{grant[index]}} & held_data[112*index +: 112]);
            selected_engine = selected_engine | ({3{grant[index]}} & index[2:0]);
        end
    end

    // Mark the full input registers
    wire [7:0] full_next = (full & ~grant) | accept;

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 8'd0;
            ready <= 8'd0;
            above_last <= 8'd0;
            track_held <= 1'b0;
            reply_held <= 1'b0;
        end else begin
            full <= full_next;
            ready <= ~full_next;
            if (|candidate)
                above_last <= ~(grant | (grant - 8'd1));
            track_held <= grant_track | (track_held & ~track_take);
            reply_held <= grant_reply;
        end
    end

    // Load the track register
    wire track_clock;

    tf_clock_gate u_track_gate (
        .clk         (clk),
        .enable      (grant_track),
        .test_enable (scan_en),
        .gated_clk   (track_clock)
    );

    always @(posedge track_clock) begin
        track <= selected[111:2];
        guessed <= selected[0];
    end

    // Load the reply register
    always @(posedge clk) begin
        reply_source <= selected_engine;
        reply <= selected[36:0];
    end

    // Drive the outputs
    assign res_ready = ready;
    assign track_valid = track_held;
    assign track_fields = track;
    assign track_guessed = guessed;
    assign reply_valid = reply_held;
    assign reply_engine = reply_source;
    assign reply_data = reply;

endmodule
