// Configuration registers

// Take revision 0x05 unless the design file defines CEP_REVISION
`ifndef CEP_REVISION
`define CEP_REVISION 8'h05
`endif

module cep_cfg (
    input  wire        cfg_clk,
    input  wire        clk_root,
    input  wire        test_enable,
    input  wire        cfg_reset,
    input  wire        cfg_reset_input,
    input  wire        core_reset,
    input  wire        core_reset_input,

    // Event port handshake, seen by the input-stall flag
    input  wire        s_axis_evt_tvalid,
    input  wire        s_axis_evt_tready,

    // AXI4-Lite slave
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_awvalid,
    output reg         s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire        s_axil_wvalid,
    output reg         s_axil_wready,
    output reg  [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output reg  [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,

    // Status from the core clock domain
    input  wire        engine_empty,
    input  wire        clearing,
    input  wire        clear_ahead,
    input  wire        bist_run,
    input  wire        bist_done,
    input  wire        bist_pass,
    input  wire [11:0] bist_fail,
    input  wire        time_valid,
    input  wire [31:0] now,
    input  wire [31:0] event_count,
    input  wire [31:0] late_count,
    input  wire [31:0] partial_count,
    input  wire [31:0] overwrite_count,
    input  wire [31:0] match_count,

    // Matching configuration
    output reg  [2:0]  length,
    output reg  [11:0] select,
    output reg  [30:0] window,
    output reg  [8:0]  predicate,
    output reg  [1:0]  key_lane,
    output reg  [2:0]  ts_lane,
    output reg  [3:0]  attr_lane,
    output reg  [4:0]  type_byte,
    output reg  [31:0] hash_seed,
    output reg  [15:0] tick,
    output reg  [63:0] filter_value,
    output reg  [63:0] filter_mask,
    output reg  [7:0]  filter_enable,

    // Control in the core clock domain
    output wire        enable,
    output wire        enable_rise_next,
    output wire        enable_rise,
    output wire        bist_start_next,
    output wire        bist_start,
    output wire        counter_clear_next,
    output wire        counter_clear
);

    localparam [23:0] BLOCK_CODE = 24'h434550;
    localparam [1:0] RESP_OKAY = 2'b00;
    localparam [1:0] RESP_SLVERR = 2'b10;

    // Word indexes of the register map
    localparam [9:0] INDEX_ID = 10'h000;
    localparam [9:0] INDEX_CTRL = 10'h001;
    localparam [9:0] INDEX_STATUS = 10'h002;
    localparam [9:0] INDEX_BIST_FAIL = 10'h003;
    localparam [9:0] INDEX_PATTERN = 10'h004;
    localparam [9:0] INDEX_WINDOW = 10'h005;
    localparam [9:0] INDEX_PREDICATE = 10'h006;
    localparam [9:0] INDEX_FIELDS = 10'h007;
    localparam [9:0] INDEX_HASH_SEED = 10'h008;
    localparam [9:0] INDEX_TICK = 10'h009;
    localparam [9:0] INDEX_EVENT_COUNT = 10'h020;
    localparam [9:0] INDEX_LATE_COUNT = 10'h021;
    localparam [9:0] INDEX_PARTIAL_COUNT = 10'h022;
    localparam [9:0] INDEX_OVERWRITE_COUNT = 10'h023;
    localparam [9:0] INDEX_MATCH_COUNT = 10'h024;
    localparam [9:0] INDEX_NOW = 10'h025;

    reg        root_enable;
    wire       gated_clock;

    reg        write_address_held;
    reg        write_data_held;
    reg        read_address_held;
    reg [9:0]  write_index;
    reg [31:0] write_data;
    reg [9:0]  read_index;

    reg        ctrl_enable;
    reg        bist_start_request;
    reg        counter_clear_request;

    reg        engine_busy;
    reg        stalled;
    reg        enable_seen;
    reg        enable_seen_last;
    reg        bist_start_seen;
    reg        bist_start_seen_last;
    reg        counter_clear_seen;
    reg        counter_clear_seen_last;

    // Detect the handshakes
    wire write_address_take = s_axil_awvalid & s_axil_awready;
    wire write_data_take = s_axil_wvalid & s_axil_wready;
    wire read_address_take = s_axil_arvalid & s_axil_arready;
    wire write_do = write_address_held & write_data_held;
    wire read_do = read_address_held;

    // Decode the write
    wire write_locked = (write_index == INDEX_PATTERN) |
                        (write_index == INDEX_WINDOW) |
                        (write_index == INDEX_PREDICATE) |
                        (write_index == INDEX_FIELDS) |
                        (write_index == INDEX_HASH_SEED) |
                        (write_index == INDEX_TICK) |
                        (write_index[9:3] == 7'b0000010);
    wire write_mapped = write_locked |
                        (write_index == INDEX_ID) |
                        (write_index == INDEX_CTRL) |
                        (write_index == INDEX_STATUS) |
                        (write_index == INDEX_BIST_FAIL) |
                        (write_index[9:3] == 7'b0000100 && write_index[2:0] <= 3'd5);
    wire engine_locked = ctrl_enable | engine_busy | clearing | bist_run;
    wire length_bad = (write_index == INDEX_PATTERN) & ((write_data[2:0] < 3'd2) | (write_data[2:0] > 3'd4));
    wire write_error = ~write_mapped | (write_locked & engine_locked) | length_bad;
    wire write_accept = write_do & ~write_error;
    wire write_ctrl = write_accept & (write_index == INDEX_CTRL);
    wire write_pattern = write_accept & (write_index == INDEX_PATTERN);
    wire write_window = write_accept & (write_index == INDEX_WINDOW);
    wire write_predicate = write_accept & (write_index == INDEX_PREDICATE);
    wire write_fields = write_accept & (write_index == INDEX_FIELDS);
    wire write_hash_seed = write_accept & (write_index == INDEX_HASH_SEED);
    wire write_tick = write_accept & (write_index == INDEX_TICK);
    wire write_filter_any = write_accept & (write_index[9:3] == 7'b0000010);

    // Find the next state of the transaction
    wire write_address_held_next = (write_address_held | write_address_take) & ~write_do;
    wire write_data_held_next = (write_data_held | write_data_take) & ~write_do;
    wire write_response_next = write_do | (s_axil_bvalid & ~s_axil_bready);
    wire read_address_held_next = read_address_take;
    wire read_response_next = read_do | (s_axil_rvalid & ~s_axil_rready);
    wire write_active_next = write_address_held_next | write_data_held_next | write_response_next;
    wire read_active_next = read_address_held_next | read_response_next;
    wire port_quiet = cfg_reset_input | core_reset_input | core_reset | clear_ahead | clearing;

    // Grant a read only when no write is offered, so that a write offered in the same cycle goes first.
    wire read_grant = ~port_quiet & ~write_active_next & ~read_active_next &
                      s_axil_arvalid & ~s_axil_awvalid & ~s_axil_wvalid;

    // Register the ready signals
    always @(posedge cfg_clk) begin
        s_axil_awready <= ~port_quiet & ~read_active_next & ~read_grant & ~write_address_held_next & ~write_response_next;
        s_axil_wready <= ~port_quiet & ~read_active_next & ~read_grant & ~write_data_held_next & ~write_response_next;
        s_axil_arready <= read_grant;
    end

    // Register the write address and data
    always @(posedge cfg_clk) begin
        if (write_address_take) begin
            write_index <= s_axil_awaddr[11:2];
        end
    end

    always @(posedge cfg_clk) begin
        if (write_data_take) begin
            write_data <= s_axil_wdata;
        end
    end

    // Register the read address
    always @(posedge cfg_clk) begin
        if (read_address_take) begin
            read_index <= s_axil_araddr[11:2];
        end
    end

    // Track the transaction
    always @(posedge cfg_clk) begin
        if (cfg_reset_input | cfg_reset | write_address_take | write_do) begin
            write_address_held <= ~cfg_reset_input & ~cfg_reset & write_address_held_next;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_reset_input | cfg_reset | write_data_take | write_do) begin
            write_data_held <= ~cfg_reset_input & ~cfg_reset & write_data_held_next;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_reset_input | cfg_reset | read_address_take | read_do) begin
            read_address_held <= ~cfg_reset_input & ~cfg_reset & read_address_held_next;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_reset_input | cfg_reset | write_do | s_axil_bvalid) begin
            s_axil_bvalid <= ~cfg_reset_input & ~cfg_reset & write_response_next;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_reset_input | cfg_reset | read_do | s_axil_rvalid) begin
            s_axil_rvalid <= ~cfg_reset_input & ~cfg_reset & read_response_next;
        end
    end

    // Open the root gate a cycle ahead of any work
    always @(posedge cfg_clk) begin
        root_enable <= cfg_reset_input | cfg_reset |
                       write_address_take | write_data_take | write_address_held | write_data_held |
                       read_address_take | read_address_held |
                       bist_start_request | counter_clear_request;
    end

    cep_clock_gate u_root_gate (
        .clk(cfg_clk),
        .enable(root_enable),
        .test_enable(test_enable),
        .gated_clock(gated_clock)
    );

    // Answer the write
    always @(posedge gated_clock) begin
        if (cfg_reset | write_do) begin
            s_axil_bresp <= (~cfg_reset & write_error) ? RESP_SLVERR : RESP_OKAY;
        end
    end

    // Hold the revision in tie cells
    // A metal-only fix changes the revision by rewiring these ties. A constant would be folded into the read logic by synthesis, which leaves nothing in metal to change.
    localparam [7:0] REVISION = `CEP_REVISION;
    wire [7:0] revision;

    cep_revision_bit #(.VALUE(REVISION[0])) u_revision0 (.value(revision[0]));
    cep_revision_bit #(.VALUE(REVISION[1])) u_revision1 (.value(revision[1]));
    cep_revision_bit #(.VALUE(REVISION[2])) u_revision2 (.value(revision[2]));
    cep_revision_bit #(.VALUE(REVISION[3])) u_revision3 (.value(revision[3]));
    cep_revision_bit #(.VALUE(REVISION[4])) u_revision4 (.value(revision[4]));
    cep_revision_bit #(.VALUE(REVISION[5])) u_revision5 (.value(revision[5]));
    cep_revision_bit #(.VALUE(REVISION[6])) u_revision6 (.value(revision[6]));
    cep_revision_bit #(.VALUE(REVISION[7])) u_revision7 (.value(revision[7]));

    // Select the read data
    reg [31:0] read_value;
    reg        read_mapped;

    always @(*) begin
        read_value = 32'd0;
        read_mapped = 1'b1;
        case (read_index)
            INDEX_ID: read_value = {BLOCK_CODE, revision};
            INDEX_CTRL: read_value = {31'd0, ctrl_enable};
            INDEX_STATUS: read_value = {26'd0, time_valid, bist_pass, bist_done, bist_run, stalled, engine_busy};
            INDEX_BIST_FAIL: read_value = {20'd0, bist_fail};
            INDEX_PATTERN: read_value = {13'd0, select[11:9], 1'b0, select[8:6], 1'b0, select[5:3], 1'b0, select[2:0], 1'b0, length};
            INDEX_WINDOW: read_value = {1'b0, window};
            INDEX_PREDICATE: read_value = {21'd0, predicate[8:6], 1'b0, predicate[5:3], 1'b0, predicate[2:0]};
            INDEX_FIELDS: read_value = {3'd0, type_byte, 4'd0, attr_lane, 5'd0, ts_lane, 6'd0, key_lane};
            INDEX_HASH_SEED: read_value = hash_seed;
            INDEX_TICK: read_value = {16'd0, tick};
            INDEX_EVENT_COUNT: read_value = event_count;
            INDEX_LATE_COUNT: read_value = late_count;
            INDEX_PARTIAL_COUNT: read_value = partial_count;
            INDEX_OVERWRITE_COUNT: read_value = overwrite_count;
            INDEX_MATCH_COUNT: read_value = match_count;
            INDEX_NOW: read_value = now;
            default: begin
                read_mapped = read_index[9:3] == 7'b0000010;
                read_value = {15'd0, filter_enable[read_index[2:0]], filter_mask[8*read_index[2:0] +: 8], filter_value[8*read_index[2:0] +: 8]} & {32{read_mapped}};
            end
        endcase
    end

    // Answer the read
    always @(posedge gated_clock) begin
        if (cfg_reset) begin
            s_axil_rdata <= 32'd0;
            s_axil_rresp <= RESP_OKAY;
        end else if (read_do) begin
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        end
    end

    // Write the control register
    always @(posedge gated_clock) begin
        if (cfg_reset | write_ctrl) begin
            ctrl_enable <= ~cfg_reset & write_data[0];
        end
    end

    // Hold each request for one configuration cycle
    always @(posedge gated_clock) begin
        if (cfg_reset | write_ctrl | bist_start_request) begin
            bist_start_request <= ~cfg_reset & write_ctrl & write_data[1];
        end
    end

    always @(posedge gated_clock) begin
        if (cfg_reset | write_ctrl | counter_clear_request) begin
            counter_clear_request <= ~cfg_reset & write_ctrl & write_data[2];
        end
    end

    // Write the pattern register
    always @(posedge gated_clock) begin
        if (cfg_reset) begin
            length <= 3'd2;
            select <= 12'd0;
        end else if (write_pattern) begin
            length <= write_data[2:0];
            select <= {write_data[18:16], write_data[14:12], write_data[10:8], write_data[6:4]};
        end
    end

    // Write the window register
    always @(posedge gated_clock) begin
        if (cfg_reset) begin
            window <= 31'd0;
        end else if (write_window) begin
            window <= write_data[30:0];
        end
    end

    // Write the predicate register
    always @(posedge gated_clock) begin
        if (cfg_reset) begin
            predicate <= 9'd0;
        end else if (write_predicate) begin
            predicate <= {write_data[10:8], write_data[6:4], write_data[2:0]};
        end
    end

    // Write the fields register
    always @(posedge gated_clock) begin
        if (cfg_reset) begin
            key_lane <= 2'd0;
            ts_lane <= 3'd0;
            attr_lane <= 4'd0;
            type_byte <= 5'd0;
        end else if (write_fields) begin
            key_lane <= write_data[1:0];
            ts_lane <= write_data[10:8];
            attr_lane <= write_data[19:16];
            type_byte <= write_data[28:24];
        end
    end

    // Write the hash seed register
    always @(posedge gated_clock) begin
        if (cfg_reset) begin
            hash_seed <= 32'hFFFF_FFFF;
        end else if (write_hash_seed) begin
            hash_seed <= write_data;
        end
    end

    // Write the tick register
    always @(posedge gated_clock) begin
        if (cfg_reset) begin
            tick <= 16'd0;
        end else if (write_tick) begin
            tick <= write_data[15:0];
        end
    end

    // Write the filter registers
    genvar f;
    generate
        for (f = 0; f < 8; f = f + 1) begin : filter
            wire write_this = write_filter_any & (write_index[2:0] == f);

            always @(posedge gated_clock) begin
                if (cfg_reset) begin
                    filter_value[8*f +: 8] <= 8'd0;
                    filter_mask[8*f +: 8] <= 8'd0;
                    filter_enable[f] <= 1'b0;
                end else if (write_this) begin
                    filter_value[8*f +: 8] <= write_data[7:0];
                    filter_mask[8*f +: 8] <= write_data[15:8];
                    filter_enable[f] <= write_data[16];
                end
            end
        end
    endgenerate

    // Register the engine state for STATUS and the lock
    // Either one sees the engine a core cycle late, which is safe because an idle engine with matching disabled never starts again.
    always @(posedge clk_root) begin
        engine_busy <= ~engine_empty;
    end

    // Record an event beat refused while matching is enabled (STATUS.STALLED)
    // The flag runs on the free-running core clock. A core reset or a counter clear in the same cycle wins over a refused beat,
    // and a configuration reset leaves the flag as it is.
    always @(posedge clk_root) begin
        stalled <= ~core_reset & ~counter_clear & (stalled | (s_axis_evt_tvalid & ~s_axis_evt_tready & enable_seen));
    end

    // Copy the control bits to the core clock
    // These follow their sources every core cycle and need no reset, because a request lasts one configuration cycle and a reset clears it.
    always @(posedge clk_root) begin
        enable_seen <= ctrl_enable;
        enable_seen_last <= enable_seen;
        bist_start_seen <= bist_start_request;
        bist_start_seen_last <= bist_start_seen;
        counter_clear_seen <= counter_clear_request;
        counter_clear_seen_last <= counter_clear_seen;
    end

    // Make one-cycle pulses, each announced a cycle ahead for the root gates
    assign enable = enable_seen;
    assign enable_rise_next = ctrl_enable & ~enable_seen;
    assign enable_rise = enable_seen & ~enable_seen_last;
    assign bist_start_next = bist_start_request & ~bist_start_seen;
    assign bist_start = bist_start_seen & ~bist_start_seen_last;
    assign counter_clear_next = counter_clear_request & ~counter_clear_seen;
    assign counter_clear = counter_clear_seen & ~counter_clear_seen_last;

endmodule
