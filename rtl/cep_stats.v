// Event and match counters

module cep_stats (
    input  wire        clk_root,
    input  wire        test_enable,
    input  wire        core_reset,
    input  wire        counter_clear_next,
    input  wire        counter_clear,
    input  wire        event_coming,
    input  wire        engine_empty,

    // Increments
    input  wire        event_accepted,
    input  wire        event_late,
    input  wire [8:0]  partial_inc,
    input  wire [8:0]  overwrite_inc,
    input  wire        match_accepted,

    // Counters
    output reg  [31:0] event_count,
    output reg  [31:0] late_count,
    output reg  [31:0] partial_count,
    output reg  [31:0] overwrite_count,
    output reg  [31:0] match_count
);

    reg        root_enable;
    wire       gated_clock;

    reg        event_step;
    reg        late_step;
    reg [8:0]  partial_step;
    reg [8:0]  overwrite_step;
    reg        match_step;

    // Open the root gate a cycle ahead of any increment
    // An increment is made only while the engine is busy, so a busy engine in this cycle covers both stages in the next.
    wire any_increment = event_accepted | event_late | (partial_inc != 9'd0) | (overwrite_inc != 9'd0) | match_accepted;

    always @(posedge clk_root) begin
        root_enable <= core_reset | counter_clear_next | counter_clear | event_coming | ~engine_empty | any_increment;
    end

    cep_clock_gate u_root_gate (
        .clk(clk_root),
        .enable(root_enable),
        .test_enable(test_enable),
        .gated_clock(gated_clock)
    );

    // Register the increments
    always @(posedge gated_clock) begin
        if (core_reset | event_step | event_accepted) begin
            event_step <= ~core_reset & event_accepted;
        end
    end

    always @(posedge gated_clock) begin
        if (core_reset | late_step | event_late) begin
            late_step <= ~core_reset & event_late;
        end
    end

    always @(posedge gated_clock) begin
        if (core_reset | (partial_step != 9'd0) | (partial_inc != 9'd0)) begin
            partial_step <= core_reset ? 9'd0 : partial_inc;
        end
    end

    always @(posedge gated_clock) begin
        if (core_reset | (overwrite_step != 9'd0) | (overwrite_inc != 9'd0)) begin
            overwrite_step <= core_reset ? 9'd0 : overwrite_inc;
        end
    end

    always @(posedge gated_clock) begin
        if (core_reset | match_step | match_accepted) begin
            match_step <= ~core_reset & match_accepted;
        end
    end

    // Sum the node increments
    wire [3:0] partial_sum = {1'b0, partial_step[2:0]} + {1'b0, partial_step[5:3]} + {1'b0, partial_step[8:6]};
    wire [3:0] overwrite_sum = {1'b0, overwrite_step[2:0]} + {1'b0, overwrite_step[5:3]} + {1'b0, overwrite_step[8:6]};
    wire clear = core_reset | counter_clear;

    // Count the events and matches
    always @(posedge gated_clock) begin
        if (clear | event_step) begin
            event_count <= clear ? 32'd0 : event_count + 32'd1;
        end
    end

    always @(posedge gated_clock) begin
        if (clear | late_step) begin
            late_count <= clear ? 32'd0 : late_count + 32'd1;
        end
    end

    always @(posedge gated_clock) begin
        if (clear | (partial_sum != 4'd0)) begin
            partial_count <= clear ? 32'd0 : partial_count + {28'd0, partial_sum};
        end
    end

    always @(posedge gated_clock) begin
        if (clear | (overwrite_sum != 4'd0)) begin
            overwrite_count <= clear ? 32'd0 : overwrite_count + {28'd0, overwrite_sum};
        end
    end

    always @(posedge gated_clock) begin
        if (clear | match_step) begin
            match_count <= clear ? 32'd0 : match_count + 32'd1;
        end
    end

endmodule
