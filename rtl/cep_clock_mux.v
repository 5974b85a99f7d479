// Clock root select

module cep_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select,
    output wire clk_out
);

    assign clk_out = select ? clk_test : clk_func;

endmodule
