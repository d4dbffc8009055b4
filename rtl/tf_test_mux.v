// Test-mode select

module tf_test_mux (
    input  wire test_mode,
    input  wire functional,
    input  wire test,
    output wire selected
);

    wire functional_mode;

    // Build the select from kit cells
    // Synthesis would otherwise add a consensus term (functional and test together), through which
    // a raw reset still reaches its flops in the functional mode.
    INVx1_ASAP7_75t_R u_invert (
        .A (test_mode),
        .Y (functional_mode)
    );

    AO22x1_ASAP7_75t_R u_select (
        .A1 (test_mode),
        .A2 (test),
        .B1 (functional_mode),
        .B2 (functional),
        .Y  (selected)
    );

endmodule
