// Ingress parser behind the ingress FIFO read side, which a fabric reset clears.
module add_steer_reset #(
    parameter RESET_CYCLES = 8
) (
    input  wire        clk,

    input  wire        ingress_valid,
    input  wire [9:0]  ingress_entry,
    input  wire [9:0]  stale_entry,      // the FIFO entry at read pointer 0
    input  wire        w_cell_ready,
    input  wire        e_cell_ready,
    input  wire        connection_flip,
    input  wire        copy_start,
    input  wire        copy_east_fail,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [15:0] cfg_address,
    input  wire [15:0] cfg_write_data,
    input  wire [63:0] table_data,
    input  wire        fabric_reset      // the ingress read side's reset asserts during this cycle
);

    // RESETS
    // The side reset falls on the first edge after fabric_reset, or on the second when its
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
    wire asserting = started && side_rst_n && !pending && fabric_reset;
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
    localparam CAPTURE_BITS = 228;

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

    wire        cell_valid;
    wire [15:0] header_errors = capture_q[101:86];
    wire [15:0] unknown_cells = capture_q[85:70];
    wire [15:0] short_cells = capture_q[69:54];
    wire [31:0] cell_word = capture_q[51:20];
    wire [3:0]  cell_word_index = capture_q[19:16];
    wire        cell_last = capture_q[15];
    wire        cell_abort = capture_q[14];

    // UNITS
    // The model starts after the clear sweep, so clearing is held low, and both units read
    // the same free table data.
    add_steer u_old (
        .clk               (clk),
        .rst_n             (rst_n),
        .ingress_valid     (ingress_valid && side_rst_n),
        .ingress_entry     (side_rst_n ? ingress_entry : stale_entry),
        .ingress_pop       (),
        .ingress_side_rst_n (side_rst_n),
        .request_ready     (1'b1),
        .cell_valid        (cell_valid),
        .w_cell_ready      (w_cell_ready),
        .e_cell_ready      (e_cell_ready),
        .connection_flip   (connection_flip),
        .copy_start        (copy_start),
        .copy_east_fail    (copy_east_fail),
        .copy_done         (),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_write_data    (cfg_write_data),
        .cfg_ack           (),
        .cfg_read_data     (),
        .\g_table[0].u_table.read_data (table_data[15:0]),
        .\g_table[1].u_table.read_data (table_data[31:16]),
        .\g_table[2].u_table.read_data (table_data[47:32]),
        .\g_table[3].u_table.read_data (table_data[63:48]),
        .\clearing.q       (1'b0),
        .\entry_valid.q            (capture_q[227]),
        .\entry_valid.d            (old_next[227]),
        .\entry_valid.v            (reset_value[227]),
        .\entry.q                  (capture_q[226:217]),
        .\entry.d                  (old_next[226:217]),
        .\entry.v                  (reset_value[226:217]),
        .\in_cell.q                (capture_q[216]),
        .\in_cell.d                (old_next[216]),
        .\in_cell.v                (reset_value[216]),
        .\cell_add.q               (capture_q[215]),
        .\cell_add.d               (old_next[215]),
        .\cell_add.v               (reset_value[215]),
        .\cell_config.q            (capture_q[214]),
        .\cell_config.d            (old_next[214]),
        .\cell_config.v            (reset_value[214]),
        .\byte_count.q             (capture_q[213:208]),
        .\byte_count.d             (old_next[213:208]),
        .\byte_count.v             (reset_value[213:208]),
        .\header_id.q              (capture_q[207:200]),
        .\header_id.d              (old_next[207:200]),
        .\header_id.v              (reset_value[207:200]),
        .\cell_sequence.q          (capture_q[199:184]),
        .\cell_sequence.d          (old_next[199:184]),
        .\cell_sequence.v          (reset_value[199:184]),
        .\j1_offset.q              (capture_q[183:176]),
        .\j1_offset.d              (old_next[183:176]),
        .\j1_offset.v              (reset_value[183:176]),
        .\gather.q                 (capture_q[175:152]),
        .\gather.d                 (old_next[175:152]),
        .\gather.v                 (reset_value[175:152]),
        .\lookup_request.q         (capture_q[151]),
        .\lookup_request.d         (old_next[151]),
        .\lookup_request.v         (reset_value[151]),
        .\request_valid.q          (capture_q[150]),
        .\request_valid.d          (old_next[150]),
        .\request_valid.v          (reset_value[150]),
        .\request_tag.q            (capture_q[149:142]),
        .\request_tag.d            (old_next[149:142]),
        .\request_tag.v            (reset_value[149:142]),
        .\request_opcode.q         (capture_q[141:134]),
        .\request_opcode.d         (old_next[141:134]),
        .\request_opcode.v         (reset_value[141:134]),
        .\request_address.q        (capture_q[133:118]),
        .\request_address.d        (old_next[133:118]),
        .\request_address.v        (reset_value[133:118]),
        .\request_data.q           (capture_q[117:102]),
        .\request_data.d           (old_next[117:102]),
        .\request_data.v           (reset_value[117:102]),
        .\header_errors.q          (capture_q[101:86]),
        .\header_errors.d          (old_next[101:86]),
        .\header_errors.v          (reset_value[101:86]),
        .\unknown_cells.q          (capture_q[85:70]),
        .\unknown_cells.d          (old_next[85:70]),
        .\unknown_cells.v          (reset_value[85:70]),
        .\short_cells.q            (capture_q[69:54]),
        .\short_cells.d            (old_next[69:54]),
        .\short_cells.v            (reset_value[69:54]),
        .\header_error_event.q     (capture_q[53]),
        .\header_error_event.d     (old_next[53]),
        .\header_error_event.v     (reset_value[53]),
        .\out_valid.q              (capture_q[52]),
        .\out_valid.d              (old_next[52]),
        .\out_valid.v              (reset_value[52]),
        .\cell_word.q              (capture_q[51:20]),
        .\cell_word.d              (old_next[51:20]),
        .\cell_word.v              (reset_value[51:20]),
        .\cell_word_index.q        (capture_q[19:16]),
        .\cell_word_index.d        (old_next[19:16]),
        .\cell_word_index.v        (reset_value[19:16]),
        .\cell_last.q              (capture_q[15]),
        .\cell_last.d              (old_next[15]),
        .\cell_last.v              (reset_value[15]),
        .\cell_abort.q             (capture_q[14]),
        .\cell_abort.d             (old_next[14]),
        .\cell_abort.v             (reset_value[14]),
        .\w_cell_channels.q        (capture_q[13:8]),
        .\w_cell_channels.d        (old_next[13:8]),
        .\w_cell_channels.v        (reset_value[13:8]),
        .\e_cell_channels.q        (capture_q[7:2]),
        .\e_cell_channels.d        (old_next[7:2]),
        .\e_cell_channels.v        (reset_value[7:2]),
        .\sending.q                (capture_q[1]),
        .\sending.d                (old_next[1]),
        .\sending.v                (reset_value[1]),
        .\sent.q                   (capture_q[0]),
        .\sent.d                   (old_next[0]),
        .\sent.v                   (reset_value[0])
    );

    add_steer u_new (
        .clk               (clk),
        .rst_n             (rst_n),
        .ingress_valid     (1'b0),
        .ingress_entry     (stale_entry),
        .ingress_pop       (),
        .ingress_side_rst_n (1'b0),
        .request_ready     (1'b1),
        .cell_valid        (),
        .w_cell_ready      (w_cell_ready),
        .e_cell_ready      (e_cell_ready),
        .connection_flip   (connection_flip),
        .copy_start        (copy_start),
        .copy_east_fail    (copy_east_fail),
        .copy_done         (),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_write_data    (cfg_write_data),
        .cfg_ack           (),
        .cfg_read_data     (),
        .\g_table[0].u_table.read_data (table_data[15:0]),
        .\g_table[1].u_table.read_data (table_data[31:16]),
        .\g_table[2].u_table.read_data (table_data[47:32]),
        .\g_table[3].u_table.read_data (table_data[63:48]),
        .\clearing.q       (1'b0),
        .\entry_valid.q            (capture_q[227]),
        .\entry_valid.d            (new_next[227]),
        .\entry.q                  (capture_q[226:217]),
        .\entry.d                  (new_next[226:217]),
        .\in_cell.q                (capture_q[216]),
        .\in_cell.d                (new_next[216]),
        .\cell_add.q               (capture_q[215]),
        .\cell_add.d               (new_next[215]),
        .\cell_config.q            (capture_q[214]),
        .\cell_config.d            (new_next[214]),
        .\byte_count.q             (capture_q[213:208]),
        .\byte_count.d             (new_next[213:208]),
        .\header_id.q              (capture_q[207:200]),
        .\header_id.d              (new_next[207:200]),
        .\cell_sequence.q          (capture_q[199:184]),
        .\cell_sequence.d          (new_next[199:184]),
        .\j1_offset.q              (capture_q[183:176]),
        .\j1_offset.d              (new_next[183:176]),
        .\gather.q                 (capture_q[175:152]),
        .\gather.d                 (new_next[175:152]),
        .\lookup_request.q         (capture_q[151]),
        .\lookup_request.d         (new_next[151]),
        .\request_valid.q          (capture_q[150]),
        .\request_valid.d          (new_next[150]),
        .\request_tag.q            (capture_q[149:142]),
        .\request_tag.d            (new_next[149:142]),
        .\request_opcode.q         (capture_q[141:134]),
        .\request_opcode.d         (new_next[141:134]),
        .\request_address.q        (capture_q[133:118]),
        .\request_address.d        (new_next[133:118]),
        .\request_data.q           (capture_q[117:102]),
        .\request_data.d           (new_next[117:102]),
        .\header_errors.q          (capture_q[101:86]),
        .\header_errors.d          (new_next[101:86]),
        .\unknown_cells.q          (capture_q[85:70]),
        .\unknown_cells.d          (new_next[85:70]),
        .\short_cells.q            (capture_q[69:54]),
        .\short_cells.d            (new_next[69:54]),
        .\header_error_event.q     (capture_q[53]),
        .\header_error_event.d     (new_next[53]),
        .\out_valid.q              (capture_q[52]),
        .\out_valid.d              (new_next[52]),
        .\cell_word.q              (capture_q[51:20]),
        .\cell_word.d              (new_next[51:20]),
        .\cell_word_index.q        (capture_q[19:16]),
        .\cell_word_index.d        (new_next[19:16]),
        .\cell_last.q              (capture_q[15]),
        .\cell_last.d              (new_next[15]),
        .\cell_abort.q             (capture_q[14]),
        .\cell_abort.d             (new_next[14]),
        .\w_cell_channels.q        (capture_q[13:8]),
        .\w_cell_channels.d        (new_next[13:8]),
        .\e_cell_channels.q        (capture_q[7:2]),
        .\e_cell_channels.d        (new_next[7:2]),
        .\sending.q                (capture_q[1]),
        .\sending.d                (new_next[1]),
        .\sent.q                   (capture_q[0]),
        .\sent.d                   (new_next[0])
    );

    // WHOLE CELLS
    // The add channels store a cell at its last word. Its words must have come in order
    // from the header on, with no abort since, or the stored cell mixes two cells.
    reg       open = 1'b0;
    reg       broken = 1'b0;
    reg [3:0] last_index = 4'd0;

    wire open_now = open && !cell_abort;
    wire broken_now = broken && !cell_abort;
    wire in_order = (cell_word_index == 4'd0) ? !open_now
                  : (open_now && (cell_word_index == last_index + 4'd1));

    always @(posedge clk) begin
        if (cell_abort) begin
            open <= 1'b0;
            broken <= 1'b0;
        end
        if (cell_valid && !cell_abort) begin
            open <= !cell_last;
            broken <= !cell_last && (broken_now || !in_order);
            last_index <= cell_word_index;
        end
    end

`ifdef CELL_CHECK
    always @* begin
        if (rst_n && cell_valid && !cell_abort && cell_last) begin
            assert (in_order && !broken_now);
        end
    end

`ifndef ASYNC_ASSERT
    // Induction must be told how the word on offer and the byte count follow the cell,
    // since the add channels can stall for any number of cycles. A reset inside the cycle
    // breaks these relations, so they are left out there.
    wire       in_cell = capture_q[216];
    wire       cell_add = capture_q[215];
    wire [5:0] byte_count = capture_q[213:208];
    wire       out_valid = capture_q[52];
    wire       sending = capture_q[1];
    wire       sent = capture_q[0];

    always @* begin
        if (rst_n) begin
            assert (cell_word_index <= 4'd12);
            assert (cell_last == (cell_word_index == 4'd12));
            assert (!broken_now);
            assert (!cell_abort || !out_valid);
            assert (!sent || (sending && open_now));
            if (sending) begin
                assert (in_cell && cell_add && !cell_last && (byte_count[5:2] == cell_word_index + 4'd2));
            end
            if (out_valid) begin
                assert (cell_last || sending);
                assert (open_now ? (cell_word_index == last_index + 4'd1) : (cell_word_index == 4'd0));
            end
            if (sending && !out_valid) begin
                assert (open_now && (cell_word_index == last_index));
            end
            if (open_now) begin
                assert (last_index <= 4'd11);
                assert (sending ? sent : (out_valid && cell_last));
            end
        end
    end
`endif
`endif

    // COUNTERS
    // Each counter steps by at most one a cycle and never goes back.
    reg [47:0] counts_before = 48'd0;

    always @(posedge clk) begin
        counts_before <= {header_errors, unknown_cells, short_cells};
    end

`ifdef COUNT_CHECK
    always @* begin
        if (rst_n) begin
            assert ((header_errors == counts_before[47:32]) || (header_errors == counts_before[47:32] + 16'd1));
            assert ((unknown_cells == counts_before[31:16]) || (unknown_cells == counts_before[31:16] + 16'd1));
            assert ((short_cells == counts_before[15:0]) || (short_cells == counts_before[15:0] + 16'd1));
        end
    end
`endif

endmodule
