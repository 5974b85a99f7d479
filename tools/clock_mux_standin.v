// Clock root select, synthesis stand-in

// gatesyn infers no clock gate behind a clock mux, so synthesis reads the core clock straight
// through, and the layout builds the select from cells before placement.
module cep_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select,
    output wire clk_out
);

    assign clk_out = clk_func;

endmodule
