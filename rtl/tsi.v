// Add channel buffers of one port, played out byte by byte toward the ring.
module tsi #(
    parameter CHANNELS = 6,
    parameter PORT = 0
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  cell_valid,
    input  wire [3:0]            cell_word_index,
    input  wire [31:0]           cell_word,
    input  wire                  cell_last,
    input  wire                  cell_abort,
    input  wire [CHANNELS-1:0]   cell_channels,
    output wire                  cell_ready,

    input  wire [CHANNELS-1:0]   play_pop,
    output wire [8*CHANNELS-1:0] play_data,
    output wire [CHANNELS-1:0]   play_j1,
    output wire [CHANNELS-1:0]   fill_high,
    output wire [CHANNELS-1:0]   fill_low,
    input  wire [CHANNELS-1:0]   channel_used,
    output reg                   underrun_event,
    output reg                   overflow_event,

    input  wire                  cfg_valid,
    input  wire                  cfg_write,
    input  wire [15:0]           cfg_address,
    input  wire [15:0]           cfg_write_data,
    output reg                   cfg_ack,
    output reg  [15:0]           cfg_read_data
);

    localparam [3:0] LAST_SLOT = 4'd12;
    localparam [3:0] LAST_WORD = 4'd12;
    localparam [7:0] PAGE = (PORT == 0) ? 8'h30 : 8'h31;
    localparam MACRO_CHANNELS = 6;       // both buffer macros, absent channels included

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] DECIDE = 2'd1;
    localparam [1:0] WORDS = 2'd2;
    localparam [1:0] COMMIT = 2'd3;

    function [3:0] next_slot;
        input [3:0] slot;
        begin
            next_slot = (slot == LAST_SLOT) ? 4'd0 : slot + 4'd1;
        end
    endfunction

    function [8:0] slot_base;
        input [3:0] slot;
        begin
            slot_base = {5'd0, slot} * 9'd13;
        end
    endfunction

    // REGISTER ACCESS
    reg        access_pending;
    reg        access_write;
    reg  [7:0] access_offset;
    reg        access_valid_bit;
    reg  [9:0] access_data;
    reg  [3:0] prefill_register;
    reg  [3:0] fill_high_level;
    reg  [3:0] fill_low_level;

    wire [7:0] offset = cfg_address[7:0];
    wire       offset_channel = {1'b0, offset[2:0]} < CHANNELS[3:0];
    wire       offset_owner = (offset[7:3] == 5'd0) & offset_channel;
    wire       offset_level = (offset == 8'h08) | (offset == 8'h09) | (offset == 8'h0A);
    wire       offset_status = (offset[7:3] == 5'd2) & offset_channel;
    wire       access_store = access_pending & access_write;
    // PREFILL reads back as written but acts within 1 to 12, so a trimmed channel always
    // fits in its 13 slots.
    wire [3:0] prefill = (prefill_register == 4'd0) ? 4'd1
                       : (prefill_register > 4'd12) ? 4'd12 : prefill_register;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_pending <= 1'b0;
            access_write <= 1'b0;
            access_offset <= 8'd0;
            access_valid_bit <= 1'b0;
            access_data <= 10'd0;
        end else begin
            access_pending <= cfg_valid & (cfg_address[15:8] == PAGE) & (offset_owner | offset_level | offset_status);
            if (cfg_valid) begin
                access_write <= cfg_write;
                access_offset <= offset;
                access_valid_bit <= cfg_write_data[15];
                access_data <= cfg_write_data[9:0];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prefill_register <= 4'd4;
            fill_high_level <= 4'd7;
            fill_low_level <= 4'd2;
        end else if (access_store) begin
            if (access_offset == 8'h08) begin
                prefill_register <= access_data[3:0];
            end
            if (access_offset == 8'h09) begin
                fill_high_level <= access_data[3:0];
            end
            if (access_offset == 8'h0A) begin
                fill_low_level <= access_data[3:0];
            end
        end
    end

    // CHANNEL BUSES
    // The buses span both macros whatever CHANNELS is. Absent channels are tied inactive.
    wire [MACRO_CHANNELS-1:0]    steer_bus;
    wire [MACRO_CHANNELS-1:0]    used_bus;
    wire [MACRO_CHANNELS-1:0]    owner_write;
    wire [CHANNELS-1:0]          status_write;
    wire [MACRO_CHANNELS-1:0]    owner_valid_bus;
    wire [8*MACRO_CHANNELS-1:0]  owner_cid_bus;
    wire [MACRO_CHANNELS-1:0]    synced_bus;
    wire [16*MACRO_CHANNELS-1:0] expected_bus;
    wire [4*MACRO_CHANNELS-1:0]  cells_bus;
    wire [4*MACRO_CHANNELS-1:0]  tail_bus;
    wire [16*MACRO_CHANNELS-1:0] status_bus;
    wire [MACRO_CHANNELS-1:0]    flush_bus;
    wire [MACRO_CHANNELS-1:0]    gone_bus;
    wire [MACRO_CHANNELS-1:0]    precut_bus;
    wire [MACRO_CHANNELS-1:0]    request_bus;
    wire [MACRO_CHANNELS-1:0]    urgent_bus;
    wire [MACRO_CHANNELS-1:0]    read_fill_bus;
    wire [4*MACRO_CHANNELS-1:0]  read_word_bus;
    wire [9*MACRO_CHANNELS-1:0]  read_address_bus;
    wire [MACRO_CHANNELS-1:0]    issue_bus;
    wire [MACRO_CHANNELS-1:0]    return_bus;
    wire [MACRO_CHANNELS-1:0]    commit_bus;
    wire [MACRO_CHANNELS-1:0]    underrun_bus;
    wire [MACRO_CHANNELS-1:0]    overflow_bus;
    wire [8*MACRO_CHANNELS-1:0]  sequence_bus;
    wire [6*MACRO_CHANNELS-1:0]  position_bus;
    wire [MACRO_CHANNELS-1:0]    playing_bus;
    wire [1:0]             return_header_bus;
    wire [7:0]             return_word_bus;
    wire [63:0]            return_data_bus;
    wire [1:0]             commit_store_bus;
    wire [1:0]             commit_overflow_bus;
    wire [1:0]             commit_trim_bus;
    wire [7:0]             commit_fill_bus;
    wire [7:0]             commit_slot_bus;
    wire [7:0]             commit_tail_bus;
    wire [25:0]            commit_mask_bus;
    wire [31:0]            commit_sequence_bus;
    wire [7:0]             precut_head_bus;
    wire [7:0]             precut_cells_bus;
    wire [1:0]             queue_ready_bus;

    // CHANNELS
    genvar c;
    generate
        for (c = 0; c < CHANNELS; c = c + 1) begin : g_channel
            localparam M = c / 3;
            localparam [8:0] CHANNEL_BASE = (c % 3 == 0) ? 9'd0 : (c % 3 == 1) ? 9'd169 : 9'd338;

            reg        owner_valid;
            reg  [7:0] owner_cid;
            reg        synced;
            reg [15:0] expected;
            reg  [3:0] cells;              // cells held, the one being played included
            reg        head_open;          // a byte of the head cell has been played
            reg  [3:0] head;
            reg  [3:0] tail;
            reg        playing;
            reg        prefilled;          // cells at or above PREFILL
            reg [12:0] fill_flags;
            reg        underrun_flag;
            reg        overflow_flag;
            reg        level_high;
            reg        level_low;
            reg  [3:0] read_slot;
            reg  [3:0] read_ahead;         // cells between the head and the read slot
            reg  [3:0] read_word;
            reg  [8:0] read_address;
            reg        reload;
            reg        cut_flush;          // the prefetch of a cut channel is flushed a cycle later
            reg [31:0] entry0_data;
            reg  [3:0] entry0_j1;
            reg        entry0_last;
            reg        entry0_valid;
            reg [31:0] entry1_data;
            reg  [3:0] entry1_j1;
            reg        entry1_last;
            reg        entry1_valid;
            reg  [1:0] byte_index;
            reg  [1:0] inflight;
            reg        j1_valid;
            reg  [3:0] j1_word;
            reg  [1:0] j1_lane;
            reg  [5:0] head_bytes;         // bytes of the head cell played or skipped
            reg  [MACRO_CHANNELS-1:0] same_owner;
            reg  [MACRO_CHANNELS-1:0] leader;
            reg        follow;
            reg        lead_ready;         // lead registers hold the leader's position
            reg  [7:0] lead_sequence;
            reg  [5:0] lead_bytes;
            reg        lead_playing;
            reg        behind;
            reg        level;
            reg  [7:0] sibling_sequence;
            reg  [5:0] sibling_bytes;
            reg        sibling_playing;
            integer    s;

            // commit from the writer of this macro
            wire        commit_now = commit_bus[c];
            wire        commit_store = commit_now & commit_store_bus[M];
            wire        commit_overflow = commit_now & commit_overflow_bus[M];
            wire        commit_trim = commit_trim_bus[M];
            wire  [3:0] commit_fill = commit_fill_bus[4*M +: 4];
            wire  [3:0] commit_slot = commit_slot_bus[4*M +: 4];
            wire  [3:0] commit_tail = commit_tail_bus[4*M +: 4];
            wire [12:0] commit_mask = commit_mask_bus[13*M +: 13];
            wire [12:0] commit_slot_bit = 13'd1 << commit_slot;

            // room for a trimmed cell
            wire        precut_now = precut_bus[c];
            wire  [3:0] precut_head = precut_head_bus[4*M +: 4];
            wire  [3:0] precut_cells = precut_cells_bus[4*M +: 4];

            // read data from the macro
            wire        returned = return_bus[c];
            wire        returned_header = returned & return_header_bus[M];
            wire        returned_payload = returned & ~return_header_bus[M];
            wire  [3:0] returned_word = return_word_bus[4*M +: 4];
            wire [31:0] returned_data = return_data_bus[32*M +: 32];
            wire        returned_last = (returned_word == LAST_WORD);
            wire  [3:0] returned_j1 = (j1_valid & (j1_word == returned_word)) ? (4'b1000 >> j1_lane) : 4'b0000;

            // following a played sibling
            // A channel that is not played follows a played one of the same owner. It drops its
            // head cell once that is older than the leader's and skips the bytes the leader has
            // played of the head cell both hold. The head cell's sequence number (expected less
            // cells) does not move on a commit, so the two may commit a cell in different cycles.
            // A follower that a swap brings in keeps aligning on the frozen leader position until
            // its first pop.
            wire [7:0] head_sequence = expected[7:0] - {4'd0, cells};
            wire [MACRO_CHANNELS-1:0] siblings = same_owner & used_bus & synced_bus;
            wire [MACRO_CHANNELS-1:0] first_sibling = siblings & (~siblings + 6'd1);
            wire       follow_start = ~channel_used[c] & (siblings != 6'd0);
            wire       follow_hold = follow & channel_used[c] & ~play_pop[c];
            wire       follow_next = follow_start | follow_hold;
            wire       leader_change = follow_start & (first_sibling != leader);
            wire       lead_capture = follow & (|(leader & used_bus));
            wire [7:0] sequence_gap = head_sequence - lead_sequence;
            wire       tracking = follow & lead_ready;
            wire       skip = tracking & behind & (cells != 4'd0) & ~cut_flush & ~owner_write[c];
            wire       discard = tracking & level & (head_bytes < lead_bytes) & ~play_pop[c];

            // playout; a filling channel starts with the first pop that finds PREFILL cells
            wire       active = playing | prefilled | (tracking & lead_playing);
            wire       play_byte = play_pop[c] & active & entry0_valid;
            wire       pop_byte = play_byte | (discard & entry0_valid);
            wire       underrun_now = play_pop[c] & playing & ~entry0_valid;
            wire       word_done = pop_byte & (byte_index == 2'd3);
            wire       advance = word_done & entry0_last;
            wire [3:0] whole_cells = cells - {3'd0, head_open};
            wire [3:0] cells_shown = (cells > 4'd13) ? 4'd13 : cells;

            // Once the last word of the head cell has been read, a new cell may take its slot while
            // the last bytes play, so cells can reach 14 for a moment.
            wire       head_gone = (read_ahead != 4'd0);

            // A channel taken out of service drops its part played cell unless it follows a sibling,
            // so that a later flip never brings it back mid-cell.
            wire       leave = ~channel_used[c] & head_open & ~follow;
            wire       drop = advance | leave | skip;

            // trimming of a channel that is not played
            // A cell planned before a flip can commit after the channel has started to play, so the
            // cut is taken only while the channel is still out of service. Its first pop then comes
            // well after the flush.
            wire [4:0] total = {1'b0, cells} + {1'b0, commit_fill} + 5'd1;
            wire       cut = commit_store & commit_trim & ~channel_used[c] & ~follow & (total > {1'b0, prefill});
            wire [4:0] head_difference = {1'b0, commit_tail} - {1'b0, prefill};
            wire [3:0] head_trimmed = head_difference[4] ? head_difference[3:0] + 4'd13 : head_difference[3:0];
            wire       flush = owner_write[c] | cut_flush;
            wire       head_moves = cut | precut_now | leave | skip;
            wire       compare_valid = (cells != 4'd0) & ~head_moves;

            wire       payload_issued = issue_bus[c] & (read_word != 4'd0);
            wire [2:0] words_pending = {2'd0, entry0_valid} + {2'd0, entry1_valid} + {1'b0, inflight};

            assign steer_bus[c] = cell_channels[c];
            assign used_bus[c] = channel_used[c];
            assign owner_write[c] = access_store & (access_offset[7:3] == 5'd0) & (access_offset[2:0] == c);
            assign status_write[c] = access_store & (access_offset[7:3] == 5'd2) & (access_offset[2:0] == c);

            assign owner_valid_bus[c] = owner_valid;
            assign owner_cid_bus[8*c +: 8] = owner_cid;
            assign synced_bus[c] = synced;
            assign expected_bus[16*c +: 16] = expected;
            assign cells_bus[4*c +: 4] = cells;
            assign tail_bus[4*c +: 4] = tail;
            assign status_bus[16*c +: 16] = {5'd0, playing, overflow_flag, underrun_flag, 4'd0, cells_shown};
            assign flush_bus[c] = flush;
            assign gone_bus[c] = head_gone;
            assign request_bus[c] = ~reload & (read_ahead < cells) & ((read_word == 4'd0) | (words_pending < 3'd2));
            assign urgent_bus[c] = playing & (words_pending < 3'd2);
            assign read_fill_bus[c] = fill_flags[read_slot];
            assign read_word_bus[4*c +: 4] = read_word;
            assign read_address_bus[9*c +: 9] = read_address;
            assign underrun_bus[c] = underrun_now;
            assign sequence_bus[8*c +: 8] = head_sequence;
            assign position_bus[6*c +: 6] = head_bytes;
            assign playing_bus[c] = playing;
            assign overflow_bus[c] = commit_overflow & ~owner_write[c];

            assign play_data[8*c +: 8] = (active & entry0_valid) ? entry0_data[31:24] : 8'hFF;
            assign play_j1[c] = active & entry0_valid & entry0_j1[3];
            assign fill_high[c] = level_high;
            assign fill_low[c] = level_low;

            // OWNER AND FLAGS
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    owner_valid <= 1'b0;
                    owner_cid <= 8'd0;
                    underrun_flag <= 1'b0;
                    overflow_flag <= 1'b0;
                    level_high <= 1'b0;
                    level_low <= 1'b0;
                end else begin
                    if (owner_write[c]) begin
                        owner_valid <= access_valid_bit;
                        owner_cid <= access_data[7:0];
                    end

                    if (underrun_now) begin
                        underrun_flag <= 1'b1;
                    end else if (status_write[c] & access_data[8]) begin
                        underrun_flag <= 1'b0;
                    end

                    if (overflow_bus[c]) begin
                        overflow_flag <= 1'b1;
                    end else if (status_write[c] & access_data[9]) begin
                        overflow_flag <= 1'b0;
                    end

                    // justification levels on whole cells only
                    level_high <= (whole_cells >= fill_high_level);
                    level_low <= (whole_cells <= fill_low_level);
                end
            end

            // CELL RING
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    synced <= 1'b0;
                    expected <= 16'd0;
                    cells <= 4'd0;
                    head <= 4'd0;
                    tail <= 4'd0;
                    playing <= 1'b0;
                    prefilled <= 1'b0;
                    head_open <= 1'b0;
                    head_bytes <= 6'd0;
                    fill_flags <= 13'd0;
                end else if (owner_write[c]) begin
                    synced <= 1'b0;
                    cells <= 4'd0;
                    head <= 4'd0;
                    tail <= 4'd0;
                    playing <= 1'b0;
                    prefilled <= 1'b0;
                    head_open <= 1'b0;
                    head_bytes <= 6'd0;
                end else begin
                    if (precut_now) begin
                        cells <= precut_cells;
                        head <= precut_head;
                    end else if (commit_store) begin
                        tail <= commit_tail;
                        fill_flags <= (fill_flags | commit_mask) & ~commit_slot_bit;
                        if (cut) begin
                            cells <= prefill;
                            head <= head_trimmed;
                        end else begin
                            cells <= total[3:0] - {3'd0, drop};
                            if (drop) begin
                                head <= next_slot(head);
                            end
                        end
                    end else if (drop) begin
                        cells <= cells - 4'd1;
                        head <= next_slot(head);
                    end

                    if (commit_now) begin
                        expected <= commit_sequence_bus[16*M +: 16];
                        synced <= 1'b1;
                    end

                    // A flush replays the head cell from its first byte.
                    if (cut | precut_now | flush | drop) begin
                        head_open <= 1'b0;
                        head_bytes <= 6'd0;
                    end else if (pop_byte) begin
                        head_open <= 1'b1;
                        head_bytes <= head_bytes + 6'd1;
                    end

                    prefilled <= (cells >= prefill);
                    if (underrun_now) begin
                        playing <= 1'b0;
                    end else if (play_byte) begin
                        playing <= 1'b1;
                    end
                end
            end

            // SIBLING TRACKING
            reg [MACRO_CHANNELS-1:0] owner_match;

            always @(*) begin
                sibling_sequence = 8'd0;
                sibling_bytes = 6'd0;
                sibling_playing = 1'b0;
                for (s = 0; s < MACRO_CHANNELS; s = s + 1) begin
                    owner_match[s] = (s != c) & owner_valid & owner_valid_bus[s] & (owner_cid_bus[8*s +: 8] == owner_cid);
                    if (leader[s]) begin
                        sibling_sequence = sibling_sequence | sequence_bus[8*s +: 8];
                        sibling_bytes = sibling_bytes | position_bus[6*s +: 6];
                        sibling_playing = sibling_playing | playing_bus[s];
                    end
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    same_owner <= {MACRO_CHANNELS{1'b0}};
                    leader <= {MACRO_CHANNELS{1'b0}};
                    follow <= 1'b0;
                    lead_ready <= 1'b0;
                    lead_sequence <= 8'd0;
                    lead_bytes <= 6'd0;
                    lead_playing <= 1'b0;
                    behind <= 1'b0;
                    level <= 1'b0;
                end else begin
                    same_owner <= owner_match;
                    follow <= follow_next;
                    if (follow_start) begin
                        leader <= first_sibling;
                    end

                    // The leader's position is frozen once it leaves service.
                    if (lead_capture) begin
                        lead_sequence <= sibling_sequence;
                        lead_bytes <= sibling_bytes;
                        lead_playing <= sibling_playing;
                    end
                    lead_ready <= follow_next & ~leader_change & (lead_ready | lead_capture);

                    // Both compares are taken of a head cell that is held and stays the head at
                    // this edge. A store into an empty channel (a restarted count among them), a
                    // skip or a trim moves the head's number, and the flags would judge the new
                    // head cell by the old one for a cycle.
                    behind <= lead_ready & synced & sequence_gap[7] & compare_valid;
                    level <= lead_ready & synced & (sequence_gap == 8'd0) & compare_valid;
                end
            end

            // PREFETCH
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_slot <= 4'd0;
                    read_ahead <= 4'd0;
                    read_word <= 4'd0;
                    read_address <= CHANNEL_BASE;
                    reload <= 1'b0;
                    cut_flush <= 1'b0;
                    entry0_data <= 32'd0;
                    entry0_j1 <= 4'd0;
                    entry0_last <= 1'b0;
                    entry0_valid <= 1'b0;
                    entry1_data <= 32'd0;
                    entry1_j1 <= 4'd0;
                    entry1_last <= 1'b0;
                    entry1_valid <= 1'b0;
                    byte_index <= 2'd0;
                    inflight <= 2'd0;
                    j1_valid <= 1'b0;
                    j1_word <= 4'd0;
                    j1_lane <= 2'd0;
                end else if (flush) begin
                    // Reads in flight for this channel are dropped by the macro pipeline.
                    cut_flush <= head_moves;
                    reload <= 1'b1;
                    entry0_valid <= 1'b0;
                    entry1_valid <= 1'b0;
                    byte_index <= 2'd0;
                    inflight <= 2'd0;
                end else begin
                    cut_flush <= head_moves;
                    if (reload) begin
                        reload <= 1'b0;
                        read_slot <= head;
                        read_ahead <= 4'd0;
                        read_word <= 4'd0;
                        read_address <= CHANNEL_BASE + slot_base(head);
                    end else begin
                        if (issue_bus[c]) begin
                            if (read_word == LAST_WORD) begin
                                read_word <= 4'd0;
                                read_slot <= next_slot(read_slot);
                                read_address <= (read_slot == LAST_SLOT) ? CHANNEL_BASE : read_address + 9'd1;
                            end else begin
                                read_word <= read_word + 4'd1;
                                read_address <= read_address + 9'd1;
                            end
                        end
                        read_ahead <= read_ahead + {3'd0, issue_bus[c] & (read_word == LAST_WORD)} - {3'd0, advance};
                    end

                    inflight <= inflight + {1'b0, payload_issued} - {1'b0, returned_payload};

                    if (returned_header) begin
                        j1_valid <= (returned_data[15:14] == 2'd0) & (returned_data[13:12] != 2'd3);
                        j1_word <= returned_data[13:10] + 4'd1;
                        j1_lane <= returned_data[9:8];
                    end

                    if (word_done) begin
                        byte_index <= 2'd0;
                        if (entry1_valid) begin
                            entry0_data <= entry1_data;
                            entry0_j1 <= entry1_j1;
                            entry0_last <= entry1_last;
                            entry1_valid <= returned_payload;
                            entry1_data <= returned_data;
                            entry1_j1 <= returned_j1;
                            entry1_last <= returned_last;
                        end else begin
                            entry0_valid <= returned_payload;
                            entry0_data <= returned_data;
                            entry0_j1 <= returned_j1;
                            entry0_last <= returned_last;
                        end
                    end else begin
                        if (pop_byte) begin
                            byte_index <= byte_index + 2'd1;
                            entry0_data <= {entry0_data[23:0], 8'hFF};
                            entry0_j1 <= {entry0_j1[2:0], 1'b0};
                        end
                        if (returned_payload) begin
                            if (entry0_valid) begin
                                entry1_valid <= 1'b1;
                                entry1_data <= returned_data;
                                entry1_j1 <= returned_j1;
                                entry1_last <= returned_last;
                            end else begin
                                entry0_valid <= 1'b1;
                                entry0_data <= returned_data;
                                entry0_j1 <= returned_j1;
                                entry0_last <= returned_last;
                            end
                        end
                    end
                end
            end
        end
    endgenerate

    // ABSENT CHANNELS
    generate
        for (c = CHANNELS; c < MACRO_CHANNELS; c = c + 1) begin : g_absent
            assign steer_bus[c] = 1'b0;
            assign used_bus[c] = 1'b0;
            assign owner_write[c] = 1'b0;
            assign owner_valid_bus[c] = 1'b0;
            assign owner_cid_bus[8*c +: 8] = 8'd0;
            assign synced_bus[c] = 1'b0;
            assign expected_bus[16*c +: 16] = 16'd0;
            assign cells_bus[4*c +: 4] = 4'd0;
            assign tail_bus[4*c +: 4] = 4'd0;
            assign status_bus[16*c +: 16] = 16'd0;
            assign flush_bus[c] = 1'b0;
            assign gone_bus[c] = 1'b0;
            assign request_bus[c] = 1'b0;
            assign urgent_bus[c] = 1'b0;
            assign read_fill_bus[c] = 1'b0;
            assign read_word_bus[4*c +: 4] = 4'd0;
            assign read_address_bus[9*c +: 9] = 9'd0;
            assign underrun_bus[c] = 1'b0;
            assign overflow_bus[c] = 1'b0;
            assign sequence_bus[8*c +: 8] = 8'd0;
            assign position_bus[6*c +: 6] = 6'd0;
            assign playing_bus[c] = 1'b0;

            // never granted, since the channel never requests
            wire unused_strobes = issue_bus[c] | return_bus[c] | commit_bus[c] | precut_bus[c];
        end
    endgenerate

    // BUFFER MACROS
    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_macro
            localparam FIRST = 3 * m;

            // write queue of one word; an abort drops the word of the cut cell
            reg         word_valid;
            reg  [31:0] head_data;
            reg         head_first;
            reg         head_last;
            reg   [2:0] head_mask;
            reg         abort_pending;
            reg         cell_open;

            wire  [2:0] cell_mask = steer_bus[FIRST +: 3];
            wire        push_word = cell_valid & (cell_mask != 3'd0) & ~word_valid;
            wire        push_abort = cell_abort & cell_open;
            wire        abort_seen = abort_pending & ~word_valid;

            reg   [1:0] rotation;            // channel after the last read grant
            reg   [1:0] writer_state;
            reg   [2:0] step;
            reg   [2:0] remaining;
            reg   [2:0] to_commit;
            reg  [15:0] next_sequence;

            reg   [2:0] plan_valid;
            reg   [2:0] plan_store;
            reg   [2:0] plan_overflow;
            reg   [2:0] plan_trim;
            reg   [2:0] plan_precut;
            reg  [11:0] plan_fill;
            reg  [11:0] plan_start;
            reg  [11:0] plan_slot;
            reg  [11:0] plan_tail;
            reg  [26:0] plan_address;

            // playout reads, channels close to running dry first, in turn
            wire  [2:0] wants = request_bus[FIRST +: 3];
            wire  [2:0] urgent = wants & urgent_bus[FIRST +: 3];
            wire  [2:0] candidates = (urgent != 3'd0) ? urgent : wants;
            wire  [2:0] rotated = (rotation == 2'd1) ? {candidates[0], candidates[2:1]}
                                : (rotation == 2'd2) ? {candidates[1:0], candidates[2]} : candidates;
            wire  [2:0] rotated_grant = rotated & (~rotated + 3'd1);
            wire  [2:0] read_grant = (rotation == 2'd1) ? {rotated_grant[1:0], rotated_grant[2]}
                                   : (rotation == 2'd2) ? {rotated_grant[0], rotated_grant[2:1]} : rotated_grant;
            wire        read_issue = (wants != 3'd0);
            wire  [2:0] fill_here = read_fill_bus[FIRST +: 3];
            wire [11:0] word_here = read_word_bus[4*FIRST +: 12];
            wire [26:0] address_here = read_address_bus[9*FIRST +: 27];
            wire        read_fill = read_grant[0] ? fill_here[0] : read_grant[1] ? fill_here[1] : fill_here[2];
            wire  [3:0] read_word = read_grant[0] ? word_here[3:0] : read_grant[1] ? word_here[7:4] : word_here[11:8];
            wire  [8:0] read_address = read_grant[0] ? address_here[8:0]
                                     : read_grant[1] ? address_here[17:9] : address_here[26:18];
            wire        port_read = read_issue & ~read_fill;
            wire  [2:0] flush_here = flush_bus[FIRST +: 3];

            reg   [2:0] stage1_channel;
            reg         stage1_header;
            reg         stage1_fill;
            reg   [3:0] stage1_word;
            reg   [2:0] stage2_channel;
            reg         stage2_header;
            reg         stage2_fill;
            reg   [3:0] stage2_word;
            wire [31:0] buffer_data;

            // cell writes take the cycles the reads leave
            wire  [2:0] write_grant = remaining & (~remaining + 3'd1);
            wire        in_words = (writer_state == WORDS) & word_valid;
            wire        port_write = in_words & (remaining != 3'd0) & ~read_issue;
            wire  [8:0] write_address = write_grant[0] ? plan_address[8:0]
                                      : write_grant[1] ? plan_address[17:9] : plan_address[26:18];
            wire        entry_done = in_words & ((remaining == 3'd0) | (port_write & (remaining == write_grant)));
            wire        deciding = (writer_state == IDLE) & word_valid & head_first & ~abort_pending;
            wire        in_decide = (writer_state == DECIDE);
            wire        pop = ((writer_state == IDLE) & word_valid & ~head_first) | entry_done;

            // commit, one channel a cycle
            wire  [2:0] commit_live = to_commit & plan_valid;
            wire  [2:0] commit_grant = commit_live & (~commit_live + 3'd1);
            wire  [1:0] commit_local = commit_grant[0] ? 2'd0 : commit_grant[1] ? 2'd1 : 2'd2;
            wire  [3:0] commit_fill = plan_fill[4*commit_local +: 4];
            wire  [3:0] commit_start = plan_start[4*commit_local +: 4];
            wire [12:0] fill_run = (13'd1 << commit_fill) - 13'd1;
            wire [25:0] fill_spread = {13'd0, fill_run} << commit_start;

            assign queue_ready_bus[m] = ~word_valid & ~abort_pending;
            assign issue_bus[FIRST +: 3] = read_grant;
            assign return_bus[FIRST +: 3] = stage2_channel;
            assign return_header_bus[m] = stage2_header;
            assign return_word_bus[4*m +: 4] = stage2_word;
            assign return_data_bus[32*m +: 32] = stage2_fill ? 32'hFFFF_FFFF : buffer_data;
            assign commit_bus[FIRST +: 3] = (writer_state == COMMIT) ? commit_grant : 3'd0;
            assign commit_store_bus[m] = plan_store[commit_local];
            assign commit_overflow_bus[m] = plan_overflow[commit_local];
            assign commit_trim_bus[m] = plan_trim[commit_local];
            assign commit_fill_bus[4*m +: 4] = commit_fill;
            assign commit_slot_bus[4*m +: 4] = plan_slot[4*commit_local +: 4];
            assign commit_tail_bus[4*m +: 4] = plan_tail[4*commit_local +: 4];
            assign commit_mask_bus[13*m +: 13] = fill_spread[12:0] | fill_spread[25:13];
            assign commit_sequence_bus[16*m +: 16] = next_sequence;

            // WRITE QUEUE
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    word_valid <= 1'b0;
                    head_data <= 32'd0;
                    head_first <= 1'b0;
                    head_last <= 1'b0;
                    head_mask <= 3'd0;
                    cell_open <= 1'b0;
                end else begin
                    if (push_word) begin
                        word_valid <= 1'b1;
                        head_data <= cell_word;
                        head_first <= (cell_word_index == 4'd0);
                        head_last <= cell_last;
                        head_mask <= cell_mask;
                        cell_open <= ~cell_last;
                    end else if (pop | push_abort) begin
                        word_valid <= 1'b0;
                    end
                    if (push_abort) begin
                        cell_open <= 1'b0;
                    end
                end
            end

            // WRITER
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    writer_state <= IDLE;
                    abort_pending <= 1'b0;
                    step <= 3'd0;
                    remaining <= 3'd0;
                    to_commit <= 3'd0;
                    next_sequence <= 16'd0;
                end else begin
                    if (push_abort) begin
                        abort_pending <= 1'b1;
                    end
                    case (writer_state)
                        IDLE: begin
                            step <= 3'd0;
                            if (abort_seen) begin
                                abort_pending <= 1'b0;
                            end else if (deciding) begin
                                next_sequence <= head_data[31:16] + 16'd1;
                                writer_state <= DECIDE;
                            end
                        end
                        DECIDE: begin
                            step <= step + 3'd1;
                            if (step == 3'd4) begin
                                remaining <= plan_store;
                                writer_state <= WORDS;
                            end
                        end
                        WORDS: begin
                            if (abort_seen) begin
                                abort_pending <= 1'b0;
                                writer_state <= IDLE;
                            end else if (entry_done) begin
                                remaining <= plan_store;
                                if (head_last) begin
                                    to_commit <= plan_valid;
                                    writer_state <= COMMIT;
                                end
                            end else if (port_write) begin
                                remaining <= remaining & ~write_grant;
                            end
                        end
                        default: begin
                            to_commit <= to_commit & ~commit_grant;
                            if (commit_live == 3'd0) begin
                                writer_state <= IDLE;
                            end
                        end
                    endcase
                end
            end

            // PLANS
            // One shared three-stage pipeline steps through the three channels of the macro:
            // sequence check, then fit and slot, then the slot address.
            wire  [2:0] check_channel = (step == 3'd0) ? 3'b001 : (step == 3'd1) ? 3'b010 : 3'b100;
            wire  [2:0] place_channel = (step == 3'd1) ? 3'b001 : (step == 3'd2) ? 3'b010 : 3'b100;
            wire  [2:0] address_channel = (step == 3'd2) ? 3'b001 : (step == 3'd3) ? 3'b010 : 3'b100;
            wire        check_active = in_decide & (step <= 3'd2);
            wire        place_active = in_decide & (step >= 3'd1) & (step <= 3'd3);
            wire        address_active = in_decide & (step >= 3'd2);
            wire  [2:0] cancel = owner_write[FIRST +: 3];

            // sequence check
            wire [47:0] expected_here = expected_bus[16*FIRST +: 48];
            wire [23:0] owner_here = owner_cid_bus[8*FIRST +: 24];
            wire  [2:0] owner_valid_here = owner_valid_bus[FIRST +: 3];
            wire  [2:0] synced_here = synced_bus[FIRST +: 3];
            wire [15:0] check_expected = check_channel[0] ? expected_here[15:0]
                                       : check_channel[1] ? expected_here[31:16] : expected_here[47:32];
            wire  [7:0] check_owner = check_channel[0] ? owner_here[7:0]
                                    : check_channel[1] ? owner_here[15:8] : owner_here[23:16];
            wire [15:0] sequence_gap = head_data[31:16] - check_expected;
            wire        small_gap = |(check_channel & synced_here) & (sequence_gap[15:4] == 12'd0)
                                  & (sequence_gap[3:0] != 4'd0) & (sequence_gap[3:0] <= 4'd12);
            wire        owned = |(check_channel & head_mask & owner_valid_here) & (check_owner == head_data[7:0]);

            // fit and slot
            wire [11:0] cells_here = cells_bus[4*FIRST +: 12];
            wire [11:0] tail_here = tail_bus[4*FIRST +: 12];
            wire  [3:0] place_cells = place_channel[0] ? cells_here[3:0]
                                    : place_channel[1] ? cells_here[7:4] : cells_here[11:8];
            wire  [3:0] place_tail = place_channel[0] ? tail_here[3:0]
                                   : place_channel[1] ? tail_here[7:4] : tail_here[11:8];
            wire  [3:0] place_fill = place_channel[0] ? plan_fill[3:0]
                                   : place_channel[1] ? plan_fill[7:4] : plan_fill[11:8];
            wire        place_valid = |(place_channel & plan_valid);
            wire  [2:0] used_here = used_bus[FIRST +: 3];
            wire  [2:0] gone_here = gone_bus[FIRST +: 3] & used_here;
            wire        trim = ~|(place_channel & used_here);
            wire        place_gone = |(place_channel & gone_here);
            wire  [4:0] needed = {1'b0, place_cells} + {1'b0, place_fill} + {4'd0, ~place_gone};
            wire        fits = (needed <= 5'd13);
            wire  [4:0] slot_sum = {1'b0, place_tail} + {1'b0, place_fill};
            wire  [3:0] slot_wrapped = (slot_sum >= 5'd13) ? slot_sum[3:0] - 4'd13 : slot_sum[3:0];

            // slot address
            wire  [3:0] address_slot = address_channel[0] ? plan_slot[3:0]
                                     : address_channel[1] ? plan_slot[7:4] : plan_slot[11:8];
            wire  [3:0] address_fill = address_channel[0] ? plan_fill[3:0]
                                     : address_channel[1] ? plan_fill[7:4] : plan_fill[11:8];
            wire  [8:0] address_base = address_channel[0] ? 9'd0 : address_channel[1] ? 9'd169 : 9'd338;

            // A trimmed cell that would overwrite held cells first drops the oldest of them, so that
            // a flip before its commit never plays a slot being written.
            assign precut_bus[FIRST +: 3] = address_active ? (address_channel & plan_precut) : 3'd0;
            assign precut_head_bus[4*m +: 4] = next_slot(address_slot);
            assign precut_cells_bus[4*m +: 4] = 4'd12 - address_fill;

            integer     k;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    plan_valid <= 3'd0;
                    plan_store <= 3'd0;
                    plan_overflow <= 3'd0;
                    plan_trim <= 3'd0;
                    plan_precut <= 3'd0;
                    plan_fill <= 12'd0;
                    plan_start <= 12'd0;
                    plan_slot <= 12'd0;
                    plan_tail <= 12'd0;
                    plan_address <= 27'd0;
                end else begin
                    for (k = 0; k < 3; k = k + 1) begin
                        if (check_active & check_channel[k]) begin
                            plan_valid[k] <= owned;
                            plan_fill[4*k +: 4] <= small_gap ? sequence_gap[3:0] : 4'd0;
                        end
                        if (place_active & place_channel[k]) begin
                            plan_store[k] <= place_valid & (trim | fits);
                            plan_overflow[k] <= place_valid & ~trim & ~fits;
                            plan_trim[k] <= trim;
                            plan_precut[k] <= place_valid & trim & ~fits;
                            plan_start[4*k +: 4] <= place_tail;
                            plan_slot[4*k +: 4] <= slot_wrapped;
                        end
                        if (address_active & address_channel[k]) begin
                            plan_address[9*k +: 9] <= address_base + slot_base(address_slot);
                            plan_tail[4*k +: 4] <= next_slot(address_slot);
                        end
                        if (port_write & write_grant[k]) begin
                            plan_address[9*k +: 9] <= plan_address[9*k +: 9] + 9'd1;
                        end
                        // An OWNER write empties the channel, so the cell in progress is not committed there.
                        if (cancel[k]) begin
                            plan_valid[k] <= 1'b0;
                            plan_store[k] <= 1'b0;
                            plan_overflow[k] <= 1'b0;
                            plan_precut[k] <= 1'b0;
                        end
                    end
                end
            end

            // READ PIPELINE
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rotation <= 2'd0;
                    stage1_channel <= 3'd0;
                    stage1_header <= 1'b0;
                    stage1_fill <= 1'b0;
                    stage1_word <= 4'd0;
                    stage2_channel <= 3'd0;
                    stage2_header <= 1'b0;
                    stage2_fill <= 1'b0;
                    stage2_word <= 4'd0;
                end else begin
                    if (read_issue) begin
                        rotation <= read_grant[0] ? 2'd1 : read_grant[1] ? 2'd2 : 2'd0;
                    end
                    stage1_channel <= read_grant & ~flush_here;
                    stage1_header <= (read_word == 4'd0);
                    stage1_fill <= read_fill;
                    stage1_word <= read_word;
                    stage2_channel <= stage1_channel & ~flush_here;
                    stage2_header <= stage1_header;
                    stage2_fill <= stage1_fill;
                    stage2_word <= stage1_word;
                end
            end

            sram_1p_512x32 u_buffer (
                .clk        (clk),
                .rst_n      (rst_n),
                .enable     (port_read | port_write),
                .write      (port_write),
                .address    (read_issue ? read_address : write_address),
                .write_data (head_data),
                .read_data  (buffer_data)
            );
        end
    endgenerate

    assign cell_ready = &queue_ready_bus;

    // EVENTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            underrun_event <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            underrun_event <= |underrun_bus;
            overflow_event <= |overflow_bus;
        end
    end

    // REGISTER READ
    reg [15:0] read_value;
    integer    index;

    always @(*) begin
        read_value = 16'd0;
        for (index = 0; index < CHANNELS; index = index + 1) begin
            if (access_offset[2:0] == index[2:0]) begin
                if (access_offset[7:3] == 5'd0) begin
                    read_value = {owner_valid_bus[index], 7'd0, owner_cid_bus[8*index +: 8]};
                end
                if (access_offset[7:3] == 5'd2) begin
                    read_value = status_bus[16*index +: 16];
                end
            end
        end
        if (access_offset == 8'h08) begin
            read_value = {12'd0, prefill_register};
        end
        if (access_offset == 8'h09) begin
            read_value = {12'd0, fill_high_level};
        end
        if (access_offset == 8'h0A) begin
            read_value = {12'd0, fill_low_level};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_read_data <= 16'd0;
        end else begin
            cfg_ack <= access_pending;
            cfg_read_data <= (access_pending & ~access_write) ? read_value : 16'd0;
        end
    end

endmodule
