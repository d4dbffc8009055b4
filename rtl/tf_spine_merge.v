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
    reg [1:0]   count [0:7];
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
`ifdef TF_GRADE_1250MHZ

    // Capture each engine's result at the faster clock
    generate
        // Hold two results for each engine at the faster clock
        // Each engine's ready is then decided without its res_valid of the same cycle. The head
        // entry follows res_data while the engine holds nothing and takes the tail or res_data when
        // granted, and the tail follows res_data while the head alone is held, so the spine's
        // res_valid ends at D pins and never at a clock gate's enable. The head stays a register, so
        // the grant reads the same registers as at the slower clock.
        for (e = 0; e < 8; e = e + 1) begin : g_input
            wire        head_clock;
            wire        tail_clock;
            reg         head_kind;
            reg [111:0] head_data;
            reg         tail_kind;
            reg [111:0] tail_data;

            wire head_from_tail = (count[e] == 2'd2);

            tf_clock_gate u_head_gate (
                .clk         (clk),
                .enable      ((count[e] == 2'd0) | grant[e]),
                .test_enable (scan_en),
                .gated_clk   (head_clock)
            );

            tf_clock_gate u_tail_gate (
                .clk         (clk),
                .enable      ((count[e] == 2'd1) & ~grant[e]),
                .test_enable (scan_en),
                .gated_clk   (tail_clock)
            );

            always @(posedge head_clock) begin
                head_kind <= head_from_tail ? tail_kind : res_kind[e];
                head_data <= head_from_tail ? tail_data : res_data[112*e +: 112];
            end

            always @(posedge tail_clock) begin
                tail_kind <= res_kind[e];
                tail_data <= res_data[112*e +: 112];
            end

            assign held_kind[e] = head_kind;
            assign held_data[112*e +: 112] = head_data;
        end
    endgenerate
`endif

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
    // Count each engine's held results at the faster clock
    // Ready stays high only where the entries have room for a result in this cycle and another in
    // the next, so it never needs the spine's res_valid of the same cycle.
    reg [1:0] count_next [0:7];
    reg [7:0] full_next;
    reg [7:0] ready_next;
    integer   engine;

    always @(*) begin
        for (engine = 0; engine < 8; engine = engine + 1) begin
            count_next[engine] = count[engine] - {1'b0, grant[engine]} + {1'b0, accept[engine]};
            full_next[engine] = (count_next[engine] != 2'd0);
            ready_next[engine] = ({1'b0, count[engine]} + {2'b0, ready[engine]} <= 3'd1 + {2'b0, grant[engine]});
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            for (engine = 0; engine < 8; engine = engine + 1)
                count[engine] <= 2'd0;
        end else begin
            for (engine = 0; engine < 8; engine = engine + 1)
                count[engine] <= count_next[engine];
        end
    end
`else
    wire [7:0] full_next = (full & ~grant) | accept;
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
