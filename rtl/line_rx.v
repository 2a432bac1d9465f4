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

    // FIRST C1
    // The wait restarts on a reset of either FIFO side, so the first entry the core
    // side reads after any reset is a C1 and its byte count starts from there.
    wire write_side_rst_n;
    reg  framed;

    wire c1_marker = pad_c1j1 & ~pad_spe;
    wire write_enable = framed | c1_marker;

    always @(posedge line_clk or negedge write_side_rst_n) begin
        if (!write_side_rst_n) begin
            framed <= 1'b0;
        end else if (c1_marker) begin
            framed <= 1'b1;
        end
    end

    // CROSSING TO THE CORE
    wire       unused_write_ready;
    wire [4:0] unused_write_level;
    wire [4:0] unused_read_level;

    cdc_fifo #(.WIDTH(10), .ADDR_BITS(4), .READ_SIDE_AT_EDGE(1)) u_fifo (
        .test_mode        (test_mode),
        .test_rst_n       (test_rst_n),
        .write_clk        (line_clk),
        .write_rst_n      (line_rst_n),
        .write_enable     (write_enable),
        .write_data       ({pad_data, pad_spe, pad_c1j1}),
        .write_ready      (unused_write_ready),
        .write_side_rst_n (write_side_rst_n),
        .write_level      (unused_write_level),
        .read_clk         (core_clk),
        .read_rst_n       (core_rst_n),
        .read_enable      (byte_pop),
        .read_data        ({byte_data, byte_spe, byte_c1j1}),
        .read_valid       (byte_valid),
        .read_level       (unused_read_level),
        .read_side_rst_n  (core_side_rst_n)
    );

    // BYTE POSITION
    // The registers hold the position after the last byte popped, so the head needs
    // only the C1 decode and a select in front of the ring path.
    reg  [3:0] next_row;
    reg  [6:0] next_column;
    reg  [3:0] next_timeslot;

    wire       head_c1 = byte_c1j1 & ~byte_spe;
    wire       timeslot_wrap = next_timeslot == 4'd11;
    wire       column_wrap = next_column == 7'd89;

    assign byte_frame_start = head_c1;
    assign byte_row = head_c1 ? 4'd0 : next_row;
    assign byte_column = head_c1 ? 7'd2 : next_column;
    assign byte_timeslot = head_c1 ? 4'd0 : next_timeslot;

    always @(posedge core_clk or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            next_row <= 4'd0;
            next_column <= 7'd0;
            next_timeslot <= 4'd0;
        end else if (byte_pop && byte_valid) begin
            if (head_c1) begin
                next_row <= 4'd0;
                next_column <= 7'd2;
                next_timeslot <= 4'd1;
            end else begin
                if (timeslot_wrap) begin
                    next_timeslot <= 4'd0;
                    if (column_wrap) begin
                        next_column <= 7'd0;
                        next_row <= (next_row == 4'd8) ? 4'd0 : next_row + 4'd1;
                    end else begin
                        next_column <= next_column + 7'd1;
                    end
                end else begin
                    next_timeslot <= next_timeslot + 4'd1;
                end
            end
        end
    end

endmodule
