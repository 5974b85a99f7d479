// Bucket valid bits and ring pointers

module cep_bucket_state (
    input wire clk,
    input wire test_enable,
    input wire reset,
    input wire [7:0] read_row,
    output wire [3:0] read_valid,
    output wire [1:0] read_pointer,
    output wire any_valid,
    input wire issue_enable,
    input wire [7:0] issue_row,
    input wire [3:0] issue_valid,
    input wire [1:0] issue_pointer,
    input wire clear_enable,
    input wire [7:0] clear_row,
    input wire [3:0] clear_valid,
    input wire [1:0] clear_pointer,
    input wire maint_enable,
    input wire [7:0] maint_row
);

// Rows of {valid, pointer}, gated in 16 groups of 16 by the upper row bits
wire [5:0] row_state [0:255];
wire [255:0] row_any;
wire [15:0] group_clock;

genvar g;
genvar r;

// Open a group's gate in exactly the cycles that write one of its rows
// A reset writes no row and stays out of these and the row enables. In a row
// enable it would load every row with its clear branch, so any_valid would rise
// while matching is disabled.
generate
    for (g = 0; g < 16; g = g + 1) begin : gen_group
        wire maint_group = maint_enable && maint_row[7:4] == g;
        wire issue_group = issue_enable && issue_row[7:4] == g;
        wire clear_group = clear_enable && clear_row[7:4] == g;

        cep_clock_gate u_group_gate (
            .clk(clk),
            .enable(maint_group | issue_group | clear_group),
            .test_enable(test_enable),
            .gated_clock(group_clock[g])
        );
    end
endgenerate

generate
    for (r = 0; r < 256; r = r + 1) begin : gen_row
        reg [5:0] state;

        // Select the update, clear sequence first and group write over purge
        wire maint_hit = maint_enable && maint_row == r;
        wire issue_hit = issue_enable && issue_row == r;
        wire clear_hit = clear_enable && clear_row == r;
        wire row_enable = maint_hit | issue_hit | clear_hit;

        always @(posedge group_clock[r / 16]) begin
            if (row_enable) begin
                if (maint_hit) begin
                    state <= 6'd0;
                end
                else if (issue_hit) begin
                    state <= {issue_valid, issue_pointer};
                end
                else begin
                    state <= {clear_valid, clear_pointer};
                end
            end
        end

        assign row_state[r] = state;
        assign row_any[r] = |state[5:2];
    end
endgenerate

// Read the addressed row
wire [5:0] selected = row_state[read_row];

assign read_valid = selected[5:2];
assign read_pointer = selected[1:0];

// Register whether any entry may be valid
// The flag is set in the cycle after a write and falls a cycle after the last
// valid bit clears, so it is never low while an entry is valid.
reg any_valid_q;
wire any_enable = reset | issue_enable | any_valid_q | (row_any != 256'd0);

always @(posedge clk) begin
    if (any_enable) begin
        any_valid_q <= ~reset & (issue_enable | (row_any != 256'd0));
    end
end

assign any_valid = any_valid_q;

endmodule
