// Row accumulators and missing-coordinate estimate

module tf_accumulator_bank #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // Accumulate stage
    input  wire [32*LANES-1:0] lane_product,
    input  wire [11*LANES-1:0] row_select,
    input  wire                accumulate_first,
    input  wire [16*11-1:0]    offsets,
    input  wire                estimate_valid,
    input  wire                estimate_index,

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

    wire [40*ROWS-1:0] accumulator;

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

    // Row accumulators
    genvar row;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : rows
            localparam SPAN = (row < 6) ? 6 : 5;
            localparam PORTS = (LANES + SPAN - 1) / SPAN;

            wire row_clk;
            reg [39:0] value;
            reg [32*PORTS-1:0] port_value;
            reg row_active;
            integer port;
            integer lane;

            // Pick each lane group's product for this row. A window's places
            // run in column order, so at most one lane of a group of SPAN
            // lanes lands on a row and the group's products can be ORed.
            always @* begin
                port_value = {32*PORTS{1'b0}};
                row_active = accumulate_first;
                for (lane = 0; lane < LANES; lane = lane + 1) begin
                    port = lane / SPAN;
                    if (row_select[ROWS*lane+row]) begin
                        port_value[32*port +: 32] = port_value[32*port +: 32] | lane_product[32*lane +: 32];
                        row_active = 1'b1;
                    end
                end
            end

            wire [39:0] start = accumulate_first ? {{12{offsets[16*row+15]}}, offsets[16*row+15:16*row], 12'd0}
                                                 : accumulator[40*row+39:40*row];
            wire [39:0] port0 = {{8{port_value[31]}}, port_value[31:0]};
            wire [39:0] total;

            if (PORTS == 1) begin : one_port
                assign total = start + port0;
            end else if (PORTS == 2) begin : two_ports
                wire [39:0] port1 = {{8{port_value[63]}}, port_value[63:32]};
                wire [39:0] sum = start ^ port0 ^ port1;
                wire [39:0] carry = ((start & port0) | (start & port1) | (port0 & port1)) << 1;
                assign total = sum + carry;
            end else begin : three_ports
                wire [39:0] port1 = {{8{port_value[63]}}, port_value[63:32]};
                wire [39:0] port2 = {{8{port_value[95]}}, port_value[95:64]};
                wire [39:0] sum_a = start ^ port0 ^ port1;
                wire [39:0] carry_a = ((start & port0) | (start & port1) | (port0 & port1)) << 1;
                wire [39:0] sum_b = sum_a ^ carry_a ^ port2;
                wire [39:0] carry_b = ((sum_a & carry_a) | (sum_a & port2) | (carry_a & port2)) << 1;
                assign total = sum_b + carry_b;
            end

            tf_clock_gate u_row_gate (
                .clk         (clk),
                .enable      (row_active),
                .test_enable (scan_en),
                .gated_clk   (row_clk)
            );

            always @(posedge row_clk) begin
                value <= total;
            end

            assign accumulator[40*row+39:40*row] = value;

            if (row < 6) begin : constraint_term
                assign constraint_scaled[16*row+15:16*row] = scale(accumulator[40*row+39:40*row+12]);
            end
        end
    endgenerate

    // Estimate: six products of lanes 0 to 5
    wire [36*6-1:0] estimate_terms;

    genvar term;
    generate
        for (term = 0; term < 6; term = term + 1) begin : estimate_term
            assign estimate_terms[36*term+35:36*term] = {{4{lane_product[32*term+31]}}, lane_product[32*term+31:32*term]};
        end
    endgenerate

    wire [35:0] term0 = estimate_terms[35:0];
    wire [35:0] term1 = estimate_terms[71:36];
    wire [35:0] term2 = estimate_terms[107:72];
    wire [35:0] term3 = estimate_terms[143:108];
    wire [35:0] term4 = estimate_terms[179:144];
    wire [35:0] term5 = estimate_terms[215:180];

    wire [35:0] estimate_sum_a = term0 ^ term1 ^ term2;
    wire [35:0] estimate_carry_a = ((term0 & term1) | (term0 & term2) | (term1 & term2)) << 1;
    wire [35:0] estimate_sum_b = term3 ^ term4 ^ term5;
    wire [35:0] estimate_carry_b = ((term3 & term4) | (term3 & term5) | (term4 & term5)) << 1;
    wire [35:0] estimate_sum_c = estimate_sum_a ^ estimate_carry_a ^ estimate_sum_b;
    wire [35:0] estimate_carry_c = ((estimate_sum_a & estimate_carry_a) | (estimate_sum_a & estimate_sum_b) | (estimate_carry_a & estimate_sum_b)) << 1;
    wire [35:0] estimate_sum_d = estimate_sum_c ^ estimate_carry_c ^ estimate_carry_b;
    wire [35:0] estimate_carry_d = ((estimate_sum_c & estimate_carry_c) | (estimate_sum_c & estimate_carry_b) | (estimate_carry_c & estimate_carry_b)) << 1;

    reg [35:0] estimate_sum;
    reg [35:0] estimate_carry;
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
        estimate_sum <= estimate_sum_d;
        estimate_carry <= estimate_carry_d;
        estimate_pending_index <= estimate_index;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            estimate_pending <= 1'b0;
        end else begin
            estimate_pending <= estimate_valid;
        end
    end

    // Shift, saturate and keep the estimate
    wire [35:0] estimate_total = estimate_sum + estimate_carry;
    wire [15:0] estimate_value = scale({{4{estimate_total[35]}}, estimate_total[35:12]});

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
                parameters[16*parameter_index+15:16*parameter_index] <= scale(accumulator[40*(6+parameter_index)+39:40*(6+parameter_index)+12]);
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
