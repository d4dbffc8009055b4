// Clock gate cell for zero-delay simulation

module ICGx1_ASAP7_75t_R (
    output wire GCLK,
    input  wire CLK,
    input  wire ENA,
    input  wire SE
);

    reg enable_latch;

    // Open while the clock is low
    always @(*) begin
        if (!CLK)
            enable_latch = ENA | SE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
