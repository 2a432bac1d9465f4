// cdc_fifo on two free-running clocks with domain resets that assert at any time.
module fifo_reset_edge #(
    parameter READ_SIDE_AT_EDGE = 1,
    parameter WRITE_SIDE_AT_EDGE = 0,
    parameter RESET_HOLD_EDGES = 2
) (
    input  wire       write_clk,
    input  wire       read_clk,
    input  wire       write_rst_n,
    input  wire       read_rst_n,
    input  wire       write_enable,
    input  wire [1:0] write_data,
    input  wire       read_enable
);

    localparam WIDTH = 2;
    localparam ADDR_BITS = 2;
    localparam DEPTH = 1 << ADDR_BITS;
    localparam COUNT_BITS = ADDR_BITS + 2;

    wire                 write_ready;
    wire                 write_side_rst_n;
    wire [ADDR_BITS:0]   write_level;
    wire [WIDTH-1:0]     read_data;
    wire                 read_valid;
    wire [ADDR_BITS:0]   read_level;
    wire                 read_side_rst_n;

    cdc_fifo #(
        .WIDTH              (WIDTH),
        .ADDR_BITS          (ADDR_BITS),
        .READ_SIDE_AT_EDGE  (READ_SIDE_AT_EDGE),
        .WRITE_SIDE_AT_EDGE (WRITE_SIDE_AT_EDGE)
    ) dut (
        .test_mode        (1'b0),
        .test_rst_n       (1'b1),
        .write_clk        (write_clk),
        .write_rst_n      (write_rst_n),
        .write_enable     (write_enable),
        .write_data       (write_data),
        .write_ready      (write_ready),
        .write_side_rst_n (write_side_rst_n),
        .write_level      (write_level),
        .read_clk         (read_clk),
        .read_rst_n       (read_rst_n),
        .read_enable      (read_enable),
        .read_data        (read_data),
        .read_valid       (read_valid),
        .read_level       (read_level),
        .read_side_rst_n  (read_side_rst_n)
    );

    // PREVIOUS STEP
    // Every register of the design samples at a step of the formal clock the values its
    // inputs had at the step before, so the harness keeps those values here.
    reg             started = 1'b0;
    reg             write_clk_q;
    reg             read_clk_q;
    reg             write_edge_q;
    reg             read_edge_q;
    reg             write_rst_q;
    reg             read_rst_q;
    reg             write_side_rst_q;
    reg             read_side_rst_q;
    reg             write_accept_q;
    reg [WIDTH-1:0] write_data_q;
    reg             read_valid_q;
    reg             read_accept_q;
    reg [WIDTH-1:0] read_data_q;

    wire write_edge = write_clk && !write_clk_q;
    wire read_edge = read_clk && !read_clk_q;

    always @($global_clock) begin
        started <= 1'b1;
        write_clk_q <= write_clk;
        read_clk_q <= read_clk;
        write_edge_q <= write_edge;
        read_edge_q <= read_edge;
        write_rst_q <= write_rst_n;
        read_rst_q <= read_rst_n;
        write_side_rst_q <= write_side_rst_n;
        read_side_rst_q <= read_side_rst_n;
        write_accept_q <= write_enable && write_ready;
        write_data_q <= write_data;
        read_valid_q <= read_valid;
        read_accept_q <= read_enable && read_valid;
        read_data_q <= read_data;
    end

    // DOMAIN RESETS
    // Both are low in the first step. Each may assert at any step and is released in the
    // step after a rising edge of its own clock, as a flop on that clock would release it.
    always @* begin
        if (!started) begin
            assume (!write_rst_n && !read_rst_n);
        end
        if (write_rst_n && !write_rst_q) begin
            assume (write_edge_q);
        end
        if (read_rst_n && !read_rst_q) begin
            assume (read_edge_q);
        end
    end

`ifdef HELD_RESETS
    // Each domain reset stays low over RESET_HOLD_EDGES rising edges of the other clock,
    // counted after the step it asserts in. The soft resets are held for 64 core cycles
    // and the pad reset for longer, so the chip keeps this at every clock ratio it runs.
    reg [1:0] write_rst_read_edges_q;
    reg [1:0] read_rst_write_edges_q;

    always @($global_clock) begin
        if (write_rst_n) begin
            write_rst_read_edges_q <= 2'd0;
        end else if (!write_rst_q && read_edge && write_rst_read_edges_q != 2'd3) begin
            write_rst_read_edges_q <= write_rst_read_edges_q + 2'd1;
        end
        if (read_rst_n) begin
            read_rst_write_edges_q <= 2'd0;
        end else if (!read_rst_q && write_edge && read_rst_write_edges_q != 2'd3) begin
            read_rst_write_edges_q <= read_rst_write_edges_q + 2'd1;
        end
    end

    always @* begin
        if (started && write_rst_n && !write_rst_q) begin
            assume (write_rst_read_edges_q >= RESET_HOLD_EDGES);
        end
        if (started && read_rst_n && !read_rst_q) begin
            assume (read_rst_write_edges_q >= RESET_HOLD_EDGES);
        end
    end
`endif

    wire write_rst_fell = write_rst_q && !write_rst_n;
    wire read_rst_fell = read_rst_q && !read_rst_n;
    wire domain_reset = !write_rst_n || !read_rst_n;

    // SIDE RESET TIMING
    // A window opens when the other domain's reset asserts and closes once the side is in
    // reset. It counts the side's clock edges from the step of the assertion on.
    reg       read_window_q = 1'b0;
    reg [1:0] read_window_edges_q;
    reg       write_window_q = 1'b0;
    reg [1:0] write_window_edges_q;

    wire       read_window = write_rst_fell || read_window_q;
    wire [1:0] read_window_base = read_window_q ? read_window_edges_q : 2'd0;
    wire [1:0] read_window_edges = read_window_base + (read_edge && read_window_base != 2'd3);
    wire       write_window = read_rst_fell || write_window_q;
    wire [1:0] write_window_base = write_window_q ? write_window_edges_q : 2'd0;
    wire [1:0] write_window_edges = write_window_base + (write_edge && write_window_base != 2'd3);

    // PROBES
    // Driven from inside the FIFO by the script, after flattening.
    wire               probe_read_reset_stage;    // u_write_rst_at_read, first stage
    wire               probe_write_reset_stage;   // u_read_rst_at_write, first stage
    wire [ADDR_BITS:0] probe_write_pointer;
    wire [ADDR_BITS:0] probe_write_gray;
    wire [ADDR_BITS:0] probe_read_pointer;
    wire [ADDR_BITS:0] probe_read_gray;
    wire [ADDR_BITS:0] probe_write_gray_first;   // u_write_gray_sync
    wire [ADDR_BITS:0] probe_write_gray_second;
    wire [ADDR_BITS:0] probe_read_gray_first;    // u_read_gray_sync
    wire [ADDR_BITS:0] probe_read_gray_second;
    wire [WIDTH-1:0]   probe_storage0;
    wire [WIDTH-1:0]   probe_storage1;
    wire [WIDTH-1:0]   probe_storage2;
    wire [WIDTH-1:0]   probe_storage3;

    always @($global_clock) begin
        read_window_q <= started && read_window && read_side_rst_n;
        read_window_edges_q <= read_window_edges;
        write_window_q <= started && write_window && write_side_rst_n;
        write_window_edges_q <= write_window_edges;
    end

    always @* begin
        if (started) begin
`ifdef CHECK_READ_EDGE
            if (read_side_rst_q && !read_side_rst_n) begin
                assert (read_edge || read_rst_fell);
            end
`endif
`ifdef CHECK_READ_WINDOW
            if (read_window && read_window_edges >= 2'd2) begin
                assert (!read_side_rst_n);
            end
`ifdef INVARIANTS
            if (read_window && read_side_rst_n) begin
                assert (!probe_read_reset_stage && read_window_edges <= 2'd1);
            end
`endif
`endif
`ifdef CHECK_WRITE_EDGE
            if (write_side_rst_q && !write_side_rst_n) begin
                assert (write_edge || write_rst_fell);
            end
`endif
`ifdef CHECK_WRITE_WINDOW
            if (write_window && write_window_edges >= 2'd2) begin
                assert (!write_side_rst_n && !write_ready);
            end
`ifdef INVARIANTS
            if (write_window && write_side_rst_n) begin
                assert (!probe_write_reset_stage && write_window_edges <= 2'd1);
            end
`endif
`endif
        end
    end

    // SESSIONS
    // A domain reset starts a new epoch. A side still out of reset when it asserts is stale
    // until it enters reset itself. Entries written by a stale write side belong to no
    // reader, and a stale read side may only show what its own epoch wrote.
    reg read_stale_q = 1'b0;
    reg write_stale_q = 1'b0;

    wire read_stale = read_side_rst_n && (read_stale_q || domain_reset);
    wire write_stale = write_side_rst_n && (write_stale_q || domain_reset);

    always @($global_clock) begin
        read_stale_q <= read_stale;
        write_stale_q <= write_stale;
    end

    // WRITES OF AN EPOCH
    // Entries are numbered from the start of the write side's session. watch_number picks
    // one, whose data are kept. frozen holds the record of the epoch that a stale read side
    // still belongs to.
    (* anyconst *) reg [COUNT_BITS-1:0] watch_number;

    reg [COUNT_BITS-1:0] fresh_count_q = {COUNT_BITS{1'b0}};
    reg                  fresh_seen_q = 1'b0;
    reg [WIDTH-1:0]      fresh_data_q;
    reg [COUNT_BITS-1:0] frozen_count_q;
    reg                  frozen_seen_q;
    reg [WIDTH-1:0]      frozen_data_q;

    // The pointer advances only if the side is still out of reset at the edge.
    wire write_taken = write_edge && write_accept_q && write_side_rst_n && !write_stale_q;
    wire write_watched = write_taken && fresh_count_q == watch_number;

    wire [COUNT_BITS-1:0] fresh_count = fresh_count_q + write_taken;
    wire                  fresh_seen = fresh_seen_q || write_watched;
    wire [WIDTH-1:0]      fresh_data = write_watched ? write_data_q : fresh_data_q;
    wire                  freezing = read_side_rst_n && !read_stale_q && domain_reset;

    wire [COUNT_BITS-1:0] fresh_count_now = domain_reset ? {COUNT_BITS{1'b0}} : fresh_count;
    wire                  fresh_seen_now = !domain_reset && fresh_seen;
    wire [COUNT_BITS-1:0] frozen_count_now = freezing ? fresh_count : frozen_count_q;
    wire                  frozen_seen_now = freezing ? fresh_seen : frozen_seen_q;
    wire [WIDTH-1:0]      frozen_data_now = freezing ? fresh_data : frozen_data_q;

    always @($global_clock) begin
        fresh_count_q <= fresh_count_now;
        fresh_seen_q <= fresh_seen_now;
        fresh_data_q <= fresh_data;
        frozen_count_q <= frozen_count_now;
        frozen_seen_q <= frozen_seen_now;
        frozen_data_q <= frozen_data_now;
    end

    // READS OF A SESSION
    // The consumer samples read_data at a read_clk edge whenever read_valid was high before
    // it, and takes the entry if read_enable was high too, even where the read side enters
    // reset at that edge.
    reg [COUNT_BITS-1:0] read_count_q = {COUNT_BITS{1'b0}};

    wire                  read_shown = read_edge && read_valid_q;
    wire                  read_taken = read_edge && read_accept_q;
    wire [COUNT_BITS-1:0] source_count = read_stale_q ? frozen_count_q : fresh_count_q;
    wire                  source_seen = read_stale_q ? frozen_seen_q : fresh_seen_q;
    wire [WIDTH-1:0]      source_data = read_stale_q ? frozen_data_q : fresh_data_q;
    wire [COUNT_BITS-1:0] unread = source_count - read_count_q;
    wire [COUNT_BITS-1:0] read_count_now = read_side_rst_n ? read_count_q + read_taken : {COUNT_BITS{1'b0}};

    always @($global_clock) begin
        read_count_q <= read_count_now;
    end

    // POINTERS OF A NEWER EPOCH
    // A pointer is renewed once the side that drives it has been reset in an epoch newer
    // than the session of the side that samples it. The two taint stages follow the
    // pointer synchronizer of the sampling side.
    reg write_renewed_q = 1'b0;
    reg read_renewed_q = 1'b0;
    reg [1:0] write_taint_q = 2'b00;
    reg [1:0] read_taint_q = 2'b00;

    wire write_renewed = read_side_rst_n && (write_renewed_q || (read_stale && !write_side_rst_n));
    wire read_renewed = write_side_rst_n && (read_renewed_q || (write_stale && !read_side_rst_n));

    always @($global_clock) begin
        write_renewed_q <= write_renewed;
        read_renewed_q <= read_renewed;
        if (!read_side_rst_n || !read_side_rst_q) begin
            write_taint_q <= 2'b00;
        end else if (read_edge) begin
            write_taint_q <= {write_taint_q[0], write_renewed_q};
        end
        if (!write_side_rst_n || !write_side_rst_q) begin
            read_taint_q <= 2'b00;
        end else if (write_edge) begin
            read_taint_q <= {read_taint_q[0], read_renewed_q};
        end
    end

    always @* begin
        if (started) begin
`ifdef CHECK_ENTRIES
            if (read_shown) begin
                assert (unread != {COUNT_BITS{1'b0}} && unread <= DEPTH);
                if (read_count_q == watch_number) begin
                    assert (source_seen && read_data_q == source_data);
                end
            end
`endif
`ifdef CHECK_POINTERS
            if (read_side_rst_n) begin
                assert (!write_taint_q[1]);
            end
            if (write_side_rst_n) begin
                assert (!read_taint_q[1]);
            end
`ifdef INVARIANTS
            if (read_stale) begin
                assert (!probe_read_reset_stage);
            end
            if (write_stale) begin
                assert (!probe_write_reset_stage);
            end
            if (write_renewed) begin
                assert (!probe_read_reset_stage);
            end
            if (read_renewed) begin
                assert (!probe_write_reset_stage);
            end
            assert (!write_taint_q[0] && !read_taint_q[0]);
`endif
`endif
        end
    end

`ifdef CHECK_REACH
    // REACH
    // Each of these must be reached under the same assumptions, so that the checks above are
    // not passed by a harness that rules the hazards out. An AT_EDGE side is seen in use
    // after the other domain's reset has asserted.
    always @* begin
        if (started) begin
            cover (read_shown && unread == DEPTH);
            cover (read_shown && read_count_q == watch_number && watch_number > DEPTH);
        end
    end

    generate
        if (READ_SIDE_AT_EDGE) begin : g_read_reach
            always @* begin
                if (started) begin
                    cover (read_shown && read_stale_q && read_count_q == watch_number && source_seen);
                    cover (read_window && read_window_edges == 2'd2 && read_side_rst_q && !read_side_rst_n);
                end
            end
        end
        if (WRITE_SIDE_AT_EDGE) begin : g_write_reach
            always @* begin
                if (started) begin
                    cover (write_stale && write_ready && write_enable);
                    cover (write_window && write_window_edges == 2'd2 && write_side_rst_q && !write_side_rst_n);
                end
            end
        end
    endgenerate
`endif

`ifdef CHECK_ENTRIES
`ifdef INVARIANTS
    // INVARIANTS
    // Pointer distances are taken modulo the pointer width, counts modulo COUNT_BITS.
    wire [ADDR_BITS:0] write_view_first = gray_to_binary(probe_write_gray_first);
    wire [ADDR_BITS:0] write_view_second = gray_to_binary(probe_write_gray_second);
    wire [ADDR_BITS:0] read_view_first = gray_to_binary(probe_read_gray_first);
    wire [ADDR_BITS:0] read_view_second = gray_to_binary(probe_read_gray_second);

    wire [ADDR_BITS:0] read_lag_first = write_view_first - probe_read_pointer;
    wire [ADDR_BITS:0] read_lag_second = write_view_second - probe_read_pointer;
    wire [ADDR_BITS:0] write_lead = probe_write_pointer - probe_read_pointer;
    wire [ADDR_BITS:0] write_lead_first = probe_write_pointer - read_view_first;
    wire [ADDR_BITS:0] write_lead_second = probe_write_pointer - read_view_second;

    wire [COUNT_BITS-1:0] source_count_now = read_stale ? frozen_count_now : fresh_count_now;
    wire                  source_seen_now = read_stale ? frozen_seen_now : fresh_seen_now;
    wire [WIDTH-1:0]      source_data_now = read_stale ? frozen_data_now : fresh_data;
    wire [COUNT_BITS-1:0] unread_now = source_count_now - read_count_now;
    wire [COUNT_BITS-1:0] watch_ahead = watch_number - read_count_now;

    reg [WIDTH-1:0] watched_word;

    always @* begin
        case (watch_number[ADDR_BITS-1:0])
            2'd0: watched_word = probe_storage0;
            2'd1: watched_word = probe_storage1;
            2'd2: watched_word = probe_storage2;
            default: watched_word = probe_storage3;
        endcase
    end

    always @* begin
        if (started) begin
            assert (probe_write_gray == (probe_write_pointer ^ (probe_write_pointer >> 1)));
            assert (probe_read_gray == (probe_read_pointer ^ (probe_read_pointer >> 1)));
            assert (probe_read_pointer == read_count_now[ADDR_BITS:0]);
            if (!write_side_rst_n) begin
                assert (fresh_count_now == {COUNT_BITS{1'b0}});
                if (!read_stale) begin
                    assert (read_count_now == {COUNT_BITS{1'b0}});
                end
            end
            if (!write_stale) begin
                assert (probe_write_pointer == fresh_count_now[ADDR_BITS:0]);
            end
            assert (unread_now <= DEPTH);
            if (read_side_rst_n) begin
                assert (read_lag_second <= read_lag_first && read_lag_first <= unread_now);
            end
            if (write_side_rst_n && !write_stale) begin
                assert (write_lead_second <= DEPTH);
                assert (write_lead <= write_lead_first && write_lead_first <= write_lead_second);
            end
            if (watch_ahead < unread_now) begin
                assert (source_seen_now && watched_word == source_data_now);
            end
            if (!fresh_seen_now) begin
                assert (fresh_count_now <= watch_number);
            end
            if (read_stale && !frozen_seen_now) begin
                assert (frozen_count_now <= watch_number);
            end
            if (read_side_rst_n && !read_stale) begin
                assert (probe_read_reset_stage);
            end
            if (write_side_rst_n && !write_stale) begin
                assert (probe_write_reset_stage);
            end
            if (read_stale) begin
                assert (!probe_read_reset_stage && !write_rst_n && write_rst_read_edges_q == 2'd0);
            end
            if (write_stale) begin
                assert (!probe_write_reset_stage && !read_rst_n && read_rst_write_edges_q == 2'd0);
            end
        end
    end
`endif
`endif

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
