// Complex event matcher

module cep_top (
    clk,
    rst_n,
    cfg_phase,
    s_axis_evt_tdata,
    s_axis_evt_tvalid,
    s_axis_evt_tready,
    m_axis_match_tdata,
    m_axis_match_tvalid,
    m_axis_match_tready,
    s_axil_aresetn,
    s_axil_awaddr,
    s_axil_awvalid,
    s_axil_awready,
    s_axil_wdata,
    s_axil_wstrb,
    s_axil_wvalid,
    s_axil_wready,
    s_axil_bresp,
    s_axil_bvalid,
    s_axil_bready,
    s_axil_araddr,
    s_axil_arvalid,
    s_axil_arready,
    s_axil_rdata,
    s_axil_rresp,
    s_axil_rvalid,
    s_axil_rready,
    test_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out
);

/* verilator lint_off UNUSEDPARAM */
`include "cep_item.vh"
/* verilator lint_on UNUSEDPARAM */

parameter EMIT_DEPTH = 8;

// Clock and resets
input wire clk;
input wire rst_n;
input wire cfg_phase;

// Event stream
input wire [255:0] s_axis_evt_tdata;
input wire s_axis_evt_tvalid;
output wire s_axis_evt_tready;

// Match stream
output wire [127:0] m_axis_match_tdata;
output wire m_axis_match_tvalid;
input wire m_axis_match_tready;

// Configuration port
input wire s_axil_aresetn;
input wire [11:0] s_axil_awaddr;
input wire s_axil_awvalid;
output wire s_axil_awready;
input wire [31:0] s_axil_wdata;
/* verilator lint_off UNUSEDSIGNAL */
input wire [3:0] s_axil_wstrb;
/* verilator lint_on UNUSEDSIGNAL */
input wire s_axil_wvalid;
output wire s_axil_wready;
output wire [1:0] s_axil_bresp;
output wire s_axil_bvalid;
input wire s_axil_bready;
input wire [11:0] s_axil_araddr;
input wire s_axil_arvalid;
output wire s_axil_arready;
output wire [31:0] s_axil_rdata;
output wire [1:0] s_axil_rresp;
output wire s_axil_rvalid;
input wire s_axil_rready;

// Test
input wire test_clk;
input wire test_mode;
input wire scan_en;
/* verilator lint_off UNUSEDSIGNAL */
input wire [7:0] scan_in;
/* verilator lint_on UNUSEDSIGNAL */
output wire [7:0] scan_out;

// The scan chains are stitched in the layout.
assign scan_out = 8'd0;

// Select the root clock
wire clk_root;

cep_clock_mux u_clock_mux (
    .clk_func(clk),
    .clk_test(test_clk),
    .select(test_mode),
    .clk_out(clk_root)
);

// Gate the configuration clock
// The phase input marks the core cycle that begins on a configuration edge, so its register opens the gate for the edge that ends the following cycle.
reg cfg_clock_enable;
wire cfg_clk;

always @(posedge clk_root) begin
    cfg_clock_enable <= cfg_phase;
end

cep_clock_gate u_cfg_clock_gate (
    .clk(clk_root),
    .enable(cfg_clock_enable),
    .test_enable(scan_en),
    .gated_clock(cfg_clk)
);

// Register the resets
// The ready registers also take the reset inputs themselves, so that they fall in the first cycle after a reset is sampled.
reg core_reset;
reg cfg_reset;
wire core_reset_input = ~rst_n;
wire cfg_reset_input = ~s_axil_aresetn;

always @(posedge clk_root) begin
    core_reset <= core_reset_input;
end

always @(posedge cfg_clk) begin
    cfg_reset <= cfg_reset_input;
end

// Configuration and control
wire [2:0] length;
wire [11:0] select;
wire [30:0] window;
wire [8:0] predicate;
wire [1:0] key_lane;
wire [2:0] ts_lane;
wire [3:0] attr_lane;
wire [4:0] type_byte;
wire [31:0] hash_seed;
wire [15:0] tick;
wire [63:0] filter_value;
wire [63:0] filter_mask;
wire [7:0] filter_enable;
wire enable;
wire enable_rise_next;
wire enable_rise;
wire bist_start_next;
wire bist_start;
wire counter_clear_next;
wire counter_clear;

// Status
wire engine_empty;
wire ingress_busy;
wire node1_busy;
wire node2_busy;
wire node3_busy;
wire egress_busy;
wire [31:0] now;
wire time_valid;
wire clearing;
wire clear_ahead;
wire bist_run;
wire bist_done;
wire bist_pass;
wire [11:0] bist_fail;
wire hold_input;

// Counters
wire event_accepted;
wire event_late;
wire [8:0] partial_inc;
wire [8:0] overwrite_inc;
wire match_accepted;
wire [31:0] event_count;
wire [31:0] late_count;
wire [31:0] partial_count;
wire [31:0] overwrite_count;
wire [31:0] match_count;

// Maintenance and march bus
wire maint_active;
wire clear_row_valid;
wire [7:0] maint_addr;
wire bist_active;
wire bist_clear;
wire bist_ce;
wire bist_we;
wire [7:0] bist_addr;
wire bist_wdata_bit;
wire bist_check;
wire bist_expect_bit;
wire [11:0] bank_fail;

// Item chain
wire ingress_coming;
wire ingress_push;
wire [ITEM_W-1:0] ingress_item;
wire [3:0] node1_free;
wire node1_coming;
wire node1_push;
wire [ITEM_W-1:0] node1_item;
wire [3:0] node2_free;
wire node2_coming;
wire node2_push;
wire [ITEM_W-1:0] node2_item;
wire [3:0] node3_free;
wire node3_coming;
wire node3_push;
wire [ITEM_W-1:0] node3_item;
wire [3:0] egress_free;

assign engine_empty = ~(ingress_busy | node1_busy | node2_busy | node3_busy | egress_busy);

cep_cfg u_cfg (
    .cfg_clk(cfg_clk),
    .clk_root(clk_root),
    .test_enable(scan_en),
    .cfg_reset(cfg_reset),
    .cfg_reset_input(cfg_reset_input),
    .core_reset(core_reset),
    .core_reset_input(core_reset_input),
    .s_axis_evt_tvalid(s_axis_evt_tvalid),
    .s_axis_evt_tready(s_axis_evt_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .engine_empty(engine_empty),
    .clearing(clearing),
    .clear_ahead(clear_ahead),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .time_valid(time_valid),
    .now(now),
    .event_count(event_count),
    .late_count(late_count),
    .partial_count(partial_count),
    .overwrite_count(overwrite_count),
    .match_count(match_count),
    .length(length),
    .select(select),
    .window(window),
    .predicate(predicate),
    .key_lane(key_lane),
    .ts_lane(ts_lane),
    .attr_lane(attr_lane),
    .type_byte(type_byte),
    .hash_seed(hash_seed),
    .tick(tick),
    .filter_value(filter_value),
    .filter_mask(filter_mask),
    .filter_enable(filter_enable),
    .enable(enable),
    .enable_rise_next(enable_rise_next),
    .enable_rise(enable_rise),
    .bist_start_next(bist_start_next),
    .bist_start(bist_start),
    .counter_clear_next(counter_clear_next),
    .counter_clear(counter_clear)
);

cep_ingress u_ingress (
    .clk_root(clk_root),
    .test_enable(scan_en),
    .core_reset(core_reset),
    .core_reset_input(core_reset_input),
    .flush(cfg_reset),
    .cfg_reset_input(cfg_reset_input),
    .cfg_edge_next(cfg_clock_enable),
    .s_axis_evt_tdata(s_axis_evt_tdata),
    .s_axis_evt_tvalid(s_axis_evt_tvalid),
    .s_axis_evt_tready(s_axis_evt_tready),
    .enable(enable),
    .enable_rise_next(enable_rise_next),
    .enable_rise(enable_rise),
    .length(length),
    .select(select),
    .window(window),
    .key_lane(key_lane),
    .ts_lane(ts_lane),
    .attr_lane(attr_lane),
    .type_byte(type_byte),
    .hash_seed(hash_seed),
    .tick(tick),
    .filter_value(filter_value),
    .filter_mask(filter_mask),
    .filter_enable(filter_enable),
    .hold_input(hold_input),
    .engine_empty(engine_empty),
    .out_coming(ingress_coming),
    .out_push(ingress_push),
    .out_item(ingress_item),
    .out_free(node1_free),
    .now(now),
    .time_valid(time_valid),
    .event_accepted(event_accepted),
    .event_late(event_late),
    .busy(ingress_busy)
);

cep_join_node #(
    .NODE(1),
    .EMIT_DEPTH(EMIT_DEPTH)
) u_node1 (
    .clk_root(clk_root),
    .test_enable(scan_en),
    .core_reset(core_reset),
    .flush(cfg_reset),
    .length(length),
    .window(window),
    .predicate(predicate[2:0]),
    .now(now),
    .time_valid(time_valid),
    .engine_empty(engine_empty),
    .in_coming(ingress_coming),
    .in_push(ingress_push),
    .in_item(ingress_item),
    .in_free(node1_free),
    .out_coming(node1_coming),
    .out_push(node1_push),
    .out_item(node1_item),
    .out_free(node2_free),
    .maint_active(maint_active),
    .clear_row_valid(clear_row_valid),
    .maint_addr(maint_addr),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_check(bist_check),
    .bist_expect_bit(bist_expect_bit),
    .bist_fail(bank_fail[3:0]),
    .partial_inc(partial_inc[2:0]),
    .overwrite_inc(overwrite_inc[2:0]),
    .busy(node1_busy)
);

cep_join_node #(
    .NODE(2),
    .EMIT_DEPTH(EMIT_DEPTH)
) u_node2 (
    .clk_root(clk_root),
    .test_enable(scan_en),
    .core_reset(core_reset),
    .flush(cfg_reset),
    .length(length),
    .window(window),
    .predicate(predicate[5:3]),
    .now(now),
    .time_valid(time_valid),
    .engine_empty(engine_empty),
    .in_coming(node1_coming),
    .in_push(node1_push),
    .in_item(node1_item),
    .in_free(node2_free),
    .out_coming(node2_coming),
    .out_push(node2_push),
    .out_item(node2_item),
    .out_free(node3_free),
    .maint_active(maint_active),
    .clear_row_valid(clear_row_valid),
    .maint_addr(maint_addr),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_check(bist_check),
    .bist_expect_bit(bist_expect_bit),
    .bist_fail(bank_fail[7:4]),
    .partial_inc(partial_inc[5:3]),
    .overwrite_inc(overwrite_inc[5:3]),
    .busy(node2_busy)
);

cep_join_node #(
    .NODE(3),
    .EMIT_DEPTH(EMIT_DEPTH)
) u_node3 (
    .clk_root(clk_root),
    .test_enable(scan_en),
    .core_reset(core_reset),
    .flush(cfg_reset),
    .length(length),
    .window(window),
    .predicate(predicate[8:6]),
    .now(now),
    .time_valid(time_valid),
    .engine_empty(engine_empty),
    .in_coming(node2_coming),
    .in_push(node2_push),
    .in_item(node2_item),
    .in_free(node3_free),
    .out_coming(node3_coming),
    .out_push(node3_push),
    .out_item(node3_item),
    .out_free(egress_free),
    .maint_active(maint_active),
    .clear_row_valid(clear_row_valid),
    .maint_addr(maint_addr),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_check(bist_check),
    .bist_expect_bit(bist_expect_bit),
    .bist_fail(bank_fail[11:8]),
    .partial_inc(partial_inc[8:6]),
    .overwrite_inc(overwrite_inc[8:6]),
    .busy(node3_busy)
);

cep_egress u_egress (
    .clk_root(clk_root),
    .test_enable(scan_en),
    .core_reset(core_reset),
    .flush(cfg_reset),
    .in_coming(node3_coming),
    .in_push(node3_push),
    .in_item(node3_item),
    .in_free(egress_free),
    .m_axis_match_tdata(m_axis_match_tdata),
    .m_axis_match_tvalid(m_axis_match_tvalid),
    .m_axis_match_tready(m_axis_match_tready),
    .match_accepted(match_accepted),
    .busy(egress_busy)
);

cep_stats u_stats (
    .clk_root(clk_root),
    .test_enable(scan_en),
    .core_reset(core_reset),
    .counter_clear_next(counter_clear_next),
    .counter_clear(counter_clear),
    .event_coming(ingress_coming),
    .engine_empty(engine_empty),
    .event_accepted(event_accepted),
    .event_late(event_late),
    .partial_inc(partial_inc),
    .overwrite_inc(overwrite_inc),
    .match_accepted(match_accepted),
    .event_count(event_count),
    .late_count(late_count),
    .partial_count(partial_count),
    .overwrite_count(overwrite_count),
    .match_count(match_count)
);

cep_bist u_bist (
    .clk_root(clk_root),
    .test_enable(scan_en),
    .core_reset(core_reset),
    .flush(cfg_reset),
    .enable_rise_next(enable_rise_next),
    .enable_rise(enable_rise),
    .bist_start_next(bist_start_next),
    .bist_start(bist_start),
    .engine_empty(engine_empty),
    .bank_fail(bank_fail),
    .clearing(clearing),
    .bist_run(bist_run),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_fail(bist_fail),
    .hold_input(hold_input),
    .clear_ahead(clear_ahead),
    .maint_active(maint_active),
    .clear_row_valid(clear_row_valid),
    .maint_addr(maint_addr),
    .bist_active(bist_active),
    .bist_clear(bist_clear),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_wdata_bit(bist_wdata_bit),
    .bist_check(bist_check),
    .bist_expect_bit(bist_expect_bit)
);

endmodule
