// Item queue with registered head

module cep_emit_queue #(
    parameter DEPTH = 8,
    parameter WIDTH = 304
) (
    input wire clk,
    input wire data_clk,
    input wire test_enable,
    input wire reset,
    input wire push_possible,
    input wire push,
    input wire [WIDTH-1:0] push_data,
    input wire pop,
    output wire head_valid,
    output wire [WIDTH-1:0] head_data,
    output wire head_loading,
    output wire [WIDTH-1:0] head_next,
    output wire [3:0] free,
    output wire store_busy,
    output wire busy
);

localparam STORE = DEPTH - 1;

// Store behind the head, with one-hot read and write selects
reg [STORE-1:0] read_select;
reg [STORE-1:0] write_select;
reg [3:0] stored;
reg head_valid_q;
reg [WIDTH-1:0] head_q;
reg [3:0] free_q;

// Route the push to the head or the store
// Entries and the head are written whenever a push is possible, and only the
// counts take the push itself, because it arrives late in the cycle.
wire store_empty = stored == 4'd0;
wire head_open = ~head_valid_q | pop;
wire load_from_store = head_open & ~store_empty;
wire load_from_push = head_open & store_empty & push;
wire push_to_store = push & ~load_from_push;
wire popped = pop & head_valid_q;

// Write store entries and select the oldest
// Each entry has its own gate below the queue gate, open in the cycles that write it.
// Each entry is also a register of its own, because an array written on seven
// clocks is read as a memory, which the mutant prover cannot model.
wire [WIDTH-1:0] oldest_part [0:STORE];

assign oldest_part[0] = {WIDTH{1'b0}};

genvar i;

generate
    for (i = 0; i < STORE; i = i + 1) begin : gen_entry
        reg [WIDTH-1:0] store;
        wire entry_clock;

        cep_clock_gate u_entry_gate (
            .clk(data_clk),
            .enable(push_possible & write_select[i]),
            .test_enable(test_enable),
            .gated_clock(entry_clock)
        );

        always @(posedge entry_clock) begin
            store <= push_data;
        end

        assign oldest_part[i + 1] = oldest_part[i] | ({WIDTH{read_select[i]}} & store);
    end
endgenerate

// Load the head through its own gate
wire head_load = head_open & (~store_empty | push_possible);
wire [WIDTH-1:0] head_candidate = store_empty ? push_data : oldest_part[STORE];
wire head_clock;

cep_clock_gate u_head_gate (
    .clk(data_clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clock(head_clock)
);

always @(posedge head_clock) begin
    head_q <= head_candidate;
end

// Update pointers and counts, with the late push selecting the result
wire [3:0] stored_if_none = stored - {3'd0, load_from_store};
wire [3:0] stored_if_push = stored_if_none + 4'd1;
wire [3:0] free_if_none = free_q + {3'd0, popped};
wire [3:0] free_if_push = free_if_none - 4'd1;
wire control_enable = reset | push_possible | head_valid_q;
wire [STORE-1:0] first_select = {{(STORE - 1){1'b0}}, 1'b1};
wire [STORE-1:0] read_select_step = {read_select[STORE-2:0], read_select[STORE-1]};
wire [STORE-1:0] write_select_step = {write_select[STORE-2:0], write_select[STORE-1]};

always @(posedge clk) begin
    if (control_enable) begin
        if (reset) begin
            read_select <= first_select;
            write_select <= first_select;
            stored <= 4'd0;
            head_valid_q <= 1'b0;
            free_q <= DEPTH[3:0];
        end
        else begin
            if (load_from_store) begin
                read_select <= read_select_step;
            end
            if (push_to_store) begin
                write_select <= write_select_step;
            end
            stored <= push_to_store ? stored_if_push : stored_if_none;
            head_valid_q <= ~head_open | ~store_empty | push;
            free_q <= push ? free_if_push : free_if_none;
        end
    end
end

assign head_valid = head_valid_q;
assign head_data = head_q;
assign head_loading = head_load;
assign head_next = head_candidate;
assign free = free_q;
assign store_busy = ~store_empty;
assign busy = head_valid_q | ~store_empty;

endmodule
