// Ring transmit port: the crossing from the core and the output registers.
module line_tx (
    input  wire       test_mode,
    input  wire       test_rst_n,

    input  wire       core_clk,
    input  wire       core_rst_n,
    input  wire       byte_write,
    input  wire [7:0] byte_data,
    input  wire       byte_spe,
    input  wire       byte_c1j1,
    output wire       byte_ready,
    output wire [4:0] byte_level,
    output wire       slip,
    output wire       core_side_rst_n,

    input  wire       line_clk,
    input  wire       line_rst_n,
    output wire       tx_clk,
    output reg  [7:0] tx_data,
    output reg        tx_spe,
    output reg        tx_c1j1
);

    // Entries the line side waits for before it starts reading. With 3 every byte is
    // written at least 3.4 line cycles before it is read, against the 2 the pointer
    // synchronizer needs; 2 would leave too little for the core to take over the
    // transmit frame when the received stream stops.
    localparam [4:0] START_LEVEL = 5'd3;

    assign tx_clk = line_clk;

    // CROSSING FROM THE CORE
    wire       line_side_rst_n;
    wire       read_enable;
    wire [9:0] read_data;
    wire       read_valid;
    wire [4:0] read_level;

    cdc_fifo #(.WIDTH(10), .ADDR_BITS(4)) u_fifo (
        .test_mode        (test_mode),
        .test_rst_n       (test_rst_n),
        .write_clk        (core_clk),
        .write_rst_n      (core_rst_n),
        .write_enable     (byte_write),
        .write_data       ({byte_data, byte_spe, byte_c1j1}),
        .write_ready      (byte_ready),
        .write_side_rst_n (core_side_rst_n),
        .write_level      (byte_level),
        .read_clk         (line_clk),
        .read_rst_n       (line_rst_n),
        .read_enable      (read_enable),
        .read_data        (read_data),
        .read_valid       (read_valid),
        .read_level       (read_level),
        .read_side_rst_n  (line_side_rst_n)
    );

    // LINE SIDE
    // Both sides of the slip toggle are reset by the combined FIFO resets, so a reset of
    // either domain never shows up as a slip.
    reg  running;
    reg  slip_toggle;
    wire start = read_level >= START_LEVEL;
    wire underrun = running & ~read_valid;

    assign read_enable = running ? read_valid : start;

    always @(posedge line_clk or negedge line_side_rst_n) begin
        if (!line_side_rst_n) begin
            running <= 1'b0;
            slip_toggle <= 1'b0;
            tx_data <= 8'd0;
            tx_spe <= 1'b0;
            tx_c1j1 <= 1'b0;
        end else begin
            running <= read_enable;
            if (underrun) begin
                slip_toggle <= ~slip_toggle;
            end
            if (read_enable) begin
                {tx_data, tx_spe, tx_c1j1} <= read_data;
            end else begin
                {tx_data, tx_spe, tx_c1j1} <= 10'd0;
            end
        end
    end

    // SLIP TO THE CORE
    wire slip_sync;
    reg  slip_seen;

    sync_bits u_slip_sync (
        .clk      (core_clk),
        .rst_n    (core_side_rst_n),
        .async_in (slip_toggle),
        .sync_out (slip_sync)
    );

    always @(posedge core_clk or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            slip_seen <= 1'b0;
        end else begin
            slip_seen <= slip_sync;
        end
    end

    assign slip = slip_sync ^ slip_seen;

endmodule
