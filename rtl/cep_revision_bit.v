// Revision bit

module cep_revision_bit #(
    parameter VALUE = 0
) (
    output wire value
);

// Both arms name their block alike, so the cell's path does not depend on VALUE.
generate
    if (VALUE) begin : tie
        TIEHIx1_ASAP7_75t_R u_tie (
            .H(value)
        );
    end else begin : tie
        TIELOx1_ASAP7_75t_R u_tie (
            .L(value)
        );
    end
endgenerate

endmodule
