// SRAM bank with march access

module cep_sram_bank (
    input wire clk,
    input wire test_enable,
    input wire reset,
    input wire access_ce,
    input wire access_we,
    input wire [7:0] access_addr,
    input wire [63:0] access_wdata,
    input wire access_used,
    input wire bist_active,
    input wire bist_clear,
    input wire bist_ce,
    input wire bist_we,
    input wire [7:0] bist_addr,
    input wire bist_wdata_bit,
    input wire bist_check,
    input wire bist_expect_bit,
    output wire [63:0] read_data,
    output wire bist_fail
);

// Select march bus or node access
wire ce = bist_active ? bist_ce : access_ce;
wire we = bist_active ? bist_we : access_we;
wire [7:0] addr = bist_active ? bist_addr : access_addr;
wire [63:0] wdata = bist_active ? {64{bist_wdata_bit}} : access_wdata;

// Hold the macro idle in scan shift
wire ce_in = ce & ~test_enable;

// Clock the macro only on an access
wire ram_clock;

cep_clock_gate u_gate (
    .clk(clk),
    .enable(ce_in),
    .test_enable(test_enable),
    .gated_clock(ram_clock)
);

fakeram_256x64 u_ram (
    .clk(ram_clock),
    .ce_in(ce_in),
    .we_in(we),
    .addr_in(addr),
    .wd_in(wdata),
    .rd_out(read_data)
);

// Compare march read data
reg fail;
wire mismatch = read_data != {64{bist_expect_bit}};
wire fail_enable = reset | bist_clear | bist_check;
wire fail_next = ~reset & ~bist_clear & (fail | mismatch);

always @(posedge clk) begin
    if (fail_enable) begin
        fail <= fail_next;
    end
end

assign bist_fail = fail;

// Check every enable against an access
always @(posedge clk) begin
    if (!reset && ce_in) begin
        assert (we || bist_active || access_used);
    end
end

endmodule
