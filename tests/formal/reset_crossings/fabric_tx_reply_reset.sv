// Fabric transmitter with replies only, behind the reply FIFO read side, which a core reset clears.
module fabric_tx_reply_reset #(
    parameter RESET_CYCLES = 54
) (
    input  wire        clk,
    input  wire        reply_valid,
    input  wire [55:0] reply_data,
    input  wire [55:0] stale_reply,      // the FIFO entry at read pointer 0
    input  wire        core_reset        // the reply read side's reset asserts during this cycle
);

    localparam [1:0] SOURCE_REPLY = 2'd1;
    localparam [1:0] SOURCE_WEST = 2'd2;
    localparam [1:0] SOURCE_EAST = 2'd3;

    // RESETS
    // The side reset falls on the first edge after core_reset, or on the second when its
    // first stage settles late. ASYNC_ASSERT models the earlier synchronizer, which let it
    // fall inside the cycle.
    reg       started = 1'b0;
    reg       side_rst_n = 1'b0;
    reg [6:0] side_hold = 7'd0;
    reg       pending = 1'b0;

`ifdef ASYNC_ASSERT
    wire late = 1'b0;
`else
    wire late = $anyseq;
`endif

    wire rst_n = started;
    wire asserting = started && side_rst_n && !pending && core_reset;
    wire side_falls = (asserting && !late) || pending;

    always @(posedge clk) begin
        started <= 1'b1;
        pending <= asserting && late;
        if (side_falls) begin
            side_rst_n <= 1'b0;
            side_hold <= RESET_CYCLES - 1;
        end else if (!side_rst_n) begin
            if (side_hold == 7'd0) begin
                side_rst_n <= 1'b1;
            end else begin
                side_hold <= side_hold - 7'd1;
            end
        end
    end

    // CAPTURING FLOPS
    // next_source, next_channel, next_index, last_east and reply, in that order
    localparam CAPTURE_BITS = 65;

    wire [CAPTURE_BITS-1:0] old_next;
    wire [CAPTURE_BITS-1:0] new_next;
    wire [CAPTURE_BITS-1:0] reset_value;
    reg  [CAPTURE_BITS-1:0] captured;

    // A reset inside the cycle lets each held bit take the old or the new next value. At
    // an edge every bit takes the old one.
`ifdef ASYNC_ASSERT
    wire [CAPTURE_BITS-1:0] pick = $anyseq;
`ifdef UNIFORM_CAPTURE
    wire [CAPTURE_BITS-1:0] choice = {CAPTURE_BITS{pick[0]}};
`else
    wire [CAPTURE_BITS-1:0] choice = pick;
`endif
`else
    wire [CAPTURE_BITS-1:0] choice = {CAPTURE_BITS{1'b0}};
`endif

    always @(posedge clk) begin
        if (!rst_n) begin
            captured <= reset_value;
        end else if (asserting) begin
            captured <= (old_next & ~choice) | (new_next & choice);
        end else begin
            captured <= old_next;
        end
    end

    wire [CAPTURE_BITS-1:0] capture_q = rst_n ? captured : reset_value;

    wire [1:0]  next_source = capture_q[64:63];
    wire [2:0]  next_channel = capture_q[62:60];
    wire [2:0]  next_index = capture_q[59:57];
    wire [55:0] reply = capture_q[55:0];

    // UNITS
    // The reply FIFO shows no entry while its read side is in reset, and the entry at read
    // pointer 0. The done FIFOs stay empty.
    wire decide;
    wire read_next;
    wire [10:0] old_counter;             // position, source and cell_channel
    wire [10:0] new_counter;

    fabric_tx u_old (
        .clk               (clk),
        .rst_n             (rst_n),
        .w_done_valid      (1'b0),
        .w_done_channel    (3'd0),
        .w_done_pop        (),
        .w_done_side_rst_n (side_rst_n),
        .w_sent_count      (),
        .w_buffer_read     (),
        .w_buffer_address  (),
        .w_buffer_data     (32'd0),
        .e_done_valid      (1'b0),
        .e_done_channel    (3'd0),
        .e_done_pop        (),
        .e_done_side_rst_n (side_rst_n),
        .e_sent_count      (),
        .e_buffer_read     (),
        .e_buffer_address  (),
        .e_buffer_data     (32'd0),
        .reply_valid       (reply_valid && side_rst_n),
        .reply_data        (side_rst_n ? reply_data : stale_reply),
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
        .w_done_channel    (3'd0),
        .w_done_pop        (),
        .w_done_side_rst_n (1'b0),
        .w_sent_count      (),
        .w_buffer_read     (),
        .w_buffer_address  (),
        .w_buffer_data     (32'd0),
        .e_done_valid      (1'b0),
        .e_done_channel    (3'd0),
        .e_done_pop        (),
        .e_done_side_rst_n (1'b0),
        .e_sent_count      (),
        .e_buffer_read     (),
        .e_buffer_address  (),
        .e_buffer_data     (32'd0),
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

endmodule
