// March test and bucket clear

module cep_bist (
    input  wire        clk_root,
    input  wire        test_enable,
    input  wire        core_reset,
    input  wire        flush,
    input  wire        enable_rise_next,
    input  wire        enable_rise,
    input  wire        bist_start_next,
    input  wire        bist_start,
    input  wire        engine_empty,
    input  wire [11:0] bank_fail,

    // Status
    output wire        clearing,
    output reg         bist_run,
    output reg         bist_done,
    output reg         bist_pass,
    output reg  [11:0] bist_fail,
    output wire        hold_input,
    output wire        clear_ahead,

    // Bucket clear
    output reg         maint_active,
    output reg         clear_row_valid,
    output wire [7:0]  maint_addr,

    // Drive the march bus
    output reg         bist_active,
    output wire        bist_clear,
    output wire        bist_ce,
    output wire        bist_we,
    output wire [7:0]  bist_addr,
    output wire        bist_wdata_bit,
    output reg         bist_check,
    output reg         bist_expect_bit
);

    localparam [2:0] STATE_IDLE = 3'd0;
    localparam [2:0] STATE_CLEAR = 3'd1;
    localparam [2:0] STATE_WAIT = 3'd2;
    localparam [2:0] STATE_PREPARE = 3'd3;
    localparam [2:0] STATE_MARCH = 3'd4;
    localparam [2:0] STATE_CHECK = 3'd5;
    localparam [2:0] STATE_DRAIN = 3'd6;

    reg        root_enable;
    wire       gated_clock;

    reg [2:0]  state;
    reg [7:0]  address;
    reg [2:0]  element;
    reg        phase;
    reg        march_done;

    // Open the root gate a cycle ahead of any work
    always @(posedge clk_root) begin
        root_enable <= core_reset | flush | enable_rise_next | enable_rise | bist_start_next | bist_start |
                       (state != STATE_IDLE) | bist_run;
    end

    cep_clock_gate u_root_gate (
        .clk(clk_root),
        .enable(root_enable),
        .test_enable(test_enable),
        .gated_clock(gated_clock)
    );

    // Decode the state
    wire in_clear = state == STATE_CLEAR;
    wire in_wait = state == STATE_WAIT;
    wire in_prepare = state == STATE_PREPARE;
    wire in_march = state == STATE_MARCH;
    wire in_check = state == STATE_CHECK;
    wire in_drain = state == STATE_DRAIN;
    wire start_taken = bist_start & ~bist_run;
    wire run_next = bist_run | start_taken;
    wire last_address = address == 8'd255;

    // Step through the march elements
    // Elements 0 and 5 take one cycle per word, the others a read and then a write.
    wire single_access = (element == 3'd0) | (element == 3'd5);
    wire descending = (element == 3'd3) | (element == 3'd4);
    wire address_step = single_access | phase;
    wire march_write = (element == 3'd0) | phase;
    wire march_end = in_march & address_step & last_address & (element == 3'd5);

    // Choose the next state
    reg [2:0] state_next;

    always @(*) begin
        state_next = state;
        case (state)
            // Let the events accepted before a rising enable finish before the clear passes their rows
            STATE_IDLE: begin
                if (enable_rise) begin
                    state_next = engine_empty ? STATE_CLEAR : STATE_DRAIN;
                end else if (start_taken) begin
                    state_next = STATE_WAIT;
                end
            end
            STATE_CLEAR: begin
                if (last_address & ~enable_rise) begin
                    state_next = (run_next & ~march_done) ? STATE_WAIT : STATE_IDLE;
                end
            end
            STATE_DRAIN: begin
                if (engine_empty) begin
                    state_next = STATE_CLEAR;
                end
            end
            STATE_WAIT: begin
                if (engine_empty) begin
                    state_next = STATE_PREPARE;
                end
            end
            STATE_PREPARE: begin
                state_next = STATE_MARCH;
            end
            STATE_MARCH: begin
                if (march_end) begin
                    state_next = STATE_CHECK;
                end
            end
            STATE_CHECK: begin
                state_next = STATE_CLEAR;
            end
            default: begin
                state_next = STATE_IDLE;
            end
        endcase
    end

    // A configuration reset ends a march or a drain early and clears the rows that it left.
    wire abort = flush & (in_drain | in_wait | in_prepare | in_march | in_check);

    wire [2:0] state_taken = (core_reset | abort) ? STATE_CLEAR : state_next;
    wire state_enable = core_reset | (state_taken != state);

    always @(posedge gated_clock) begin
        if (state_enable) begin
            state <= state_taken;
        end
    end

    // Decode the node controls from the next state, so that they leave flops
    always @(posedge gated_clock) begin
        if (state_enable) begin
            maint_active <= (state_taken != STATE_IDLE) & (state_taken != STATE_WAIT) & (state_taken != STATE_DRAIN);
            clear_row_valid <= state_taken == STATE_CLEAR;
            bist_active <= (state_taken == STATE_PREPARE) | (state_taken == STATE_MARCH) | (state_taken == STATE_CHECK);
        end
    end

    // Step the row and word address
    wire address_restart = core_reset | abort | (state_next != state) | (in_clear & enable_rise);

    always @(posedge gated_clock) begin
        if (address_restart) begin
            address <= 8'd0;
        end else if (in_clear | (in_march & address_step)) begin
            address <= address + 8'd1;
        end
    end

    // Step the march element and phase
    always @(posedge gated_clock) begin
        if (core_reset | in_prepare) begin
            element <= 3'd0;
        end else if (in_march & address_step & last_address) begin
            element <= element + 3'd1;
        end
    end

    always @(posedge gated_clock) begin
        if (core_reset | in_prepare | in_march) begin
            phase <= ~core_reset & in_march & ~address_step;
        end
    end

    // Compare the read data one cycle after each read
    always @(posedge gated_clock) begin
        if (core_reset | in_march | bist_check) begin
            bist_check <= ~core_reset & in_march & ~march_write;
            bist_expect_bit <= ~core_reset & ~element[0];
        end
    end

    // Keep the run and result flags
    wire finish = in_clear & last_address & ~enable_rise & bist_run & march_done;
    wire flags_clear = core_reset | flush | start_taken;

    always @(posedge gated_clock) begin
        if (flags_clear | start_taken | finish) begin
            bist_run <= ~core_reset & ~flush & ~finish & run_next;
        end
    end

    always @(posedge gated_clock) begin
        if (flags_clear | in_check | finish) begin
            march_done <= ~flags_clear & ~finish & in_check;
        end
    end

    always @(posedge gated_clock) begin
        if (flags_clear | finish) begin
            bist_done <= ~flags_clear & finish;
            bist_pass <= ~flags_clear & finish & (bank_fail == 12'd0);
            bist_fail <= flags_clear ? 12'd0 : bank_fail;
        end
    end

    // Report the status
    assign clearing = clear_row_valid;
    assign hold_input = enable_rise_next | enable_rise | bist_start_next | bist_start | bist_run | (state != STATE_IDLE);

    // Announce a clear two core cycles ahead, so that the configuration port, which acts on every second core edge, is closed from its first cycle
    assign clear_ahead = enable_rise_next | enable_rise | in_drain | march_end | in_check | abort;
    assign maint_addr = address;

    // Drive the march bus
    // The check cycle repeats a read so that the banks are clocked when they compare the last word.
    assign bist_clear = in_prepare | (in_march & (element == 3'd0) & (address == 8'd0));
    assign bist_ce = in_march | in_check;
    assign bist_we = in_march & march_write;
    assign bist_addr = descending ? ~address : address;
    assign bist_wdata_bit = element[0];

endmodule
