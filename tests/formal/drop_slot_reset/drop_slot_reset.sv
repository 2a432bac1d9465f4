// Drop assembler under fabric resets that reach its done-side flops at a clock edge.
module drop_slot_reset #(
    parameter RESET_CYCLES = 16,
    parameter CONFIG_GAP = 16,
    parameter PENDING_BYTES = 12           // bytes of a channel's next cell while its header waits
) (
    input  wire                clk,

    input  wire                drop_valid,
    input  wire [2:0]          drop_channel,
    input  wire [7:0]          drop_data,
    input  wire                drop_j1,

    input  wire                cfg_valid,
    input  wire                cfg_write,
    input  wire [15:0]         cfg_address,
    input  wire [15:0]         cfg_write_data,

    input  wire                fabric_reset,  // the done-side reset asserts at the end of this cycle
    input  wire                fabric_release,
    input  wire [1:0]          cell_sent      // the fabric side frees the channel's oldest slot
);

    // RESETS
    // rst_n is low in the first cycle only. The done-side reset is low in the first cycle and
    // then for at least RESET_CYCLES cycles after each fabric reset. The chip holds it for 66
    // or more, and any longer reset is a trace of this model.
    // The core sees a fabric reset one or two edges after it asserts. Nothing else in this
    // model sees the fabric reset, and fabric_reset is free, so that latency is not modelled
    // apart.
    reg       started = 1'b0;
    reg       side_rst_n = 1'b0;
    reg [6:0] side_hold = 7'd0;

    wire rst_n = started;
    wire asserting = started && side_rst_n && fabric_reset;
    wire releasing = started && !side_rst_n && (side_hold == 7'd0) && fabric_release;

    always @(posedge clk) begin
        started <= 1'b1;
        if (asserting) begin
            side_rst_n <= 1'b0;
            side_hold <= RESET_CYCLES - 1;
        end else if (!side_rst_n) begin
            if (side_hold == 7'd0) begin
                side_rst_n <= fabric_release;
            end else begin
                side_hold <= side_hold - 7'd1;
            end
        end
    end

    // CAPTURING FLOPS
    // Held here for both units. u_old sees the done-side flops before the reset and u_new
    // sees them at their reset values, so their D outputs are the old and new next values.
    // The done-side reset falls at an edge, so the flops take the old values in the cycle
    // before it. ASYNC_ASSERT lets it fall inside that cycle instead, as it did before the
    // done FIFO's synchronizers were AT_EDGE, and each bit then takes either value.
    localparam CAPTURE_BITS = 76;          // 37 a channel, then payload_valid and overflow_event

    wire [CAPTURE_BITS-1:0] old_next;
    wire [CAPTURE_BITS-1:0] new_next;
    wire [CAPTURE_BITS-1:0] reset_value;
    reg  [CAPTURE_BITS-1:0] captured;

`ifdef ASYNC_ASSERT
    wire [CAPTURE_BITS-1:0] pick = $anyseq;
    wire [CAPTURE_BITS-1:0] choice = asserting ? pick : {CAPTURE_BITS{1'b0}};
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

    wire [17:0] base;
    wire [1:0]  pending;
    wire [15:0] pending_j1;
    wire [5:0]  pending_slot;
    wire [31:0] sequence_number;
    wire        payload_valid;
    wire        overflow_event;

    assign {base[8:0], pending[0], pending_j1[7:0], pending_slot[2:0], sequence_number[15:0],
            base[17:9], pending[1], pending_j1[15:8], pending_slot[5:3], sequence_number[31:16],
            payload_valid, overflow_event} = capture_q;

    // UNITS
    wire       buffer_write;
    wire [8:0] buffer_address;
    wire       done_write;
    wire [2:0] done_channel;
    wire [5:0] held;
    wire [1:0] hit;
    wire [1:0] last_byte;
    wire [1:0] enabling;
    wire [1:0] live;
    wire [1:0] pending_live;
    wire [11:0] count;
    wire [5:0] sent_count;
    wire [5:0] slot;
    wire [1:0] header_state;
    wire [8:0] header_address;
    wire [8:0] payload_address;
    wire       byte_valid;
    wire [2:0] byte_channel;
    wire [1:0] enable;
    wire [2:0] header_channel;
    wire [22:0] new_follow;              // the same registers of u_new

    drop_assembler u_old (
        .clk                              (clk),
        .rst_n                            (rst_n),
        .drop_valid                       (drop_valid),
        .drop_channel                     (drop_channel),
        .drop_data                        (drop_data),
        .drop_j1                          (drop_j1),
        .buffer_write                     (buffer_write),
        .buffer_address                   (buffer_address),
        .buffer_data                      (),
        .done_write                       (done_write),
        .done_channel                     (done_channel),
        .done_ready                       (side_rst_n),
        .done_side_rst_n                  (side_rst_n),
        .sent_count                       (sent_count),
        .overflow_event                   (),
        .cfg_valid                        (cfg_valid),
        .cfg_write                        (cfg_write),
        .cfg_address                      (cfg_address),
        .cfg_write_data                   (cfg_write_data),
        .cfg_ack                          (),
        .cfg_read_data                    (),
        .\g_channel[0].base.q             (base[8:0]),
        .\g_channel[0].base.d             (old_next[75 -: 9]),
        .\g_channel[0].base.v             (reset_value[75 -: 9]),
        .\g_channel[0].pending.q          (pending[0]),
        .\g_channel[0].pending.d          (old_next[66]),
        .\g_channel[0].pending.v          (reset_value[66]),
        .\g_channel[0].pending_j1.q       (pending_j1[7:0]),
        .\g_channel[0].pending_j1.d       (old_next[65 -: 8]),
        .\g_channel[0].pending_j1.v       (reset_value[65 -: 8]),
        .\g_channel[0].pending_slot.q     (pending_slot[2:0]),
        .\g_channel[0].pending_slot.d     (old_next[57 -: 3]),
        .\g_channel[0].pending_slot.v     (reset_value[57 -: 3]),
        .\g_channel[0].sequence_number.q  (sequence_number[15:0]),
        .\g_channel[0].sequence_number.d  (old_next[54 -: 16]),
        .\g_channel[0].sequence_number.v  (reset_value[54 -: 16]),
        .\g_channel[1].base.q             (base[17:9]),
        .\g_channel[1].base.d             (old_next[38 -: 9]),
        .\g_channel[1].base.v             (reset_value[38 -: 9]),
        .\g_channel[1].pending.q          (pending[1]),
        .\g_channel[1].pending.d          (old_next[29]),
        .\g_channel[1].pending.v          (reset_value[29]),
        .\g_channel[1].pending_j1.q       (pending_j1[15:8]),
        .\g_channel[1].pending_j1.d       (old_next[28 -: 8]),
        .\g_channel[1].pending_j1.v       (reset_value[28 -: 8]),
        .\g_channel[1].pending_slot.q     (pending_slot[5:3]),
        .\g_channel[1].pending_slot.d     (old_next[20 -: 3]),
        .\g_channel[1].pending_slot.v     (reset_value[20 -: 3]),
        .\g_channel[1].sequence_number.q  (sequence_number[31:16]),
        .\g_channel[1].sequence_number.d  (old_next[17 -: 16]),
        .\g_channel[1].sequence_number.v  (reset_value[17 -: 16]),
        .\payload_valid.q                 (payload_valid),
        .\payload_valid.d                 (old_next[1]),
        .\payload_valid.v                 (reset_value[1]),
        .\overflow_event.q                (overflow_event),
        .\overflow_event.d                (old_next[0]),
        .\overflow_event.v                (reset_value[0]),
        .\g_channel[0].held               (held[2:0]),
        .\g_channel[0].hit                (hit[0]),
        .\g_channel[0].last_byte          (last_byte[0]),
        .\g_channel[0].enabling           (enabling[0]),
        .\g_channel[0].live               (live[0]),
        .\g_channel[0].pending_live       (pending_live[0]),
        .\g_channel[0].count              (count[5:0]),
        .\g_channel[1].held               (held[5:3]),
        .\g_channel[1].hit                (hit[1]),
        .\g_channel[1].last_byte          (last_byte[1]),
        .\g_channel[1].enabling           (enabling[1]),
        .\g_channel[1].live               (live[1]),
        .\g_channel[1].pending_live       (pending_live[1]),
        .\g_channel[1].count              (count[11:6]),
        .\g_channel[0].slot               (slot[2:0]),
        .\g_channel[1].slot               (slot[5:3]),
        .header_state                     (header_state),
        .header_address                   (header_address),
        .payload_address                  (payload_address),
        .byte_valid                       (byte_valid),
        .byte_channel                     (byte_channel),
        .\g_channel[0].enable             (enable[0]),
        .\g_channel[1].enable             (enable[1]),
        .header_channel                   (header_channel)
    );


    drop_assembler u_new (
        .clk                              (clk),
        .rst_n                            (rst_n),
        .drop_valid                       (drop_valid),
        .drop_channel                     (drop_channel),
        .drop_data                        (drop_data),
        .drop_j1                          (drop_j1),
        .buffer_write                     (),
        .buffer_address                   (),
        .buffer_data                      (),
        .done_write                       (),
        .done_channel                     (),
        .done_ready                       (1'b0),
        .done_side_rst_n                  (1'b0),
        .sent_count                       (6'd0),
        .overflow_event                   (),
        .cfg_valid                        (cfg_valid),
        .cfg_write                        (cfg_write),
        .cfg_address                      (cfg_address),
        .cfg_write_data                   (cfg_write_data),
        .cfg_ack                          (),
        .cfg_read_data                    (),
        .\g_channel[0].base.q             (base[8:0]),
        .\g_channel[0].base.d             (new_next[75 -: 9]),
        .\g_channel[0].pending.q          (pending[0]),
        .\g_channel[0].pending.d          (new_next[66]),
        .\g_channel[0].pending_j1.q       (pending_j1[7:0]),
        .\g_channel[0].pending_j1.d       (new_next[65 -: 8]),
        .\g_channel[0].pending_slot.q     (pending_slot[2:0]),
        .\g_channel[0].pending_slot.d     (new_next[57 -: 3]),
        .\g_channel[0].sequence_number.q  (sequence_number[15:0]),
        .\g_channel[0].sequence_number.d  (new_next[54 -: 16]),
        .\g_channel[1].base.q             (base[17:9]),
        .\g_channel[1].base.d             (new_next[38 -: 9]),
        .\g_channel[1].pending.q          (pending[1]),
        .\g_channel[1].pending.d          (new_next[29]),
        .\g_channel[1].pending_j1.q       (pending_j1[15:8]),
        .\g_channel[1].pending_j1.d       (new_next[28 -: 8]),
        .\g_channel[1].pending_slot.q     (pending_slot[5:3]),
        .\g_channel[1].pending_slot.d     (new_next[20 -: 3]),
        .\g_channel[1].sequence_number.q  (sequence_number[31:16]),
        .\g_channel[1].sequence_number.d  (new_next[17 -: 16]),
        .\payload_valid.q                 (payload_valid),
        .\payload_valid.d                 (new_next[1]),
        .\overflow_event.q                (overflow_event),
        .\overflow_event.d                (new_next[0]),
        .byte_valid                       (new_follow[22]),
        .byte_channel                     (new_follow[21:19]),
        .\g_channel[0].enable             (new_follow[17]),
        .\g_channel[1].enable             (new_follow[18]),
        .header_channel                   (new_follow[16:14]),
        .header_state                     (new_follow[13:12]),
        .\g_channel[0].count              (new_follow[5:0]),
        .\g_channel[1].count              (new_follow[11:6])
    );

    // CONFIGURATION PACE
    // The sequence check takes configuration requests CONFIG_GAP cycles apart or more. An
    // enable that follows a disable while the channel's header still waits restarts the
    // numbers under that header, which is no reset crossing. The slot checks take any pace.
    reg [4:0] config_quiet = 5'd0;

    always @(posedge clk) begin
        if (cfg_valid) begin
            config_quiet <= CONFIG_GAP - 1;
        end else if (config_quiet != 5'd0) begin
            config_quiet <= config_quiet - 5'd1;
        end
    end

`ifdef SEQUENCE_CHECK
    always @* begin
        if (config_quiet != 5'd0) begin
            assume (!cfg_valid);
        end
    end
`endif

    // FABRIC SIDE
    // Each channel's cells are handed on and freed in slot order from index 0 after a reset
    // of either side. A handed cell may be read until the core sees it freed.
    genvar channel;
    genvar index;
    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_fabric
            reg  [2:0]  sent;               // cells freed, modulo 8, as the core sees them
            reg  [2:0]  in_flight;
            reg  [2:0]  handed_index;       // slot index of the next cell handed on
            reg  [2:0]  freed_index;        // slot index of the oldest cell in flight
            reg  [15:0] ended;              // cells ended since the channel was enabled

            wire hand = done_write && (done_channel == channel);
            wire free = cell_sent[channel] && (in_flight != 3'd0);

            assign sent_count[3*channel +: 3] = sent ^ (sent >> 1);

            always @(posedge clk) begin
                if (!side_rst_n || asserting) begin
                    sent <= 3'd0;
                    in_flight <= 3'd0;
                    handed_index <= 3'd0;
                    freed_index <= 3'd0;
                end else begin
                    in_flight <= in_flight + {2'd0, hand} - {2'd0, free};
                    if (hand) begin
                        handed_index <= (handed_index == 3'd5) ? 3'd0 : handed_index + 3'd1;
                    end
                    if (free) begin
                        sent <= sent + 3'd1;
                        freed_index <= (freed_index == 3'd5) ? 3'd0 : freed_index + 3'd1;
                    end
                end

                if (!rst_n || enabling[channel]) begin
                    ended <= 16'd0;
                end else if (hit[channel] && last_byte[channel]) begin
                    ended <= ended + 16'd1;
                end
            end

            // SLOT PROPERTIES
            // Every slot taken is held by the cell being packed, by the cell waiting for its
            // header, or by the fabric side, and a header left over from before a reset is
            // written before the reset ends.
            wire packing = live[channel] && (count[6*channel +: 6] != 6'd0);

            always @* begin
                if (rst_n) begin
                    assert (held[3*channel +: 3] <= 3'd6);
                    assert (in_flight <= 3'd6);
                    assert (held[3*channel +: 3] == in_flight + {2'd0, packing} + {2'd0, pending_live[channel]});
                    if (releasing) begin
                        assert (!pending[channel]);
                    end
                end
            end

            for (index = 0; index < 6; index = index + 1) begin : g_slot
                localparam [8:0] FIRST_WORD = 14 * (6 * channel + index);

                wire [2:0] distance = (index >= freed_index) ? index - freed_index
                                                             : index + 6 - freed_index;
                wire       busy = distance < in_flight;
                wire       written = buffer_write && (buffer_address >= FIRST_WORD)
                                  && (buffer_address < FIRST_WORD + 9'd14);

                always @* begin
                    if (rst_n) begin
                        assert (!(written && busy));
                        if (hand && (handed_index == index)) begin
                            assert (buffer_address == FIRST_WORD + 9'd1);
                        end
                    end
                end
            end

            // SEQUENCE PROPERTY
            // Every cell that ends uses one sequence number, once its header is written.
`ifdef SEQUENCE_CHECK
            always @* begin
                if (rst_n) begin
                    assert (sequence_number[16*channel +: 16] + {15'd0, pending[channel]} == ended);
                end
            end
`endif
        end
    endgenerate

    always @* begin
        if (rst_n && buffer_write) begin
            assert (buffer_address < 9'd168);
        end
    end

    // INDUCTION
    // k-induction needs these as well. u_new follows u_old in every register that its D
    // outputs depend on, the slot pointer and the fabric side's indexes agree, a header waits
    // for fewer than PENDING_BYTES bytes of the channel's next cell, and work left over from
    // before a fabric reset is gone ten cycles into it.
`ifdef INVARIANTS
    wire [1:0] payload_owner;            // the payload word is in this channel's live cell

    always @* begin
        if (rst_n) begin
            assert ({byte_valid, byte_channel, enable, header_channel, header_state, count} == new_follow);
            assert (header_state != 2'd3);
            if (header_state != 2'd0) begin
                assert (pending[header_channel[0]] && (header_channel < 3'd2));
            end
            if (!side_rst_n && (side_hold < RESET_CYCLES - 9)) begin
                assert (!pending && (header_state == 2'd0));
            end
            if (!side_rst_n && (side_hold < RESET_CYCLES - 1)) begin
                assert (!payload_valid);
            end
            if (payload_valid && side_rst_n) begin
                assert (|payload_owner);
            end
        end
    end

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : g_invariant
            wire [2:0] own_slot = slot[3*channel +: 3];
            wire [2:0] next_index = (own_slot == 3'd5) ? 3'd0 : own_slot + 3'd1;
            wire [2:0] taken = g_fabric[channel].handed_index + {2'd0, g_fabric[channel].packing}
                             + {2'd0, pending_live[channel]};
            wire [2:0] ahead = (taken >= 3'd6) ? taken - 3'd6 : taken;
            wire [3:0] flight_end = g_fabric[channel].freed_index + g_fabric[channel].in_flight;
            wire [2:0] handed_from_freed = (flight_end >= 4'd6) ? flight_end - 4'd6 : flight_end;
            wire [8:0] own_base = 9'd14 * (6 * channel + own_slot);
            wire [5:0] own_count = count[6*channel +: 6];
            wire [5:0] last_count = own_count - 6'd1;

            assign payload_owner[channel] =
                (g_fabric[channel].packing && (payload_address == own_base + 9'd2 + {5'd0, last_count[5:2]}))
                || (pending_live[channel] && (own_count == 6'd0)
                    && (payload_address == 9'd14 * (6 * channel + pending_slot[3*channel +: 3]) + 9'd13));

            always @* begin
                if (rst_n) begin
                    assert (own_slot <= 3'd5);
                    assert (enable[channel] || (own_count == 6'd0));
                    assert (own_count <= 6'd47);
                    assert (g_fabric[channel].handed_index <= 3'd5);
                    assert (g_fabric[channel].freed_index <= 3'd5);
                    assert (next_index == ahead);
                    assert (g_fabric[channel].handed_index == handed_from_freed);
                    if (pending_live[channel]) begin
                        assert (pending[channel] && (pending_slot[3*channel +: 3] == g_fabric[channel].handed_index));
                    end
                    if (pending[channel]) begin
                        assert (own_count < PENDING_BYTES);
                    end
                    if (g_fabric[channel].packing) begin
                        assert (base[9*channel +: 9] == own_base + 9'd2);
                    end
                    if ((header_state != 2'd0) && (header_channel == channel) && pending_live[channel]) begin
                        assert (header_address == 9'd14 * (6 * channel + pending_slot[3*channel +: 3]));
                    end
                end
            end
        end
    endgenerate
`endif

    // REACH
    // Written as an assertion so that the bounded engine shows a trace: a reset asserts as a
    // live cell ends, and a later cell is handed on after the reset.
`ifdef REACH_CHECK
    reg reset_at_end = 1'b0;

    always @(posedge clk) begin
        if (asserting && hit[0] && last_byte[0] && live[0]) begin
            reset_at_end <= 1'b1;
        end
    end

    always @* begin
        assert (!(reset_at_end && side_rst_n && done_write));
    end
`endif

endmodule
