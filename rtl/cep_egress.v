// Match egress

module cep_egress (
    clk_root,
    test_enable,
    core_reset,
    flush,
    in_coming,
    in_push,
    in_item,
    in_free,
    m_axis_match_tdata,
    m_axis_match_tvalid,
    m_axis_match_tready,
    match_accepted,
    busy
);

/* verilator lint_off UNUSEDPARAM */
`include "cep_item.vh"
/* verilator lint_on UNUSEDPARAM */

// Clock and resets
input wire clk_root;
input wire test_enable;
input wire core_reset;
input wire flush;

// Items from the last node
input wire in_coming;
input wire in_push;
/* verilator lint_off UNUSEDSIGNAL */
input wire [ITEM_W-1:0] in_item;
/* verilator lint_on UNUSEDSIGNAL */
output wire [3:0] in_free;

// Match stream
output reg [127:0] m_axis_match_tdata;
output reg m_axis_match_tvalid;
input wire m_axis_match_tready;

// Counter increment and status
output wire match_accepted;
output wire busy;

reg root_enable;
wire gated_clock;

reg [63:0] entry_key [0:1];
reg [31:0] entry_end [0:1];
reg [3:0] entry_valid [0:1];
reg [127:0] entry_start [0:1];
reg [1:0] count;
reg [1:0] free;
reg head;
reg tail;
reg [3:0] sent;

// Open the root gate a cycle ahead of any work
always @(posedge clk_root) begin
    root_enable <= core_reset | flush | in_coming | in_push | (count != 2'd0) | m_axis_match_tvalid;
end

cep_clock_gate u_root_gate (
    .clk(clk_root),
    .enable(root_enable),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
);

// Take groups of matches only
wire [3:0] in_valid = in_item[ITEM_GVALID +: 4];
wire take = in_push & in_item[ITEM_FINAL] & (in_valid != 4'd0) & ~core_reset & ~flush;

// Choose the oldest slot left in the head group
wire [3:0] remaining = entry_valid[head] & ~sent;
wire [3:0] slot_bit = remaining & (~remaining + 4'd1);
wire last_slot = (remaining & ~slot_bit) == 4'd0;
wire [127:0] head_start = entry_start[head];
reg [31:0] slot_start;

always @(*) begin
    case (slot_bit)
        4'b0010: slot_start = head_start[63:32];
        4'b0100: slot_start = head_start[95:64];
        4'b1000: slot_start = head_start[127:96];
        default: slot_start = head_start[31:0];
    endcase
end

// Load the output register when it is empty or accepted
wire load = (count != 2'd0) & (~m_axis_match_tvalid | m_axis_match_tready) & ~core_reset & ~flush;
wire pop = load & last_slot;

// Note that the last node may push in this cycle
// Write the tail entry whenever a push may come and count it only when taken, to keep the late push and group bits off the enables.
reg push_possible;

always @(posedge clk_root) begin
    if (core_reset | in_coming | push_possible) begin
        push_possible <= ~core_reset & in_coming;
    end
end

// Write the group buffer
genvar e;
generate
    for (e = 0; e < 2; e = e + 1) begin : entry
        wire write_this = push_possible & (tail == e) & (count != 2'd2);

        always @(posedge gated_clock) begin
            if (write_this) begin
                entry_key[e] <= in_item[ITEM_KEY +: 64];
                entry_end[e] <= in_item[ITEM_TS +: 32];
                entry_valid[e] <= in_valid;
                entry_start[e] <= in_item[ITEM_GSTART +: 128];
            end
        end
    end
endgenerate

// Update the buffer pointers
always @(posedge gated_clock) begin
    if (core_reset | flush | take | load) begin
        count <= (core_reset | flush) ? 2'd0 : count + {1'b0, take} - {1'b0, pop};
        free <= (core_reset | flush) ? 2'd2 : free - {1'b0, take} + {1'b0, pop};
        head <= (core_reset | flush) ? 1'b0 : head ^ pop;
        tail <= (core_reset | flush) ? 1'b0 : tail ^ take;
        sent <= (core_reset | flush | pop) ? 4'd0 : (load ? sent | slot_bit : sent);
    end
end

// Drive the output register
// A configuration reset keeps a beat that is already offered until it is accepted.
always @(posedge gated_clock) begin
    if (load) begin
        m_axis_match_tdata <= {entry_end[head], slot_start, entry_key[head]};
    end
end

always @(posedge gated_clock) begin
    if (core_reset | load | m_axis_match_tvalid) begin
        m_axis_match_tvalid <= ~core_reset & (load | (m_axis_match_tvalid & ~m_axis_match_tready));
    end
end

// Report the accepted beat and the status
assign match_accepted = m_axis_match_tvalid & m_axis_match_tready;
assign busy = (count != 2'd0) | m_axis_match_tvalid;
assign in_free = {2'b00, free};

endmodule
