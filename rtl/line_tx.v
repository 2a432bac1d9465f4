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

    // The core sees the running FIFO at 4 to 6 entries. A level held at 8 or more means the
    // line clock stalled while the core wrote on, so the FIFO is re-centred like a slip.
    localparam [4:0] HIGH_LEVEL = 5'd8;

    assign tx_clk = line_clk;

    // CROSSING FROM THE CORE
    wire       line_side_rst_n;
    wire       fifo_ready;
    wire       write_enable;
    wire       read_enable;
    wire [9:0] read_data;
    wire       read_valid;
    wire [4:0] read_level;

    cdc_fifo #(.WIDTH(10), .ADDR_BITS(4)) u_fifo (
        .test_mode        (test_mode),
        .test_rst_n       (test_rst_n),
        .write_clk        (core_clk),
        .write_rst_n      (core_rst_n),
        .write_enable     (write_enable),
        .write_data       ({byte_data, byte_spe, byte_c1j1}),
        .write_ready      (fifo_ready),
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

    // RE-CENTRE HANDSHAKE
    // An underrun, a level held high or a refused write flips flush_request and stops the writes. The line
    // side then discards every entry, answers on flushed once the FIFO is empty, and
    // waits for START_LEVEL fresh entries. Writes stop a cycle before the request
    // flips, so the line side never sees the request ahead of the last write pointer.
    reg  flush_request;
    reg  flushed;
    reg  underrun_toggle;
    wire flush_seen;
    wire flushed_seen;
    wire underrun_seen;

    // CORE SIDE
    reg  underrun_last;
    reg  [4:0] high_count;             // core cycles at HIGH_LEVEL or above
    wire holding = flush_request ^ flushed_seen;
    wire overflow = byte_write & ~fifo_ready;
    wire drifted = (high_count == 5'd31);
    wire recentre = (slip | overflow) & ~holding;

    assign slip = (underrun_seen ^ underrun_last) | drifted;
    assign byte_ready = fifo_ready & ~holding;
    assign write_enable = byte_write & ~holding & ~slip;

    sync_bits #(.WIDTH(2)) u_slip_sync (
        .clk      (core_clk),
        .rst_n    (core_side_rst_n),
        .async_in ({flushed, underrun_toggle}),
        .sync_out ({flushed_seen, underrun_seen})
    );

    always @(posedge core_clk or negedge core_side_rst_n) begin
        if (!core_side_rst_n) begin
            underrun_last <= 1'b0;
            flush_request <= 1'b0;
            high_count <= 5'd0;
        end else begin
            underrun_last <= underrun_seen;
            if (holding || drifted || (byte_level < HIGH_LEVEL)) begin
                high_count <= 5'd0;
            end else begin
                high_count <= high_count + 5'd1;
            end
            if (recentre) begin
                flush_request <= ~flush_request;
            end
        end
    end

    // LINE SIDE
    // After an underrun the entries are discarded until the request arrives, because
    // the core writes on until it sees the slip. A line clock that stopped while the
    // FIFO filled still sends two entries of the old fill before the request has
    // passed the synchronizer. Both sides of the handshake are reset by the combined
    // FIFO resets, so a reset of either domain never shows up as a slip.
    reg  running;
    reg  draining;

    wire flush_pending = flush_seen ^ flushed;
    wire start = read_level >= START_LEVEL;
    wire deliver = ~flush_pending & (running | (~draining & start));
    wire discard = flush_pending | draining;
    wire underrun = running & ~flush_pending & ~read_valid;
    wire emptied = flush_pending & ~read_valid;

    assign read_enable = deliver | discard;

    sync_bits u_flush_sync (
        .clk      (line_clk),
        .rst_n    (line_side_rst_n),
        .async_in (flush_request),
        .sync_out (flush_seen)
    );

    always @(posedge line_clk or negedge line_side_rst_n) begin
        if (!line_side_rst_n) begin
            running <= 1'b0;
            draining <= 1'b0;
            flushed <= 1'b0;
            underrun_toggle <= 1'b0;
            tx_data <= 8'd0;
            tx_spe <= 1'b0;
            tx_c1j1 <= 1'b0;
        end else begin
            running <= deliver & read_valid;
            draining <= (discard & ~emptied) | underrun;
            if (emptied) begin
                flushed <= ~flushed;
            end
            if (underrun) begin
                underrun_toggle <= ~underrun_toggle;
            end
            if (deliver && read_valid) begin
                {tx_data, tx_spe, tx_c1j1} <= read_data;
            end else begin
                {tx_data, tx_spe, tx_c1j1} <= 10'd0;
            end
        end
    end

endmodule
