// Constant SRAM, 256 words of 256 bits (memory derivative, TF_SRAM_256X256)

module tf_sram_256x256 (
    input  wire         clk,
    input  wire         chip_enable,
    input  wire         write_enable,
    input  wire [7:0]   address,
    input  wire [255:0] write_data,
    output wire [255:0] read_data
);

    fakeram7_256x256 u_memory (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (write_enable),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (chip_enable)
    );

endmodule
