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

    // Two 256 x 256 SRAMs stand in for the four 256 x 128 ones in the memory derivative. SRAM j
    // holds positions 2j (bits 0 to 127) and 2j+1 (bits 128 to 255) of an address.
`ifdef TF_SRAM_256X256
    reg [15:0]  address_register;
    reg [1:0]   enable_register;
    reg [1:0]   write_register;
    reg [1:0]   read_pending;
    reg [255:0] write_word;
`else
    reg [31:0]  address_register;
    reg [3:0]   enable_register;
    reg [3:0]   write_register;
    reg [3:0]   read_pending;
    reg [127:0] write_word;
`endif
    reg [127:0] offset_low;
    reg [47:0]  offset_high;

    wire [511:0] read_data;
    wire [511:0] read_word;

    wire offset_low_clk;
    wire offset_high_clk;
    wire word_clk;

`ifdef TF_SRAM_256X256
    // Register the SRAM inputs next to the macros
    // SRAM j takes the address of its position 2j+1, and the enables and writes of both its positions.
    always @(posedge clk) begin
        address_register <= {sram_address[31:24], sram_address[15:8]};
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            enable_register <= 2'd0;
            write_register <= 2'd0;
            read_pending <= 2'd0;
        end else begin
            enable_register <= {sram_enable[3] | sram_enable[2], sram_enable[1] | sram_enable[0]};
            write_register <= {sram_write[3] | sram_write[2], sram_write[1] | sram_write[0]};
            read_pending <= enable_register & ~write_register;
        end
    end

`ifndef SYNTHESIS
    // One address per SRAM and cycle
    // Position 2j is read at the address of position 2j+1, so a request of position 2j at another
    // address would need a second address in SRAM j. At nine lanes no window reaches a fourth word,
    // so none can; another lane count could.
    // Judge from the first reset on, since a random start state may request anything before it
    reg reset_seen;
    integer check_sram;
    initial reset_seen = 1'b0;
    always @(posedge clk) begin
        if (!rst_n) begin
            reset_seen <= 1'b1;
        end
        if (rst_n && reset_seen) begin
            for (check_sram = 0; check_sram < 2; check_sram = check_sram + 1) begin
                if (sram_enable[2*check_sram] &&
                    sram_address[16*check_sram +: 8] != sram_address[16*check_sram+8 +: 8]) begin
                    $display("ASSERTION FAILED tf_constant_store: SRAM %0d needs two addresses in one cycle, position %0d at %0d and position %0d at %0d (%m, %0t)",
                             check_sram, 2*check_sram, sram_address[16*check_sram +: 8],
                             2*check_sram+1, sram_address[16*check_sram+8 +: 8], $time);
                    $fatal(1, "tf_constant_store: two addresses in one SRAM");
                end
            end
        end
    end
`endif

    genvar bank;
    generate
        for (bank = 0; bank < 2; bank = bank + 1) begin : memory
            wire read_clk;
            reg [255:0] word;

            tf_sram_256x256 u_sram (
                .clk          (clk),
                .chip_enable  (enable_register[bank]),
                .write_enable (write_register[bank]),
                .address      (address_register[8*bank+7:8*bank]),
                .write_data   (write_word),
                .read_data    (read_data[256*bank+255:256*bank])
            );

            // Register the read word next to the macro
            tf_clock_gate u_read_gate (
                .clk         (clk),
                .enable      (read_pending[bank]),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                word <= read_data[256*bank+255:256*bank];
            end

            assign read_word[256*bank+255:256*bank] = word;
        end
    endgenerate
`else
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

`endif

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

`ifdef TF_SRAM_256X256
    // Word for a read-modify-write or a read reply
    // The write is a read-modify-write of the whole 256-bit word of SRAM word_sram[1], whose half
    // word_sram[0] takes the quarter; a read reply selects the half.
    wire [255:0] selected_word = read_word[256*word_sram[1] +: 256];

    // Replace the quarter at constant indexes
    // A write index that follows word_sram was read by the mutation tool's RTL reader as a
    // part-select of word_data with a negative base, which Verilator then placed at bit 0.
    reg [255:0] updated_word;
    integer half;
    integer quarter;
    always @* begin
        updated_word = selected_word;
        for (half = 0; half < 2; half = half + 1) begin
            for (quarter = 0; quarter < 4; quarter = quarter + 1) begin
                if (word_replace && word_sram[0] == half[0] && word_quarter == quarter[1:0]) begin
                    updated_word[128*half + 32*quarter +: 32] = word_data;
                end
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

    assign read_quarter = write_word[128*word_sram[0] + 32*word_quarter +: 32];
`else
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

`endif

endmodule
