// Table macro wrapper with free read data, for proofs that must hold whatever the tables hold.
module sram_1p_256x16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [15:0] write_data,
    output wire [15:0] read_data
);

    assign read_data = $anyseq;

endmodule
