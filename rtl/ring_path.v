// Ring path: received bytes to the drop channels and the opposite transmit port.
module ring_path #(
    parameter CHANNELS = 6
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  rx_valid,
    input  wire [7:0]            rx_data,
    input  wire                  rx_spe,
    input  wire                  rx_c1j1,
    input  wire                  rx_frame_start,
    input  wire [3:0]            rx_row,
    input  wire [6:0]            rx_column,
    input  wire [3:0]            rx_timeslot,
    output wire                  rx_pop,
    input  wire                  rx_side_rst_n,

    output wire [3:0]            lookup_timeslot,
    input  wire [4:0]            rx_map_entry,
    input  wire [4:0]            tx_map_entry,
    input  wire                  squelched,
    input  wire                  swap_armed,
    output reg                   flip,

    output reg                   drop_valid,
    output reg  [2:0]            drop_channel,
    output reg  [7:0]            drop_data,
    output reg                   drop_j1,

    output wire [CHANNELS-1:0]   add_pop,
    input  wire [8*CHANNELS-1:0] add_data,
    input  wire [CHANNELS-1:0]   add_j1,
    input  wire [CHANNELS-1:0]   add_fill_high,
    input  wire [CHANNELS-1:0]   add_fill_low,

    output reg                   tx_write,
    output reg  [7:0]            tx_data,
    output reg                   tx_spe,
    output reg                   tx_c1j1,
    input  wire                  tx_ready,
    input  wire [4:0]            tx_level,
    input  wire                  tx_slip,
    input  wire                  tx_side_rst_n,

    output reg                   stream_lost,
    output reg                   slip_event
);

    // Write-side level plus bytes in flight that local pacing holds. At 9 a stream that
    // takes over from local pacing sees the same read slack as after a line-side start
    // (above 3 line cycles), so a later stream stop still hands over without a slip and
    // the latency stays within 11 line cycles.
    localparam [4:0] FILL_TARGET = 5'd9;

    integer read_slot;
    integer cache_slot;
    integer quiet_slot;
    integer channel_index;
    integer justify_slot;

    // FIFO RESET STATUS
    wire rx_side_up;
    wire tx_side_up;

    sync_bits #(.WIDTH(2)) u_side_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .async_in ({tx_side_rst_n, rx_side_rst_n}),
        .sync_out ({tx_side_up, rx_side_up})
    );

    // RECEIVE ACTIVITY
    // A received byte arrives one or two core cycles after the one before, whatever the
    // clock phases, so a second empty cycle means the stream has stopped and the
    // transmit frame must be paced locally from this cycle on.
    reg  [6:0] idle_count;
    wire       overdue = ~rx_valid & (idle_count != 7'd0);

    assign rx_pop = rx_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle_count <= 7'd0;
            stream_lost <= 1'b0;
        end else begin
            if (rx_valid) begin
                idle_count <= 7'd0;
            end else if (idle_count != 7'd64) begin
                idle_count <= idle_count + 7'd1;
            end

            if (rx_valid) begin
                stream_lost <= 1'b0;
            end else if ((idle_count == 7'd63) || (!rx_side_up && (idle_count >= 7'd7))) begin
                stream_lost <= 1'b1;
            end
        end
    end

    // TRANSMIT PACING
    // The fill is the FIFO level of the previous cycle plus every byte in flight. The
    // stages past stage 1 are subtracted from the target a cycle early, so only a
    // compare of two registers lies in front of the entry decision. Local pacing pauses
    // while the FIFO is re-centred, as its level means nothing then.
    reg        aligned;                  // transmit frame follows the received stream
    reg        frame_seen;               // a C1 since the stream came back
    reg        tx_blocked;               // slipped, until the FIFO takes bytes again
    reg  [4:0] tx_level_q;
    reg  [4:0] fill_room;                // target less the bytes past stage 1
    reg  [4:0] fill_room_less;
    reg        t1_write;
    reg        t2_write;
    reg        t3_write;

    wire [2:0] later_stages = {2'd0, t1_write} + {2'd0, t2_write} + {2'd0, t3_write} + {2'd0, tx_write};
    wire       fill_low = t1_write ? (tx_level_q < fill_room_less) : (tx_level_q < fill_room);

    wire realign_now = ~aligned & rx_valid & rx_frame_start & frame_seen;
    wire from_rx = rx_valid & (aligned | realign_now);
    wire local_turn = aligned ? overdue : ~realign_now;
    wire local_enter = local_turn & tx_side_up & ~tx_blocked & fill_low;
    wire tx_enter = from_rx | local_enter;

    // TRANSMIT FRAME POSITION
    reg  [3:0] position_row;
    reg  [6:0] position_column;
    reg  [3:0] position_timeslot;

    wire       timeslot_wrap = position_timeslot == 4'd11;
    wire       column_wrap = position_column == 7'd89;
    wire [3:0] next_timeslot = timeslot_wrap ? 4'd0 : position_timeslot + 4'd1;
    wire [6:0] next_column = !timeslot_wrap ? position_column
                           : column_wrap ? 7'd0 : position_column + 7'd1;
    wire [3:0] next_row = !(timeslot_wrap && column_wrap) ? position_row
                        : (position_row == 4'd8) ? 4'd0 : position_row + 4'd1;

    wire [3:0] enter_row = from_rx ? rx_row : next_row;
    wire [6:0] enter_column = from_rx ? rx_column : next_column;
    wire [3:0] enter_timeslot = from_rx ? rx_timeslot : next_timeslot;

    wire rx_at_c1 = (rx_row == 4'd0) && (rx_column == 7'd2) && (rx_timeslot == 4'd0);
    wire next_at_c1 = (position_row == 4'd0) && (position_column == 7'd1) && (position_timeslot == 4'd11);
    wire enter_c1 = from_rx ? rx_at_c1 : next_at_c1;

    // SLIP AND BANK FLIP
    // A slip drops every byte in flight, and the transmit FIFO takes nothing until it
    // has been emptied on the line side. Pass timeslots carry AIS from the slip up to
    // the first C1 written after it, and for the whole frame that this C1 opens.
    reg  slip_pending;
    reg  slip_frame;
    reg  flipped;
    // A refused write is a slip unless the FIFO is in reset, where the level reads zero,
    // or is already being re-centred.
    wire overflow = tx_write & ~tx_ready & tx_level[4] & ~tx_blocked;
    wire slip_detect = tx_slip | overflow;
    wire c1_written = tx_write & tx_ready & tx_c1j1 & ~tx_spe;
    wire slip_hold = slip_pending | (slip_frame & ~enter_c1);
    wire flip_next = swap_armed & ~flipped & tx_enter & enter_c1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned <= 1'b0;
            frame_seen <= 1'b0;
            tx_blocked <= 1'b0;
            position_row <= 4'd8;
            position_column <= 7'd89;
            position_timeslot <= 4'd11;
            slip_pending <= 1'b0;
            slip_frame <= 1'b0;
            flipped <= 1'b0;
            flip <= 1'b0;
            slip_event <= 1'b0;
            tx_level_q <= 5'd0;
            fill_room <= FILL_TARGET;
            fill_room_less <= FILL_TARGET - 5'd1;
        end else begin
            if (realign_now) begin
                aligned <= 1'b1;
            end else if (overdue) begin
                aligned <= 1'b0;
            end

            if (aligned || overdue) begin
                frame_seen <= 1'b0;
            end else if (rx_valid && rx_frame_start) begin
                frame_seen <= 1'b1;
            end

            if (slip_detect) begin
                tx_blocked <= 1'b1;
            end else if (tx_ready) begin
                tx_blocked <= 1'b0;
            end

            if (tx_enter) begin
                position_row <= enter_row;
                position_column <= enter_column;
                position_timeslot <= enter_timeslot;
            end

            if (slip_detect) begin
                slip_pending <= 1'b1;
            end else if (c1_written) begin
                slip_pending <= 1'b0;
            end
            if (c1_written && slip_pending) begin
                slip_frame <= 1'b1;
            end else if (tx_enter && enter_c1) begin
                slip_frame <= 1'b0;
            end

            flip <= flip_next;
            flipped <= swap_armed & (flipped | flip_next);
            slip_event <= slip_detect;
            tx_level_q <= tx_level;
            fill_room <= FILL_TARGET - {2'd0, later_stages};
            fill_room_less <= FILL_TARGET - 5'd1 - {2'd0, later_stages};
        end
    end

    // STAGE 1: ENTERED BYTE
    reg        t1_valid;
    reg        t1_pass;
    reg  [3:0] t1_row;
    reg  [6:0] t1_column;
    reg  [3:0] t1_timeslot;
    reg        r1_valid;
    reg        r1_shared;                // the received byte is the transmitted byte
    reg  [7:0] r1_data;
    reg        r1_spe;
    reg        r1_c1j1;
    reg  [3:0] r1_timeslot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t1_write <= 1'b0;
            t1_pass <= 1'b0;
            t1_row <= 4'd0;
            t1_column <= 7'd0;
            t1_timeslot <= 4'd0;
            r1_valid <= 1'b0;
            r1_shared <= 1'b0;
            r1_data <= 8'd0;
            r1_spe <= 1'b0;
            r1_c1j1 <= 1'b0;
            r1_timeslot <= 4'd0;
        end else begin
            t1_valid <= tx_enter;
            t1_write <= tx_enter & ~slip_detect;
            t1_pass <= from_rx & ~slip_hold;
            t1_row <= enter_row;
            t1_column <= enter_column;
            t1_timeslot <= enter_timeslot;
            r1_valid <= rx_valid;
            r1_shared <= from_rx;
            r1_data <= rx_data;
            r1_spe <= rx_spe;
            r1_c1j1 <= rx_c1j1;
            r1_timeslot <= rx_timeslot;
        end
    end

    // STAGE 2: MAP LOOK-UP
    reg        t2_valid;
    reg        t2_pass;
    reg  [3:0] t2_timeslot;
    reg        t2_c1;
    reg        t2_h12;
    reg        t2_h3;
    reg        t2_spe_area;
    reg        t2_first_spe;
    reg        r2_valid;
    reg        r2_shared;
    reg  [7:0] r2_data;
    reg        r2_spe;
    reg        r2_c1j1;
    reg  [3:0] r2_timeslot;

    wire t1_row3 = t1_row == 4'd3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t2_valid <= 1'b0;
            t2_write <= 1'b0;
            t2_pass <= 1'b0;
            t2_timeslot <= 4'd0;
            t2_c1 <= 1'b0;
            t2_h12 <= 1'b0;
            t2_h3 <= 1'b0;
            t2_spe_area <= 1'b0;
            t2_first_spe <= 1'b0;
            r2_valid <= 1'b0;
            r2_shared <= 1'b0;
            r2_data <= 8'd0;
            r2_spe <= 1'b0;
            r2_c1j1 <= 1'b0;
            r2_timeslot <= 4'd0;
        end else begin
            t2_valid <= t1_valid;
            t2_write <= t1_write & ~slip_detect;
            t2_pass <= t1_pass;
            t2_timeslot <= t1_timeslot;
            t2_c1 <= (t1_row == 4'd0) && (t1_column == 7'd2) && (t1_timeslot == 4'd0);
            t2_h12 <= t1_row3 && (t1_column < 7'd2);
            t2_h3 <= t1_row3 && (t1_column == 7'd2);
            t2_spe_area <= t1_column >= 7'd3;
            t2_first_spe <= t1_row3 && (t1_column == 7'd3);
            r2_valid <= r1_valid;
            r2_shared <= r1_shared;
            r2_data <= r1_data;
            r2_spe <= r1_spe;
            r2_c1j1 <= r1_c1j1;
            r2_timeslot <= r1_timeslot;
        end
    end

    assign lookup_timeslot = t2_timeslot;

    // Receive map copy for bytes that are not the transmitted byte, while the transmit
    // frame runs apart from the received one. Every look-up refreshes it.
    reg        cached_drop [0:11];
    reg  [2:0] cached_channel [0:11];
    reg        cached_drop_read;
    reg  [2:0] cached_channel_read;

    wire rx_drop_mode = (rx_map_entry[4:3] == 2'd1) || (rx_map_entry[4:3] == 2'd2);

    always @(*) begin
        cached_drop_read = 1'b0;
        cached_channel_read = 3'd0;
        for (read_slot = 0; read_slot < 12; read_slot = read_slot + 1) begin
            if (r2_timeslot == read_slot[3:0]) begin
                cached_drop_read = cached_drop[read_slot];
                cached_channel_read = cached_channel[read_slot];
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (cache_slot = 0; cache_slot < 12; cache_slot = cache_slot + 1) begin
                cached_drop[cache_slot] <= 1'b0;
                cached_channel[cache_slot] <= 3'd0;
            end
        end else begin
            for (cache_slot = 0; cache_slot < 12; cache_slot = cache_slot + 1) begin
                if (t2_valid && (t2_timeslot == cache_slot[3:0])) begin
                    cached_drop[cache_slot] <= rx_drop_mode;
                    cached_channel[cache_slot] <= rx_map_entry[2:0];
                end
            end
        end
    end

    // DROP STREAM
    wire drop_hit = r2_shared ? rx_drop_mode : cached_drop_read;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_valid <= 1'b0;
            drop_channel <= 3'd0;
            drop_data <= 8'd0;
            drop_j1 <= 1'b0;
        end else begin
            drop_valid <= r2_valid & r2_spe & drop_hit;
            drop_channel <= r2_shared ? rx_map_entry[2:0] : cached_channel_read;
            drop_data <= r2_data;
            drop_j1 <= r2_c1j1;
        end
    end

    // JUSTIFICATION STATE PER TIMESLOT
    reg [1:0] quiet_frames [0:11];       // frames since the last justification, up to 3
    reg       stuff_pending [0:11];      // positive justification at row 3, column 3
    reg [1:0] quiet_read;
    reg       stuff_read;

    always @(*) begin
        quiet_read = 2'd0;
        stuff_read = 1'b0;
        for (quiet_slot = 0; quiet_slot < 12; quiet_slot = quiet_slot + 1) begin
            if (t2_timeslot == quiet_slot[3:0]) begin
                quiet_read = quiet_frames[quiet_slot];
                stuff_read = stuff_pending[quiet_slot];
            end
        end
    end

    // STAGE 3: SOURCE SELECTION
    reg        t3_valid;
    reg        t3_pass;
    reg        t3_add;
    reg  [2:0] t3_channel;
    reg  [3:0] t3_timeslot;
    reg        t3_c1;
    reg        t3_h12;
    reg        t3_h3;
    reg        t3_spe_area;
    reg        t3_stuff;
    reg  [1:0] t3_quiet;
    reg  [7:0] r3_data;
    reg        r3_spe;
    reg        r3_c1j1;

    wire source_pass = tx_map_entry[4:3] == 2'd0;
    wire source_add = (tx_map_entry[4:3] == 2'd1) && (tx_map_entry[2:0] < CHANNELS);
    wire pass_dropped = rx_map_entry[4:3] == 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t3_valid <= 1'b0;
            t3_write <= 1'b0;
            t3_pass <= 1'b0;
            t3_add <= 1'b0;
            t3_channel <= 3'd0;
            t3_timeslot <= 4'd0;
            t3_c1 <= 1'b0;
            t3_h12 <= 1'b0;
            t3_h3 <= 1'b0;
            t3_spe_area <= 1'b0;
            t3_stuff <= 1'b0;
            t3_quiet <= 2'd0;
            r3_data <= 8'd0;
            r3_spe <= 1'b0;
            r3_c1j1 <= 1'b0;
        end else begin
            t3_valid <= t2_valid;
            t3_write <= t2_write & ~slip_detect;
            t3_pass <= t2_pass & source_pass & ~pass_dropped & ~squelched;
            t3_add <= source_add;
            t3_channel <= tx_map_entry[2:0];
            t3_timeslot <= t2_timeslot;
            t3_c1 <= t2_c1;
            t3_h12 <= t2_h12;
            t3_h3 <= t2_h3;
            t3_spe_area <= t2_spe_area;
            t3_stuff <= t2_first_spe & stuff_read;
            t3_quiet <= quiet_read;
            r3_data <= r2_data;
            r3_spe <= r2_spe;
            r3_c1j1 <= r2_c1j1;
        end
    end

    // ADD CHANNEL OF THIS TIMESLOT
    reg [7:0] channel_data;
    reg       channel_j1;
    reg       channel_high;
    reg       channel_low;

    always @(*) begin
        channel_data = 8'hFF;
        channel_j1 = 1'b0;
        channel_high = 1'b0;
        channel_low = 1'b0;
        for (channel_index = 0; channel_index < CHANNELS; channel_index = channel_index + 1) begin
            if (t3_channel == channel_index[2:0]) begin
                channel_data = add_data[8*channel_index +: 8];
                channel_j1 = add_j1[channel_index];
                channel_high = add_fill_high[channel_index];
                channel_low = add_fill_low[channel_index];
            end
        end
    end

    // Once a frame at H3, and only after three quiet frames.
    wire justify_open = t3_valid & t3_add & t3_h3 & (t3_quiet == 2'd3);
    wire negative = justify_open & channel_high;
    wire positive = justify_open & ~channel_high & channel_low;
    wire add_byte = t3_add & ((t3_spe_area & ~t3_stuff) | negative);

    genvar channel;
    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : g_add_pop
            assign add_pop[channel] = t3_valid & add_byte & (t3_channel == channel);
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (justify_slot = 0; justify_slot < 12; justify_slot = justify_slot + 1) begin
                quiet_frames[justify_slot] <= 2'd3;
                stuff_pending[justify_slot] <= 1'b0;
            end
        end else if (t3_valid && t3_h3) begin
            for (justify_slot = 0; justify_slot < 12; justify_slot = justify_slot + 1) begin
                if (t3_timeslot == justify_slot[3:0]) begin
                    if (negative || positive) begin
                        quiet_frames[justify_slot] <= 2'd0;
                    end else if (t3_quiet != 2'd3) begin
                        quiet_frames[justify_slot] <= t3_quiet + 2'd1;
                    end
                    stuff_pending[justify_slot] <= positive;
                end
            end
        end
    end

    // STAGE 4: TRANSMIT FIFO WRITE
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_write <= 1'b0;
            tx_data <= 8'd0;
            tx_spe <= 1'b0;
            tx_c1j1 <= 1'b0;
        end else begin
            tx_write <= t3_write & ~slip_detect;
            if (t3_pass) begin
                tx_data <= r3_data;
                tx_spe <= r3_spe;
                tx_c1j1 <= t3_c1 | (r3_c1j1 & r3_spe);
            end else if (add_byte) begin
                tx_data <= channel_data;
                tx_spe <= 1'b1;
                tx_c1j1 <= channel_j1;
            end else if (t3_spe_area && !t3_add) begin
                tx_data <= 8'hFF;
                tx_spe <= 1'b1;
                tx_c1j1 <= 1'b0;
            end else if ((t3_h12 || t3_h3) && !t3_add) begin
                tx_data <= 8'hFF;
                tx_spe <= 1'b0;
                tx_c1j1 <= 1'b0;
            end else begin
                tx_data <= 8'h00;
                tx_spe <= 1'b0;
                tx_c1j1 <= t3_c1;
            end
        end
    end

endmodule
