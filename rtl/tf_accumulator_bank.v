// Row accumulators and missing-coordinate estimate

module tf_accumulator_bank #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // Compress stage
    input  wire [32*LANES-1:0] product_sum,
    input  wire [32*LANES-1:0] product_carry,
    input  wire [11*LANES-1:0] row_select,
    input  wire                compress_first,
    input  wire                estimate_valid,
    input  wire                estimate_index,

    // Accumulate stage
    input  wire [16*11-1:0]    offsets,

    // Parameter capture
    input  wire                capture_param,
    input  wire                param_taken,

    output wire [16*6-1:0]     constraint_scaled,
    output reg  [15:0]         estimate_0,
    output reg  [15:0]         estimate_1,
    output reg                 param_valid,
    output reg  [16*5-1:0]     parameters
);

    localparam ROWS = 11;

    wire [28*ROWS-1:0] accumulator;

    // Saturate an accumulator shifted right by 12
    function [15:0] scale;
        input [27:0] value;
        begin
            if (&value[27:15] || ~|value[27:15]) begin
                scale = value[15:0];
            end else if (value[27]) begin
                scale = 16'h8000;
            end else begin
                scale = 16'h7fff;
            end
        end
    endfunction

    // Row accumulators. A lane's pair adds up to its product plus 2^32, with
    // the 2^32 in the carry; a port that no lane feeds takes 2^32 as its sum,
    // so that every port adds 2^32, and the row removes PORTS times 2^32.
    genvar row;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : rows
            localparam SPAN = (row < 6) ? 6 : 5;
            localparam PORTS = (LANES + SPAN - 1) / SPAN;
            localparam [2:0] BIAS = (PORTS == 1) ? 3'd1 : ((PORTS == 2) ? 3'd2 : 3'd3);

            wire compress_clk;
            wire row_clk;
            reg [32*PORTS-1:0] port_sum;
            reg [32*PORTS-1:0] port_carry;
            reg [PORTS-1:0]    port_hit;
            reg [34:0]         row_sum;
            reg [33:2]         row_carry;
            reg                row_hit;
            reg                row_first;
            reg [39:0]         value;
            integer port;
            integer lane;

            // Pick each lane group's product for this row. A window's places
            // run in column order, so at most one lane of a group of SPAN
            // lanes lands on a row and the group's products can be ORed.
            always @* begin
                port_sum = {32*PORTS{1'b0}};
                port_carry = {32*PORTS{1'b0}};
                port_hit = {PORTS{1'b0}};
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    port = lane / SPAN;
                    if (row_select[ROWS*lane+row]) begin
                        port_sum[32*port +: 32] = port_sum[32*port +: 32] | product_sum[32*lane +: 32];
                        port_carry[32*port +: 32] = port_carry[32*port +: 32] | product_carry[32*lane +: 32];
                        port_hit[port] = 1'b1;
                    end
                end
            end

            wire [33*PORTS-1:0] port_value;
            genvar group;
            for (group = 0; group < PORTS; group = group + 1) begin : ports
                assign port_value[33*group+32:33*group] = {~port_hit[group], port_sum[32*group+31:32*group]};
            end

            // Compress the ports to one pair below 2^34. Bit 1 of the carry is
            // always zero, since carries enter no operand at bit 0.
            wire [33:0] sum0 = {1'b0, port_value[32:0]};
            wire [33:0] carry0 = {1'b0, port_carry[31:0], 1'b0};
            wire [33:0] compressed_sum;
            wire [33:2] compressed_carry;

            if (PORTS == 1) begin : one_port
                assign compressed_sum = sum0;
                assign compressed_carry = carry0[33:2];
            end else if (PORTS == 2) begin : two_ports
                wire [33:0] sum1 = {1'b0, port_value[65:33]};
                wire [33:0] carry1 = {1'b0, port_carry[63:32], 1'b0};
                wire [33:0] sum_a = sum0 ^ carry0 ^ sum1;
                wire [33:0] carry_a = ((sum0 & carry0) | (sum0 & sum1) | (carry0 & sum1)) << 1;
                assign compressed_sum = sum_a ^ carry_a ^ carry1;
                assign compressed_carry = (sum_a[32:1] & carry_a[32:1]) | (sum_a[32:1] & carry1[32:1]) | (carry_a[32:1] & carry1[32:1]);
            end else begin : three_ports
                wire [33:0] sum1 = {1'b0, port_value[65:33]};
                wire [33:0] carry1 = {1'b0, port_carry[63:32], 1'b0};
                wire [33:0] sum2 = {1'b0, port_value[98:66]};
                wire [33:0] carry2 = {1'b0, port_carry[95:64], 1'b0};
                wire [33:0] sum_a = sum0 ^ carry0 ^ sum1;
                wire [33:0] carry_a = ((sum0 & carry0) | (sum0 & sum1) | (carry0 & sum1)) << 1;
                wire [33:0] sum_b = carry1 ^ sum2 ^ carry2;
                wire [33:0] carry_b = ((carry1 & sum2) | (carry1 & carry2) | (sum2 & carry2)) << 1;
                wire [33:0] sum_c = sum_a ^ carry_a ^ sum_b;
                wire [33:0] carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;
                assign compressed_sum = sum_c ^ carry_c ^ carry_b;
                assign compressed_carry = (sum_c[32:1] & carry_c[32:1]) | (sum_c[32:1] & carry_b[32:1]) | (carry_c[32:1] & carry_b[32:1]);
            end

            // Remove the bias from the sum's top bits
            wire [2:0] sum_high = {1'b0, compressed_sum[33:32]} - BIAS;

            // Compress stage registers, with a copy of the first-window flag
            // for each row
            wire row_selected = |port_hit;

            tf_clock_gate u_compress_gate (
                .clk         (clk),
                .enable      (row_selected | compress_first),
                .test_enable (scan_en),
                .gated_clk   (compress_clk)
            );

            always @(posedge compress_clk) begin
                row_sum <= {sum_high, compressed_sum[31:0]};
                row_carry <= compressed_carry;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    row_hit <= 1'b0;
                    row_first <= 1'b0;
                end else begin
                    row_hit <= row_selected;
                    row_first <= compress_first;
                end
            end

            // Add the pair to the row, or to its offset in a fit's first window
            wire [39:0] start = row_first ? {{12{offsets[16*row+15]}}, offsets[16*row+15:16*row], 12'd0}
                                          : value;
            wire [39:0] addend_sum = {{5{row_sum[34]}}, row_sum};
            wire [39:0] addend_carry = {6'd0, row_carry, 2'd0};
            wire [39:0] total_sum = start ^ addend_sum ^ addend_carry;
            wire [39:0] total_carry = ((start & addend_sum) | (start & addend_carry) | (addend_sum & addend_carry)) << 1;

            tf_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (row_hit | row_first),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                value <= total_sum + total_carry;
            end

            assign accumulator[28*row+27:28*row] = value[39:12];

            if (row < 6) begin : constraint_term
                assign constraint_scaled[16*row+15:16*row] = scale(accumulator[28*row+27:28*row]);
            end
        end
    endgenerate

    // Estimate: the six pairs of lanes 0 to 5, which add up to the sum of
    // products plus 6 times 2^32, below 2^35
    wire [35*12-1:0] estimate_terms;

    genvar term;
    generate
        for (term = 0; term < 6; term = term + 1) begin : estimate_term
            assign estimate_terms[70*term+34:70*term] = {3'd0, product_sum[32*term+31:32*term]};
            assign estimate_terms[70*term+69:70*term+35] = {2'd0, product_carry[32*term+31:32*term], 1'b0};
        end
    endgenerate

    wire [34:0] term0 = estimate_terms[34:0];
    wire [34:0] term1 = estimate_terms[69:35];
    wire [34:0] term2 = estimate_terms[104:70];
    wire [34:0] term3 = estimate_terms[139:105];
    wire [34:0] term4 = estimate_terms[174:140];
    wire [34:0] term5 = estimate_terms[209:175];
    wire [34:0] term6 = estimate_terms[244:210];
    wire [34:0] term7 = estimate_terms[279:245];
    wire [34:0] term8 = estimate_terms[314:280];
    wire [34:0] term9 = estimate_terms[349:315];
    wire [34:0] term10 = estimate_terms[384:350];
    wire [34:0] term11 = estimate_terms[419:385];

    // Reduce twelve terms to eight
    wire [34:0] estimate_sum_a = term0 ^ term1 ^ term2;
    wire [34:0] estimate_carry_a = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
    wire [34:0] estimate_sum_b = term3 ^ term4 ^ term5;
    wire [34:0] estimate_carry_b = ((term3 & term4) | (term3 & term5) | (term4 & term5)) << 1;
    wire [34:0] estimate_sum_c = term6 ^ term7 ^ term8;
    wire [34:0] estimate_carry_c = ((term6 & term7) | (term6 & term8) | (term7 & term8)) << 1;
    wire [34:0] estimate_sum_d = term9 ^ term10 ^ term11;
    wire [34:0] estimate_carry_d = ((term9 & term10) | (term9 & term11) | (term10 & term11)) << 1;

    // Reduce eight terms to six
    wire [34:0] estimate_sum_e = estimate_sum_a ^ estimate_carry_a ^ estimate_sum_b;
    wire [34:0] estimate_carry_e = ((estimate_sum_a & estimate_carry_a) | (estimate_sum_a & estimate_sum_b) | (estimate_carry_a & estimate_sum_b)) << 1;
    wire [34:0] estimate_sum_f = estimate_carry_b ^ estimate_sum_c ^ estimate_carry_c;
    wire [34:0] estimate_carry_f = ((estimate_carry_b & estimate_sum_c) | (estimate_carry_b & estimate_carry_c) | (estimate_sum_c & estimate_carry_c)) << 1;

    // Reduce six terms to four
    wire [34:0] estimate_sum_g = estimate_sum_e ^ estimate_carry_e ^ estimate_sum_f;
    wire [34:0] estimate_carry_g = ((estimate_sum_e & estimate_carry_e) | (estimate_sum_e & estimate_sum_f) | (estimate_carry_e & estimate_sum_f)) << 1;
    wire [34:0] estimate_sum_h = estimate_carry_f ^ estimate_sum_d ^ estimate_carry_d;
    wire [34:0] estimate_carry_h = ((estimate_carry_f & estimate_sum_d) | (estimate_carry_f & estimate_carry_d) | (estimate_sum_d & estimate_carry_d)) << 1;

    // Reduce four terms to three, then to two
    wire [34:0] estimate_sum_i = estimate_sum_g ^ estimate_carry_g ^ estimate_sum_h;
    wire [34:0] estimate_carry_i = ((estimate_sum_g & estimate_carry_g) | (estimate_sum_g & estimate_sum_h) | (estimate_carry_g & estimate_sum_h)) << 1;
    wire [34:0] estimate_sum_j = estimate_sum_i ^ estimate_carry_i ^ estimate_carry_h;
    wire [34:2] estimate_carry_j = (estimate_sum_i[33:1] & estimate_carry_i[33:1]) | (estimate_sum_i[33:1] & estimate_carry_h[33:1])
                                 | (estimate_carry_i[33:1] & estimate_carry_h[33:1]);

    reg [34:0] estimate_sum;
    reg [34:2] estimate_carry;
    reg        estimate_pending;
    reg        estimate_pending_index;

    wire estimate_clk;
    wire estimate_0_clk;
    wire estimate_1_clk;

    tf_clock_gate u_estimate_gate (
        .clk         (clk),
        .enable      (estimate_valid),
        .test_enable (scan_en),
        .gated_clk   (estimate_clk)
    );

    always @(posedge estimate_clk) begin
        estimate_sum <= estimate_sum_j;
        estimate_carry <= estimate_carry_j;
        estimate_pending_index <= estimate_index;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            estimate_pending <= 1'b0;
        end else begin
            estimate_pending <= estimate_valid;
        end
    end

    // Remove the bias, then shift, saturate and keep the estimate
    wire [34:0] estimate_biased = estimate_sum + {estimate_carry, 2'd0};
    wire [3:0]  estimate_high = {1'b0, estimate_biased[34:32]} - 4'd6;
    wire [23:0] estimate_shifted = {estimate_high, estimate_biased[31:12]};
    wire [15:0] estimate_value = scale({{4{estimate_shifted[23]}}, estimate_shifted});

    tf_clock_gate u_estimate_0_gate (
        .clk         (clk),
        .enable      (estimate_pending & ~estimate_pending_index),
        .test_enable (scan_en),
        .gated_clk   (estimate_0_clk)
    );

    tf_clock_gate u_estimate_1_gate (
        .clk         (clk),
        .enable      (estimate_pending & estimate_pending_index),
        .test_enable (scan_en),
        .gated_clk   (estimate_1_clk)
    );

    always @(posedge estimate_0_clk) begin
        estimate_0 <= estimate_value;
    end

    always @(posedge estimate_1_clk) begin
        estimate_1 <= estimate_value;
    end

    // Parameters of a finished fit
    wire param_clk;

    tf_clock_gate u_param_gate (
        .clk         (clk),
        .enable      (capture_param),
        .test_enable (scan_en),
        .gated_clk   (param_clk)
    );

    genvar parameter_index;
    generate
        for (parameter_index = 0; parameter_index < 5; parameter_index = parameter_index + 1) begin : parameter_term
            always @(posedge param_clk) begin
                parameters[16*parameter_index+15:16*parameter_index] <= scale(accumulator[28*(6+parameter_index)+27:28*(6+parameter_index)]);
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            param_valid <= 1'b0;
        end else begin
            param_valid <= capture_param | (param_valid & ~param_taken);
        end
    end

endmodule
