// Fabric transmitter under core resets that reach its FIFO read sides at a clock edge.
module fabric_tx_reset #(
    parameter RESET_CYCLES = 54
) (
    input  wire        clk,

    input  wire        w_done_valid,
    input  wire [2:0]  w_done_channel,
    input  wire        e_done_valid,
    input  wire [2:0]  e_done_channel,
    input  wire        reply_valid,
    input  wire [55:0] reply_data,
    input  wire [31:0] w_buffer_data,
    input  wire [31:0] e_buffer_data,

    input  wire [2:0]  w_stale_channel,  // done FIFO entries at read pointer 0
    input  wire [2:0]  e_stale_channel,
    input  wire [55:0] stale_reply,
    input  wire        core_reset,       // a core reset asserts during this cycle
    input  wire [2:0]  late              // West, East and reply sides take the second edge
);

    localparam [1:0] SOURCE_REPLY = 2'd1;
    localparam [1:0] SOURCE_WEST = 2'd2;
    localparam [1:0] SOURCE_EAST = 2'd3;

    // RESETS
    // Each FIFO's read side has its own synchronizer, so the West, East and reply sides
    // each assert at the first or the second edge after the core reset, independently.
    // With ASYNC_ASSERT all three assert inside the cycle of core_reset. They release
    // together, RESET_CYCLES cycles after it.
    reg       started = 1'b0;
    reg [2:0] side_rst_n = 3'b000;      // West, East, reply
    reg [2:0] waiting = 3'b000;         // sides that assert at the next edge
    reg [6:0] side_hold = 7'd0;

`ifdef ASYNC_ASSERT
    wire [2:0] delayed = 3'b000;
`else
    wire [2:0] delayed = late;
