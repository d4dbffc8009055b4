// Chi-square, cut and track assembly

module tf_chi2_unit (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          scan_en,

    input  wire          capture_constraint,
    input  wire [16*6-1:0] constraint_scaled,

    // Fit context
    input  wire [9:0]    cut,
    input  wire [14:0]   event_tag,
    input  wire [4:0]    sector,
    input  wire          guessed,

    input  wire          param_valid,
    input  wire [16*5-1:0] parameters,

    output wire          fit_complete,
    output wire          fit_dropped,
    output wire          track_push,
    output wire [111:0]  track_data
);

    reg            chi_valid;
    reg            square_stage1_valid;
    reg            square_valid;
    reg [33:0]     partial_sum;
    reg [33:0]     partial_carry;
    reg            partial_valid;
    reg [33:8]     chi2_full;
    reg            chi2_full_valid;
    reg [9:0]      chi2;
    reg            pass;
    reg            verdict_valid;

    wire partial_clk;
    wire sum_clk;
    wire verdict_clk;

    // Six squarers take the scaled constraint terms
    wire [32*6-1:0] squares;

    genvar term;
    generate
        for (term = 0; term < 6; term = term + 1) begin : squarer
            tf_lane u_square (
                .clk               (clk),
                .scan_en           (scan_en),
                .load_enable       (capture_constraint),
                .multiplicand_next (constraint_scaled[16*term+15:16*term]),
                .multiplier_next   (constraint_scaled[16*term+15:16*term]),
                .stage1_enable     (chi_valid),
                .stage2_enable     (square_stage1_valid),
                .product           (squares[32*term+31:32*term])
            );
        end
    endgenerate

    // Sum of squares, carry-save first
    wire [33:0] square0 = {2'b00, squares[31:0]};
    wire [33:0] square1 = {2'b00, squares[63:32]};
    wire [33:0] square2 = {2'b00, squares[95:64]};
    wire [33:0] square3 = {2'b00, squares[127:96]};
    wire [33:0] square4 = {2'b00, squares[159:128]};
    wire [33:0] square5 = {2'b00, squares[191:160]};

    wire [33:0] sum_a = square0 ^ square1 ^ square2;
    wire [33:0] carry_a = ((square0 & square1) | (square0 & square2) | (square1 & square2)) << 1;
    wire [33:0] sum_b = square3 ^ square4 ^ square5;
    wire [33:0] carry_b = ((square3 & square4) | (square3 & square5) | (square4 & square5)) << 1;
    wire [33:0] sum_c = sum_a ^ carry_a ^ sum_b;
    wire [33:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    wire [33:0] sum_d = sum_c ^ carry_c ^ carry_b;
    wire [33:0] carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

    tf_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (square_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always @(posedge partial_clk) begin
        partial_sum <= sum_d;
        partial_carry <= carry_d;
    end

    wire [33:0] sum_total = partial_sum + partial_carry;

    tf_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        chi2_full <= sum_total[33:8];
    end

    // Shift, saturate and compare with the cut
    wire [9:0] chi2_value = (|chi2_full[33:18]) ? 10'd1023 : chi2_full[17:8];

    tf_clock_gate u_verdict_gate (
        .clk         (clk),
        .enable      (chi2_full_valid),
        .test_enable (scan_en),
        .gated_clk   (verdict_clk)
    );

    always @(posedge verdict_clk) begin
        chi2 <= chi2_value;
        pass <= (chi2_value <= cut);
    end

    // Pipeline flags
    always @(posedge clk) begin
        if (!rst_n) begin
            chi_valid <= 1'b0;
            square_stage1_valid <= 1'b0;
            square_valid <= 1'b0;
            partial_valid <= 1'b0;
            chi2_full_valid <= 1'b0;
            verdict_valid <= 1'b0;
        end else begin
            chi_valid <= capture_constraint;
            square_stage1_valid <= chi_valid;
            square_valid <= square_stage1_valid;
            partial_valid <= square_valid;
            chi2_full_valid <= partial_valid;
            verdict_valid <= chi2_full_valid | (verdict_valid & ~fit_complete);
        end
    end

    // Track when both the verdict and the parameters are in
    assign fit_complete = verdict_valid & param_valid;
    assign fit_dropped = fit_complete & ~pass;
    assign track_push = fit_complete & pass;
    assign track_data = {event_tag, sector, parameters[79:64], parameters[63:48], parameters[47:32],
                         parameters[31:16], parameters[15:0], chi2, 1'b0, guessed};

endmodule
