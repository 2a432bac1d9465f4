// Ring path behind the receive FIFO core side, which a line reset clears.
module ring_path_reset #(
    parameter RESET_CYCLES = 8
) (
    input  wire        clk,

    input  wire        rx_valid,
    input  wire [7:0]  rx_data,
    input  wire        rx_spe,
    input  wire        rx_c1j1,
    input  wire [3:0]  rx_row,
    input  wire [6:0]  rx_column,
    input  wire [3:0]  rx_timeslot,
    input  wire [9:0]  stale_entry,      // the FIFO entry at read pointer 0
    input  wire [4:0]  rx_map_entry,
    input  wire [4:0]  tx_map_entry,
    input  wire        squelched,
    input  wire        swap_armed,
    input  wire [47:0] add_data,
    input  wire [5:0]  add_j1,
    input  wire [5:0]  add_fill_high,
    input  wire [5:0]  add_fill_low,
    input  wire        tx_ready,
    input  wire [4:0]  tx_level,
    input  wire        tx_slip,
    input  wire        tx_side_rst_n,
    input  wire        line_reset        // the receive FIFO's core side reset asserts during this cycle
);

    // RESETS
    // The side reset falls on the first edge after line_reset, or on the second when its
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
    wire asserting = started && side_rst_n && !pending && line_reset;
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

    // RECEIVED BYTES
    // The received position counts are always a frame position, and a C1 head carries
    // its own. In reset the head is the entry at read pointer 0 with the counts cleared.
    wire frame_start = rx_c1j1 & ~rx_spe;
    wire stale_start = stale_entry[0] & ~stale_entry[1];

    always @* begin
        if (started) begin
            assume ((rx_row <= 4'd8) && (rx_column <= 7'd89) && (rx_timeslot <= 4'd11));
            if (frame_start) begin
                assume ((rx_row == 4'd0) && (rx_column == 7'd2) && (rx_timeslot == 4'd0));
            end
        end
    end

    // CAPTURING FLOPS
    localparam CAPTURE_BITS = 64;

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

    wire       flipped = capture_q[62];
    wire [3:0] position_row = capture_q[52:49];
    wire [6:0] position_column = capture_q[48:42];
    wire [3:0] position_timeslot = capture_q[41:38];
    wire       flip = capture_q[36];

    // UNITS
    wire       drop_valid;
    wire [7:0] drop_data;

    ring_path u_old (
        .clk              (clk),
        .rst_n            (rst_n),
        .rx_valid         (rx_valid && side_rst_n),
        .rx_data          (side_rst_n ? rx_data : stale_entry[9:2]),
        .rx_spe           (side_rst_n ? rx_spe : stale_entry[1]),
        .rx_c1j1          (side_rst_n ? rx_c1j1 : stale_entry[0]),
        .rx_frame_start   (side_rst_n ? frame_start : stale_start),
        .rx_row           (side_rst_n ? rx_row : 4'd0),
        .rx_column        (side_rst_n ? rx_column : (stale_start ? 7'd2 : 7'd0)),
        .rx_timeslot      (side_rst_n ? rx_timeslot : 4'd0),
        .rx_pop           (),
        .rx_side_rst_n    (side_rst_n),
        .flip             (),
        .drop_valid       (drop_valid),
        .drop_channel     (),
        .drop_data        (drop_data),
        .drop_j1          (),
        .tx_write         (),
        .tx_data          (),
        .tx_spe           (),
        .tx_c1j1          (),
        .stream_lost      (),
        .lookup_timeslot  (),
        .rx_map_entry     (rx_map_entry),
        .tx_map_entry     (tx_map_entry),
        .squelched        (squelched),
        .swap_armed       (swap_armed),
        .add_pop          (),
        .add_data         (add_data),
        .add_j1           (add_j1),
        .add_fill_high    (add_fill_high),
        .add_fill_low     (add_fill_low),
        .tx_ready         (tx_ready),
        .tx_level         (tx_level),
        .tx_slip          (tx_slip),
        .tx_side_rst_n    (tx_side_rst_n),
        .slip_event       (),
        .\aligned.q              (capture_q[63]),
        .\aligned.d              (old_next[63]),
        .\aligned.v              (reset_value[63]),
        .\flipped.q              (capture_q[62]),
        .\flipped.d              (old_next[62]),
        .\flipped.v              (reset_value[62]),
        .\frame_seen.q           (capture_q[61]),
        .\frame_seen.d           (old_next[61]),
        .\frame_seen.v           (reset_value[61]),
        .\idle_count.q           (capture_q[60:54]),
        .\idle_count.d           (old_next[60:54]),
        .\idle_count.v           (reset_value[60:54]),
        .\stream_lost.q          (capture_q[53]),
        .\stream_lost.d          (old_next[53]),
        .\stream_lost.v          (reset_value[53]),
        .\position_row.q         (capture_q[52:49]),
        .\position_row.d         (old_next[52:49]),
        .\position_row.v         (reset_value[52:49]),
        .\position_column.q      (capture_q[48:42]),
        .\position_column.d      (old_next[48:42]),
        .\position_column.v      (reset_value[48:42]),
        .\position_timeslot.q    (capture_q[41:38]),
        .\position_timeslot.d    (old_next[41:38]),
        .\position_timeslot.v    (reset_value[41:38]),
        .\slip_frame.q           (capture_q[37]),
        .\slip_frame.d           (old_next[37]),
        .\slip_frame.v           (reset_value[37]),
        .\flip.q                 (capture_q[36]),
        .\flip.d                 (old_next[36]),
        .\flip.v                 (reset_value[36]),
        .\t1_valid.q             (capture_q[35]),
        .\t1_valid.d             (old_next[35]),
        .\t1_valid.v             (reset_value[35]),
        .\t1_write.q             (capture_q[34]),
        .\t1_write.d             (old_next[34]),
        .\t1_write.v             (reset_value[34]),
        .\t1_pass.q              (capture_q[33]),
        .\t1_pass.d              (old_next[33]),
        .\t1_pass.v              (reset_value[33]),
        .\t1_row.q               (capture_q[32:29]),
        .\t1_row.d               (old_next[32:29]),
        .\t1_row.v               (reset_value[32:29]),
        .\t1_column.q            (capture_q[28:22]),
        .\t1_column.d            (old_next[28:22]),
        .\t1_column.v            (reset_value[28:22]),
        .\t1_timeslot.q          (capture_q[21:18]),
        .\t1_timeslot.d          (old_next[21:18]),
        .\t1_timeslot.v          (reset_value[21:18]),
        .\r1_valid.q             (capture_q[17]),
        .\r1_valid.d             (old_next[17]),
        .\r1_valid.v             (reset_value[17]),
        .\r1_shared.q            (capture_q[16]),
        .\r1_shared.d            (old_next[16]),
        .\r1_shared.v            (reset_value[16]),
        .\r1_data.q              (capture_q[15:8]),
        .\r1_data.d              (old_next[15:8]),
        .\r1_data.v              (reset_value[15:8]),
        .\r1_spe.q               (capture_q[7]),
        .\r1_spe.d               (old_next[7]),
        .\r1_spe.v               (reset_value[7]),
        .\r1_c1j1.q              (capture_q[6]),
        .\r1_c1j1.d              (old_next[6]),
        .\r1_c1j1.v              (reset_value[6]),
        .\r1_timeslot.q          (capture_q[5:2]),
        .\r1_timeslot.d          (old_next[5:2]),
        .\r1_timeslot.v          (reset_value[5:2]),
        .\u_side_sync.stage1.q   (capture_q[1:0]),
        .\u_side_sync.stage1.d   (old_next[1:0]),
        .\u_side_sync.stage1.v   (reset_value[1:0])
    );

    ring_path u_new (
        .clk              (clk),
        .rst_n            (rst_n),
        .rx_valid         (1'b0),
        .rx_data          (stale_entry[9:2]),
        .rx_spe           (stale_entry[1]),
        .rx_c1j1          (stale_entry[0]),
        .rx_frame_start   (stale_start),
        .rx_row           (4'd0),
        .rx_column        (stale_start ? 7'd2 : 7'd0),
        .rx_timeslot      (4'd0),
        .rx_pop           (),
        .rx_side_rst_n    (1'b0),
        .flip             (),
        .drop_valid       (),
        .drop_channel     (),
        .drop_data        (),
        .drop_j1          (),
        .tx_write         (),
        .tx_data          (),
        .tx_spe           (),
        .tx_c1j1          (),
        .stream_lost      (),
        .lookup_timeslot  (),
        .rx_map_entry     (rx_map_entry),
        .tx_map_entry     (tx_map_entry),
        .squelched        (squelched),
        .swap_armed       (swap_armed),
        .add_pop          (),
        .add_data         (add_data),
        .add_j1           (add_j1),
        .add_fill_high    (add_fill_high),
        .add_fill_low     (add_fill_low),
        .tx_ready         (tx_ready),
        .tx_level         (tx_level),
        .tx_slip          (tx_slip),
        .tx_side_rst_n    (tx_side_rst_n),
        .slip_event       (),
        .\aligned.q              (capture_q[63]),
        .\aligned.d              (new_next[63]),
        .\flipped.q              (capture_q[62]),
        .\flipped.d              (new_next[62]),
        .\frame_seen.q           (capture_q[61]),
        .\frame_seen.d           (new_next[61]),
        .\idle_count.q           (capture_q[60:54]),
        .\idle_count.d           (new_next[60:54]),
        .\stream_lost.q          (capture_q[53]),
        .\stream_lost.d          (new_next[53]),
        .\position_row.q         (capture_q[52:49]),
        .\position_row.d         (new_next[52:49]),
        .\position_column.q      (capture_q[48:42]),
        .\position_column.d      (new_next[48:42]),
        .\position_timeslot.q    (capture_q[41:38]),
        .\position_timeslot.d    (new_next[41:38]),
        .\slip_frame.q           (capture_q[37]),
        .\slip_frame.d           (new_next[37]),
        .\flip.q                 (capture_q[36]),
        .\flip.d                 (new_next[36]),
        .\t1_valid.q             (capture_q[35]),
        .\t1_valid.d             (new_next[35]),
        .\t1_write.q             (capture_q[34]),
        .\t1_write.d             (new_next[34]),
        .\t1_pass.q              (capture_q[33]),
        .\t1_pass.d              (new_next[33]),
        .\t1_row.q               (capture_q[32:29]),
        .\t1_row.d               (new_next[32:29]),
        .\t1_column.q            (capture_q[28:22]),
        .\t1_column.d            (new_next[28:22]),
        .\t1_timeslot.q          (capture_q[21:18]),
        .\t1_timeslot.d          (new_next[21:18]),
        .\r1_valid.q             (capture_q[17]),
        .\r1_valid.d             (new_next[17]),
        .\r1_shared.q            (capture_q[16]),
        .\r1_shared.d            (new_next[16]),
        .\r1_data.q              (capture_q[15:8]),
        .\r1_data.d              (new_next[15:8]),
        .\r1_spe.q               (capture_q[7]),
        .\r1_spe.d               (new_next[7]),
        .\r1_c1j1.q              (capture_q[6]),
        .\r1_c1j1.d              (new_next[6]),
        .\r1_timeslot.q          (capture_q[5:2]),
        .\r1_timeslot.d          (new_next[5:2]),
        .\u_side_sync.stage1.q   (capture_q[1:0]),
        .\u_side_sync.stage1.d   (new_next[1:0])
    );

    // TRANSMIT FRAME
`ifdef FRAME_CHECK
    always @* begin
        if (rst_n) begin
            assert ((position_row <= 4'd8) && (position_column <= 7'd89) && (position_timeslot <= 4'd11));
        end
    end
`endif

    // BANK FLIP
    // A direction flips exactly when it becomes flipped, so it flips once a swap.
    reg flipped_before = 1'b0;

    always @(posedge clk) begin
        flipped_before <= flipped;
    end

`ifdef FLIP_CHECK
    always @* begin
        if (rst_n) begin
            assert (flip == (flipped && !flipped_before));
        end
    end
`endif

    // DROPPED BYTES
    // A dropped byte is the byte received three cycles before.
    reg [8:0] received1 = 9'd0;
    reg [8:0] received2 = 9'd0;
    reg [8:0] received3 = 9'd0;

    always @(posedge clk) begin
        received1 <= {rx_valid && side_rst_n, rx_data};
        received2 <= received1;
        received3 <= received2;
    end

`ifdef BYTE_CHECK
    always @* begin
        if (rst_n && drop_valid) begin
            assert (received3[8] && (drop_data == received3[7:0]));
        end
    end
`endif

endmodule
