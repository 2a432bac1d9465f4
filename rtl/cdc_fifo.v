// Asynchronous FIFO with Gray-coded pointers, reset as a whole from either side.
module cdc_fifo #(
    parameter WIDTH = 8,
    parameter ADDR_BITS = 4,
    // A side AT_EDGE takes the other side's reset on an edge of its own clock (see
    // reset_sync); otherwise the other side's reset clears it at once.
    parameter READ_SIDE_AT_EDGE = 0,
    parameter WRITE_SIDE_AT_EDGE = 0
) (
    input  wire                 test_mode,
    input  wire                 test_rst_n,

    input  wire                 write_clk,
    input  wire                 write_rst_n,      // already synchronized to write_clk
    input  wire                 write_enable,     // ignored unless write_ready
    input  wire [WIDTH-1:0]     write_data,
    output wire                 write_ready,      // not full, both sides out of reset
    output wire                 write_side_rst_n, // the write side's own reset, both resets combined
    output wire [ADDR_BITS:0]   write_level,      // entries held, as the write side sees it

    input  wire                 read_clk,
    input  wire                 read_rst_n,       // already synchronized to read_clk
    input  wire                 read_enable,      // ignored unless read_valid
    output wire [WIDTH-1:0]     read_data,        // the oldest entry, shown ahead
    output wire                 read_valid,
    output wire [ADDR_BITS:0]   read_level,       // entries held, as the read side sees it
    output wire                 read_side_rst_n   // the read side's own reset, both resets combined
);

    localparam DEPTH = 1 << ADDR_BITS;

    // RESETS
    // Each side's reset reaches the other side, so both pointers clear whichever side is
    // reset. A side that is not AT_EDGE clears at once. A side AT_EDGE clears on the
    // first edge of its clock after the other side's reset asserts, or on the second if
    // the first stage is late; its registers and those that sample its outputs then
    // never see a reset in the middle of a cycle. The other side's Gray pointer takes
    // two edges through sync_bits, so the cleared pointer is never seen before this
    // side is in reset.
    wire write_rst_at_read_n;
    wire read_rst_at_write_n;

    reset_sync #(.AT_EDGE(WRITE_SIDE_AT_EDGE)) u_read_rst_at_write (
        .clk         (write_clk),
        .async_rst_n (read_rst_n & write_rst_n),
        .own_rst_n   (write_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (test_rst_n),
        .rst_n       (read_rst_at_write_n)
    );

    reset_sync #(.AT_EDGE(READ_SIDE_AT_EDGE)) u_write_rst_at_read (
        .clk         (read_clk),
        .async_rst_n (write_rst_n & read_rst_n),
        .own_rst_n   (read_rst_n),
        .test_mode   (test_mode),
        .test_rst_n  (test_rst_n),
        .rst_n       (write_rst_at_read_n)
    );

    assign write_side_rst_n = read_rst_at_write_n;
    assign read_side_rst_n = write_rst_at_read_n;

    // STORAGE AND POINTERS
    reg [WIDTH-1:0]    storage [0:DEPTH-1];
    reg [ADDR_BITS:0]  write_pointer;
    reg [ADDR_BITS:0]  write_gray;
    reg [ADDR_BITS:0]  read_pointer;
    reg [ADDR_BITS:0]  read_gray;

    // WRITE SIDE
    wire [ADDR_BITS:0] read_gray_at_write;
    wire [ADDR_BITS:0] read_pointer_at_write;
    wire [ADDR_BITS:0] write_pointer_next;
    wire               write_full;
    wire               write_accept;

    sync_bits #(.WIDTH(ADDR_BITS + 1)) u_read_gray_sync (
        .clk      (write_clk),
        .rst_n    (write_side_rst_n),
        .async_in (read_gray),
        .sync_out (read_gray_at_write)
    );

    assign read_pointer_at_write = gray_to_binary(read_gray_at_write);
    assign write_full = (write_pointer[ADDR_BITS] != read_pointer_at_write[ADDR_BITS])
                      && (write_pointer[ADDR_BITS-1:0] == read_pointer_at_write[ADDR_BITS-1:0]);
    assign write_ready = ~write_full & write_side_rst_n;
    assign write_accept = write_enable & write_ready;
    assign write_pointer_next = write_pointer + 1'b1;
    assign write_level = write_pointer - read_pointer_at_write;

    always @(posedge write_clk or negedge write_side_rst_n) begin
        if (!write_side_rst_n) begin
            write_pointer <= {(ADDR_BITS + 1){1'b0}};
            write_gray <= {(ADDR_BITS + 1){1'b0}};
        end else if (write_accept) begin
            write_pointer <= write_pointer_next;
            write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    always @(posedge write_clk) begin
        if (write_accept) begin
            storage[write_pointer[ADDR_BITS-1:0]] <= write_data;
        end
    end

    // READ SIDE
    wire [ADDR_BITS:0] write_gray_at_read;
    wire [ADDR_BITS:0] write_pointer_at_read;
    wire [ADDR_BITS:0] read_pointer_next;
    wire               read_accept;

    sync_bits #(.WIDTH(ADDR_BITS + 1)) u_write_gray_sync (
        .clk      (read_clk),
        .rst_n    (read_side_rst_n),
        .async_in (write_gray),
        .sync_out (write_gray_at_read)
    );

    assign write_pointer_at_read = gray_to_binary(write_gray_at_read);
    assign read_valid = (write_pointer_at_read != read_pointer) & read_side_rst_n;
    assign read_accept = read_enable & read_valid;
    assign read_pointer_next = read_pointer + 1'b1;
    assign read_level = write_pointer_at_read - read_pointer;
    assign read_data = storage[read_pointer[ADDR_BITS-1:0]];

    always @(posedge read_clk or negedge read_side_rst_n) begin
        if (!read_side_rst_n) begin
            read_pointer <= {(ADDR_BITS + 1){1'b0}};
            read_gray <= {(ADDR_BITS + 1){1'b0}};
        end else if (read_accept) begin
            read_pointer <= read_pointer_next;
            read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        end
    end

    function [ADDR_BITS:0] gray_to_binary;
        input [ADDR_BITS:0] gray;
        integer bit_index;
        begin
            gray_to_binary[ADDR_BITS] = gray[ADDR_BITS];
            for (bit_index = ADDR_BITS - 1; bit_index >= 0; bit_index = bit_index - 1) begin
                gray_to_binary[bit_index] = gray_to_binary[bit_index + 1] ^ gray[bit_index];
            end
        end
    endfunction

endmodule
