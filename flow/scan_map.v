// Scan-ready replacement of the mapped flip-flop; the instance keeps the register's name.
module sg13g2_dfrbpq_1 (
    input  wire CLK,
    input  wire D,
    input  wire RESET_B,
    output wire Q
);

    sg13g2_sdfrbpq_1 _TECHMAP_REPLACE_ (
        .CLK     (CLK),
        .D       (D),
        .RESET_B (RESET_B),
        .SCD     (1'b0),
        .SCE     (1'b0),
        .Q       (Q)
    );

endmodule
