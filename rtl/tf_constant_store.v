// Constant store: four SRAMs, gather network, offsets and word updates

module tf_constant_store #(
    parameter LANES = 8
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                scan_en,

    // SRAM requests of the next cycle
    input  wire [31:0]         sram_address,
    input  wire [3:0]          sram_enable,
    input  wire [3:0]          sram_write,

    // Place of each lane, a cycle ahead of the gather
    input  wire [5*LANES-1:0]  fetch_select,

    // Gather stage controls
    input  wire [1:0]          offset_load,
    input  wire                word_load,
    input  wire [1:0]          word_sram,
    input  wire                word_replace,
    input  wire [1:0]          word_quarter,
    input  wire [31:0]         word_data,

    output wire [16*LANES-1:0] lane_constant,
    output wire [16*11-1:0]    offsets,
    output wire [31:0]         read_quarter
);

    reg [31:0]  address_register;
    reg [3:0]   enable_register;
    reg [3:0]   write_register;
    reg [3:0]   read_pending;
    reg [127:0] write_word;
    reg [127:0] offset_low;
    reg [47:0]  offset_high;

    wire [511:0] read_data;
    wire [511:0] read_word;

    wire offset_low_clk;
    wire offset_high_clk;
    wire word_clk;

    // Register the SRAM inputs next to the macros
    always @(posedge clk) begin
        address_register <= sram_address;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_register <= 4'd0;
            write_register <= 4'd0;
            read_pending <= 4'd0;
        end else begin
            enable_register <= sram_enable;
            write_register <= sram_write;
            read_pending <= enable_register & ~write_register;
        end
    end

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : memory
            wire read_clk;
            reg [127:0] word;

            tf_sram_256x128 u_sram (
                .clk          (clk),
                .chip_enable  (enable_register[bank]),
                .write_enable (write_register[bank]),
                .address      (address_register[8*bank+7:8*bank]),
                .write_data   (write_word),
                .read_data    (read_data[128*bank+127:128*bank])
            );

            // Register the read word next to the macro
            tf_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_pending[bank]),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                word <= read_data[128*bank+127:128*bank];
            end

            assign read_word[128*bank+127:128*bank] = word;
        end
    endgenerate

    // Gather one place per lane through a one-hot select, so that each
    // select bit drives the 16 bits of one place only
    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : gather
            reg [31:0] select;
            reg [15:0] constant;
            integer decode_place;
            integer gather_place;

            always @(posedge clk) begin
                for (decode_place = 0; decode_place < 32; decode_place = decode_place + 1) begin
                    select[decode_place] <= (fetch_select[5*lane+4:5*lane] == decode_place[4:0]);
                end
            end

            always @* begin
                constant = 16'd0;
                for (gather_place = 0; gather_place < 32; gather_place = gather_place + 1) begin
                    constant = constant | ({16{select[gather_place]}} & read_word[16*gather_place +: 16]);
                end
            end

            assign lane_constant[16*lane+15:16*lane] = constant;
        end
    endgenerate

    // Row offsets from words 16 and 17
    tf_clock_gate u_offset_low_gate (
        .clk         (clk),
        .enable      (offset_load[0]),
        .test_enable (scan_en),
        .gated_clk   (offset_low_clk)
    );

    always @(posedge offset_low_clk) begin
        offset_low <= read_word[127:0];
    end

    tf_clock_gate u_offset_high_gate (
        .clk         (clk),
        .enable      (offset_load[1]),
        .test_enable (scan_en),
        .gated_clk   (offset_high_clk)
    );

    always @(posedge offset_high_clk) begin
        offset_high <= read_word[128+47:128];
    end

    assign offsets = {offset_high, offset_low};

    // Word for a read-modify-write or a read reply
    wire [127:0] selected_word = read_word[128*word_sram +: 128];

    reg [127:0] updated_word;
    integer quarter;
    always @* begin
        updated_word = selected_word;
        for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
            if (word_replace && word_quarter == quarter[1:0]) begin
                updated_word[32*quarter +: 32] = word_data;
            end
        end
    end

    tf_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always @(posedge word_clk) begin
        write_word <= updated_word;
    end

    assign read_quarter = write_word[32*word_quarter +: 32];

endmodule
