// Register port handshake

module tf_register_port (
    input  wire        reg_clk,
    input  wire        reg_side_rst_n,
    input  wire        clk,
    input  wire        core_side_rst_n,
    input  wire        core_rst_n,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [15:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    output wire        access_strobe,
    output wire        access_write,
    output wire [15:0] access_address,
    output wire [31:0] access_wdata,
    input  wire [31:0] access_rdata
);

    // Hold the reg_clk side
    reg        request_level;
    reg        acknowledge;
    reg        held_write;
    reg [15:0] held_address;
    reg [31:0] held_wdata;
    reg [31:0] read_data;

    // Hold the clk side
    reg        acknowledge_level;
    reg        pending;
    reg        captured_write;
    reg [15:0] captured_address;
    reg [31:0] captured_wdata;
    reg [31:0] reply_data;

    wire acknowledge_seen;
    wire request_seen;

    // Bring the acknowledge level into reg_clk
    tf_sync acknowledge_u_sync (
        .clk      (reg_clk),
        .data_in  (acknowledge_level),
        .data_out (acknowledge_seen)
    );

    // Raise a request only once the core side is idle
    // An access that the host has dropped before its acknowledge, as at a port reset, ends unacknowledged.
    wire start = reg_req & ~request_level & ~acknowledge & ~acknowledge_seen;
    wire finish = request_level & acknowledge_seen;

    always @(posedge reg_clk) begin
        if (!reg_side_rst_n) begin
            request_level <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (start)
                request_level <= 1'b1;
            else if (finish)
                request_level <= 1'b0;
            if (finish)
                acknowledge <= reg_req;
            else if (~reg_req)
                acknowledge <= 1'b0;
        end
    end

    // Hold the access while the request is up
    always @(posedge reg_clk) begin
        if (start) begin
            held_write <= reg_write;
            held_address <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    // Take the read data, stable while the acknowledge level is up
    always @(posedge reg_clk) begin
        if (!reg_side_rst_n)
            read_data <= 32'd0;
        else if (finish)
            read_data <= reply_data;
    end

    // Bring the request level into clk
    tf_sync request_u_sync (
        .clk      (clk),
        .data_in  (request_level),
        .data_out (request_seen)
    );

    // Capture the held access, run it outside a core reset, acknowledge
    wire capture = request_seen & ~pending & ~acknowledge_level;

    assign access_strobe = pending & core_rst_n;

    always @(posedge clk) begin
        if (!core_side_rst_n) begin
            pending <= 1'b0;
            acknowledge_level <= 1'b0;
        end else begin
            if (capture)
                pending <= 1'b1;
            else if (access_strobe)
                pending <= 1'b0;
            if (access_strobe)
                acknowledge_level <= 1'b1;
            else if (~request_seen)
                acknowledge_level <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (capture) begin
            captured_write <= held_write;
            captured_address <= held_address;
            captured_wdata <= held_wdata;
        end
    end

    always @(posedge clk) begin
        if (!core_side_rst_n)
            reply_data <= 32'd0;
        else if (access_strobe)
            reply_data <= access_rdata;
    end

    // Drive the outputs
    assign reg_ack = acknowledge & reg_side_rst_n;
    assign reg_rdata = read_data;
    assign access_write = captured_write;
    assign access_address = captured_address;
    assign access_wdata = captured_wdata;

endmodule
