// Single-port 512x32 SRAM macro with its read data registered beside it.
module sram_1p_512x32 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        write,
    input  wire [8:0]  address,
    input  wire [31:0] write_data,
    output reg  [31:0] read_data      // valid two cycles after a read request
);

    wire [31:0] macro_dout;
    reg         read_pending;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0)
    );

    // DOUT register, no logic in front of it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_pending <= enable & ~write;
            if (read_pending) begin
                read_data <= macro_dout;
            end
        end
    end

endmodule
