// Packs the drop channels of one ring port into cells in its drop buffer.
module drop_assembler #(
    parameter CHANNELS = 6,
    parameter PORT = 0
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        drop_valid,
    input  wire [2:0]  drop_channel,
    input  wire [7:0]  drop_data,
    input  wire        drop_j1,

    output wire        buffer_write,
    output wire [8:0]  buffer_address,
    output wire [31:0] buffer_data,

    output wire        done_write,
    output wire [2:0]  done_channel,
    input  wire        done_ready,
    input  wire        done_side_rst_n,
    input  wire [3*CHANNELS-1:0] sent_count,  // Gray count of cells sent per channel, synchronized

    output reg         overflow_event,

    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [15:0] cfg_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] cfg_write_data,                  // bits 14:8 unused
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         cfg_ack,
    output reg  [15:0] cfg_read_data
);

    localparam [15:0] REGISTER_BASE = 16'h2000 + PORT * 16'h0100;

    localparam [1:0] HEADER_IDLE = 2'd0;
    localparam [1:0] HEADER_WORD0 = 2'd1;
    localparam [1:0] HEADER_WORD1 = 2'd2;

    // CONFIGURATION DECODE
    wire       cfg_in_page = (cfg_address[15:4] == REGISTER_BASE[15:4]);
    wire [3:0] cfg_index = cfg_address[3:0];
    wire       cfg_channel_hit = cfg_in_page && ({1'b0, cfg_index} < CHANNELS);
    wire       cfg_count_hit = cfg_in_page && (cfg_index == 4'd8);

    // INPUT REGISTER
    reg       byte_valid;
    reg [2:0] byte_channel;
    reg [7:0] byte_data;
    reg       byte_j1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_valid <= 1'b0;
            byte_channel <= 3'd0;
            byte_data <= 8'd0;
            byte_j1 <= 1'b0;
        end else begin
            byte_valid <= drop_valid;
            byte_channel <= drop_channel;
            byte_data <= drop_data;
            byte_j1 <= drop_j1;
        end
    end

    // SHARED STATE SEEN BY THE CHANNELS
    reg  [1:0]            header_state;
    reg  [2:0]            header_channel;
    reg  [8:0]            header_address;     // header word 0, always even
    reg  [31:0]           header_word0;
    reg  [7:0]            header_j1;
    reg                   payload_valid;
    reg  [8:0]            payload_address;
    reg  [31:0]           payload_data;
    wire                  header_finish = (header_state == HEADER_WORD1) && !payload_valid;

    // PER-CHANNEL STATE
    wire [CHANNELS-1:0]    channel_enable;
    wire [8*CHANNELS-1:0]  channel_cid;
    wire [16*CHANNELS-1:0] channel_sequence;
    wire [6*CHANNELS-1:0]  channel_count;
    wire [24*CHANNELS-1:0] channel_partial;
    wire [9*CHANNELS-1:0]  channel_base;
    wire [CHANNELS-1:0]    channel_overflow;
    wire [CHANNELS-1:0]    channel_word_done;
    wire [CHANNELS-1:0]    channel_pending;
    wire [CHANNELS-1:0]    channel_pending_live;
    wire [8*CHANNELS-1:0]  channel_pending_j1;
    wire [3*CHANNELS-1:0]  channel_pending_slot;

    genvar ch;
    generate
        for (ch = 0; ch < CHANNELS; ch = ch + 1) begin : g_channel
            localparam [5:0] FIRST_SLOT = 6 * ch;

            reg        enable;
            reg [7:0]  cid;
            reg [15:0] sequence_number;
            reg [5:0]  count;             // payload index of the next byte
            reg [23:0] partial;
            reg [7:0]  j1_offset;
            reg [8:0]  base;              // buffer address of its payload word 0
            reg        pending;           // cell complete, header not yet written
            reg [7:0]  pending_j1;
            reg [2:0]  pending_slot;
            reg [2:0]  slot;              // slot of the cell being packed
            reg [2:0]  allocated;         // slots taken since the last reset, modulo 8
            reg        live;              // the cell being packed holds a slot
            reg        pending_live;      // the pending cell holds a slot

            wire       config_write = cfg_valid && cfg_write && cfg_in_page && (cfg_index == ch);
            wire       disabling = config_write && !cfg_write_data[15];
            wire       enabling = config_write && cfg_write_data[15] && !enable;
            wire       hit = byte_valid && (byte_channel == ch) && enable && !disabling;
            wire [2:0] next_slot = (slot == 3'd5) ? 3'd0 : slot + 3'd1;
            wire [2:0] previous_slot = (slot == 3'd0) ? 3'd5 : slot - 3'd1;
            wire [2:0] held = allocated - gray_to_binary(sent_count[3*ch +: 3]);
            wire       full = (held >= 3'd6);
            wire       first_byte = (count == 6'd0);
            wire       last_byte = (count == 6'd47);
            wire       header_done = header_finish && (header_channel == ch);
            wire       allocate = hit && first_byte && !full;
            wire       partial_lost = disabling && enable && !first_byte && live;
            reg  [7:0] j1_now;

            always @* begin
                if (first_byte) begin
                    j1_now = byte_j1 ? 8'd0 : 8'hFF;
                end else if (byte_j1 && (j1_offset == 8'hFF)) begin
                    j1_now = {2'b00, count};
                end else begin
                    j1_now = j1_offset;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    enable <= 1'b0;
                    cid <= 8'd0;
                    sequence_number <= 16'd0;
                    count <= 6'd0;
                    partial <= 24'd0;
                    j1_offset <= 8'hFF;
                    base <= 9'd0;
                    pending <= 1'b0;
                    pending_j1 <= 8'hFF;
                    pending_slot <= 3'd0;
                end else begin
                    // header written
                    if (header_done) begin
                        pending <= 1'b0;
                        sequence_number <= sequence_number + 16'd1;
                    end

                    // byte packing
                    if (hit) begin
                        partial <= {partial[15:0], byte_data};
                        j1_offset <= j1_now;
                        if (allocate) begin
                            base <= word_address(FIRST_SLOT, next_slot, 4'd2);
                        end
                        if (last_byte) begin
                            count <= 6'd0;
                            if (live) begin
                                pending <= 1'b1;
                                pending_j1 <= j1_now;
                                pending_slot <= slot;
                            end else begin
                                sequence_number <= sequence_number + 16'd1;
                            end
                        end else begin
                            count <= count + 6'd1;
                        end
                    end

                    // register writes
                    if (config_write) begin
                        enable <= cfg_write_data[15];
                        cid <= cfg_write_data[7:0];
                    end
                    if (disabling) begin
                        count <= 6'd0;
                    end
                    if (enabling) begin
                        count <= 6'd0;
                        sequence_number <= 16'd0;
                    end
                end
            end

            // slot bookkeeping
            // Slots are taken and returned in order, so a count of slots taken against the
            // fabric side's count of cells sent gives the slots in use. Both counts clear on a
            // reset of either side. A cell that started before such a reset holds no slot
            // and is discarded, its sequence number used.
            always @(posedge clk or negedge done_side_rst_n) begin
                if (!done_side_rst_n) begin
                    slot <= 3'd5;             // the first cell takes slot 0
                    allocated <= 3'd0;
                    live <= 1'b0;
                    pending_live <= 1'b0;
                end else begin
                    if (hit && first_byte) begin
                        live <= !full;
                    end
                    if (allocate) begin
                        slot <= next_slot;
                        allocated <= allocated + 3'd1;
                    end
                    if (partial_lost) begin
                        slot <= previous_slot;
                        allocated <= allocated - 3'd1;
                    end
                    if (header_done) begin
                        pending_live <= 1'b0;
                    end
                    if (hit && last_byte) begin
                        pending_live <= live;
                    end
                end
            end

            assign channel_enable[ch] = enable;
            assign channel_cid[8*ch +: 8] = cid;
            assign channel_sequence[16*ch +: 16] = sequence_number;
            assign channel_count[6*ch +: 6] = count;
            assign channel_partial[24*ch +: 24] = partial;
            assign channel_base[9*ch +: 9] = base;
            assign channel_overflow[ch] = hit && first_byte && full;
            assign channel_word_done[ch] = hit && live && (count[1:0] == 2'd3);
            assign channel_pending[ch] = pending;
            assign channel_pending_live[ch] = pending_live;
            assign channel_pending_j1[8*ch +: 8] = pending_j1;
            assign channel_pending_slot[3*ch +: 3] = pending_slot;
        end
    endgenerate

    // PAYLOAD WORD STAGE
    // The byte stream carries at most one byte a cycle, so at most one word completes
    // a cycle, and payload words always win the write port.
    reg [8:0]  selected_base;
    reg [3:0]  selected_word;
    reg [23:0] selected_partial;
    integer    index;

    always @* begin
        selected_base = 9'd0;
        selected_word = 4'd0;
        selected_partial = 24'd0;
        for (index = 0; index < CHANNELS; index = index + 1) begin
            if (byte_channel == index[2:0]) begin
                selected_base = channel_base[9*index +: 9];
                selected_word = channel_count[6*index+2 +: 4];
                selected_partial = channel_partial[24*index +: 24];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            payload_valid <= 1'b0;
            payload_address <= 9'd0;
            payload_data <= 32'd0;
        end else begin
            payload_valid <= |channel_word_done;
            payload_address <= selected_base + {5'd0, selected_word};
            payload_data <= {selected_partial, byte_data};
        end
    end

    // HEADER WRITER
    reg        pick_valid;
    reg [2:0]  pick_channel;
    reg [7:0]  pick_cid;
    reg [15:0] pick_sequence;
    reg [7:0]  pick_j1;
    reg [8:0]  pick_address;
    reg [5:0]  candidate_first;
    integer    candidate;

    always @* begin
        pick_valid = 1'b0;
        pick_channel = 3'd0;
        pick_cid = 8'd0;
        pick_sequence = 16'd0;
        pick_j1 = 8'd0;
        pick_address = 9'd0;
        candidate_first = 6'd0;
        for (candidate = CHANNELS - 1; candidate >= 0; candidate = candidate - 1) begin
            if (channel_pending[candidate]) begin
                pick_valid = 1'b1;
                pick_channel = candidate[2:0];
                candidate_first = candidate[5:0] * 6'd6;
                pick_address = word_address(candidate_first, channel_pending_slot[3*candidate +: 3], 4'd0);
                pick_cid = channel_cid[8*candidate +: 8];
                pick_sequence = channel_sequence[16*candidate +: 16];
                pick_j1 = channel_pending_j1[8*candidate +: 8];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_state <= HEADER_IDLE;
            header_channel <= 3'd0;
            header_address <= 9'd0;
            header_word0 <= 32'd0;
            header_j1 <= 8'hFF;
        end else begin
            case (header_state)
                HEADER_IDLE: begin
                    if (pick_valid) begin
                        header_state <= HEADER_WORD0;
                        header_channel <= pick_channel;
                        header_address <= pick_address;
                        header_word0 <= {4'h1, PORT[0], pick_channel, pick_cid, pick_sequence};
                        header_j1 <= pick_j1;
                    end
                end
                HEADER_WORD0: begin
                    if (!payload_valid) begin
                        header_state <= HEADER_WORD1;
                    end
                end
                default: begin
                    if (!payload_valid) begin
                        header_state <= HEADER_IDLE;
                    end
                end
            endcase
        end
    end

    wire [7:0] header_hec = hec(header_word0, header_j1);

    // A cell whose slot was lost in a reset still goes through the header writer, but is
    // not handed on. The next cell of its channel writes its own header later.
    reg     header_live;
    integer live_index;

    always @* begin
        header_live = 1'b0;
        for (live_index = 0; live_index < CHANNELS; live_index = live_index + 1) begin
            if (header_channel == live_index[2:0]) begin
                header_live = channel_pending_live[live_index];
            end
        end
    end

    // WRITE PORT
    assign buffer_write = payload_valid || (header_state != HEADER_IDLE);
    assign buffer_address = payload_valid ? payload_address
                          : header_address | {8'd0, header_state == HEADER_WORD1};
    assign buffer_data = payload_valid ? payload_data
                       : (header_state == HEADER_WORD1) ? {header_j1, 16'd0, header_hec}
                       : header_word0;

    // DONE CELLS
    assign done_write = header_finish && header_live && done_ready;
    assign done_channel = header_channel;

    // OVERFLOW COUNT
    reg [15:0] overflow_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow_event <= 1'b0;
            overflow_count <= 16'd0;
        end else begin
            overflow_event <= |channel_overflow;
            if (overflow_event && (overflow_count != 16'hFFFF)) begin
                overflow_count <= overflow_count + 16'd1;
            end
        end
    end

    // REGISTER READS
    reg [15:0] channel_register;
    integer    register_index;

    always @* begin
        channel_register = 16'd0;
        for (register_index = 0; register_index < CHANNELS; register_index = register_index + 1) begin
            if (cfg_index == register_index[3:0]) begin
                channel_register = {channel_enable[register_index], 7'd0, channel_cid[8*register_index +: 8]};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack <= 1'b0;
            cfg_read_data <= 16'd0;
        end else begin
            cfg_ack <= cfg_valid && (cfg_channel_hit || (cfg_count_hit && !cfg_write));
            if (cfg_valid && !cfg_write && cfg_channel_hit) begin
                cfg_read_data <= channel_register;
            end else if (cfg_valid && !cfg_write && cfg_count_hit) begin
                cfg_read_data <= overflow_count;
            end else begin
                cfg_read_data <= 16'd0;
            end
        end
    end

    // FUNCTIONS
    // Buffer address of a word of a slot, by table, so that constant arguments fold away
    function [8:0] word_address;
        input [5:0] first_slot;
        input [2:0] slot_in_channel;
        input [3:0] word;
        begin
            case (slot_in_channel)
                3'd0: word_address = 9'd14 * {3'd0, first_slot} + {5'd0, word};
                3'd1: word_address = 9'd14 * {3'd0, first_slot} + 9'd14 + {5'd0, word};
                3'd2: word_address = 9'd14 * {3'd0, first_slot} + 9'd28 + {5'd0, word};
                3'd3: word_address = 9'd14 * {3'd0, first_slot} + 9'd42 + {5'd0, word};
                3'd4: word_address = 9'd14 * {3'd0, first_slot} + 9'd56 + {5'd0, word};
                default: word_address = 9'd14 * {3'd0, first_slot} + 9'd70 + {5'd0, word};
            endcase
        end
    endfunction

    function [2:0] gray_to_binary;
        input [2:0] gray;
        begin
            gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
        end
    endfunction

    function [7:0] crc8_byte;
        input [7:0] crc;
        input [7:0] data;
        integer     bit_index;
        reg   [7:0] value;
        begin
            value = crc ^ data;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                value = value[7] ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
            end
            crc8_byte = value;
        end
    endfunction

    // HEC over header bytes 0 to 6; bytes 5 and 6 are zero
    function [7:0] hec;
        input [31:0] word0;
        input [7:0]  j1;
        begin
            hec = crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(
                      8'd0, word0[31:24]), word0[23:16]), word0[15:8]), word0[7:0]), j1), 8'd0), 8'd0);
        end
    endfunction

endmodule
