// Purge scanner

module cep_purge (
    input wire clk_root,
    input wire clk,
    input wire reset,
    input wire stop,
    input wire forced,
    input wire clock_open,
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
    output wire forced_start,
    output wire [31:0] forced_time,
    output wire head_near_next,
    output wire wake
);

// Step a background pass one row every PURGE_SPACING cycles.
// Each step opens the node's clock for two cycles, so an idle node with entries
// is clocked in 2 of 32 cycles, and a pass takes 8,192 cycles. Purge only frees
// slots early and never changes a match, and a forced pass steps every cycle.
localparam integer PURGE_SPACING = 32;
localparam integer SPACING_RELOAD = PURGE_SPACING - 1;

reg pass_active;
reg [7:0] scan_row_q;
reg [31:0] pass_time;
reg [31:0] complete_time;
reg [4:0] spacing_count;

// Entries are never older than WINDOW before the last complete pass, and
// WINDOW is below 2^31. Node time stays less than 2^31 past that pass, so a
// scan at node time sees every entry less than 2^32 old, where the modular
// compares are exact.
wire table_empty = ~any_valid;
wire [31:0] time_since = node_time - complete_time;
wire [31:0] step_time = complete_time + 32'h4000_0000;

// Force a pass when the head lies 2^30 or more past the last complete pass
// The head is checked again against the current pass time, because the
// forced flag lags a pass that has just brought the head near.
wire [31:0] head_past = head_timestamp - complete_time;
wire head_far = head_valid & (head_past >= 32'h4000_0000);
wire start_allowed = any_valid & ~stop & ~pass_active;
wire forced_pending = start_allowed & forced & head_far;

// Start a background pass when node time has moved since the last start
wire time_moved = node_time != pass_time;
wire background_pending = start_allowed & ~forced & time_moved;
wire pending = forced_pending | background_pending;

// Take node time for a background pass, and 2^30 past the last pass for a forced one
// A forced pass moves node time on with it. It never passes the waiting head,
// so it clears only entries that no later event can hit.
wire [31:0] start_time = forced_pending ? step_time : node_time;

// Step through the rows while the banks are idle, paced unless forced or urgent
// A pass is urgent once node time is 2^28 beyond the last complete pass, so
// that an idle node keeps its entries within reach of the next event.
// The count runs while the node sleeps, so a due step also waits for the node's clock.
wire urgent = time_since >= 32'h1000_0000;
wire spacing_due = spacing_count == 5'd0;
wire step = pass_active & scan_allowed & ~stop & clock_open & (forced | urgent | spacing_due);
wire last_row = scan_row_q == 8'hFF;
wire pass_end = step & last_row;
wire pass_abort = table_empty & pass_active;

// An empty table counts as a pass completed at the time of the next event.
wire [31:0] empty_time = head_valid ? head_timestamp : node_time;

// Track the pass
wire active_enable = reset | pending | pass_end | pass_abort;

always @(posedge clk) begin
    if (active_enable) begin
        pass_active <= ~reset & pending;
    end
end

// Step the row, back to row 0 after a pass or an abort
wire row_enable = reset | step | pass_abort;

always @(posedge clk) begin
    if (row_enable) begin
        scan_row_q <= (reset | pass_abort) ? 8'd0 : scan_row_q + 8'd1;
    end
end

// Note the start time of a pass
wire pass_time_enable = table_empty | pending;

always @(posedge clk) begin
    if (pass_time_enable) begin
        pass_time <= table_empty ? empty_time : start_time;
    end
end

// Note the start time of the last complete pass
wire complete_enable = table_empty | pass_end;

always @(posedge clk) begin
    if (complete_enable) begin
        complete_time <= table_empty ? empty_time : pass_time;
    end
end

// Count the cycles between background steps
wire spacing_enable = reset | step | ~spacing_due;

always @(posedge clk_root) begin
    if (spacing_enable) begin
        if (reset) begin
            spacing_count <= 5'd0;
        end
        else if (step) begin
            spacing_count <= SPACING_RELOAD[4:0];
        end
        else begin
            spacing_count <= spacing_count - 5'd1;
        end
    end
end

// Check the next head's time against the pass time that holds next cycle
wire [31:0] reference_time = table_empty ? empty_time : complete_time;
wire [31:0] head_since = head_timestamp - reference_time;
wire [31:0] next_since = next_timestamp - reference_time;
wire head_near = head_since < 32'h4000_0000;
wire next_near = next_since < 32'h4000_0000;

assign head_near_next = head_loading ? next_near : head_near;
assign scan_row = scan_row_q;
assign scan_step = step;
assign forced_start = forced_pending;
assign forced_time = step_time;

// Wake the node for a pass start, a due or urgent step, the compare after a step, or a lagging time
assign wake = pending | (pass_active & (spacing_due | urgent)) | step | (any_valid & time_behind);

endmodule
