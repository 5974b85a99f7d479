// Bucket valid bits and ring pointers

module cep_bucket_state (
    input wire clk,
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

// Rows of {valid, pointer}
wire [5:0] row_state [0:255];
wire [255:0] row_any;

genvar r;

generate
    for (r = 0; r < 256; r = r + 1) begin : gen_row
        reg [5:0] state;

        // Select the update, clear sequence first and group write over purge
        wire maint_hit = maint_enable && maint_row == r;
        wire issue_hit = issue_enable && issue_row == r;
        wire clear_hit = clear_enable && clear_row == r;
        wire row_enable = maint_hit | issue_hit | clear_hit;

        always @(posedge clk) begin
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
