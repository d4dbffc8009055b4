// Reset synchronizer

module tf_reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    wire synchronized_rst_n;

    // Synchronize the raw reset
    tf_sync u_sync (
        .clk      (clk),
        .data_in  (raw_rst_n),
        .data_out (synchronized_rst_n)
    );

    // Bypass in scan shift
    assign rst_n = test_mode ? raw_rst_n : synchronized_rst_n;

endmodule
