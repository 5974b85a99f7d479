// Event ingress

module cep_ingress (
    clk_root,
    test_enable,
    core_reset,
    core_reset_input,
    flush,
    cfg_reset_input,
    cfg_edge_next,
    s_axis_evt_tdata,
    s_axis_evt_tvalid,
    s_axis_evt_tready,
    enable,
    enable_rise_next,
    enable_rise,
    length,
    select,
    window,
    key_lane,
    ts_lane,
    attr_lane,
    type_byte,
    hash_seed,
    tick,
    filter_value,
    filter_mask,
    filter_enable,
    hold_input,
    engine_empty,
    out_coming,
    out_push,
    out_item,
    out_free,
    now,
    time_valid,
    event_accepted,
    event_late,
    busy
);

/* verilator lint_off UNUSEDPARAM */
`include "cep_item.vh"
/* verilator lint_on UNUSEDPARAM */

// Clock and resets
input wire clk_root;
input wire test_enable;
input wire core_reset;
input wire core_reset_input;
input wire flush;
input wire cfg_reset_input;
input wire cfg_edge_next;

// Event stream
input wire [255:0] s_axis_evt_tdata;
input wire s_axis_evt_tvalid;
output reg s_axis_evt_tready;

// Configuration
input wire enable;
input wire enable_rise_next;
input wire enable_rise;
input wire [2:0] length;
input wire [11:0] select;
input wire [30:0] window;
input wire [1:0] key_lane;
input wire [2:0] ts_lane;
input wire [3:0] attr_lane;
input wire [4:0] type_byte;
input wire [31:0] hash_seed;
input wire [15:0] tick;
input wire [63:0] filter_value;
input wire [63:0] filter_mask;
input wire [7:0] filter_enable;

// Engine state
input wire hold_input;
input wire engine_empty;

// Item into the first queue
output wire out_coming;
output wire out_push;
output wire [ITEM_W-1:0] out_item;
input wire [3:0] out_free;

// Time, counter increments and status
output reg [31:0] now;
output reg time_valid;
output wire event_accepted;
output wire event_late;
output wire busy;

localparam [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

// CRC of the seed and key, bit serial, least significant key bit first
function [31:0] crc_of;
    input [95:0] seed_and_key;
    integer n;
    reg [31:0] state;
    begin
        state = seed_and_key[31:0];
        for (n = 0; n < 64; n = n + 1) begin
            state = {1'b0, state[31:1]} ^ ((state[0] ^ seed_and_key[32 + n]) ? CRC_POLYNOMIAL : 32'd0);
        end
        crc_of = state;
    end
endfunction

// Inputs that reach one output bit of the CRC
function [95:0] crc_mask;
    input [4:0] bit_index;
    integer n;
    reg [31:0] column;
    begin
        crc_mask = 96'd0;
        for (n = 0; n < 96; n = n + 1) begin
            column = crc_of({95'd0, 1'b1} << n);
            crc_mask[n] = column[bit_index];
        end
    end
endfunction

reg [255:0] beat;
reg beat_valid;
reg root_enable;
reg time_enable;
reg [15:0] tick_count;
wire gated_clock;
wire time_clock;

// Register the input beat
wire beat_load = s_axis_evt_tvalid & s_axis_evt_tready;

always @(posedge clk_root) begin
    if (beat_load) begin
        beat <= s_axis_evt_tdata;
    end
end

// Judge each beat by the enable of its acceptance cycle, so that a beat taken while matching is disabled leaves no trace
always @(posedge clk_root) begin
    if (core_reset | beat_load | beat_valid) begin
        beat_valid <= ~core_reset & beat_load & enable;
    end
end

// Select the fields
wire [63:0] key = beat[64*key_lane +: 64];
wire [31:0] timestamp = beat[32*ts_lane +: 32];
wire [15:0] attribute = beat[16*attr_lane +: 16];
wire [7:0] event_type = beat[8*type_byte +: 8];

// Match the type filters
wire [7:0] filter_match;

genvar f;
generate
    for (f = 0; f < 8; f = f + 1) begin : filter
        assign filter_match[f] = filter_enable[f] & (((event_type ^ filter_value[8*f +: 8]) & filter_mask[8*f +: 8]) == 8'd0);
    end
endgenerate

// Find the pattern positions
wire [3:0] at_position;
assign at_position[0] = filter_match[select[2:0]];
assign at_position[1] = filter_match[select[5:3]];
assign at_position[2] = filter_match[select[8:6]] & (length >= 3'd3);
assign at_position[3] = filter_match[select[11:9]] & (length >= 3'd4);

// Hash the key
wire [95:0] crc_input = {key, hash_seed};
wire [23:0] hash;

genvar h;
generate
    for (h = 0; h < 24; h = h + 1) begin : crc
        localparam [95:0] MASK = crc_mask(h);
        assign hash[h] = ^(crc_input & MASK);
    end
endgenerate

// Check for a late event
wire time_valid_now = time_valid & ~enable_rise;
wire late = time_valid_now & ((timestamp - now) >= 32'h8000_0000);
wire event_valid = beat_valid & ~core_reset & ~flush;
wire event_taken = event_valid & ~late;

// Form the item
wire [31:0] bound = timestamp - {1'b0, window};

assign out_item[ITEM_KEY +: 64] = key;
assign out_item[ITEM_TAG +: 16] = hash[23:8];
assign out_item[ITEM_BUCKET +: 8] = hash[7:0];
assign out_item[ITEM_TS +: 32] = timestamp;
assign out_item[ITEM_BOUND +: 32] = bound;
assign out_item[ITEM_ATTR +: 16] = attribute;
assign out_item[ITEM_PROBE +: 3] = at_position[3:1];
assign out_item[ITEM_GVALID +: 4] = {3'b000, at_position[0]};
assign out_item[ITEM_GSTART +: 128] = {96'd0, timestamp};
assign out_item[ITEM_FINAL] = 1'b0;
// Every event goes into node 1, at a pattern position or not, so that each node's time follows the stream.
assign out_push = event_taken;
assign out_coming = beat_load;

// Drive the ready register
// Reserve a queue entry for the beat held here and for one taken in this cycle, because the queue's free count lags by a cycle.
wire [1:0] entries_owed = {1'b0, beat_valid} + {1'b0, beat_load};
wire room = out_free > {2'b00, entries_owed};
// The configuration reset input counts only at configuration edges, where the port's own readies sample it too.
// It is masked at the core edges between them, so its path has two core cycles.
wire config_reset_edge = cfg_reset_input & cfg_edge_next;
wire ready_next = ~core_reset_input & ~core_reset & ~config_reset_edge & ~flush & ~hold_input & room;

always @(posedge clk_root) begin
    s_axis_evt_tready <= ready_next;
end

// Open the root gate a cycle ahead of an event or a reset
always @(posedge clk_root) begin
    root_enable <= core_reset_input | core_reset | beat_load | enable_rise_next;
end

cep_clock_gate u_root_gate (
    .clk(clk_root),
    .enable(root_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
);

// Open the time gate a cycle ahead of an event, a reset or a running tick
// The tick counter runs in every cycle of an empty engine, so the tick and now
// have a gate of their own and the root gate closes while the engine is idle.
wire tick_on = time_valid & (tick != 16'd0);

always @(posedge clk_root) begin
    time_enable <= core_reset_input | core_reset | beat_load | tick_on | enable_rise_next;
end

cep_clock_gate u_time_gate (
    .clk(clk_root),
    .enable(time_enable),
    .test_enable(test_enable),
    .gated_clock(time_clock)
);

// Tick while the engine is empty
// Count down from TICK to 1, so that the step is a test of the counter alone.
wire tick_running = tick_on & engine_empty;
wire tick_step = tick_running & (tick_count == 16'd1);
wire tick_restart = core_reset | ~tick_running | tick_step | (tick_count > tick);
wire tick_count_enable = core_reset | tick_running | (tick_count != tick);

always @(posedge time_clock) begin
    if (tick_count_enable) begin
        tick_count <= tick_restart ? tick : tick_count - 16'd1;
    end
end

// Keep the time of the latest event
// The enable takes any held beat, so that it leaves out the late check.
wire now_enable = core_reset | beat_valid | tick_step;

always @(posedge time_clock) begin
    if (now_enable) begin
        if (core_reset) begin
            now <= 32'd0;
        end else if (event_taken) begin
            now <= timestamp;
        end else if (tick_step) begin
            now <= now + 32'd1;
        end
    end
end

always @(posedge gated_clock) begin
    if (core_reset | event_taken | enable_rise) begin
        time_valid <= ~core_reset & event_taken;
    end
end

// Report the counter increments and the status
assign event_accepted = event_valid;
assign event_late = event_valid & late;
assign busy = beat_valid;

endmodule
