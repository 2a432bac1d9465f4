// Delineates and checks ingress cells and writes the accepted ones into the ingress FIFO.
module fabric_rx (
    input  wire       clk,
    input  wire       rst_n,

    input  wire [7:0] in_data,
    input  wire       in_soc,
    output reg        in_ready,

    output reg        ingress_write,
    output reg  [9:0] ingress_entry,
    input  wire       ingress_ready,
    input  wire [7:0] ingress_level,
    input  wire       ingress_side_rst_n
);

    localparam [1:0] KIND_PAYLOAD = 2'b00;
    localparam [1:0] KIND_FIRST = 2'b01;
    localparam [1:0] KIND_EVENT = 2'b10;

    localparam [7:0] EVENT_HEADER_ERROR = 8'd1;
    localparam [7:0] EVENT_UNKNOWN_TYPE = 8'd2;
    localparam [7:0] EVENT_SHORT_CELL = 8'd3;

    localparam [5:0] CELL_BYTES = 6'd56;
    localparam [7:0] READY_LEVEL = 8'd64;

    // PAD REGISTERS
    reg [7:0] byte_data;
    reg       byte_soc;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            byte_data <= 8'd0;
            byte_soc <= 1'b0;
        end else begin
            byte_data <= in_data;
            byte_soc <= in_soc;
        end
    end

    // CELL DELINEATION
    reg        in_cell;
    reg  [5:0] expected;          // index of the next byte of the cell
    reg  [7:0] crc;
    reg  [3:0] cell_type;
    reg        accepted;          // header passed, the cell is being written

    wire short_cell = byte_soc && in_cell;
    wire header_check = in_cell && !byte_soc && (expected == 6'd7);
    wire hec_good = (crc == byte_data);
    wire type_known = (cell_type == 4'h1) || (cell_type == 4'h2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_cell <= 1'b0;
            expected <= 6'd0;
            crc <= 8'd0;
            cell_type <= 4'd0;
        end else if (!ingress_side_rst_n) begin
            in_cell <= 1'b0;
            expected <= 6'd0;
        end else if (byte_soc) begin
            in_cell <= 1'b1;
            expected <= 6'd1;
            crc <= crc8_byte(8'd0, byte_data);
            cell_type <= byte_data[7:4];
        end else if (in_cell) begin
            in_cell <= (expected != CELL_BYTES - 6'd1);
            expected <= expected + 6'd1;
            crc <= crc8_byte(crc, byte_data);
        end
    end

    // DELAY LINE
    // Bytes are held for eight cycles, so the header is checked before its first byte
    // is written and the payload follows it without a gap.
    reg [63:0] delay_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delay_line <= 64'd0;
        end else begin
            delay_line <= {delay_line[55:0], byte_data};
        end
    end

    // WRITE SLOT
    // One entry a cycle: the accepted cell's bytes first, then a header event in the
    // slot of the discarded cell's first byte, then short-cell events. A short cell
    // stops its own writing at once and reports in the slot it frees; a short cell
    // whose header was never checked waits for the previous cell's last bytes.
    reg  [5:0] emit_count;        // bytes of the accepted cell still to be written
    reg  [1:0] header_event;      // 1 HEC error, 2 unknown type
    reg  [3:0] short_pending;

    wire       emit_abort = short_cell && accepted;
    wire       emit = (emit_count != 6'd0) && !emit_abort;
    wire       write_header_event = !emit && (header_event != 2'd0);
    wire       short_waiting = short_cell || (short_pending != 4'd0);
    wire       write_short_event = !emit && !write_header_event && short_waiting;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            emit_count <= 6'd0;
            accepted <= 1'b0;
            header_event <= 2'd0;
            short_pending <= 4'd0;
        end else if (!ingress_side_rst_n) begin
            emit_count <= 6'd0;
            accepted <= 1'b0;
            header_event <= 2'd0;
            short_pending <= 4'd0;
        end else begin
            if (header_check && hec_good && type_known) begin
                emit_count <= CELL_BYTES;
                accepted <= 1'b1;
            end else if (emit) begin
                emit_count <= emit_count - 6'd1;
            end else if (emit_abort) begin
                emit_count <= 6'd0;
            end
            if (byte_soc) begin
                accepted <= 1'b0;
            end

            if (header_check && !hec_good) begin
                header_event <= 2'd1;
            end else if (header_check && (cell_type != 4'h0) && !type_known) begin
                header_event <= 2'd2;
            end else if (write_header_event) begin
                header_event <= 2'd0;
            end

            if (short_cell && !write_short_event) begin
                short_pending <= short_pending + 4'd1;
            end else if (!short_cell && write_short_event) begin
                short_pending <= short_pending - 4'd1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ingress_write <= 1'b0;
            ingress_entry <= 10'd0;
        end else begin
            ingress_write <= emit || write_header_event || write_short_event;
            if (emit) begin
                ingress_entry <= {(emit_count == CELL_BYTES) ? KIND_FIRST : KIND_PAYLOAD, delay_line[63:56]};
            end else if (write_header_event) begin
                ingress_entry <= {KIND_EVENT, (header_event == 2'd1) ? EVENT_HEADER_ERROR : EVENT_UNKNOWN_TYPE};
            end else begin
                ingress_entry <= {KIND_EVENT, EVENT_SHORT_CELL};
            end
        end
    end

    // READY
    // The rest of an accepted cell counts as used, since the fabric may start one more
    // cell after it. A cell whose header is still unchecked needs no count: the next
    // cell cannot start before it ends, and by then the header is checked. The two
    // registers here lag by two cycles, which the 8 entries left over after that next
    // cell cover.
    reg [7:0] level;
    reg [5:0] committed;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level <= 8'd0;
            committed <= 6'd0;
            in_ready <= 1'b0;
        end else begin
            level <= ingress_level;
            committed <= emit_count + {5'd0, ingress_write};
            in_ready <= ingress_side_rst_n && (({1'b0, level} + {3'b000, committed}) <= {1'b0, READY_LEVEL});
        end
    end

    // FUNCTIONS
    function [7:0] crc8_byte;
        input [7:0] crc_in;
        input [7:0] data;
        integer     bit_index;
        reg   [7:0] value;
        begin
            value = crc_in ^ data;
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                value = value[7] ? ({value[6:0], 1'b0} ^ 8'h07) : {value[6:0], 1'b0};
            end
            crc8_byte = value;
        end
    endfunction

endmodule
