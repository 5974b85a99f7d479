// Join node

module cep_join_node (
    clk_root,
    test_enable,
    core_reset,
    flush,
    length,
    window,
    predicate,
    now,
    time_valid,
    engine_empty,
    in_coming,
    in_push,
    in_item,
    in_free,
    out_coming,
    out_push,
    out_item,
    out_free,
    maint_active,
    clear_row_valid,
    maint_addr,
    bist_active,
    bist_clear,
    bist_ce,
    bist_we,
    bist_addr,
    bist_wdata_bit,
    bist_check,
    bist_expect_bit,
    bist_fail,
    partial_inc,
    overwrite_inc,
    busy
);

`include "cep_item.vh"

parameter NODE = 1;
parameter EMIT_DEPTH = 8;

// Clock and scan
input wire clk_root;
input wire test_enable;

// Registered resets, active high; flush is the configuration reset seen on clk
input wire core_reset;
input wire flush;

// Configuration, copied during the clear sequence; predicate is this node's code
input wire [2:0] length;
input wire [30:0] window;
input wire [2:0] predicate;

// Time from ingress
// engine_empty may lag by one cycle, but must be low while any event is held.
input wire [31:0] now;
input wire time_valid;
input wire engine_empty;

// Input queue, fed by ingress or the previous node
// in_coming is high in the cycle before any cycle in which in_push can be high,
// and only when the queue will have room for that push.
input wire in_coming;
input wire in_push;
input wire [ITEM_W-1:0] in_item;
output wire [3:0] in_free;

// Output to the next queue or egress
// out_coming is high in the cycle before any cycle in which out_push can be high.
output wire out_coming;
output wire out_push;
output wire [ITEM_W-1:0] out_item;
input wire [3:0] out_free;

// Bucket clear sequence and march
input wire maint_active;
input wire clear_row_valid;
input wire [7:0] maint_addr;

// March bus, shared by all banks; bist_clear clears the fail bits
input wire bist_active;
input wire bist_clear;
input wire bist_ce;
input wire bist_we;
input wire [7:0] bist_addr;
input wire bist_wdata_bit;
input wire bist_check;
input wire bist_expect_bit;
output wire [3:0] bist_fail;

// Counter increments and status
output wire [2:0] partial_inc;
output wire [2:0] overwrite_inc;
output wire busy;

localparam integer LAST_LENGTH = NODE + 1;
localparam [2:0] LATER_PROBES = 3'b111 << NODE;

// Count set bits of a slot mask
function [2:0] count_ones;
    input [3:0] bits;
    begin
        count_ones = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} + {2'd0, bits[3]};
    end
endfunction

wire pipe_reset = core_reset | flush;

// Root clock gate, and the gates of the queue entries and the bucket state
reg root_enable;
wire clk;
wire queue_clock;
wire state_clock;

cep_clock_gate u_root_gate (
    .clk(clk_root),
    .enable(root_enable),
    .test_enable(test_enable),
    .gated_clock(clk)
);

// Delay maintenance requests by a cycle so that the root gate is open when they act
reg maint_delayed;
reg clear_delayed;
reg [7:0] clear_row_delayed;
wire maint_sample = core_reset | maint_active | maint_delayed | clear_row_valid;

always @(posedge clk_root) begin
    if (maint_sample) begin
        maint_delayed <= maint_active;
        clear_delayed <= clear_row_valid;
        clear_row_delayed <= maint_addr;
    end
end

wire maint_hold = maint_active | maint_delayed;

// Copy the configuration during the clear sequence
// Every enable of matching and every reset runs the clear sequence, and the
// registers are locked while matching is enabled, so the copy is current
// whenever an event can arrive. The copy keeps the long wires from the
// configuration registers off the probe path.
reg [2:0] length_q;
reg [30:0] window_q;
reg [2:0] predicate_q;

always @(posedge clk) begin
    if (maint_hold) begin
        length_q <= length;
        window_q <= window;
        predicate_q <= predicate;
    end
end

// Note a possible push for the next cycle
reg push_possible;

always @(posedge clk_root) begin
    push_possible <= in_coming;
end

// Input queue
wire queue_busy;
wire store_busy;
wire head_valid;
wire head_pop;
wire [ITEM_W-1:0] head_item;
wire head_loading;

// Only the time field of the next head is read.
/* verilator lint_off UNUSEDSIGNAL */
wire [ITEM_W-1:0] head_next;
/* verilator lint_on UNUSEDSIGNAL */

cep_emit_queue #(
    .DEPTH(EMIT_DEPTH),
    .WIDTH(ITEM_W)
) u_queue (
    .clk(clk),
    .data_clk(queue_clock),
    .test_enable(test_enable),
    .reset(pipe_reset),
    .push_possible(push_possible),
    .push(in_push),
    .push_data(in_item),
    .pop(head_pop),
    .head_valid(head_valid),
    .head_data(head_item),
    .head_loading(head_loading),
    .head_next(head_next),
    .free(in_free),
    .store_busy(store_busy),
    .busy(queue_busy)
);

// Head item fields
wire [15:0] head_tag = head_item[ITEM_TAG +: 16];
wire [7:0] head_bucket = head_item[ITEM_BUCKET +: 8];
wire [31:0] head_timestamp = head_item[ITEM_TS +: 32];
wire [31:0] head_bound = head_item[ITEM_BOUND +: 32];
wire [15:0] head_attribute = head_item[ITEM_ATTR +: 16];
wire head_probes = head_item[ITEM_PROBE + NODE - 1];
wire [3:0] head_group_valid = head_item[ITEM_GVALID +: 4];
wire head_writes = (head_group_valid != 4'd0) & ~head_item[ITEM_FINAL];

// Node time, the last event issued, or now while the engine is empty
// While idle the node wakes for now only when the table holds entries and now
// leads by more than the window, or by 2^28 for a wider window, so that its
// time stays within reach of the next event. A node time that lags only delays purge.
reg [31:0] node_time;
wire [31:0] now_lead = now - node_time;
wire wide_window = window_q[30:28] != 3'd0;
wire [31:0] lead_limit = wide_window ? 32'h1000_0000 : {1'b0, window_q};
wire take_now = engine_empty & time_valid;
wire time_behind = take_now & (now_lead < 32'h8000_0000) & (now_lead > lead_limit);

// Compare stage registers
reg stage_valid;
reg stage_read;
reg stage_probe;
reg [3:0] stage_lanes;
reg [1:0] stage_pointer;
reg [7:0] stage_row;
reg [31:0] stage_bound;
reg [31:0] stage_limit;
reg stage_wraps;
reg [ITEM_W-1:0] stage_item;

// Issue control
reg write_phase;
reg force_pass;
reg head_near;
wire any_valid;
wire [7:0] scan_row;
wire scan_step;
wire forced_start;
wire [31:0] forced_time;
wire purge_wake;
wire room = (out_free > 4'd1) | ((out_free == 4'd1) & ~stage_valid);
wire wrap_stall = any_valid & ~head_near;
wire issue_blocked = maint_hold | force_pass | wrap_stall;
wire issue = head_valid & ~issue_blocked & (write_phase | room);
wire do_probe = issue & head_probes & ~write_phase;
wire do_write = issue & head_writes & (write_phase | ~head_probes);
wire stage_load = issue & ~write_phase;

assign head_pop = issue & ~(do_probe & head_writes);

// Bucket state read for the head item or the scanner
wire use_scan = ~head_valid | force_pass;
wire [7:0] state_row = use_scan ? scan_row : head_bucket;
wire [3:0] state_valid;
wire [1:0] state_pointer;

// Purge scanner
wire [31:0] next_timestamp = head_next[ITEM_TS +: 32];
wire head_near_next;

cep_purge u_purge (
    .clk_root(clk_root),
    .clk(clk),
    .reset(pipe_reset),
    .stop(maint_hold),
    .forced(force_pass),
    .clock_open(root_enable),
    .any_valid(any_valid),
    .node_time(node_time),
    .time_behind(time_behind),
    .scan_allowed(use_scan),
    .head_valid(head_valid),
    .head_timestamp(head_timestamp),
    .next_timestamp(next_timestamp),
    .head_loading(head_loading),
    .scan_row(scan_row),
    .scan_step(scan_step),
    .forced_start(forced_start),
    .forced_time(forced_time),
    .head_near_next(head_near_next),
    .wake(purge_wake)
);

// Place the group in ring order from the pointer
wire [2:0] group_count = count_ones(head_group_valid);
wire [1:0] slot_rank [0:3];
wire [31:0] slot_start [0:3];
wire [31:0] rank_start [0:3];
wire [1:0] bank_offset [0:3];
wire [3:0] write_slot;

assign slot_rank[0] = 2'd0;
assign slot_rank[1] = {1'b0, head_group_valid[0]};
assign slot_rank[2] = {1'b0, head_group_valid[0]} + {1'b0, head_group_valid[1]};
assign slot_rank[3] = {1'b0, head_group_valid[0]} + {1'b0, head_group_valid[1]} + {1'b0, head_group_valid[2]};

genvar i;
genvar q;

generate
    for (i = 0; i < 4; i = i + 1) begin : gen_slot
        assign slot_start[i] = head_item[ITEM_GSTART + 32 * i +: 32];
        assign bank_offset[i] = i[1:0] - state_pointer;
        assign write_slot[i] = {1'b0, bank_offset[i]} < group_count;
    end

    for (q = 0; q < 4; q = q + 1) begin : gen_rank
        wire [3:0] take;
        for (i = 0; i < 4; i = i + 1) begin : gen_take
            assign take[i] = head_group_valid[i] && slot_rank[i] == q;
        end
        assign rank_start[q] = ({32{take[0]}} & slot_start[0]) | ({32{take[1]}} & slot_start[1]) | ({32{take[2]}} & slot_start[2]) | ({32{take[3]}} & slot_start[3]);
    end
endgenerate

// Bank accesses
// A read enables only the banks of valid slots, because a clear valid bit
// already answers for its slot; the compare stage takes every bank read.
wire read_now = do_probe | scan_step;
wire [3:0] read_lanes = {4{read_now}} & state_valid;
wire [3:0] write_lanes = {4{do_write}} & write_slot;
wire [3:0] bank_ce = read_lanes | write_lanes;
wire [63:0] bank_wdata [0:3];
wire [63:0] bank_data [0:3];
wire [63:0] read_data0;
wire [63:0] read_data1;
wire [63:0] read_data2;
wire [63:0] read_data3;
wire [3:0] bank_used;

generate
    for (i = 0; i < 4; i = i + 1) begin : gen_access
        assign bank_wdata[i] = {head_tag, rank_start[bank_offset[i]], head_attribute};
        assign bank_used[i] = read_now & state_valid[i];
    end
endgenerate

cep_sram_bank u_bank0 (
    .clk(clk_root),
    .test_enable(test_enable),
    .reset(pipe_reset),
    .access_ce(bank_ce[0]),
    .access_we(do_write),
    .access_addr(state_row),
    .access_wdata(bank_wdata[0]),
    .access_used(bank_used[0]),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_check(bist_check),
    .bist_expect_bit(bist_expect_bit),
    .read_data(read_data0),
    .bist_fail(bist_fail[0])
);

cep_sram_bank u_bank1 (
    .clk(clk_root),
    .test_enable(test_enable),
    .reset(pipe_reset),
    .access_ce(bank_ce[1]),
    .access_we(do_write),
    .access_addr(state_row),
    .access_wdata(bank_wdata[1]),
    .access_used(bank_used[1]),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_check(bist_check),
    .bist_expect_bit(bist_expect_bit),
    .read_data(read_data1),
    .bist_fail(bist_fail[1])
);

cep_sram_bank u_bank2 (
    .clk(clk_root),
    .test_enable(test_enable),
    .reset(pipe_reset),
    .access_ce(bank_ce[2]),
    .access_we(do_write),
    .access_addr(state_row),
    .access_wdata(bank_wdata[2]),
    .access_used(bank_used[2]),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_check(bist_check),
    .bist_expect_bit(bist_expect_bit),
    .read_data(read_data2),
    .bist_fail(bist_fail[2])
);

cep_sram_bank u_bank3 (
    .clk(clk_root),
    .test_enable(test_enable),
    .reset(pipe_reset),
    .access_ce(bank_ce[3]),
    .access_we(do_write),
    .access_addr(state_row),
    .access_wdata(bank_wdata[3]),
    .access_used(bank_used[3]),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_check(bist_check),
    .bist_expect_bit(bist_expect_bit),
    .read_data(read_data3),
    .bist_fail(bist_fail[3])
);

assign bank_data[0] = read_data0;
assign bank_data[1] = read_data1;
assign bank_data[2] = read_data2;
assign bank_data[3] = read_data3;

// Compare lanes
wire [15:0] stage_tag = stage_item[ITEM_TAG +: 16];
wire [15:0] stage_attribute = stage_item[ITEM_ATTR +: 16];
wire [3:0] lane_hit;
wire [3:0] lane_expired;

cep_compare_lane u_lane0 (
    .entry(bank_data[0]),
    .entry_valid(stage_lanes[0]),
    .tag(stage_tag),
    .bound(stage_bound),
    .limit(stage_limit),
    .limit_wraps(stage_wraps),
    .attribute(stage_attribute),
    .predicate(predicate_q),
    .hit(lane_hit[0]),
    .expired(lane_expired[0])
);

cep_compare_lane u_lane1 (
    .entry(bank_data[1]),
    .entry_valid(stage_lanes[1]),
    .tag(stage_tag),
    .bound(stage_bound),
    .limit(stage_limit),
    .limit_wraps(stage_wraps),
    .attribute(stage_attribute),
    .predicate(predicate_q),
    .hit(lane_hit[1]),
    .expired(lane_expired[1])
);

cep_compare_lane u_lane2 (
    .entry(bank_data[2]),
    .entry_valid(stage_lanes[2]),
    .tag(stage_tag),
    .bound(stage_bound),
    .limit(stage_limit),
    .limit_wraps(stage_wraps),
    .attribute(stage_attribute),
    .predicate(predicate_q),
    .hit(lane_hit[2]),
    .expired(lane_expired[2])
);

cep_compare_lane u_lane3 (
    .entry(bank_data[3]),
    .entry_valid(stage_lanes[3]),
    .tag(stage_tag),
    .bound(stage_bound),
    .limit(stage_limit),
    .limit_wraps(stage_wraps),
    .attribute(stage_attribute),
    .predicate(predicate_q),
    .hit(lane_hit[3]),
    .expired(lane_expired[3])
);

// Form the new group, oldest first from the ring pointer
wire [3:0] group_hit;
wire [127:0] group_start;

generate
    for (q = 0; q < 4; q = q + 1) begin : gen_group
        wire [1:0] lane = stage_pointer + q[1:0];
        assign group_hit[q] = stage_probe & lane_hit[lane];
        assign group_start[32 * q +: 32] = {32{stage_lanes[lane]}} & bank_data[lane][47:16];
    end
endgenerate

// Build the outgoing item
wire last_node = length_q == LAST_LENGTH[2:0];
wire later_probes = |(stage_item[ITEM_PROBE +: 3] & LATER_PROBES);
wire stage_final = stage_item[ITEM_FINAL];
wire [3:0] passed_valid = {4{stage_final}} & stage_item[ITEM_GVALID +: 4];
wire [3:0] out_group_valid = stage_probe ? group_hit : passed_valid;
wire [127:0] out_group_start = stage_probe ? group_start : stage_item[ITEM_GSTART +: 128];
wire out_final = stage_probe ? last_node : stage_final;

assign out_item[ITEM_KEY +: 64] = stage_item[ITEM_KEY +: 64];
assign out_item[ITEM_TAG +: 16] = stage_item[ITEM_TAG +: 16];
assign out_item[ITEM_BUCKET +: 8] = stage_item[ITEM_BUCKET +: 8];
assign out_item[ITEM_TS +: 32] = stage_item[ITEM_TS +: 32];
assign out_item[ITEM_BOUND +: 32] = stage_item[ITEM_BOUND +: 32];
assign out_item[ITEM_ATTR +: 16] = stage_item[ITEM_ATTR +: 16];
assign out_item[ITEM_PROBE +: 3] = stage_item[ITEM_PROBE +: 3];
assign out_item[ITEM_GVALID +: 4] = out_group_valid;
assign out_item[ITEM_GSTART +: 128] = out_group_start;
assign out_item[ITEM_FINAL] = out_final;
// Pass every item on while the next node holds entries, so that its time follows the stream
wire next_holds = length_q > LAST_LENGTH[2:0];
assign out_push = stage_valid & (later_probes | next_holds | (out_group_valid != 4'd0));
assign out_coming = stage_load;

// Purge the lanes that the compare stage found expired
wire [3:0] clear_valid = stage_lanes & ~lane_expired;
wire clear_same_row = stage_read && stage_row == head_bucket;
wire [3:0] kept_valid = state_valid & ~({4{clear_same_row}} & lane_expired);
wire [3:0] issue_valid = kept_valid | write_slot;
wire [1:0] issue_pointer = state_pointer + group_count[1:0];

cep_bucket_state u_state (
    .clk(state_clock),
    .test_enable(test_enable),
    .reset(core_reset),
    .read_row(state_row),
    .read_valid(state_valid),
    .read_pointer(state_pointer),
    .any_valid(any_valid),
    .issue_enable(do_write),
    .issue_row(head_bucket),
    .issue_valid(issue_valid),
    .issue_pointer(issue_pointer),
    .clear_enable(stage_read),
    .clear_row(stage_row),
    .clear_valid(clear_valid),
    .clear_pointer(stage_pointer),
    .maint_enable(clear_delayed),
    .maint_row(clear_row_delayed)
);

// Update node time
wire time_enable = issue | take_now | forced_start;

always @(posedge clk) begin
    if (time_enable) begin
        if (issue) begin
            node_time <= head_timestamp;
        end else if (forced_start) begin
            node_time <= forced_time;
        end else begin
            node_time <= now;
        end
    end
end

// Check the head against wrap a cycle ahead of its issue
// The check is redone every cycle. The pass time only moves towards the head's
// time, so a result from the cycle before never passes a head that fails now.
wire near_enable = pipe_reset | head_loading | head_valid;

always @(posedge clk) begin
    if (near_enable) begin
        head_near <= ~pipe_reset & head_near_next;
    end
end

// Hold the head and let the scanner run until the wrap check passes
wire force_enable = pipe_reset | force_pass | wrap_stall;

always @(posedge clk) begin
    if (force_enable) begin
        force_pass <= ~pipe_reset & head_valid & wrap_stall;
    end
end

// Track the probe half of a two-cycle item
wire phase_enable = pipe_reset | issue;

always @(posedge clk) begin
    if (phase_enable) begin
        write_phase <= ~pipe_reset & do_probe & head_writes;
    end
end

// Load compare stage control
wire stage_enable = pipe_reset | stage_valid | stage_read | stage_load | scan_step;

always @(posedge clk) begin
    if (stage_enable) begin
        stage_valid <= ~pipe_reset & stage_load;
        stage_read <= ~pipe_reset & read_now;
        stage_probe <= ~pipe_reset & do_probe;
    end
end

// Load read details
// The window of a probe ends at the event, that of a scan at node time.
wire [31:0] node_bound = node_time - {1'b0, window_q};
wire [31:0] read_bound = do_probe ? head_bound : node_bound;
wire [31:0] read_limit = do_probe ? head_timestamp : node_time;

always @(posedge clk) begin
    if (read_now) begin
        stage_lanes <= state_valid;
        stage_pointer <= state_pointer;
        stage_row <= state_row;
        stage_bound <= read_bound;
        stage_limit <= read_limit;
        stage_wraps <= read_limit < read_bound;
    end
end

// Load the item
always @(posedge clk) begin
    if (stage_load) begin
        stage_item <= head_item;
    end
end

// Counter increments, one cycle after the event
// The masks keep their value while the node sleeps, so a flag on the ungated
// clock passes them for the one cycle after they load.
reg [3:0] partial_mask;
reg [3:0] overwrite_mask;
reg counts_fresh;
wire count_enable = pipe_reset | stage_valid | do_write;

always @(posedge clk) begin
    if (count_enable) begin
        partial_mask <= {4{~pipe_reset & ~last_node}} & group_hit;
        overwrite_mask <= {4{~pipe_reset}} & write_lanes & state_valid;
    end
end

always @(posedge clk_root) begin
    if (count_enable | counts_fresh) begin
        counts_fresh <= ~pipe_reset & count_enable;
    end
end

assign partial_inc = {3{counts_fresh}} & count_ones(partial_mask);
assign overwrite_inc = {3{counts_fresh}} & count_ones(overwrite_mask);

// Open the root gate a cycle ahead of any work
// The head's next state keeps the node open, so it closes in the cycle after its last pop.
// The scanner wakes the node for each step and the compare after it, not for a whole pass.
// A row cleared by a scan may leave any_valid high until the bucket state is next clocked,
// which only costs the scanner one more step.
wire queue_busy_next = (head_valid & ~head_pop) | head_loading;
wire root_enable_next = pipe_reset | in_coming | in_push | queue_busy_next | stage_load | force_pass | purge_wake | maint_hold | clear_row_valid;

always @(posedge clk_root) begin
    root_enable <= root_enable_next;
end

// Open the queue gate a cycle ahead of a push or a head load
// The entries and the head change only then, while the queue's control follows the node clock.
reg queue_enable;

always @(posedge clk_root) begin
    queue_enable <= pipe_reset | in_coming | (in_push & head_valid) | store_busy;
end

cep_clock_gate u_queue_gate (
    .clk(clk_root),
    .enable(queue_enable),
    .test_enable(test_enable),
    .gated_clock(queue_clock)
);

// Open the bucket state gate a cycle ahead of a row update
// A row changes on a group write, on a clear from the compare stage and in the clear
// sequence. A head that probes writes only after its probe, which the read covers.
wire next_probes = head_next[ITEM_PROBE + NODE - 1];
reg state_enable;

always @(posedge clk_root) begin
    state_enable <= pipe_reset | clear_row_valid | read_now | (head_valid & ~head_pop) | (head_loading & ~next_probes);
end

cep_clock_gate u_state_gate (
    .clk(clk_root),
    .enable(state_enable),
    .test_enable(test_enable),
    .gated_clock(state_clock)
);

assign busy = queue_busy | stage_valid;

endmodule
