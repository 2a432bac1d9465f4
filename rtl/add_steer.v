// Ingress cell parser: steers add cells to the add channels and passes configuration requests on.
module add_steer #(
    parameter CHANNELS = 6
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire                ingress_valid,
    input  wire [9:0]          ingress_entry,
    output wire                ingress_pop,
    input  wire                ingress_side_rst_n,

    output reg                 request_valid,
    output reg  [7:0]          request_tag,
    output reg  [7:0]          request_opcode,
    output reg  [15:0]         request_address,
    output reg  [15:0]         request_data,
    input  wire                request_ready,

    output wire                cell_valid,
    output reg  [3:0]          cell_word_index,
    output reg  [31:0]         cell_word,
    output reg                 cell_last,
    output reg                 cell_abort,
    output reg  [CHANNELS-1:0] w_cell_channels,
    output reg  [CHANNELS-1:0] e_cell_channels,
    input  wire                w_cell_ready,
    input  wire                e_cell_ready,

    input  wire                connection_flip,
    input  wire                copy_start,
    input  wire                copy_east_fail,
    output reg                 copy_done,
    output reg                 header_error_event,

    input  wire                cfg_valid,
    input  wire                cfg_write,
    input  wire [15:0]         cfg_address,
    input  wire [15:0]         cfg_write_data,
    output reg                 cfg_ack,
    output reg  [15:0]         cfg_read_data
);

    localparam [1:0] KIND_BYTE = 2'b00;
    localparam [1:0] KIND_START = 2'b01;
    localparam [7:0] EVENT_HEADER = 8'd1;
    localparam [7:0] EVENT_UNKNOWN = 8'd2;
    localparam [7:0] EVENT_SHORT = 8'd3;

    function [CHANNELS-1:0] destination;
        input [3:0] nibble;
        begin
            if (nibble[3] && ({1'b0, nibble[2:0]} < CHANNELS[3:0])) begin
                destination = {{(CHANNELS-1){1'b0}}, 1'b1} << nibble[2:0];
            end else begin
                destination = {CHANNELS{1'b0}};
            end
        end
    endfunction

    // Every valid destination of the active entry, and the one in use of the standby entry.
    function [CHANNELS-1:0] channel_mask;
        input [11:0] active;
        input [1:0]  standby_use;
        input [11:0] standby;
        reg   [3:0]  in_use;
        begin
            case (standby_use)
                2'd0: in_use = standby[11:8];
                2'd1: in_use = standby[7:4];
                2'd2: in_use = standby[3:0];
                default: in_use = 4'd0;
            endcase
            channel_mask = destination(active[11:8]) | destination(active[7:4])
                         | destination(active[3:0]) | destination(in_use);
        end
    endfunction

    function [15:0] saturate;
        input [15:0] count;
        begin
            saturate = (count == 16'hFFFF) ? count : count + 16'd1;
        end
    endfunction

    // INGRESS ENTRY
    reg        entry_valid;
    reg  [9:0] entry;
    reg        in_cell;
    reg        cell_add;
    reg        cell_config;
    reg  [5:0] byte_count;         // index of the next cell byte
    reg  [7:0] header_id;
    reg [15:0] cell_sequence;
    reg  [7:0] j1_offset;
    reg [23:0] gather;
    reg        sending;            // the words of this add cell go to the add channels
    reg        sent;               // and one of them has been taken

    reg        out_valid;
    reg  [CHANNELS-1:0] w_lookup_mask;
    reg  [CHANNELS-1:0] e_lookup_mask;

    wire       accept = cell_valid;
    wire       out_free = ~out_valid | accept;
    wire [1:0] entry_kind = entry[9:8];
    wire [7:0] entry_byte = entry[7:0];
    wire       entry_start = (entry_kind == KIND_START);
    wire       entry_event = entry_kind[1];
    wire       cell_byte = (entry_kind == KIND_BYTE) & in_cell;
    wire       lookup_hit = (w_lookup_mask != {CHANNELS{1'b0}}) | (e_lookup_mask != {CHANNELS{1'b0}});
    wire       header_word = cell_byte & cell_add & (byte_count == 6'd7) & lookup_hit;
    wire       payload_word = cell_byte & sending & (byte_count[1:0] == 2'b11) & (byte_count != 6'd7);
    wire       take = entry_valid & ~((header_word | payload_word) & ~out_free);
    wire       load = take & (header_word | payload_word);
    wire       cell_end = in_cell & (~ingress_side_rst_n | (take & (entry_start | entry_event)));

    // CLEAR SWEEP
    // The table macros keep their contents through a reset, so every entry is written
    // with zero before the first ingress entry is read. Holding the ingress keeps cell
    // look-ups and configuration accesses off the macros for those 256 cycles, and the
    // fabric is held off by the ingress FIFO level.
    reg        clearing;
    reg  [7:0] clear_index;
    reg  [1:0] clear_use;          // destination in use written to the standby entries
    reg        clear_copy;         // a fail copy is folded into the sweep

    wire       clear_end = clearing & ~copy_start & (clear_index == 8'hFF);

    // A fail copy during the sweep restarts it: the active entries are all zero, so the
    // copy only has to give every standby entry its destination in use.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_index <= 8'd0;
            clear_use <= 2'd0;
            clear_copy <= 1'b0;
        end else if (clearing) begin
            if (copy_start) begin
                clear_index <= 8'd0;
                clear_use <= copy_east_fail ? 2'd2 : 2'd1;
                clear_copy <= 1'b1;
            end else begin
                clear_index <= clear_index + 8'd1;
            end
            if (clear_end) begin
                clearing <= 1'b0;
            end
        end
    end

    assign ingress_pop = ingress_valid & ~clearing & (~entry_valid | take);
    assign cell_valid = out_valid & w_cell_ready & e_cell_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            entry <= 10'd0;
        end else if (!ingress_side_rst_n) begin
            entry_valid <= 1'b0;
        end else if (ingress_pop) begin
            entry_valid <= 1'b1;
            entry <= ingress_entry;
        end else if (take) begin
            entry_valid <= 1'b0;
        end
    end

    // CELL PARSER
    reg        lookup_request;
    reg [15:0] header_errors;
    reg [15:0] unknown_cells;
    reg [15:0] short_cells;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_cell <= 1'b0;
            cell_add <= 1'b0;
            cell_config <= 1'b0;
            byte_count <= 6'd0;
            header_id <= 8'd0;
            cell_sequence <= 16'd0;
            j1_offset <= 8'd0;
            gather <= 24'd0;
            lookup_request <= 1'b0;
            request_valid <= 1'b0;
            request_tag <= 8'd0;
            request_opcode <= 8'd0;
            request_address <= 16'd0;
            request_data <= 16'd0;
            header_errors <= 16'd0;
            unknown_cells <= 16'd0;
            short_cells <= 16'd0;
            header_error_event <= 1'b0;
        end else begin
            lookup_request <= 1'b0;
            request_valid <= 1'b0;
            header_error_event <= 1'b0;

            if (!ingress_side_rst_n) begin
                in_cell <= 1'b0;
            end else if (take) begin
                if (entry_start) begin
                    in_cell <= 1'b1;
                    cell_add <= (entry_byte[7:4] == 4'h1);
                    cell_config <= (entry_byte[7:4] == 4'h2);
                    byte_count <= 6'd1;
                end else if (entry_event) begin
                    // Both sides of the ingress FIFO and the fabric receiver restart
                    // together after any reset, so every event belongs to a cell whose
                    // soc came after it, the first one included.
                    in_cell <= 1'b0;
                    if (entry_byte == EVENT_HEADER) begin
                        header_errors <= saturate(header_errors);
                        header_error_event <= 1'b1;
                    end
                    if (entry_byte == EVENT_UNKNOWN) begin
                        unknown_cells <= saturate(unknown_cells);
                    end
                    if (entry_byte == EVENT_SHORT) begin
                        short_cells <= saturate(short_cells);
                    end
                end else if (in_cell) begin
                    byte_count <= byte_count + 6'd1;
                    gather <= {gather[15:0], entry_byte};
                    case (byte_count)
                        6'd1: begin
                            header_id <= entry_byte;
                            request_tag <= entry_byte;
                            lookup_request <= cell_add;
                        end
                        6'd2: cell_sequence[15:8] <= entry_byte;
                        6'd3: cell_sequence[7:0] <= entry_byte;
                        6'd4: j1_offset <= entry_byte;
                        default: ;
                    endcase
                    if (cell_config) begin
                        case (byte_count)
                            6'd8: request_opcode <= entry_byte;
                            6'd9: request_address[15:8] <= entry_byte;
                            6'd10: request_address[7:0] <= entry_byte;
                            6'd11: request_data[15:8] <= entry_byte;
                            6'd12: request_data[7:0] <= entry_byte;
                            default: ;
                        endcase
                    end
                    if (byte_count == 6'd55) begin
                        in_cell <= 1'b0;
                        request_valid <= cell_config;
                    end
                end
            end
        end
    end

    // WORDS TO THE ADD CHANNELS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            cell_word <= 32'd0;
            cell_word_index <= 4'd0;
            cell_last <= 1'b0;
            cell_abort <= 1'b0;
            w_cell_channels <= {CHANNELS{1'b0}};
            e_cell_channels <= {CHANNELS{1'b0}};
            sending <= 1'b0;
            sent <= 1'b0;
        end else begin
            cell_abort <= 1'b0;
            if (cell_end) begin
                // A cell cut short is withdrawn: its pending word is dropped, and the add
                // channels are told only if they have already taken part of it.
                if (sending | accept) begin
                    out_valid <= 1'b0;
                end
                cell_abort <= sending & (sent | accept);
                sending <= 1'b0;
                sent <= 1'b0;
            end else begin
                if (load) begin
                    out_valid <= 1'b1;
                    if (header_word) begin
                        cell_word <= {cell_sequence, j1_offset, header_id};
                        cell_word_index <= 4'd0;
                        cell_last <= 1'b0;
                        w_cell_channels <= w_lookup_mask;
                        e_cell_channels <= e_lookup_mask;
                        sending <= 1'b1;
                    end else begin
                        cell_word <= {gather, entry_byte};
                        cell_word_index <= byte_count[5:2] - 4'd1;
                        cell_last <= (byte_count == 6'd55);
                        if (byte_count == 6'd55) begin
                            sending <= 1'b0;
                        end
                    end
                end else if (accept) begin
                    out_valid <= 1'b0;
                end
                if (accept & sending) begin
                    sent <= 1'b1;
                end
                if (take & cell_byte & (byte_count == 6'd55)) begin
                    sent <= 1'b0;
                end
            end
        end
    end

    // CONNECTION TABLES
    // Two physical banks per port; the select register names the active one.
    reg         select_w;
    reg         select_e;

    reg         table_pending;
    reg         table_port;
    reg         table_active;
    reg         table_write;
    reg   [7:0] table_cid;
    reg  [15:0] table_data;

    reg         copy_active;
    reg         copy_east;
    reg   [8:0] copy_read_index;
    reg   [7:0] copy_write_index;
    reg   [2:0] copy_credit;       // reads in flight plus entries held
    reg  [27:0] copy_buffer0;
    reg  [27:0] copy_buffer1;
    reg  [27:0] copy_buffer2;
    reg  [27:0] copy_buffer3;
    reg   [1:0] copy_push_pointer;
    reg   [1:0] copy_pop_pointer;
    reg   [2:0] copy_count;

    wire        lookup_issue = lookup_request;
    wire        table_issue = table_pending & ~lookup_issue & ~clearing;
    wire        copy_cycle = copy_active & ~lookup_issue & ~table_issue;
    wire        copy_read = copy_cycle & ~copy_read_index[8] & (copy_credit != 3'd4);
    wire        copy_write = copy_cycle & (copy_count != 3'd0);
    wire        table_bank = table_active ? (table_port ? select_e : select_w)
                                          : ~(table_port ? select_e : select_w);
    wire [27:0] copy_head = (copy_pop_pointer == 2'd0) ? copy_buffer0
                          : (copy_pop_pointer == 2'd1) ? copy_buffer1
                          : (copy_pop_pointer == 2'd2) ? copy_buffer2 : copy_buffer3;
    wire  [1:0] in_use = copy_east ? 2'd2 : 2'd1;

    wire [15:0] table_read_data [0:3];    // West bank 0, West bank 1, East bank 0, East bank 1

    genvar bank;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_table
            localparam [0:0] PORT = (bank >= 2);
            localparam [0:0] BANK = (bank % 2 == 1);
            wire        active = (PORT ? select_e : select_w) == BANK;
            wire        table_here = table_issue & (table_port == PORT) & (table_bank == BANK);
            wire [13:0] copy_entry = PORT ? copy_head[13:0] : copy_head[27:14];
            wire        copy_here = active ? copy_read : copy_write;
            wire        enable = clearing | lookup_issue | table_here | copy_here;
            wire        write = clearing | (table_here ? table_write : (copy_cycle & ~active & copy_write));
            wire  [7:0] address = clearing ? clear_index
                                : lookup_issue ? header_id
                                : table_issue ? table_cid
                                : active ? copy_read_index[7:0] : copy_write_index;
            wire [15:0] write_data = clearing ? {active ? 2'd0 : clear_use, 14'd0}
                                   : table_issue ? table_data : {in_use, copy_entry};

            sram_1p_256x16 u_table (
                .clk        (clk),
                .rst_n      (rst_n),
                .enable     (enable),
                .write      (write),
                .address    (address),
                .write_data (write_data),
                .read_data  (table_read_data[bank])
            );
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_w <= 1'b0;
            select_e <= 1'b0;
        end else if (connection_flip) begin
            select_w <= ~select_w;
            select_e <= ~select_e;
        end
    end

    // LOOK-UP
    reg        lookup_stage1;
    reg        lookup_stage2;
    reg  [1:0] lookup_select1;
    reg  [1:0] lookup_select2;

    wire [15:0] west_bank0 = table_read_data[0];
    wire [15:0] west_bank1 = table_read_data[1];
    wire [15:0] east_bank0 = table_read_data[2];
    wire [15:0] east_bank1 = table_read_data[3];
    wire [11:0] west_active = lookup_select2[0] ? west_bank1[11:0] : west_bank0[11:0];
    wire  [1:0] west_standby_use = lookup_select2[0] ? west_bank0[15:14] : west_bank1[15:14];
    wire [11:0] west_standby = lookup_select2[0] ? west_bank0[11:0] : west_bank1[11:0];
    wire [11:0] east_active = lookup_select2[1] ? east_bank1[11:0] : east_bank0[11:0];
    wire  [1:0] east_standby_use = lookup_select2[1] ? east_bank0[15:14] : east_bank1[15:14];
    wire [11:0] east_standby = lookup_select2[1] ? east_bank0[11:0] : east_bank1[11:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lookup_stage1 <= 1'b0;
            lookup_stage2 <= 1'b0;
            lookup_select1 <= 2'd0;
            lookup_select2 <= 2'd0;
            w_lookup_mask <= {CHANNELS{1'b0}};
            e_lookup_mask <= {CHANNELS{1'b0}};
        end else begin
            lookup_stage1 <= lookup_issue;
            lookup_stage2 <= lookup_stage1;
            lookup_select1 <= {select_e, select_w};
            lookup_select2 <= lookup_select1;
            if (lookup_stage2) begin
                w_lookup_mask <= channel_mask(west_active, west_standby_use, west_standby);
                e_lookup_mask <= channel_mask(east_active, east_standby_use, east_standby);
            end
        end
    end

    // FAIL COPY
    // Active entries are read a cycle at a time and written back to the standby banks from a
    // four-entry buffer, so a look-up or a register access can take any cycle.
    reg       copy_stage1;
    reg       copy_stage2;
    reg [1:0] copy_select1;
    reg [1:0] copy_select2;

    wire [13:0] west_copy = copy_select2[0] ? west_bank1[13:0] : west_bank0[13:0];
    wire [13:0] east_copy = copy_select2[1] ? east_bank1[13:0] : east_bank0[13:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_active <= 1'b0;
            copy_east <= 1'b0;
            copy_read_index <= 9'd0;
            copy_write_index <= 8'd0;
            copy_credit <= 3'd0;
            copy_stage1 <= 1'b0;
            copy_stage2 <= 1'b0;
            copy_select1 <= 2'd0;
            copy_select2 <= 2'd0;
            copy_buffer0 <= 28'd0;
            copy_buffer1 <= 28'd0;
            copy_buffer2 <= 28'd0;
            copy_buffer3 <= 28'd0;
            copy_push_pointer <= 2'd0;
            copy_pop_pointer <= 2'd0;
            copy_count <= 3'd0;
            copy_done <= 1'b0;
        end else begin
            copy_done <= 1'b0;
            copy_stage1 <= copy_read;
            copy_stage2 <= copy_stage1;
            copy_select1 <= {select_e, select_w};
            copy_select2 <= copy_select1;

            if (clear_end & clear_copy) begin
                copy_done <= 1'b1;
            end

            if (copy_start & ~clearing) begin
                copy_active <= 1'b1;
                copy_east <= copy_east_fail;
                copy_read_index <= 9'd0;
                copy_write_index <= 8'd0;
                copy_credit <= 3'd0;
                copy_push_pointer <= 2'd0;
                copy_pop_pointer <= 2'd0;
                copy_count <= 3'd0;
            end else begin
                if (copy_read) begin
                    copy_read_index <= copy_read_index + 9'd1;
                end
                copy_credit <= copy_credit + {2'd0, copy_read} - {2'd0, copy_write};

                if (copy_stage2) begin
                    case (copy_push_pointer)
                        2'd0: copy_buffer0 <= {west_copy, east_copy};
                        2'd1: copy_buffer1 <= {west_copy, east_copy};
                        2'd2: copy_buffer2 <= {west_copy, east_copy};
                        default: copy_buffer3 <= {west_copy, east_copy};
                    endcase
                    copy_push_pointer <= copy_push_pointer + 2'd1;
                end
                if (copy_write) begin
                    copy_pop_pointer <= copy_pop_pointer + 2'd1;
                    copy_write_index <= copy_write_index + 8'd1;
                    if (copy_write_index == 8'hFF) begin
                        copy_active <= 1'b0;
                        copy_done <= 1'b1;
                    end
                end
                copy_count <= copy_count + {2'd0, copy_stage2} - {2'd0, copy_write};
            end
        end
    end

    // REGISTER ACCESS
    reg       table_stage1;
    reg       table_stage2;
    reg [1:0] table_macro1;
    reg [1:0] table_macro2;

    wire      counter_hit = cfg_valid & ~cfg_write & (cfg_address[15:2] == 14'd1) & (cfg_address[1:0] != 2'd0);
    wire      table_hit = cfg_valid & (cfg_address[15:10] == 6'b000100) & ~(cfg_write & cfg_address[9]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
            table_port <= 1'b0;
            table_active <= 1'b0;
            table_write <= 1'b0;
            table_cid <= 8'd0;
            table_data <= 16'd0;
            table_stage1 <= 1'b0;
            table_stage2 <= 1'b0;
            table_macro1 <= 2'd0;
            table_macro2 <= 2'd0;
            cfg_ack <= 1'b0;
            cfg_read_data <= 16'd0;
        end else begin
            if (table_hit) begin
                table_pending <= 1'b1;
                table_port <= cfg_address[8];
                table_active <= cfg_address[9];
                table_write <= cfg_write;
                table_cid <= cfg_address[7:0];
                table_data <= {cfg_write_data[15:14], 2'd0, cfg_write_data[11:0]};
            end else if (table_issue) begin
                table_pending <= 1'b0;
            end

            table_stage1 <= table_issue & ~table_write;
            table_stage2 <= table_stage1;
            table_macro1 <= {table_port, table_bank};
            table_macro2 <= table_macro1;

            cfg_ack <= counter_hit | (table_issue & table_write) | table_stage2;
            if (counter_hit) begin
                cfg_read_data <= (cfg_address[1:0] == 2'd1) ? header_errors
                               : (cfg_address[1:0] == 2'd2) ? unknown_cells : short_cells;
            end else if (table_stage2) begin
                cfg_read_data <= table_read_data[table_macro2];
            end else begin
                cfg_read_data <= 16'd0;
            end
        end
    end

endmodule
