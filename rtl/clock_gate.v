// Integrated clock gate; transparent while scan is enabled.
module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_enable),
        .GCLK (gated_clk)
    );

endmodule
