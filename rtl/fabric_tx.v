// Sends drop cells, configuration replies and idle cells back to back on the egress link.
module fabric_tx #(
    parameter CHANNELS = 6
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        w_done_valid,
    input  wire [2:0]  w_done_channel,
    output wire        w_done_pop,
    input  wire        w_done_side_rst_n,                 // both resets combined, this domain
    output reg  [3*CHANNELS-1:0] w_sent_count,            // Gray, per channel
    output reg         w_buffer_read,
    output wire [8:0]  w_buffer_address,
    input  wire [31:0] w_buffer_data,

    input  wire        e_done_valid,
    input  wire [2:0]  e_done_channel,
    output wire        e_done_pop,
    input  wire        e_done_side_rst_n,
    output reg  [3*CHANNELS-1:0] e_sent_count,
    output reg         e_buffer_read,
    output wire [8:0]  e_buffer_address,
    input  wire [31:0] e_buffer_data,

    input  wire        reply_valid,
    input  wire [55:0] reply_data,
    output wire        reply_pop,

    output reg  [7:0]  out_data,
    output reg         out_soc
);

    localparam [1:0] SOURCE_IDLE = 2'd0;
    localparam [1:0] SOURCE_REPLY = 2'd1;
    localparam [1:0] SOURCE_WEST = 2'd2;
    localparam [1:0] SOURCE_EAST = 2'd3;

    // Cell schedule, by the index of the byte loaded into out_data at the end of the cycle.
    // Word k of a drop cell is read at 4k-2 and sits in the buffer read register from
    // 4k to 4k+3; word 0 of the next cell is read at 54 of the current one.
    localparam [5:0] LAST_READ = 6'd50;
    localparam [5:0] DECIDE = 6'd52;
    localparam [5:0] LOAD_FIRST = 6'd53;
    localparam [5:0] LAST = 6'd55;

    reg  [5:0]  position;
    reg  [1:0]  source;
    reg  [1:0]  next_source;
    reg  [2:0]  cell_channel;
    reg  [2:0]  next_channel;
    reg  [2:0]  next_index;           // slot within the channel
    reg         last_east;            // the last drop cell came from East
    reg  [5:0]  reply_wait;           // drop cells sent while a reply waits
    reg  [55:0] reply;
    reg  [8:0]  read_address;

    // SLOT INDEXES AND SENT COUNTS
    // Cleared by a reset of either side, with the done FIFO pointers. A cell is counted
    // only if it was popped after the last such reset, so the core never gets back a slot
    // that it has already reclaimed.
    reg  [3*CHANNELS-1:0] west_index;
    reg  [3*CHANNELS-1:0] east_index;
    reg                   west_live;  // the West cell in flight was popped since the reset
    reg                   east_live;
    reg  [2:0]            west_next_index;
    reg  [2:0]            east_next_index;
    integer               lookup_channel;
    integer               west_channel;
    integer               east_channel;

    wire count_sent = (position == LAST_READ);
    wire west_sent = count_sent && (source == SOURCE_WEST) && west_live;
    wire east_sent = count_sent && (source == SOURCE_EAST) && east_live;

    always @* begin
        west_next_index = 3'd0;
        east_next_index = 3'd0;
        for (lookup_channel = 0; lookup_channel < CHANNELS; lookup_channel = lookup_channel + 1) begin
            if (w_done_channel == lookup_channel[2:0]) begin
                west_next_index = west_index[3*lookup_channel +: 3];
            end
            if (e_done_channel == lookup_channel[2:0]) begin
                east_next_index = east_index[3*lookup_channel +: 3];
            end
        end
    end

    always @(posedge clk or negedge w_done_side_rst_n) begin
        if (!w_done_side_rst_n) begin
            west_index <= {(3*CHANNELS){1'b0}};
            w_sent_count <= {(3*CHANNELS){1'b0}};
            west_live <= 1'b0;
        end else begin
            if (w_done_pop) begin
                west_live <= 1'b1;
            end
            for (west_channel = 0; west_channel < CHANNELS; west_channel = west_channel + 1) begin
                if (w_done_pop && (w_done_channel == west_channel[2:0])) begin
                    west_index[3*west_channel +: 3] <= index_increment(west_index[3*west_channel +: 3]);
                end
                if (west_sent && (cell_channel == west_channel[2:0])) begin
                    w_sent_count[3*west_channel +: 3] <= gray_increment(w_sent_count[3*west_channel +: 3]);
                end
            end
        end
    end

    always @(posedge clk or negedge e_done_side_rst_n) begin
        if (!e_done_side_rst_n) begin
            east_index <= {(3*CHANNELS){1'b0}};
            e_sent_count <= {(3*CHANNELS){1'b0}};
            east_live <= 1'b0;
        end else begin
            if (e_done_pop) begin
                east_live <= 1'b1;
            end
            for (east_channel = 0; east_channel < CHANNELS; east_channel = east_channel + 1) begin
                if (e_done_pop && (e_done_channel == east_channel[2:0])) begin
                    east_index[3*east_channel +: 3] <= index_increment(east_index[3*east_channel +: 3]);
                end
                if (east_sent && (cell_channel == east_channel[2:0])) begin
                    e_sent_count[3*east_channel +: 3] <= gray_increment(e_sent_count[3*east_channel +: 3]);
                end
            end
        end
    end

    // NEXT CELL
    // Drop cells go first, but a reply that has waited behind 63 of them takes the next
    // slot, so a drop load above the link rate cannot hold off the host for good.
    wire decide = (position == DECIDE);
    wire reply_due = reply_valid && (reply_wait == 6'd63);
    wire take_west = w_done_valid && (!e_done_valid || last_east) && !reply_due;
    wire take_east = e_done_valid && !take_west && !reply_due;
    wire take_reply = reply_valid && ((!w_done_valid && !e_done_valid) || reply_due);

    assign w_done_pop = decide && take_west;
    assign e_done_pop = decide && take_east;
    assign reply_pop = decide && take_reply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_source <= SOURCE_IDLE;
            next_channel <= 3'd0;
            next_index <= 3'd0;
            last_east <= 1'b0;
            reply_wait <= 6'd0;
            reply <= 56'd0;
        end else if (decide) begin
            if (take_reply) begin
                reply_wait <= 6'd0;
            end else if (reply_valid) begin
                reply_wait <= reply_wait + 6'd1;
            end

            if (take_west) begin
                next_source <= SOURCE_WEST;
                next_channel <= w_done_channel;
                next_index <= west_next_index;
                last_east <= 1'b0;
            end else if (take_east) begin
                next_source <= SOURCE_EAST;
                next_channel <= e_done_channel;
                next_index <= east_next_index;
                last_east <= 1'b1;
            end else if (take_reply) begin
                next_source <= SOURCE_REPLY;
                reply <= reply_data;
            end else begin
                next_source <= SOURCE_IDLE;
            end
        end
    end

    // CELL COUNTER
    // The first cell after reset starts a few cycles in, after one decision.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 6'd50;
            source <= SOURCE_IDLE;
            cell_channel <= 3'd0;
        end else if (position == LAST) begin
            position <= 6'd0;
            source <= next_source;
            cell_channel <= next_channel;
        end else begin
            position <= position + 6'd1;
        end
    end

    // BUFFER READS
    wire read_current = (position[1:0] == 2'd1) && (position <= 6'd49);
    wire read_next = (position == LOAD_FIRST);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address <= 9'd0;
            w_buffer_read <= 1'b0;
            e_buffer_read <= 1'b0;
        end else if (read_next) begin
            read_address <= slot_base(next_channel, next_index);
            w_buffer_read <= (next_source == SOURCE_WEST);
            e_buffer_read <= (next_source == SOURCE_EAST);
        end else if (read_current) begin
            read_address <= read_address + 9'd1;
            w_buffer_read <= (source == SOURCE_WEST);
            e_buffer_read <= (source == SOURCE_EAST);
        end else begin
            w_buffer_read <= 1'b0;
            e_buffer_read <= 1'b0;
        end
    end

    assign w_buffer_address = read_address;
    assign e_buffer_address = read_address;

    // OUTPUT BYTE
    wire [7:0] reply_hec = crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(crc8_byte(
                               8'd0, 8'h30), reply[55:48]), 8'd0), 8'd0), 8'd0), 8'd0), 8'd0);
    reg  [7:0] reply_byte;
    reg  [7:0] next_byte;

    always @* begin
        case (position)
            6'd0: reply_byte = 8'h30;
            6'd1: reply_byte = reply[55:48];
            6'd7: reply_byte = reply_hec;
            6'd8: reply_byte = reply[47:40];
            6'd9: reply_byte = reply[39:32];
            6'd10: reply_byte = reply[31:24];
            6'd11: reply_byte = reply[23:16];
            6'd12: reply_byte = reply[15:8];
            6'd13: reply_byte = reply[7:0];
            default: reply_byte = 8'd0;
        endcase
    end

    always @* begin
        case (source)
            SOURCE_WEST: next_byte = buffer_lane(w_buffer_data, position[1:0]);
            SOURCE_EAST: next_byte = buffer_lane(e_buffer_data, position[1:0]);
            SOURCE_REPLY: next_byte = reply_byte;
            default: next_byte = 8'd0;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data <= 8'd0;
            out_soc <= 1'b0;
        end else begin
            out_data <= next_byte;
            out_soc <= (position == 6'd0);
        end
    end

    // FUNCTIONS
    // Word 0 of slot 6 * channel_id + index_id, 14 words a slot
    function [8:0] slot_base;
        input [2:0] channel_id;
        input [2:0] index_id;
        reg   [5:0] slot_id;
        begin
            slot_id = {1'b0, channel_id, 2'd0} + {2'd0, channel_id, 1'b0} + {3'd0, index_id};
            slot_base = {slot_id, 3'd0} + {1'b0, slot_id, 2'd0} + {2'b00, slot_id, 1'b0};
        end
    endfunction

    function [2:0] index_increment;
        input [2:0] index_id;
        begin
            index_increment = (index_id == 3'd5) ? 3'd0 : index_id + 3'd1;
        end
    endfunction

    // 000, 001, 011, 010, 110, 111, 101, 100
    function [2:0] gray_increment;
        input [2:0] gray;
        reg   [2:0] binary;
        begin
            binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]} + 3'd1;
            gray_increment = binary ^ {1'b0, binary[2:1]};
        end
    endfunction

    function [7:0] buffer_lane;
        input [31:0] word;
        input [1:0]  lane;
        begin
            case (lane)
                2'd0: buffer_lane = word[31:24];
                2'd1: buffer_lane = word[23:16];
                2'd2: buffer_lane = word[15:8];
                default: buffer_lane = word[7:0];
            endcase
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

endmodule
