// SRAM macro model

module fakeram_256x64 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

output reg [63:0] rd_out;
input wire [7:0] addr_in;
input wire we_in;
input wire [63:0] wd_in;
input wire clk;
input wire ce_in;

reg [63:0] memory [0:255];

// Write overwrites the word; read data is unknown after a cycle without enable
always @(posedge clk) begin
    if (ce_in) begin
        if (we_in) begin
            memory[addr_in] <= wd_in;
        end
        rd_out <= memory[addr_in];
    end
    else begin
        rd_out <= {64{1'bx}};
    end
end

endmodule
