// Reset synchronizer

module tf_reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg sync_stage1;
    reg sync_stage2;

    // Assert at once, release through two stages
    // The clear acts without a clock edge, so no access can finish in the cycles after the reset pin
    // falls and before a synchronous copy of it would have arrived.
    always @(posedge clk or negedge raw_rst_n) begin
        if (!raw_rst_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Bypass in scan shift
    tf_test_mux u_bypass (
        .test_mode  (test_mode),
        .functional (sync_stage2),
        .test       (raw_rst_n),
        .selected   (rst_n)
    );

endmodule
