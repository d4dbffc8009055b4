// Track-fit core top

module tf_top (
    input  wire         hit_valid,
    output wire         hit_ready,
    input  wire [159:0] hit_data,

    output wire         trk_valid,
    input  wire         trk_ready,
    output wire [111:0] trk_data,

    input  wire         clk,
    input  wire         rst_n,

    input  wire         reg_clk,
    input  wire         reg_rst_n,
    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [15:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire         reg_ack,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire         test_mode,
    // Leave chains 32 to 39 to the layout flow, which stitches them
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [39:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [39:0]  scan_out
);

    // Synchronize the resets
    wire core_rst_n;
    wire port_rst_n;
    wire reg_side_rst_n;

    tf_reset_sync u_core_reset (
        .clk       (clk),
        .raw_rst_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_n)
    );

    tf_reset_sync u_port_reset (
        .clk       (clk),
        .raw_rst_n (reg_rst_n),
        .test_mode (test_mode),
        .rst_n     (port_rst_n)
    );

    tf_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .raw_rst_n (reg_rst_n),
        .test_mode (test_mode),
        .rst_n     (reg_side_rst_n)
    );

    // Close the links as soon as the core reset pin falls
    // A separate synchronizer keeps this copy off the core reset's large tree, so that the two
    // port gates stay within the links' budgets.
    wire link_rst_n;

    tf_reset_sync u_link_reset (
        .clk       (clk),
        .raw_rst_n (rst_n),
        .test_mode (test_mode),
        .rst_n     (link_rst_n)
    );

    // Register each engine's reset for its own spine net, bypassed in scan shift
    reg  [7:0] engine_reset_register;
    wire [7:0] engine_rst_n;

    always @(posedge clk) begin
        engine_reset_register <= {8{core_rst_n}};
    end

    genvar bypass;

    generate
        for (bypass = 0; bypass < 8; bypass = bypass + 1) begin : g_engine_reset
            tf_test_mux u_bypass (
                .test_mode  (test_mode),
                .functional (engine_reset_register[bypass]),
                .test       (rst_n),
                .selected   (engine_rst_n[bypass])
            );
        end
    endgenerate

    // Cross the register port
    wire        access_strobe;
    wire        access_write;
    wire [15:0] access_address;
    wire [31:0] access_wdata;
    wire [31:0] access_rdata;

    tf_register_port u_register_port (
        .reg_clk         (reg_clk),
        .reg_side_rst_n  (reg_side_rst_n),
        .clk             (clk),
        .core_side_rst_n (port_rst_n),
        .core_rst_n      (core_rst_n),
        .reg_req         (reg_req),
        .reg_write       (reg_write),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_ack         (reg_ack),
        .reg_rdata       (reg_rdata),
        .access_strobe   (access_strobe),
        .access_write    (access_write),
        .access_address  (access_address),
        .access_wdata    (access_wdata),
        .access_rdata    (access_rdata)
    );

    // Hold the registers and the ordered slot
    wire        reject_event;
    wire        drop_event;
    wire        sent_event;
    wire [15:0] bin_shift;
    wire        item_valid;
    wire        item_broadcast;
    wire [1:0]  item_kind;
    wire [2:0]  item_engine;
    wire [55:0] item_data;
    wire        item_issued;
    wire        reply_valid;
    wire [2:0]  reply_engine;
    wire [36:0] reply_data;

    tf_control_registers u_control_registers (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .port_rst_n     (port_rst_n),
        .access_strobe  (access_strobe),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_rdata   (access_rdata),
        .reject_event   (reject_event),
        .drop_event     (drop_event),
        .sent_event     (sent_event),
        .bin_shift      (bin_shift),
        .item_valid     (item_valid),
        .item_broadcast (item_broadcast),
        .item_kind      (item_kind),
        .item_engine    (item_engine),
        .item_data      (item_data),
        .item_issued    (item_issued),
        .reply_valid    (reply_valid),
        .reply_engine   (reply_engine),
        .reply_data     (reply_data)
    );

    // Buffer the hits
    wire         hit_ready_buffered;
    wire         trk_valid_buffered;
    wire         combination_valid;
    wire [159:0] combination_data;
    wire         combination_take;

    tf_hit_input u_hit_input (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .hit_valid         (hit_valid),
        .hit_ready         (hit_ready_buffered),
        .hit_data          (hit_data),
        .combination_valid (combination_valid),
        .combination_data  (combination_data),
        .combination_take  (combination_take),
        .reject            (reject_event)
    );

    // Dispatch to the engines
    wire [7:0]   cmb_valid;
    wire [7:0]   cmb_ready;
    wire [1:0]   cmb_kind;
    wire [159:0] cmb_data;

    tf_dispatcher u_dispatcher (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .combination_valid (combination_valid),
        .combination_data  (combination_data),
        .combination_take  (combination_take),
        .item_valid        (item_valid),
        .item_broadcast    (item_broadcast),
        .item_kind         (item_kind),
        .item_engine       (item_engine),
        .item_data         (item_data),
        .item_issued       (item_issued),
        .cmb_ready         (cmb_ready),
        .cmb_valid         (cmb_valid),
        .cmb_kind          (cmb_kind),
        .cmb_data          (cmb_data)
    );

    // Fit in eight engines
    wire [7:0]   res_valid;
    wire [7:0]   res_ready;
    wire [7:0]   res_kind;
    wire [895:0] res_data;

    tf_engine u_engine_0 (
        .clk       (clk),
        .rst_n     (engine_rst_n[0]),
        .cmb_valid (cmb_valid[0]),
        .cmb_ready (cmb_ready[0]),
        .cmb_kind  (cmb_kind),
        .cmb_data  (cmb_data),
        .res_valid (res_valid[0]),
        .res_ready (res_ready[0]),
        .res_kind  (res_kind[0]),
        .res_data  (res_data[111:0]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[3:0]),
        .scan_out  (scan_out[3:0])
    );

    tf_engine u_engine_1 (
        .clk       (clk),
        .rst_n     (engine_rst_n[1]),
        .cmb_valid (cmb_valid[1]),
        .cmb_ready (cmb_ready[1]),
        .cmb_kind  (cmb_kind),
        .cmb_data  (cmb_data),
        .res_valid (res_valid[1]),
        .res_ready (res_ready[1]),
        .res_kind  (res_kind[1]),
        .res_data  (res_data[223:112]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[7:4]),
        .scan_out  (scan_out[7:4])
    );

    tf_engine u_engine_2 (
        .clk       (clk),
        .rst_n     (engine_rst_n[2]),
        .cmb_valid (cmb_valid[2]),
        .cmb_ready (cmb_ready[2]),
        .cmb_kind  (cmb_kind),
        .cmb_data  (cmb_data),
        .res_valid (res_valid[2]),
        .res_ready (res_ready[2]),
        .res_kind  (res_kind[2]),
        .res_data  (res_data[335:224]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[11:8]),
        .scan_out  (scan_out[11:8])
    );

    tf_engine u_engine_3 (
        .clk       (clk),
        .rst_n     (engine_rst_n[3]),
        .cmb_valid (cmb_valid[3]),
        .cmb_ready (cmb_ready[3]),
        .cmb_kind  (cmb_kind),
        .cmb_data  (cmb_data),
        .res_valid (res_valid[3]),
        .res_ready (res_ready[3]),
        .res_kind  (res_kind[3]),
        .res_data  (res_data[447:336]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[15:12]),
        .scan_out  (scan_out[15:12])
    );

    tf_engine u_engine_4 (
        .clk       (clk),
        .rst_n     (engine_rst_n[4]),
        .cmb_valid (cmb_valid[4]),
        .cmb_ready (cmb_ready[4]),
        .cmb_kind  (cmb_kind),
        .cmb_data  (cmb_data),
        .res_valid (res_valid[4]),
        .res_ready (res_ready[4]),
        .res_kind  (res_kind[4]),
        .res_data  (res_data[559:448]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[19:16]),
        .scan_out  (scan_out[19:16])
    );

    tf_engine u_engine_5 (
        .clk       (clk),
        .rst_n     (engine_rst_n[5]),
        .cmb_valid (cmb_valid[5]),
        .cmb_ready (cmb_ready[5]),
        .cmb_kind  (cmb_kind),
        .cmb_data  (cmb_data),
        .res_valid (res_valid[5]),
        .res_ready (res_ready[5]),
        .res_kind  (res_kind[5]),
        .res_data  (res_data[671:560]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[23:20]),
        .scan_out  (scan_out[23:20])
    );

    tf_engine u_engine_6 (
        .clk       (clk),
        .rst_n     (engine_rst_n[6]),
        .cmb_valid (cmb_valid[6]),
        .cmb_ready (cmb_ready[6]),
        .cmb_kind  (cmb_kind),
        .cmb_data  (cmb_data),
        .res_valid (res_valid[6]),
        .res_ready (res_ready[6]),
        .res_kind  (res_kind[6]),
        .res_data  (res_data[783:672]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[27:24]),
        .scan_out  (scan_out[27:24])
    );

    tf_engine u_engine_7 (
        .clk       (clk),
        .rst_n     (engine_rst_n[7]),
        .cmb_valid (cmb_valid[7]),
        .cmb_ready (cmb_ready[7]),
        .cmb_kind  (cmb_kind),
        .cmb_data  (cmb_data),
        .res_valid (res_valid[7]),
        .res_ready (res_ready[7]),
        .res_kind  (res_kind[7]),
        .res_data  (res_data[895:784]),
        .scan_en   (scan_en),
        .test_mode (test_mode),
        .scan_in   (scan_in[31:28]),
        .scan_out  (scan_out[31:28])
    );

    // Merge the results
    wire         track_valid;
    wire [111:2] track_fields;
    wire         track_guessed;
    wire         track_take;

    tf_spine_merge u_spine_merge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_kind      (res_kind),
        .res_data      (res_data),
        .track_valid   (track_valid),
        .track_fields  (track_fields),
        .track_guessed (track_guessed),
        .track_take    (track_take),
        .reply_valid   (reply_valid),
        .reply_engine  (reply_engine),
        .reply_data    (reply_data)
    );

    // Filter the duplicates
    wire         filtered_valid;
    wire [111:0] filtered_data;
    wire         filtered_ready;

    tf_duplicate_filter u_duplicate_filter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .bin_shift     (bin_shift),
        .track_valid   (track_valid),
        .track_fields  (track_fields),
        .track_guessed (track_guessed),
        .track_take    (track_take),
        .out_ready     (filtered_ready),
        .out_valid     (filtered_valid),
        .out_data      (filtered_data),
        .drop          (drop_event)
    );

    // Count each track as the filter sends it
    assign sent_event = filtered_valid;

    // Send the tracks
    tf_track_output u_track_output (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .track_valid (filtered_valid),
        .track_data  (filtered_data),
        .track_ready (filtered_ready),
        .trk_valid   (trk_valid_buffered),
        .trk_ready   (trk_ready),
        .trk_data    (trk_data)
    );

    // Gate the link handshakes with the reset
    assign hit_ready = hit_ready_buffered & link_rst_n;
    assign trk_valid = trk_valid_buffered & link_rst_n;

    // Tie the top's own chains low until they are stitched
    assign scan_out[39:32] = 8'd0;

endmodule
