// Connection table macro with no contents; the checks drive its read data.
(* blackbox *)
module sram_1p_256x16 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [15:0] write_data,
    output wire [15:0] read_data
);
endmodule
