// Configuration controller behind the reply FIFO write side, which a fabric reset clears.
module config_ctrl_reset #(
    parameter RESET_CYCLES = 8
) (
    input  wire        clk,

    input  wire        request_valid,
    input  wire [47:0] request,          // tag, opcode, address, data
    input  wire        cfg_ack,
    input  wire [15:0] cfg_read_data,
    input  wire        swap_accept,
    input  wire        tables_busy,
    input  wire        standby_valid,
    input  wire        swap_armed,
    input  wire [15:0] events,
    input  wire        reply_read,       // the fabric side takes a reply
    input  wire        fabric_reset      // the reply FIFO's write side reset asserts during this cycle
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
    localparam CAPTURE_BITS = 132;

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

    wire [47:0] slot0 = capture_q[131:84];
    wire [47:0] slot1 = capture_q[83:36];
    wire [1:0]  count = capture_q[35:34];
    wire [15:0] request_discards = capture_q[15:0];

    // REPLY FIFO
    // Four entries, emptied while its write side is in reset.
    reg  [2:0] level = 3'd0;
    wire       reply_write;
    wire       reply_ready = side_rst_n && (level != 3'd4);
    wire       reply_pop = reply_read && (level != 3'd0);

    always @(posedge clk) begin
        if (!side_rst_n || side_falls) begin
            level <= 3'd0;
        end else begin
            level <= level + {2'd0, reply_write && reply_ready} - {2'd0, reply_pop};
        end
    end

`ifdef HOST_LIMIT
    // The host keeps at most four requests outstanding.
    always @* begin
        if (request_valid && side_rst_n) begin
            assume ({1'b0, level} + {2'd0, count} < 4'd4);
        end
    end
`endif

    // UNITS
    config_ctrl u_old (
        .clk               (clk),
        .rst_n             (rst_n),
        .request_valid     (request_valid),
        .request_tag       (request[47:40]),
        .request_opcode    (request[39:32]),
        .request_address   (request[31:16]),
        .request_data      (request[15:0]),
        .request_ready     (),
        .cfg_valid         (),
        .cfg_write         (),
        .cfg_address       (),
        .cfg_write_data    (),
        .cfg_ack           (cfg_ack),
        .cfg_read_data     (cfg_read_data),
        .own_cfg_ack       (),
        .own_cfg_read_data (),
        .swap_command      (),
        .validate_command  (),
        .swap_accept       (swap_accept),
        .tables_busy       (tables_busy),
        .standby_valid     (standby_valid),
        .swap_armed        (swap_armed),
        .bank_we           (1'b0),
        .bank_ew           (1'b0),
        .events            (events),
        .irq               (),
        .soft_reset        (),
        .reply_write       (reply_write),
        .reply_data        (),
        .reply_ready       (reply_ready),
        .reply_level       (level),
        .reply_side_rst_n  (side_rst_n),
        .\slot0.q              (capture_q[131:84]),
        .\cfg_address.q    (capture_q[115:100]),
        .\cfg_write_data.q (capture_q[99:84]),
        .\slot0.d              (old_next[131:84]),
        .\slot0.v              (reset_value[131:84]),
        .\slot1.q              (capture_q[83:36]),
        .\slot1.d              (old_next[83:36]),
        .\slot1.v              (reset_value[83:36]),
        .\count.q              (capture_q[35:34]),
        .\count.d              (old_next[35:34]),
        .\count.v              (reset_value[35:34]),
        .\state.q              (capture_q[33:31]),
        .\state.d              (old_next[33:31]),
        .\state.v              (reset_value[33:31]),
        .\soft_reset.q         (capture_q[30:27]),
        .\soft_reset.d         (old_next[30:27]),
        .\soft_reset.v         (reset_value[30:27]),
        .\irq_status.q         (capture_q[26:16]),
        .\irq_status.d         (old_next[26:16]),
        .\irq_status.v         (reset_value[26:16]),
        .\request_discards.q   (capture_q[15:0]),
        .\request_discards.d   (old_next[15:0]),
        .\request_discards.v   (reset_value[15:0])
    );

    config_ctrl u_new (
        .clk               (clk),
        .rst_n             (rst_n),
        .request_valid     (request_valid),
        .request_tag       (request[47:40]),
        .request_opcode    (request[39:32]),
        .request_address   (request[31:16]),
        .request_data      (request[15:0]),
        .request_ready     (),
        .cfg_valid         (),
        .cfg_write         (),
        .cfg_address       (),
        .cfg_write_data    (),
        .cfg_ack           (cfg_ack),
        .cfg_read_data     (cfg_read_data),
        .own_cfg_ack       (),
        .own_cfg_read_data (),
        .swap_command      (),
        .validate_command  (),
        .swap_accept       (swap_accept),
        .tables_busy       (tables_busy),
        .standby_valid     (standby_valid),
        .swap_armed        (swap_armed),
        .bank_we           (1'b0),
        .bank_ew           (1'b0),
        .events            (events),
        .irq               (),
        .soft_reset        (),
        .reply_write       (),
        .reply_data        (),
        .reply_ready       (1'b0),
        .reply_level       (3'd0),
        .reply_side_rst_n  (1'b0),
        .\slot0.q              (capture_q[131:84]),
        .\cfg_address.q    (capture_q[115:100]),
        .\cfg_write_data.q (capture_q[99:84]),
        .\slot0.d              (new_next[131:84]),
        .\slot1.q              (capture_q[83:36]),
        .\slot1.d              (new_next[83:36]),
        .\count.q              (capture_q[35:34]),
        .\count.d              (new_next[35:34]),
        .\state.q              (capture_q[33:31]),
        .\state.d              (new_next[33:31]),
        .\soft_reset.q         (capture_q[30:27]),
        .\soft_reset.d         (new_next[30:27]),
        .\irq_status.q         (capture_q[26:16]),
        .\irq_status.d         (new_next[26:16]),
        .\request_discards.q   (capture_q[15:0]),
        .\request_discards.d   (new_next[15:0])
    );

    // QUEUE
    // The queue holds at most two requests, and a request enters it only as the one
    // presented in that cycle. The discard count steps by one at most.
    reg [1:0]  count_before = 2'd0;
    reg [48:0] presented = 49'd0;
    reg [15:0] discards_before = 16'd0;

    always @(posedge clk) begin
        count_before <= count;
        presented <= {request_valid, request};
        discards_before <= request_discards;
    end

`ifdef QUEUE_CHECK
    always @* begin
        if (rst_n) begin
            assert (count <= 2'd2);
            if ((count_before == 2'd0) && (count != 2'd0)) begin
                assert (presented[48] && (slot0 == presented[47:0]));
            end
            if ((count_before == 2'd1) && (count == 2'd2)) begin
                assert (presented[48] && (slot1 == presented[47:0]));
            end
        end
    end

`ifndef ASYNC_ASSERT
    // Induction must be told that the reply level stays within the FIFO and that only an
    // idle controller has an empty queue. Under a reset inside the cycle a mix can break
    // both, so they are left out there.
    wire [2:0] state = capture_q[33:31];

    always @* begin
        if (rst_n) begin
            assert (level <= 3'd4);
            assert (state <= 3'd5);
            assert ((state == 3'd0) || (count != 2'd0));
        end
    end
`endif
`endif

`ifdef DISCARD_CHECK
    always @* begin
        if (rst_n) begin
            assert ((request_discards == discards_before) || (request_discards == discards_before + 16'd1));
        end
    end
`endif

endmodule
