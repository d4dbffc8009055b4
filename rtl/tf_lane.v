// Multiplier lane, 16 x 16 signed, carry-save product

module tf_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        load_enable,
    input  wire [15:0] multiplicand_next,
    input  wire [15:0] multiplier_next,
    input  wire        product_enable,
    output wire [31:0] product_sum,
    output wire [32:1] product_carry
);

    wire input_clk;
    wire product_clk;

    reg [15:0] multiplicand;
    reg [7:0]  digit_one;
    reg [7:0]  digit_two;
    reg [7:0]  negative;
    reg [31:0] partial_sum;
    reg [32:6] partial_carry_high;
    reg        partial_carry_4;
    reg        partial_carry_2;

    // Booth radix-4 digits of the next multiplier
    wire [16:0] multiplier_bits = {multiplier_next, 1'b0};
    wire [7:0]  next_one;
    wire [7:0]  next_two;
    wire [7:0]  next_negative;

    genvar digit;
    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : recode
            wire [2:0] group = multiplier_bits[2*digit+2:2*digit];
            assign next_one[digit] = group[1] ^ group[0];
            assign next_two[digit] = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
            assign next_negative[digit] = group[2] & ~(group[1] & group[0]);
        end
    endgenerate

    // Input registers: constant and recoded operand
    tf_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (load_enable),
        .test_enable (scan_en),
        .gated_clk   (input_clk)
    );

    always @(posedge input_clk) begin
        multiplicand <= multiplicand_next;
        digit_one <= next_one;
        digit_two <= next_two;
        negative <= next_negative;
    end

    // Partial products
    wire [16:0] multiplicand_once = {multiplicand[15], multiplicand};
    wire [16:0] multiplicand_twice = {multiplicand, 1'b0};

    wire [32*8-1:0] rows;

    generate
        for (digit = 0; digit < 8; digit = digit + 1) begin : booth
            wire [16:0] magnitude = ({17{digit_one[digit]}} & multiplicand_once) | ({17{digit_two[digit]}} & multiplicand_twice);
            wire [16:0] term = {17{negative[digit]}} ^ magnitude;
            wire [31:0] placed = {15'd0, ~term[16], term[15:0]};
            assign rows[32*digit+31:32*digit] = placed << (2 * digit);
        end
    endgenerate

    // Add one for each negated row; the constant restores the inverted sign
    // bits, so that the rows add up to the product plus 2^32. Only the last
    // carry reaches bit 32: the rows end at bit 30 and the constant's bit 31
    // meets no other one.
    wire [31:0] correction = {16'haaab, 1'b0, negative[7], 1'b0, negative[6], 1'b0, negative[5], 1'b0, negative[4],
                              1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0]};

    wire [31:0] row0 = rows[31:0];
    wire [31:0] row1 = rows[63:32];
    wire [31:0] row2 = rows[95:64];
    wire [31:0] row3 = rows[127:96];
    wire [31:0] row4 = rows[159:128];
    wire [31:0] row5 = rows[191:160];
    wire [31:0] row6 = rows[223:192];
    wire [31:0] row7 = rows[255:224];

    // Reduce nine rows to six
    wire [31:0] level1_sum_a = row0 ^ row1 ^ row2;
    wire [31:0] level1_carry_a = ((row0 & row1) | (row0 & row2) | (row1 & row2)) << 1;
    wire [31:0] level1_sum_b = row3 ^ row4 ^ row5;
    wire [31:0] level1_carry_b = ((row3 & row4) | (row3 & row5) | (row4 & row5)) << 1;
    wire [31:0] level1_sum_c = row6 ^ row7 ^ correction;
    wire [31:0] level1_carry_c = ((row6 & row7) | (row6 & correction) | (row7 & correction)) << 1;

    // Reduce six rows to four
    wire [31:0] level2_sum_a = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
    wire [31:0] level2_carry_a = ((level1_sum_a & level1_carry_a) | (level1_sum_a & level1_sum_b) | (level1_carry_a & level1_sum_b)) << 1;
    wire [31:0] level2_sum_b = level1_carry_b ^ level1_sum_c ^ level1_carry_c;
    wire [31:0] level2_carry_b = ((level1_carry_b & level1_sum_c) | (level1_carry_b & level1_carry_c) | (level1_sum_c & level1_carry_c)) << 1;

    // Reduce four rows to three
    wire [31:0] level3_sum = level2_sum_a ^ level2_carry_a ^ level2_sum_b;
    wire [31:0] level3_carry = ((level2_sum_a & level2_carry_a) | (level2_sum_a & level2_sum_b) | (level2_carry_a & level2_sum_b)) << 1;

    // Reduce three rows to two. The carry's bits 1, 3 and 5 are always zero,
    // because no two of the three rows can be one at bits 0, 2 and 4, so
    // they are not formed.
    wire [31:0] level4_sum = level3_sum ^ level3_carry ^ level2_carry_b;
    wire [32:6] level4_carry_high = (level3_sum[31:5] & level3_carry[31:5]) | (level3_sum[31:5] & level2_carry_b[31:5])
                                  | (level3_carry[31:5] & level2_carry_b[31:5]);
    wire        level4_carry_4 = (level3_sum[3] & level3_carry[3]) | (level3_sum[3] & level2_carry_b[3])
                               | (level3_carry[3] & level2_carry_b[3]);
    wire        level4_carry_2 = (level3_sum[1] & level3_carry[1]) | (level3_sum[1] & level2_carry_b[1])
                               | (level3_carry[1] & level2_carry_b[1]);

    // Product register in carry-save form; the accumulators add the pair
    tf_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (product_enable),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        partial_sum <= level4_sum;
        partial_carry_high <= level4_carry_high;
        partial_carry_4 <= level4_carry_4;
        partial_carry_2 <= level4_carry_2;
    end

    assign product_sum = partial_sum;
    assign product_carry = {partial_carry_high, 1'b0, partial_carry_4, 1'b0, partial_carry_2, 1'b0};

endmodule
