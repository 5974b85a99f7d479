// Compare lane

module cep_compare_lane (
    input wire [63:0] entry,
    input wire entry_valid,
    input wire [15:0] tag,
    input wire [31:0] bound,
    input wire [31:0] limit,
    input wire limit_wraps,
    input wire [15:0] attribute,
    input wire [2:0] predicate,
    output wire hit,
    output wire expired
);

// Entry fields
wire [15:0] entry_tag = entry[63:48];
wire [31:0] entry_start = entry[47:16];
wire [15:0] entry_attribute = entry[15:0];

// Check window modulo 2^32
// The window runs from bound to limit, the event time, and may pass zero. Two
// compares in parallel replace a subtraction followed by a compare.
wire above_bound = entry_start >= bound;
wire below_limit = entry_start <= limit;
wire in_window = limit_wraps ? (above_bound | below_limit) : (above_bound & below_limit);

// Check tag
wire tag_equal = entry_tag == tag;

// Check attribute predicate
reg predicate_holds;

always @(*) begin
    case (predicate)
        3'd1: predicate_holds = attribute == entry_attribute;
        3'd2: predicate_holds = attribute != entry_attribute;
        3'd3: predicate_holds = attribute < entry_attribute;
        3'd4: predicate_holds = attribute > entry_attribute;
        default: predicate_holds = 1'b1;
    endcase
end

assign hit = entry_valid & in_window & tag_equal & predicate_holds;
assign expired = entry_valid & ~in_window;

endmodule