`endif

    wire rst_n = started;
    wire request = started && (side_rst_n == 3'b111) && (waiting == 3'b000) && core_reset;
    wire [2:0] asserting = ({3{request}} & ~delayed) | waiting;

    always @(posedge clk) begin
        started <= 1'b1;
        waiting <= {3{request}} & delayed;
        if (request) begin
            side_hold <= RESET_CYCLES - 1;
        end else if (side_hold != 7'd0) begin
            side_hold <= side_hold - 7'd1;
        end
        if ((side_hold == 7'd0) && !request) begin
            side_rst_n <= 3'b111;
        end else begin
            side_rst_n <= side_rst_n & ~asserting;
        end
    end

    wire w_side_rst_n = side_rst_n[0];
    wire e_side_rst_n = side_rst_n[1];
    wire reply_side_rst_n = side_rst_n[2];

    // CAPTURING FLOPS
    // next_source, next_channel, next_index, last_east and reply, in that order. They take
    // the old values at every edge. With ASYNC_ASSERT each bit takes the old or the new value
    // in the cycle the sides assert, u_new seeing every side in reset.
    localparam CAPTURE_BITS = 65;

    wire [CAPTURE_BITS-1:0] old_next;
    wire [CAPTURE_BITS-1:0] new_next;
    wire [CAPTURE_BITS-1:0] reset_value;
    reg  [CAPTURE_BITS-1:0] captured;

`ifdef ASYNC_ASSERT
    wire [CAPTURE_BITS-1:0] pick = $anyseq;
    wire [CAPTURE_BITS-1:0] choice = request ? pick : {CAPTURE_BITS{1'b0}};
`else
    wire [CAPTURE_BITS-1:0] choice = {CAPTURE_BITS{1'b0}};
`endif

    always @(posedge clk) begin
        if (!rst_n) begin
            captured <= reset_value;
        end else begin
            captured <= (old_next & ~choice) | (new_next & choice);
        end
    end

    wire [CAPTURE_BITS-1:0] capture_q = rst_n ? captured : reset_value;

    wire [1:0]  next_source = capture_q[64:63];
    wire [2:0]  next_channel = capture_q[62:60];
    wire [2:0]  next_index = capture_q[59:57];
    wire [55:0] reply = capture_q[55:0];

    // UNITS
    // The done and reply FIFOs show no entry while their read side is in reset, and the
    // entry at read pointer 0.
    wire decide;
    wire read_next;
    wire [10:0] old_counter;             // position, source and cell_channel
    wire [10:0] new_counter;

    fabric_tx u_old (
        .clk               (clk),
        .rst_n             (rst_n),
        .w_done_valid      (w_done_valid && w_side_rst_n),
        .w_done_channel    (w_side_rst_n ? w_done_channel : w_stale_channel),
        .w_done_pop        (),
        .w_done_side_rst_n (w_side_rst_n),
        .w_sent_count      (),
        .w_buffer_read     (),
        .w_buffer_address  (),
        .w_buffer_data     (w_buffer_data),
        .e_done_valid      (e_done_valid && e_side_rst_n),
        .e_done_channel    (e_side_rst_n ? e_done_channel : e_stale_channel),
        .e_done_pop        (),
        .e_done_side_rst_n (e_side_rst_n),
        .e_sent_count      (),
        .e_buffer_read     (),
        .e_buffer_address  (),
        .e_buffer_data     (e_buffer_data),
        .reply_valid       (reply_valid && reply_side_rst_n),
        .reply_data        (reply_side_rst_n ? reply_data : stale_reply),
        .reply_pop         (),
        .out_data          (),
        .out_soc           (),
        .\next_source.q    (capture_q[64:63]),
        .\next_source.d    (old_next[64:63]),
        .\next_source.v    (reset_value[64:63]),
        .\next_channel.q   (capture_q[62:60]),
        .\next_channel.d   (old_next[62:60]),
        .\next_channel.v   (reset_value[62:60]),
        .\next_index.q     (capture_q[59:57]),
        .\next_index.d     (old_next[59:57]),
        .\next_index.v     (reset_value[59:57]),
        .\last_east.q      (capture_q[56]),
        .\last_east.d      (old_next[56]),
        .\last_east.v      (reset_value[56]),
        .\reply.q          (capture_q[55:0]),
        .\reply.d          (old_next[55:0]),
        .\reply.v          (reset_value[55:0]),
        .decide            (decide),
        .read_next         (read_next),
        .position          (old_counter[10:5]),
        .source            (old_counter[4:3]),
        .cell_channel      (old_counter[2:0])
    );

    fabric_tx u_new (
        .clk               (clk),
        .rst_n             (rst_n),
        .w_done_valid      (1'b0),
        .w_done_channel    (w_stale_channel),
        .w_done_pop        (),
        .w_done_side_rst_n (1'b0),
        .w_sent_count      (),
        .w_buffer_read     (),
        .w_buffer_address  (),
        .w_buffer_data     (w_buffer_data),
        .e_done_valid      (1'b0),
        .e_done_channel    (e_stale_channel),
        .e_done_pop        (),
        .e_done_side_rst_n (1'b0),
        .e_sent_count      (),
        .e_buffer_read     (),
        .e_buffer_address  (),
        .e_buffer_data     (e_buffer_data),
        .reply_valid       (1'b0),
        .reply_data        (stale_reply),
        .reply_pop         (),
        .out_data          (),
        .out_soc           (),
        .\next_source.q    (capture_q[64:63]),
        .\next_source.d    (new_next[64:63]),
        .\next_channel.q   (capture_q[62:60]),
        .\next_channel.d   (new_next[62:60]),
        .\next_index.q     (capture_q[59:57]),
        .\next_index.d     (new_next[59:57]),
        .\last_east.q      (capture_q[56]),
        .\last_east.d      (new_next[56]),
        .\reply.q          (capture_q[55:0]),
        .\reply.d          (new_next[55:0]),
        .decide            (),
        .read_next         (),
        .position          (new_counter[10:5]),
        .source            (new_counter[4:3]),
        .cell_channel      (new_counter[2:0])
    );

    // The core writes channel numbers 0 to 5 only.
    always @* begin
        assume (w_done_channel < 3'd6);
        assume (e_done_channel < 3'd6);
    end

    // Both units count the same cell, which induction must be told.
    always @* begin
        if (rst_n) begin
            assert (old_counter == new_counter);
        end
    end

    // CELL CHOICE
    // The cell loaded after a decision is the one that the old values chose, or none.
    reg [7:0]  chosen;
    reg [55:0] chosen_reply;

    always @(posedge clk) begin
        if (decide) begin
            chosen <= old_next[64:57];
            chosen_reply <= old_next[55:0];
        end
    end

    always @* begin
        if (rst_n && read_next) begin
            if ((next_source == SOURCE_WEST) || (next_source == SOURCE_EAST)) begin
                assert ({next_source, next_channel, next_index} == chosen);
            end
            if (next_source == SOURCE_REPLY) begin
                assert ((chosen[7:6] == SOURCE_REPLY) && (reply == chosen_reply));
            end
        end
    end

    // DUPLICATE
    // A West cell loaded again right after itself, though no entry chose it
    reg [7:0] loaded = 8'd0;

    always @(posedge clk) begin
        if (read_next) begin
            loaded <= {next_source, next_channel, next_index};
        end
    end

`ifdef DUPLICATE_COVER
    always @* begin
        cover (rst_n && read_next && (next_source == SOURCE_WEST) && (loaded[7:6] == SOURCE_WEST)
               && ({next_source, next_channel, next_index} == loaded) && (chosen != loaded));
    end
`endif

endmodule
