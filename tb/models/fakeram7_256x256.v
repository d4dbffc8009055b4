// Behavioural model of the 256x256 SRAM macro (memory derivative)
// The project's own model, written to the kit macro's ports: a read returns the old word, and a
// write overwrites the whole word, as the 256x128 model does.

module fakeram7_256x256 (
    output reg  [255:0] rd_out,
    input  wire [7:0]   addr_in,
    input  wire         we_in,
    input  wire [255:0] wd_in,
    input  wire         clk,
    input  wire         ce_in
);

    reg [255:0] memory [0:255];

    // Read the old word, write plainly
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= memory[addr_in];
            if (we_in) begin
                memory[addr_in] <= wd_in;
            end
        end
    end

endmodule
