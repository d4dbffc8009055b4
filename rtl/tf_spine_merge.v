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
`ifdef TF_GRADE_1250MHZ
    reg [7:0]   input_full;
`endif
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
`ifndef TF_GRADE_1250MHZ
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
`endif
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
`ifdef TF_GRADE_1250MHZ
    // Track each engine's two entries at the faster clock
    // The input entry moves on into the head entry when the head is empty or granted, and ready
    // stays high only where the entries have room for a result in this cycle and another in the
    // next, so it never needs the spine's res_valid of the same cycle. full marks the head entry.
    wire [7:0] input_move = input_full & (~full | grant);
    wire [7:0] input_full_next = (input_full & ~input_move) | accept;
    wire [7:0] full_next = (full & ~grant) | input_move;
    reg  [7:0] ready_next;
    integer    engine;

    always @(*) begin
        for (engine = 0; engine < 8; engine = engine + 1)
            ready_next[engine] = ({2'b0, input_full[engine]} + {2'b0, full[engine]} + {2'b0, ready[engine]} <= 3'd1 + {2'b0, grant[engine]});
    end

    always @(posedge clk) begin
        if (!rst_n)
            input_full <= 8'd0;
        else
            input_full <= input_full_next;
    end
`else
    wire [7:0] full_next = (full & ~grant) | accept;
`endif
`ifdef TF_GRADE_1250MHZ

    // Hold two results for each engine at the faster clock
    generate
        // Each engine's ready is then decided without its res_valid of the same cycle. The input
        // entry follows res_data while it is free or moving on, and the head entry, which the
        // grant reads, takes only the input entry, so the spine's res_valid and res_data end at D
        // pins and never at a clock gate's enable, and each res_data bit has one register to reach.
        for (e = 0; e < 8; e = e + 1) begin : g_input
            wire        input_clock;
            wire        head_clock;
            reg         input_kind;
            reg [111:0] input_data;
            reg         head_kind;
            reg [111:0] head_data;

            tf_clock_gate u_input_gate (
                .clk         (clk),
                .enable      (~input_full[e] | input_move[e]),
                .test_enable (scan_en),
                .gated_clk   (input_clock)
            );

            tf_clock_gate u_head_gate (
                .clk         (clk),
                .enable      (input_move[e]),
                .test_enable (scan_en),
                .gated_clk   (head_clock)
            );

            always @(posedge input_clock) begin
                input_kind <= res_kind[e];
                input_data <= res_data[112*e +: 112];
            end

            always @(posedge head_clock) begin
                head_kind <= input_kind;
                head_data <= input_data;
            end

            assign held_kind[e] = head_kind;
            assign held_data[112*e +: 112] = head_data;
        end
    endgenerate
`endif

    always @(posedge clk) begin
        if (!rst_n) begin
            full <= 8'd0;
            ready <= 8'd0;
            above_last <= 8'd0;
            track_held <= 1'b0;
            reply_held <= 1'b0;
        end else begin
            full <= full_next;
`ifdef TF_GRADE_1250MHZ
            ready <= ready_next;
`else
            ready <= ~full_next;
`endif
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
