// Sends drop cells, configuration replies and idle cells back to back on the egress link.
module fabric_tx (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        w_done_valid,
    input  wire [5:0]  w_done_slot,
    output wire        w_done_pop,
    output reg         w_buffer_read,
    output wire [8:0]  w_buffer_address,
    input  wire [31:0] w_buffer_data,
    output reg         w_free_write,
    output wire [5:0]  w_free_slot,
    input  wire        w_free_ready,

    input  wire        e_done_valid,
    input  wire [5:0]  e_done_slot,
    output wire        e_done_pop,
    output reg         e_buffer_read,
    output wire [8:0]  e_buffer_address,
    input  wire [31:0] e_buffer_data,
    output reg         e_free_write,
    output wire [5:0]  e_free_slot,
    input  wire        e_free_ready,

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
    localparam [5:0] DECIDE = 6'd52;
    localparam [5:0] LOAD_FIRST = 6'd53;
    localparam [5:0] LAST = 6'd55;

    reg  [5:0]  position;
    reg  [1:0]  source;
    reg  [1:0]  next_source;
    reg  [5:0]  cell_slot;
    reg  [5:0]  next_slot;
    reg         last_east;            // the last drop cell came from East
    reg  [55:0] reply;
    reg  [8:0]  read_address;
    reg         free_lost;            // a free FIFO was in reset during this cell

    // NEXT CELL
    wire decide = (position == DECIDE);
    wire take_west = w_done_valid && (!e_done_valid || last_east);
    wire take_east = e_done_valid && !take_west;
    wire take_reply = reply_valid && !w_done_valid && !e_done_valid;

    assign w_done_pop = decide && take_west;
    assign e_done_pop = decide && take_east;
    assign reply_pop = decide && take_reply;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_source <= SOURCE_IDLE;
            next_slot <= 6'd0;
            last_east <= 1'b0;
            reply <= 56'd0;
        end else if (decide) begin
            if (take_west) begin
                next_source <= SOURCE_WEST;
                next_slot <= w_done_slot;
                last_east <= 1'b0;
            end else if (take_east) begin
                next_source <= SOURCE_EAST;
                next_slot <= e_done_slot;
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
            cell_slot <= 6'd0;
        end else if (position == LAST) begin
            position <= 6'd0;
            source <= next_source;
            cell_slot <= next_slot;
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
            read_address <= slot_base(next_slot);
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

    // FREED SLOTS
    // A free FIFO is never full, so a low ready means a reset of the core side. The core
    // has then freed every slot itself, and returning this one would free it twice.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free_lost <= 1'b0;
            w_free_write <= 1'b0;
            e_free_write <= 1'b0;
        end else begin
            if (position == LAST) begin
                free_lost <= 1'b0;
            end else if (!w_free_ready || !e_free_ready) begin
                free_lost <= 1'b1;
            end
            w_free_write <= (position == LAST - 6'd1) && (source == SOURCE_WEST) && !free_lost;
            e_free_write <= (position == LAST - 6'd1) && (source == SOURCE_EAST) && !free_lost;
        end
    end

    assign w_free_slot = cell_slot;
    assign e_free_slot = cell_slot;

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
    function [8:0] slot_base;
        input [5:0] slot_id;
        begin
            slot_base = {slot_id, 3'd0} + {1'b0, slot_id, 2'd0} + {2'b00, slot_id, 1'b0};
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
