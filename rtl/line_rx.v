// Ring receive port: pad registers, C1 framing and the crossing into the core.
module line_rx (
    input  wire       test_mode,
    input  wire       test_rst_n,

    input  wire       line_clk,
    input  wire       line_rst_n,
    input  wire [7:0] rx_data,
    input  wire       rx_spe,
    input  wire       rx_c1j1,

    input  wire       core_clk,
    input  wire       core_rst_n,
    output wire       byte_valid,
    output wire [7:0] byte_data,
    output wire       byte_spe,
    output wire       byte_c1j1,
    output wire       byte_frame_start,
    output wire [3:0] byte_row,
    output wire [6:0] byte_column,
    output wire [3:0] byte_timeslot,
    input  wire       byte_pop,
    output wire       core_side_rst_n
);

    // PAD REGISTERS
    reg [7:0] pad_data;
    reg       pad_spe;
    reg       pad_c1j1;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            pad_data <= 8'd0;
            pad_spe <= 1'b0;
            pad_c1j1 <= 1'b0;
        end else begin
            pad_data <= rx_data;
            pad_spe <= rx_spe;
            pad_c1j1 <= rx_c1j1;
        end
    end

    // FRAMING
    // The count holds the position of the last byte written; a C1 marker sets it to
    // row 0, byte 24 wherever it falls.
    reg        framed;
    reg  [3:0] row;
    reg  [6:0] column;
    reg  [3:0] timeslot;

    wire       c1_marker = pad_c1j1 & ~pad_spe;
    wire       timeslot_wrap = timeslot == 4'd11;
    wire       column_wrap = column == 7'd89;
    wire [3:0] next_timeslot = (c1_marker || timeslot_wrap) ? 4'd0 : timeslot + 4'd1;
    wire [6:0] next_column = c1_marker ? 7'd2
                           : !timeslot_wrap ? column
                           : column_wrap ? 7'd0 : column + 7'd1;
    wire [3:0] next_row = c1_marker ? 4'd0
                        : !(timeslot_wrap && column_wrap) ? row
                        : (row == 4'd8) ? 4'd0 : row + 4'd1;
    wire       write_enable = framed | c1_marker;

    always @(posedge line_clk or negedge line_rst_n) begin
        if (!line_rst_n) begin
            framed <= 1'b0;
            row <= 4'd0;
            column <= 7'd0;
            timeslot <= 4'd0;
        end else if (write_enable) begin
            framed <= 1'b1;
            row <= next_row;
            column <= next_column;
            timeslot <= next_timeslot;
        end
    end

    // CROSSING TO THE CORE
    wire       unused_write_ready;
    wire       unused_write_side_rst_n;
    wire [4:0] unused_write_level;
    wire [4:0] unused_read_level;

    cdc_fifo #(.WIDTH(26), .ADDR_BITS(4)) u_fifo (
        .test_mode        (test_mode),
        .test_rst_n       (test_rst_n),
        .write_clk        (line_clk),
        .write_rst_n      (line_rst_n),
        .write_enable     (write_enable),
        .write_data       ({pad_data, pad_spe, pad_c1j1, c1_marker, next_row, next_column, next_timeslot}),
        .write_ready      (unused_write_ready),
        .write_side_rst_n (unused_write_side_rst_n),
        .write_level      (unused_write_level),
        .read_clk         (core_clk),
        .read_rst_n       (core_rst_n),
        .read_enable      (byte_pop),
        .read_data        ({byte_data, byte_spe, byte_c1j1, byte_frame_start, byte_row, byte_column, byte_timeslot}),
        .read_valid       (byte_valid),
        .read_level       (unused_read_level),
        .read_side_rst_n  (core_side_rst_n)
    );

endmodule
