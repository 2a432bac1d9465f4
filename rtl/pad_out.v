// Output pad cell, 16 mA or 30 mA drive.
module pad_out #(
    parameter STRONG = 0
) (
    input  wire core,
    output wire pad
);

    generate
        if (STRONG) begin : g_30ma
            sg13g2_IOPadOut30mA u_cell (
                .c2p (core),
                .pad (pad)
            );
        end else begin : g_16ma
            sg13g2_IOPadOut16mA u_cell (
                .c2p (core),
                .pad (pad)
            );
        end
    endgenerate

endmodule
