// Two-port 512x32 SRAM macro: port A writes on one clock, port B reads on another.
module sram_2p_512x32 (
    input  wire        write_clk,
    input  wire        write_enable,
    input  wire [8:0]  write_address,
    input  wire [31:0] write_data,
    input  wire        read_clk,
    input  wire        read_rst_n,
    input  wire        read_enable,
    input  wire [8:0]  read_address,
    output reg  [31:0] read_data      // valid two read cycles after a request
);

    wire [31:0] macro_dout;
    wire [31:0] unused_a_dout;
    reg         read_pending;

    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (9'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (read_clk),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (9'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // DOUT register, no logic in front of it
    always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_pending <= 1'b0;
            read_data <= 32'd0;
        end else begin
            read_pending <= read_enable;
            if (read_pending) begin
                read_data <= macro_dout;
            end
        end
    end

endmodule
