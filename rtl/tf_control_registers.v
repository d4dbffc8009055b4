// Control and status registers

module tf_control_registers (
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        port_rst_n,

    input  wire        access_strobe,
    input  wire        access_write,
    input  wire [15:0] access_address,
    input  wire [31:0] access_wdata,
    output reg  [31:0] access_rdata,

    input  wire        reject_event,
    input  wire        drop_event,
    input  wire        sent_event,
    output wire [15:0] bin_shift,

    output wire        item_valid,
    output wire        item_broadcast,
    output wire [1:0]  item_kind,
    output wire [2:0]  item_engine,
    output wire [55:0] item_data,
    input  wire        item_issued,

    input  wire        reply_valid,
    input  wire [2:0]  reply_engine,
    input  wire [36:0] reply_data
);

    localparam [31:0] IDENTITY = 32'h5446_0001;
    localparam [1:0]  KIND_CONSTANT_WRITE = 2'd1;
    localparam [1:0]  KIND_CONTROL_WRITE = 2'd2;
    localparam [1:0]  KIND_CONSTANT_READ = 2'd3;

    // Hold the registers that the core reset clears
    reg [15:0] bin_shift_register;
    reg [9:0]  chi2_cut;
    reg [95:0] event_count;
    reg [2:0]  saturated;
    reg [3:0]  tag_counter;

    // Hold the ordered-access slot
    reg        slot_busy;
    reg [1:0]  slot_kind;
    reg [3:0]  slot_tag;
    reg [2:0]  slot_engine;
    reg [11:0] slot_place;
    reg [31:0] slot_data;
    reg        slot_issued;
    reg [7:0]  slot_replied;
    reg        refused;
    reg        core_reset_seen;
    reg        read_done;
    reg [31:0] read_data;

    // Decode the access
    wire constant_space = access_address[15];
    wire [14:0] register_number = access_address[14:0];
    wire select_status = ~constant_space & (register_number == 15'd1);
    wire select_bin_shift = ~constant_space & (register_number == 15'd2);
    wire select_chi2_cut = ~constant_space & (register_number == 15'd3);
    wire select_reject = ~constant_space & (register_number == 15'd5);
    wire select_drop = ~constant_space & (register_number == 15'd6);
    wire select_track = ~constant_space & (register_number == 15'd7);

    wire register_write = access_strobe & access_write;
    wire ordered = access_strobe & (constant_space | (select_chi2_cut & access_write));
    wire slot_start = ordered & ~slot_busy;
    wire slot_refuse = ordered & slot_busy;

    // Select the read data
    always @(*) begin
        access_rdata = 32'd0;
        if (!constant_space) begin
            case (register_number)
                15'd0: access_rdata = IDENTITY;
                15'd1: access_rdata = {28'd0, core_reset_seen, read_done, refused, slot_busy};
                15'd2: access_rdata = {16'd0, bin_shift_register};
                15'd3: access_rdata = {22'd0, chi2_cut};
                15'd4: access_rdata = read_data;
                15'd5: access_rdata = event_count[31:0];
                15'd6: access_rdata = event_count[63:32];
                15'd7: access_rdata = event_count[95:64];
                default: access_rdata = 32'd0;
            endcase
        end
    end

    // Count the replies that each engine owes
    // Every ordered item issued to an engine is owed one reply, and the engine returns its replies in
    // the order of its items. The counts are kept across a register-port reset, under which an issued
    // item runs on, and cleared by the core reset, which empties the engines. An engine owes at most
    // six replies at once (two in the dispatcher and item queue, two result credits, the merge's entry
    // and reply register), seven in the 1.25 GHz grade with two merge entries, so four bits suffice.
    wire [7:0]  reply_source = 8'd1 << reply_engine;
    wire [7:0]  issued_to = item_broadcast ? 8'hff : (8'd1 << slot_engine);
    wire [31:0] owed;

    genvar o;
    generate
        for (o = 0; o < 8; o = o + 1) begin : g_owed
            reg  [3:0] count;
            wire       count_up = item_issued & issued_to[o];
            wire       count_down = reply_valid & reply_source[o];

            always @(posedge clk) begin
                if (!core_rst_n)
                    count <= 4'd0;
                else if (count_up & ~count_down)
                    count <= count + 4'd1;
                else if (count_down & ~count_up)
                    count <= count - 4'd1;
            end

            assign owed[4*o +: 4] = count;
        end
    endgenerate

    wire [3:0] owed_by_replier = owed[4*reply_engine +: 4];

    // Complete the slot on replies with its tag
    // A reply belongs to the slot only once the slot's item has been issued, and only when it is the
    // last reply that its engine owes, so the reply of an item abandoned by a register-port reset can
    // never complete a later access, whatever tag it carries.
    wire       reply_write = reply_data[36];
    wire [3:0] reply_tag = reply_data[35:32];
    wire       reply_for_slot = reply_valid & slot_busy & slot_issued & (owed_by_replier == 4'd1) &
                                (reply_tag == slot_tag);
    wire       slot_is_read = (slot_kind == KIND_CONSTANT_READ);
    wire [7:0] replied_next = slot_replied | (reply_source & {8{reply_for_slot & reply_write & ~slot_is_read}});
    wire       write_complete = ~slot_is_read & (&replied_next);
    wire       read_complete = slot_is_read & reply_for_slot & ~reply_write & (reply_engine == slot_engine);
    wire       slot_complete = slot_busy & (write_complete | read_complete);

    always @(posedge clk) begin
        if (!core_rst_n) begin
            bin_shift_register <= 16'd0;
            chi2_cut <= 10'd1023;
            tag_counter <= 4'd0;
        end else begin
            if (register_write & select_bin_shift)
                bin_shift_register <= access_wdata[15:0];
            if (slot_complete & (slot_kind == KIND_CONTROL_WRITE))
                chi2_cut <= slot_data[9:0];
            if (slot_start)
                tag_counter <= tag_counter + 4'd1;
        end
    end

    // Register the events
    reg [2:0] count_event;

    always @(posedge clk) begin
        if (!core_rst_n)
            count_event <= 3'd0;
        else
            count_event <= {sent_event, drop_event, reject_event};
    end

    // Count events, saturate, clear on any write
    wire [2:0] count_clear = {3{register_write}} & {select_track, select_drop, select_reject};

    genvar c;
    generate
        for (c = 0; c < 3; c = c + 1) begin : g_counter
            wire [15:0] low = event_count[32*c +: 16];
            wire [15:0] high = event_count[32*c + 16 +: 16];
            wire [15:0] low_next = low + 16'd1;
            wire [15:0] high_next = (&low) ? high + 16'd1 : high;
            wire        count_up = count_event[c] & ~saturated[c];
            wire        reaching_top = (high == 16'hffff) & (low == 16'hfffe);

            always @(posedge clk) begin
                if (!core_rst_n) begin
                    event_count[32*c +: 32] <= 32'd0;
                    saturated[c] <= 1'b0;
                end else if (count_clear[c]) begin
                    event_count[32*c +: 32] <= {31'd0, count_event[c]};
                    saturated[c] <= 1'b0;
                end else if (count_up) begin
                    event_count[32*c +: 32] <= {high_next, low_next};
                    saturated[c] <= reaching_top;
                end
            end
        end
    endgenerate

    // Keep the slot and status through a core reset
    always @(posedge clk) begin
        if (!port_rst_n) begin
            slot_busy <= 1'b0;
            refused <= 1'b0;
            core_reset_seen <= 1'b0;
            read_done <= 1'b0;
            read_data <= 32'd0;
        end else begin
            if (!core_rst_n)
                core_reset_seen <= 1'b1;
            else if (register_write & select_status & access_wdata[3])
                core_reset_seen <= 1'b0;
            if (slot_start)
                slot_busy <= 1'b1;
            else if (slot_complete)
                slot_busy <= 1'b0;
            if (slot_refuse)
                refused <= 1'b1;
            else if (register_write & select_status & access_wdata[1])
                refused <= 1'b0;
            if (slot_start)
                read_done <= 1'b0;
            else if (read_complete)
                read_done <= 1'b1;
            if (read_complete)
                read_data <= reply_data[31:0];
        end
    end

    always @(posedge clk) begin
        if (slot_start) begin
            slot_kind <= constant_space ? (access_write ? KIND_CONSTANT_WRITE : KIND_CONSTANT_READ) : KIND_CONTROL_WRITE;
            slot_tag <= tag_counter;
            slot_engine <= access_address[14:12];
            slot_place <= constant_space ? access_address[11:0] : 12'd0;
            slot_data <= constant_space ? access_wdata : {22'd0, access_wdata[9:0]};
        end
    end

    // Restart the slot's progress on either reset
    always @(posedge clk) begin
        if (!core_rst_n || !port_rst_n) begin
            slot_issued <= 1'b0;
            slot_replied <= 8'd0;
        end else if (slot_start) begin
            slot_issued <= 1'b0;
            slot_replied <= 8'd0;
        end else begin
            if (item_issued)
                slot_issued <= 1'b1;
            slot_replied <= replied_next;
        end
    end

    // Form the item for the dispatcher
    wire [31:0] item_payload = (slot_kind == KIND_CONSTANT_READ) ? 32'd0 : slot_data;

    assign item_valid = slot_busy & ~slot_issued;
    assign item_broadcast = ~slot_is_read;
    assign item_kind = slot_kind;
    assign item_engine = slot_engine;
    assign item_data = {8'd0, slot_tag, slot_place, item_payload};
    assign bin_shift = bin_shift_register;

endmodule
