// Chi-square, cut and track assembly

module tf_chi2_unit (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    input  wire            capture_constraint,
    input  wire [16*6-1:0] constraint_scaled,

    // Fit context
    input  wire [9:0]      cut,
    input  wire [14:0]     event_tag,
    input  wire [4:0]      sector,
    input  wire            guessed,

    input  wire            param_valid,
    input  wire [16*5-1:0] parameters,

    output wire            fit_complete,
    output wire            fit_dropped,
    output wire            track_push,
    output wire [111:0]    track_data
);

    reg [9*6-1:0]  magnitude;
    reg            saturated;
    reg            magnitude_valid;
    reg [18*6-1:0] squares;
    reg            squares_saturated;
    reg            squares_valid;
    reg [20:8]     chi2_full;
    reg            chi2_full_saturated;
    reg            chi2_full_valid;
    reg [9:0]      chi2;
    reg            pass;
    reg            verdict_valid;

    wire magnitude_clk;
    wire square_clk;
    wire sum_clk;
    wire verdict_clk;

    // Magnitudes of the scaled terms. A term of 512 or more in magnitude alone
    // gives a chi-square of 1023, so only terms within 511 are squared.
    wire [9*6-1:0] term_magnitude;
    wire [5:0]     term_saturated;

    genvar term;
    generate
        for (term = 0; term < 6; term = term + 1) begin : terms
            wire [15:0] value = constraint_scaled[16*term+15:16*term];
            wire [9:0]  negated = 10'd0 - value[9:0];
            assign term_saturated[term] = ~(&value[15:9] | ~|value[15:9]) | (value[9:0] == 10'h200);
            assign term_magnitude[9*term+8:9*term] = value[9] ? negated[8:0] : value[8:0];
        end
    endgenerate

    tf_clock_gate u_magnitude_gate (
        .clk         (clk),
        .enable      (capture_constraint),
        .test_enable (scan_en),
        .gated_clk   (magnitude_clk)
    );

    always @(posedge magnitude_clk) begin
        magnitude <= term_magnitude;
        saturated <= |term_saturated;
    end

    // Six squarers
    reg [18*6-1:0] square_value;
    integer square_term;
    integer high_bit;
    integer low_bit;
    always @* begin
        square_value = {18*6{1'b0}};
        for (square_term = 0; square_term < 6; square_term = square_term + 1) begin
            for (high_bit = 0; high_bit < 9; high_bit = high_bit + 1) begin
                square_value[18*square_term +: 18] = square_value[18*square_term +: 18]
                    + ({17'd0, magnitude[9*square_term+high_bit]} << (2 * high_bit));
                for (low_bit = 0; low_bit < high_bit; low_bit = low_bit + 1) begin
                    square_value[18*square_term +: 18] = square_value[18*square_term +: 18]
                        + ({17'd0, magnitude[9*square_term+high_bit] & magnitude[9*square_term+low_bit]} << (high_bit + low_bit + 1));
                end
            end
        end
    end

    tf_clock_gate u_square_gate (
        .clk         (clk),
        .enable      (magnitude_valid),
        .test_enable (scan_en),
        .gated_clk   (square_clk)
    );

    always @(posedge square_clk) begin
        squares <= square_value;
        squares_saturated <= saturated;
    end

    // Sum of squares, carry-save first
    wire [20:0] square0 = {3'd0, squares[17:0]};
    wire [20:0] square1 = {3'd0, squares[35:18]};
    wire [20:0] square2 = {3'd0, squares[53:36]};
    wire [20:0] square3 = {3'd0, squares[71:54]};
    wire [20:0] square4 = {3'd0, squares[89:72]};
    wire [20:0] square5 = {3'd0, squares[107:90]};

    wire [20:0] sum_a = square0 ^ square1 ^ square2;
    wire [20:0] carry_a = ((square0 & square1) | (square0 & square2) | (square1 & square2)) << 1;
    wire [20:0] sum_b = square3 ^ square4 ^ square5;
    wire [20:0] carry_b = ((square3 & square4) | (square3 & square5) | (square4 & square5)) << 1;
    wire [20:0] sum_c = sum_a ^ carry_a ^ sum_b;
    wire [20:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
    wire [20:0] sum_d = sum_c ^ carry_c ^ carry_b;
    wire [20:0] carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;
    wire [20:0] sum_total = sum_d + carry_d;

    tf_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (squares_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always @(posedge sum_clk) begin
        chi2_full <= sum_total[20:8];
        chi2_full_saturated <= squares_saturated;
    end

    // Shift, saturate and compare with the cut
    wire [9:0] chi2_value = (chi2_full_saturated | (|chi2_full[20:18])) ? 10'd1023 : chi2_full[17:8];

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
            magnitude_valid <= 1'b0;
            squares_valid <= 1'b0;
            chi2_full_valid <= 1'b0;
            verdict_valid <= 1'b0;
        end else begin
            magnitude_valid <= capture_constraint;
            squares_valid <= magnitude_valid;
            chi2_full_valid <= squares_valid;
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
