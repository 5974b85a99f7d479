// Purge scanner

module cep_purge (
    input wire clk,
    input wire reset,
    input wire stop,
    input wire any_valid,
    input wire [31:0] node_time,
    input wire time_behind,
    input wire scan_allowed,
    input wire head_valid,
    input wire [31:0] head_timestamp,
    input wire [31:0] next_timestamp,
    input wire head_loading,
    output wire [7:0] scan_row,
    output wire scan_step,
    output wire head_near_next,
    output wire pass_active,
    output wire wake
);

reg pass_active_q;
reg [7:0] scan_row_q;
reg [31:0] pass_time;
reg [31:0] complete_time;

// Start a pass when node time has moved since the last start
wire table_empty = ~any_valid;
wire time_moved = node_time != pass_time;
wire pending = any_valid & ~stop & ~pass_active_q & time_moved;

// Step through the rows while the banks are idle
wire step = pass_active_q & scan_allowed & ~stop;
wire last_row = scan_row_q == 8'hFF;

// An empty table counts as a pass completed at the time of the next event.
wire [31:0] empty_time = head_valid ? head_timestamp : node_time;
wire pass_enable = reset | table_empty | pending | step;

always @(posedge clk) begin
    if (pass_enable) begin
        if (reset) begin
            pass_active_q <= 1'b0;
            scan_row_q <= 8'd0;
        end
        else if (table_empty) begin
            pass_active_q <= 1'b0;
            scan_row_q <= 8'd0;
            pass_time <= empty_time;
            complete_time <= empty_time;
        end
        else if (pending) begin
            pass_active_q <= 1'b1;
            pass_time <= node_time;
        end
        else begin
            scan_row_q <= scan_row_q + 8'd1;
            if (last_row) begin
                pass_active_q <= 1'b0;
                complete_time <= pass_time;
            end
        end
    end
end

// Check the next head's time against the pass time that holds next cycle
wire [31:0] reference_time = table_empty ? empty_time : complete_time;
wire [31:0] head_since = head_timestamp - reference_time;
wire [31:0] next_since = next_timestamp - reference_time;
wire head_near = head_since < 32'h8000_0000;
wire next_near = next_since < 32'h8000_0000;

assign head_near_next = head_loading ? next_near : head_near;
assign scan_row = scan_row_q;
assign scan_step = step;
assign pass_active = pass_active_q;
assign wake = pending | (any_valid & time_behind);

endmodule
