// Inchworm-ADM core: both ring paths, the fabric link and the configuration logic.
module inchworm_core #(
    parameter CHANNELS = 6
) (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       w_sf,
    input  wire       e_sf,
    output wire       irq,

    input  wire       w_rx_clk,
    input  wire [7:0] w_rx_data,
    input  wire       w_rx_spe,
    input  wire       w_rx_c1j1,
    output wire       w_tx_clk,
    output wire [7:0] w_tx_data,
    output wire       w_tx_spe,
    output wire       w_tx_c1j1,

    input  wire       e_rx_clk,
    input  wire [7:0] e_rx_data,
    input  wire       e_rx_spe,
    input  wire       e_rx_c1j1,
    output wire       e_tx_clk,
    output wire [7:0] e_tx_data,
    output wire       e_tx_spe,
    output wire       e_tx_c1j1,

    input  wire       fab_in_clk,
    input  wire [7:0] fab_in_data,
    input  wire       fab_in_soc,
    output wire       fab_in_ready,
    output wire       fab_out_clk,
    output wire [7:0] fab_out_data,
    output wire       fab_out_soc
);

    // CLOCKS
    wire clk_core = core_clk;
    wire clk_line_w = w_rx_clk;
    wire clk_line_e = e_rx_clk;
    wire clk_fab = fab_in_clk;

    // RESETS
    wire [3:0] soft_reset_n;          // core, West line, East line, fabric; active low
    wire       rst_core_n;
    wire       rst_line_w_n;
    wire       rst_line_e_n;
    wire       rst_fab_n;
    wire       rst_control_n;

    // The soft-reset stretcher is reset by the pad alone, so a core soft reset can end itself.
    reset_sync u_rst_control (
        .clk         (clk_core),
        .async_rst_n (rst_n),
        .own_rst_n   (1'b1),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .rst_n       (rst_control_n)
    );

    reset_sync u_rst_core (
        .clk         (clk_core),
        .async_rst_n (rst_n & soft_reset_n[0]),
        .own_rst_n   (1'b1),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .rst_n       (rst_core_n)
    );

    reset_sync u_rst_line_w (
        .clk         (clk_line_w),
        .async_rst_n (rst_n & soft_reset_n[1]),
        .own_rst_n   (1'b1),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .rst_n       (rst_line_w_n)
    );

    reset_sync u_rst_line_e (
        .clk         (clk_line_e),
        .async_rst_n (rst_n & soft_reset_n[2]),
        .own_rst_n   (1'b1),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .rst_n       (rst_line_e_n)
    );

    reset_sync u_rst_fab (
        .clk         (clk_fab),
        .async_rst_n (rst_n & soft_reset_n[3]),
        .own_rst_n   (1'b1),
        .test_mode   (test_mode),
        .test_rst_n  (rst_n),
        .rst_n       (rst_fab_n)
    );

    wire [3:0] soft_reset_request;

    reset_ctrl u_reset_ctrl (
        .clk           (clk_core),
        .rst_n         (rst_control_n),
        .request       (soft_reset_request),
        .domain_rst_n  (soft_reset_n)
    );

    // SIGNAL-FAIL PINS
    wire w_sf_sync;
    wire e_sf_sync;

    sync_bits #(.WIDTH(2)) u_sf_sync (
        .clk      (clk_core),
        .rst_n    (rst_core_n),
        .async_in ({e_sf, w_sf}),
        .sync_out ({e_sf_sync, w_sf_sync})
    );

    // CONFIGURATION BUS
    wire        cfg_valid;
    wire        cfg_write;
    wire [15:0] cfg_address;
    wire [15:0] cfg_write_data;
    wire        cfg_ack_control;
    wire        cfg_ack_map;
    wire        cfg_ack_squelch;
    wire        cfg_ack_drop_w;
    wire        cfg_ack_drop_e;
    wire        cfg_ack_steer;
    wire        cfg_ack_tsi_w;
    wire        cfg_ack_tsi_e;
    wire [15:0] cfg_data_control;
    wire [15:0] cfg_data_map;
    wire [15:0] cfg_data_squelch;
    wire [15:0] cfg_data_drop_w;
    wire [15:0] cfg_data_drop_e;
    wire [15:0] cfg_data_steer;
    wire [15:0] cfg_data_tsi_w;
    wire [15:0] cfg_data_tsi_e;

    // A unit drives zero unless its own address was requested.
    wire        cfg_ack = cfg_ack_control | cfg_ack_map | cfg_ack_squelch | cfg_ack_drop_w
                        | cfg_ack_drop_e | cfg_ack_steer | cfg_ack_tsi_w | cfg_ack_tsi_e;
    wire [15:0] cfg_read_data = cfg_data_control | cfg_data_map | cfg_data_squelch | cfg_data_drop_w
                              | cfg_data_drop_e | cfg_data_steer | cfg_data_tsi_w | cfg_data_tsi_e;

    // LINE RECEIVE
    wire       w_rx_valid;
    wire [7:0] w_rx_byte;
    wire       w_rx_byte_spe;
    wire       w_rx_byte_c1j1;
    wire       w_rx_frame_start;
    wire [3:0] w_rx_row;
    wire [6:0] w_rx_column;
    wire [3:0] w_rx_timeslot;
    wire       w_rx_pop;
    wire       w_rx_side_rst_n;
    wire       e_rx_valid;
    wire [7:0] e_rx_byte;
    wire       e_rx_byte_spe;
    wire       e_rx_byte_c1j1;
    wire       e_rx_frame_start;
    wire [3:0] e_rx_row;
    wire [6:0] e_rx_column;
    wire [3:0] e_rx_timeslot;
    wire       e_rx_pop;
    wire       e_rx_side_rst_n;

    line_rx u_line_rx_w (
        .test_mode      (test_mode),
        .test_rst_n     (rst_n),
        .line_clk       (clk_line_w),
        .line_rst_n     (rst_line_w_n),
        .rx_data        (w_rx_data),
        .rx_spe         (w_rx_spe),
        .rx_c1j1        (w_rx_c1j1),
        .core_clk       (clk_core),
        .core_rst_n     (rst_core_n),
        .byte_valid     (w_rx_valid),
        .byte_data      (w_rx_byte),
        .byte_spe       (w_rx_byte_spe),
        .byte_c1j1      (w_rx_byte_c1j1),
        .byte_frame_start (w_rx_frame_start),
        .byte_row       (w_rx_row),
        .byte_column    (w_rx_column),
        .byte_timeslot  (w_rx_timeslot),
        .byte_pop       (w_rx_pop),
        .core_side_rst_n (w_rx_side_rst_n)
    );

    line_rx u_line_rx_e (
        .test_mode      (test_mode),
        .test_rst_n     (rst_n),
        .line_clk       (clk_line_e),
        .line_rst_n     (rst_line_e_n),
        .rx_data        (e_rx_data),
        .rx_spe         (e_rx_spe),
        .rx_c1j1        (e_rx_c1j1),
        .core_clk       (clk_core),
        .core_rst_n     (rst_core_n),
        .byte_valid     (e_rx_valid),
        .byte_data      (e_rx_byte),
        .byte_spe       (e_rx_byte_spe),
        .byte_c1j1      (e_rx_byte_c1j1),
        .byte_frame_start (e_rx_frame_start),
        .byte_row       (e_rx_row),
        .byte_column    (e_rx_column),
        .byte_timeslot  (e_rx_timeslot),
        .byte_pop       (e_rx_pop),
        .core_side_rst_n (e_rx_side_rst_n)
    );

    // LINE TRANSMIT
    wire       w_tx_write;
    wire [7:0] w_tx_byte;
    wire       w_tx_byte_spe;
    wire       w_tx_byte_c1j1;
    wire       w_tx_ready;
    wire [4:0] w_tx_level;
    wire       w_tx_slip;
    wire       w_tx_side_rst_n;
    wire       e_tx_write;
    wire [7:0] e_tx_byte;
    wire       e_tx_byte_spe;
    wire       e_tx_byte_c1j1;
    wire       e_tx_ready;
    wire [4:0] e_tx_level;
    wire       e_tx_slip;
    wire       e_tx_side_rst_n;
    wire [7:0] w_tx_data_functional;
    wire [7:0] e_tx_data_functional;

    line_tx u_line_tx_w (
        .test_mode      (test_mode),
        .test_rst_n     (rst_n),
        .core_clk       (clk_core),
        .core_rst_n     (rst_core_n),
        .byte_write     (w_tx_write),
        .byte_data      (w_tx_byte),
        .byte_spe       (w_tx_byte_spe),
        .byte_c1j1      (w_tx_byte_c1j1),
        .byte_ready     (w_tx_ready),
        .byte_level     (w_tx_level),
        .slip           (w_tx_slip),
        .core_side_rst_n (w_tx_side_rst_n),
        .line_clk       (clk_line_w),
        .line_rst_n     (rst_line_w_n),
        .tx_clk         (w_tx_clk),
        .tx_data        (w_tx_data_functional),
        .tx_spe         (w_tx_spe),
        .tx_c1j1        (w_tx_c1j1)
    );

    line_tx u_line_tx_e (
        .test_mode      (test_mode),
        .test_rst_n     (rst_n),
        .core_clk       (clk_core),
        .core_rst_n     (rst_core_n),
        .byte_write     (e_tx_write),
        .byte_data      (e_tx_byte),
        .byte_spe       (e_tx_byte_spe),
        .byte_c1j1      (e_tx_byte_c1j1),
        .byte_ready     (e_tx_ready),
        .byte_level     (e_tx_level),
        .slip           (e_tx_slip),
        .core_side_rst_n (e_tx_side_rst_n),
        .line_clk       (clk_line_e),
        .line_rst_n     (rst_line_e_n),
        .tx_clk         (e_tx_clk),
        .tx_data        (e_tx_data_functional),
        .tx_spe         (e_tx_spe),
        .tx_c1j1        (e_tx_c1j1)
    );

    // MAPS AND SQUELCH
    wire [3:0]          we_timeslot;
    wire [4:0]          we_rx_entry;
    wire [4:0]          we_tx_entry;
    wire                we_squelched;
    wire                we_flip;
    wire [3:0]          ew_timeslot;
    wire [4:0]          ew_rx_entry;
    wire [4:0]          ew_tx_entry;
    wire                ew_squelched;
    wire                ew_flip;
    wire                load_west_fail;
    wire                load_east_fail;
    wire [CHANNELS-1:0] w_channel_used;
    wire [CHANNELS-1:0] e_channel_used;
    wire                bank_we;
    wire                bank_ew;

    ts_map #(.CHANNELS(CHANNELS)) u_ts_map (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .we_timeslot     (we_timeslot),
        .we_rx_entry     (we_rx_entry),
        .we_tx_entry     (we_tx_entry),
        .we_flip         (we_flip),
        .ew_timeslot     (ew_timeslot),
        .ew_rx_entry     (ew_rx_entry),
        .ew_tx_entry     (ew_tx_entry),
        .ew_flip         (ew_flip),
        .load_west_fail  (load_west_fail),
        .load_east_fail  (load_east_fail),
        .w_channel_used  (w_channel_used),
        .e_channel_used  (e_channel_used),
        .bank_we         (bank_we),
        .bank_ew         (bank_ew),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_ack         (cfg_ack_map),
        .cfg_read_data   (cfg_data_map)
    );

    squelch_table u_squelch_table (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .we_timeslot     (we_timeslot),
        .we_squelched    (we_squelched),
        .we_flip         (we_flip),
        .ew_timeslot     (ew_timeslot),
        .ew_squelched    (ew_squelched),
        .ew_flip         (ew_flip),
        .load_west_fail  (load_west_fail),
        .load_east_fail  (load_east_fail),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_ack         (cfg_ack_squelch),
        .cfg_read_data   (cfg_data_squelch)
    );

    // SWITCH CONTROLLER
    wire swap_armed;
    wire swap_command;
    wire validate_command;
    wire swap_accept;
    wire tables_busy;
    wire standby_valid;
    wire copy_start;
    wire copy_east_fail;
    wire copy_done;
    wire connection_flip;
    wire swap_done_event;
    wire swap_cancel_event;

    switch_ctrl u_switch_ctrl (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .w_sf             (w_sf_sync),
        .e_sf             (e_sf_sync),
        .swap_command     (swap_command),
        .validate_command (validate_command),
        .swap_accept      (swap_accept),
        .tables_busy      (tables_busy),
        .standby_valid    (standby_valid),
        .load_west_fail   (load_west_fail),
        .load_east_fail   (load_east_fail),
        .copy_start       (copy_start),
        .copy_east_fail   (copy_east_fail),
        .copy_done        (copy_done),
        .swap_armed       (swap_armed),
        .we_flip          (we_flip),
        .ew_flip          (ew_flip),
        .connection_flip  (connection_flip),
        .swap_done_event  (swap_done_event),
        .swap_cancel_event (swap_cancel_event)
    );

    // ADD CHANNELS
    wire [CHANNELS-1:0]   w_add_pop;
    wire [8*CHANNELS-1:0] w_add_data;
    wire [CHANNELS-1:0]   w_add_j1;
    wire [CHANNELS-1:0]   w_add_fill_high;
    wire [CHANNELS-1:0]   w_add_fill_low;
    wire [CHANNELS-1:0]   e_add_pop;
    wire [8*CHANNELS-1:0] e_add_data;
    wire [CHANNELS-1:0]   e_add_j1;
    wire [CHANNELS-1:0]   e_add_fill_high;
    wire [CHANNELS-1:0]   e_add_fill_low;

    // DROP STREAMS
    wire       w_drop_valid;
    wire [2:0] w_drop_channel;
    wire [7:0] w_drop_data;
    wire       w_drop_j1;
    wire       e_drop_valid;
    wire [2:0] e_drop_channel;
    wire [7:0] e_drop_data;
    wire       e_drop_j1;

    // RING PATHS
    wire we_stream_lost;
    wire ew_stream_lost;
    wire we_slip_event;
    wire ew_slip_event;

    ring_path #(.CHANNELS(CHANNELS)) u_ring_path_we (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .rx_valid         (w_rx_valid),
        .rx_data          (w_rx_byte),
        .rx_spe           (w_rx_byte_spe),
        .rx_c1j1          (w_rx_byte_c1j1),
        .rx_frame_start   (w_rx_frame_start),
        .rx_row           (w_rx_row),
        .rx_column        (w_rx_column),
        .rx_timeslot      (w_rx_timeslot),
        .rx_pop           (w_rx_pop),
        .rx_side_rst_n    (w_rx_side_rst_n),
        .lookup_timeslot  (we_timeslot),
        .rx_map_entry     (we_rx_entry),
        .tx_map_entry     (we_tx_entry),
        .squelched        (we_squelched),
        .swap_armed       (swap_armed),
        .flip             (we_flip),
        .drop_valid       (w_drop_valid),
        .drop_channel     (w_drop_channel),
        .drop_data        (w_drop_data),
        .drop_j1          (w_drop_j1),
        .add_pop          (e_add_pop),
        .add_data         (e_add_data),
        .add_j1           (e_add_j1),
        .add_fill_high    (e_add_fill_high),
        .add_fill_low     (e_add_fill_low),
        .tx_write         (e_tx_write),
        .tx_data          (e_tx_byte),
        .tx_spe           (e_tx_byte_spe),
        .tx_c1j1          (e_tx_byte_c1j1),
        .tx_ready         (e_tx_ready),
        .tx_level         (e_tx_level),
        .tx_slip          (e_tx_slip),
        .tx_side_rst_n    (e_tx_side_rst_n),
        .stream_lost      (we_stream_lost),
        .slip_event       (we_slip_event)
    );

    ring_path #(.CHANNELS(CHANNELS)) u_ring_path_ew (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .rx_valid         (e_rx_valid),
        .rx_data          (e_rx_byte),
        .rx_spe           (e_rx_byte_spe),
        .rx_c1j1          (e_rx_byte_c1j1),
        .rx_frame_start   (e_rx_frame_start),
        .rx_row           (e_rx_row),
        .rx_column        (e_rx_column),
        .rx_timeslot      (e_rx_timeslot),
        .rx_pop           (e_rx_pop),
        .rx_side_rst_n    (e_rx_side_rst_n),
        .lookup_timeslot  (ew_timeslot),
        .rx_map_entry     (ew_rx_entry),
        .tx_map_entry     (ew_tx_entry),
        .squelched        (ew_squelched),
        .swap_armed       (swap_armed),
        .flip             (ew_flip),
        .drop_valid       (e_drop_valid),
        .drop_channel     (e_drop_channel),
        .drop_data        (e_drop_data),
        .drop_j1          (e_drop_j1),
        .add_pop          (w_add_pop),
        .add_data         (w_add_data),
        .add_j1           (w_add_j1),
        .add_fill_high    (w_add_fill_high),
        .add_fill_low     (w_add_fill_low),
        .tx_write         (w_tx_write),
        .tx_data          (w_tx_byte),
        .tx_spe           (w_tx_byte_spe),
        .tx_c1j1          (w_tx_byte_c1j1),
        .tx_ready         (w_tx_ready),
        .tx_level         (w_tx_level),
        .tx_slip          (w_tx_slip),
        .tx_side_rst_n    (w_tx_side_rst_n),
        .stream_lost      (ew_stream_lost),
        .slip_event       (ew_slip_event)
    );

    // DROP ASSEMBLY AND DROP BUFFERS
    wire        w_buffer_write;
    wire [8:0]  w_buffer_write_address;
    wire [31:0] w_buffer_write_data;
    wire        w_buffer_read;
    wire [8:0]  w_buffer_read_address;
    wire [31:0] w_buffer_read_data;
    wire        e_buffer_write;
    wire [8:0]  e_buffer_write_address;
    wire [31:0] e_buffer_write_data;
    wire        e_buffer_read;
    wire [8:0]  e_buffer_read_address;
    wire [31:0] e_buffer_read_data;

    wire                  w_done_write;
    wire [2:0]            w_done_channel;
    wire                  w_done_ready;
    wire                  w_done_side_rst_n;
    wire                  w_done_valid;
    wire [2:0]            w_done_channel_fab;
    wire                  w_done_pop;
    wire                  w_done_side_rst_fab_n;
    wire [3*CHANNELS-1:0] w_sent_count_fab;
    wire [3*CHANNELS-1:0] w_sent_count;
    wire                  e_done_write;
    wire [2:0]            e_done_channel;
    wire                  e_done_ready;
    wire                  e_done_side_rst_n;
    wire                  e_done_valid;
    wire [2:0]            e_done_channel_fab;
    wire                  e_done_pop;
    wire                  e_done_side_rst_fab_n;
    wire [3*CHANNELS-1:0] e_sent_count_fab;
    wire [3*CHANNELS-1:0] e_sent_count;
    wire                  w_drop_overflow_event;
    wire                  e_drop_overflow_event;

    drop_assembler #(.CHANNELS(CHANNELS), .PORT(0)) u_drop_assembler_w (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .drop_valid      (w_drop_valid),
        .drop_channel    (w_drop_channel),
        .drop_data       (w_drop_data),
        .drop_j1         (w_drop_j1),
        .buffer_write    (w_buffer_write),
        .buffer_address  (w_buffer_write_address),
        .buffer_data     (w_buffer_write_data),
        .done_write      (w_done_write),
        .done_channel    (w_done_channel),
        .done_ready      (w_done_ready),
        .done_side_rst_n (w_done_side_rst_n),
        .sent_count      (w_sent_count),
        .overflow_event  (w_drop_overflow_event),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_ack         (cfg_ack_drop_w),
        .cfg_read_data   (cfg_data_drop_w)
    );

    drop_assembler #(.CHANNELS(CHANNELS), .PORT(1)) u_drop_assembler_e (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .drop_valid      (e_drop_valid),
        .drop_channel    (e_drop_channel),
        .drop_data       (e_drop_data),
        .drop_j1         (e_drop_j1),
        .buffer_write    (e_buffer_write),
        .buffer_address  (e_buffer_write_address),
        .buffer_data     (e_buffer_write_data),
        .done_write      (e_done_write),
        .done_channel    (e_done_channel),
        .done_ready      (e_done_ready),
        .done_side_rst_n (e_done_side_rst_n),
        .sent_count      (e_sent_count),
        .overflow_event  (e_drop_overflow_event),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_ack         (cfg_ack_drop_e),
        .cfg_read_data   (cfg_data_drop_e)
    );

    sram_2p_512x32 u_drop_buffer_w (
        .write_clk     (clk_core),
        .write_enable  (w_buffer_write),
        .write_address (w_buffer_write_address),
        .write_data    (w_buffer_write_data),
        .read_clk      (clk_fab),
        .read_rst_n    (rst_fab_n),
        .read_enable   (w_buffer_read),
        .read_address  (w_buffer_read_address),
        .read_data     (w_buffer_read_data)
    );

    sram_2p_512x32 u_drop_buffer_e (
        .write_clk     (clk_core),
        .write_enable  (e_buffer_write),
        .write_address (e_buffer_write_address),
        .write_data    (e_buffer_write_data),
        .read_clk      (clk_fab),
        .read_rst_n    (rst_fab_n),
        .read_enable   (e_buffer_read),
        .read_address  (e_buffer_read_address),
        .read_data     (e_buffer_read_data)
    );

    // Completed cells cross to the fabric side by channel number. Each channel's slots are
    // used in order on both sides, and the fabric side's Gray counts of cells sent come back
    // to free them.
    wire [6:0] unused_w_done_level;
    wire [6:0] unused_w_done_read_level;
    wire [6:0] unused_e_done_level;
    wire [6:0] unused_e_done_read_level;

    cdc_fifo #(.WIDTH(3), .ADDR_BITS(6), .READ_SIDE_AT_EDGE(1), .WRITE_SIDE_AT_EDGE(1)) u_done_fifo_w (
        .test_mode        (test_mode),
        .test_rst_n       (rst_n),
        .write_clk        (clk_core),
        .write_rst_n      (rst_core_n),
        .write_enable     (w_done_write),
        .write_data       (w_done_channel),
        .write_ready      (w_done_ready),
        .write_side_rst_n (w_done_side_rst_n),
        .write_level      (unused_w_done_level),
        .read_clk         (clk_fab),
        .read_rst_n       (rst_fab_n),
        .read_enable      (w_done_pop),
        .read_data        (w_done_channel_fab),
        .read_valid       (w_done_valid),
        .read_level       (unused_w_done_read_level),
        .read_side_rst_n  (w_done_side_rst_fab_n)
    );

    sync_bits #(.WIDTH(3 * CHANNELS)) u_sent_sync_w (
        .clk      (clk_core),
        .rst_n    (w_done_side_rst_n),
        .async_in (w_sent_count_fab),
        .sync_out (w_sent_count)
    );

    cdc_fifo #(.WIDTH(3), .ADDR_BITS(6), .READ_SIDE_AT_EDGE(1), .WRITE_SIDE_AT_EDGE(1)) u_done_fifo_e (
        .test_mode        (test_mode),
        .test_rst_n       (rst_n),
        .write_clk        (clk_core),
        .write_rst_n      (rst_core_n),
        .write_enable     (e_done_write),
        .write_data       (e_done_channel),
        .write_ready      (e_done_ready),
        .write_side_rst_n (e_done_side_rst_n),
        .write_level      (unused_e_done_level),
        .read_clk         (clk_fab),
        .read_rst_n       (rst_fab_n),
        .read_enable      (e_done_pop),
        .read_data        (e_done_channel_fab),
        .read_valid       (e_done_valid),
        .read_level       (unused_e_done_read_level),
        .read_side_rst_n  (e_done_side_rst_fab_n)
    );

    sync_bits #(.WIDTH(3 * CHANNELS)) u_sent_sync_e (
        .clk      (clk_core),
        .rst_n    (e_done_side_rst_n),
        .async_in (e_sent_count_fab),
        .sync_out (e_sent_count)
    );

    // FABRIC INGRESS
    wire       ingress_write;
    wire [9:0] ingress_entry_fab;
    wire       ingress_ready;
    wire       ingress_write_rst_n;
    wire [7:0] ingress_level;
    wire       ingress_valid;
    wire [9:0] ingress_entry;
    wire       ingress_pop;
    wire [7:0] unused_ingress_read_level;
    wire       ingress_read_rst_n;

    fabric_rx u_fabric_rx (
        .clk              (clk_fab),
        .rst_n            (rst_fab_n),
        .in_data          (fab_in_data),
        .in_soc           (fab_in_soc),
        .in_ready         (fab_in_ready),
        .ingress_write    (ingress_write),
        .ingress_entry    (ingress_entry_fab),
        .ingress_ready    (ingress_ready),
        .ingress_level    (ingress_level),
        .ingress_side_rst_n (ingress_write_rst_n)
    );

    cdc_fifo #(.WIDTH(10), .ADDR_BITS(7), .READ_SIDE_AT_EDGE(1)) u_ingress_fifo (
        .test_mode        (test_mode),
        .test_rst_n       (rst_n),
        .write_clk        (clk_fab),
        .write_rst_n      (rst_fab_n),
        .write_enable     (ingress_write),
        .write_data       (ingress_entry_fab),
        .write_ready      (ingress_ready),
        .write_side_rst_n (ingress_write_rst_n),
        .write_level      (ingress_level),
        .read_clk         (clk_core),
        .read_rst_n       (rst_core_n),
        .read_enable      (ingress_pop),
        .read_data        (ingress_entry),
        .read_valid       (ingress_valid),
        .read_level       (unused_ingress_read_level),
        .read_side_rst_n  (ingress_read_rst_n)
    );

    // ADD STEERING AND TIME-SLOT INTERCHANGE
    wire                cell_valid;
    wire [3:0]          cell_word_index;
    wire [31:0]         cell_word;
    wire                cell_last;
    wire                cell_abort;
    wire [CHANNELS-1:0] w_cell_channels;
    wire [CHANNELS-1:0] e_cell_channels;
    wire                w_cell_ready;
    wire                e_cell_ready;
    wire                request_valid;
    wire [7:0]          request_tag;
    wire [7:0]          request_opcode;
    wire [15:0]         request_address;
    wire [15:0]         request_data;
    wire                request_ready;
    wire                header_error_event;
    wire                w_underrun_event;
    wire                w_overflow_event;
    wire                e_underrun_event;
    wire                e_overflow_event;

    add_steer #(.CHANNELS(CHANNELS)) u_add_steer (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .ingress_valid     (ingress_valid),
        .ingress_entry     (ingress_entry),
        .ingress_pop       (ingress_pop),
        .ingress_side_rst_n (ingress_read_rst_n),
        .request_valid     (request_valid),
        .request_tag       (request_tag),
        .request_opcode    (request_opcode),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_ready     (request_ready),
        .cell_valid        (cell_valid),
        .cell_word_index   (cell_word_index),
        .cell_word         (cell_word),
        .cell_last         (cell_last),
        .cell_abort        (cell_abort),
        .w_cell_channels   (w_cell_channels),
        .e_cell_channels   (e_cell_channels),
        .w_cell_ready      (w_cell_ready),
        .e_cell_ready      (e_cell_ready),
        .connection_flip   (connection_flip),
        .copy_start        (copy_start),
        .copy_east_fail    (copy_east_fail),
        .copy_done         (copy_done),
        .header_error_event (header_error_event),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_write_data    (cfg_write_data),
        .cfg_ack           (cfg_ack_steer),
        .cfg_read_data     (cfg_data_steer)
    );

    tsi #(.CHANNELS(CHANNELS), .PORT(0)) u_tsi_w (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .cell_valid      (cell_valid),
        .cell_word_index (cell_word_index),
        .cell_word       (cell_word),
        .cell_last       (cell_last),
        .cell_abort      (cell_abort),
        .cell_channels   (w_cell_channels),
        .cell_ready      (w_cell_ready),
        .play_pop        (w_add_pop),
        .play_data       (w_add_data),
        .play_j1         (w_add_j1),
        .fill_high       (w_add_fill_high),
        .fill_low        (w_add_fill_low),
        .channel_used    (w_channel_used),
        .underrun_event  (w_underrun_event),
        .overflow_event  (w_overflow_event),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_ack         (cfg_ack_tsi_w),
        .cfg_read_data   (cfg_data_tsi_w)
    );

    tsi #(.CHANNELS(CHANNELS), .PORT(1)) u_tsi_e (
        .clk             (clk_core),
        .rst_n           (rst_core_n),
        .cell_valid      (cell_valid),
        .cell_word_index (cell_word_index),
        .cell_word       (cell_word),
        .cell_last       (cell_last),
        .cell_abort      (cell_abort),
        .cell_channels   (e_cell_channels),
        .cell_ready      (e_cell_ready),
        .play_pop        (e_add_pop),
        .play_data       (e_add_data),
        .play_j1         (e_add_j1),
        .fill_high       (e_add_fill_high),
        .fill_low        (e_add_fill_low),
        .channel_used    (e_channel_used),
        .underrun_event  (e_underrun_event),
        .overflow_event  (e_overflow_event),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_address     (cfg_address),
        .cfg_write_data  (cfg_write_data),
        .cfg_ack         (cfg_ack_tsi_e),
        .cfg_read_data   (cfg_data_tsi_e)
    );

    // CONFIGURATION AND REPLIES
    wire        reply_write;
    wire [55:0] reply_data;
    wire        reply_ready;
    wire        reply_write_rst_n;
    wire [2:0]  reply_level;
    wire        reply_valid;
    wire [55:0] reply_data_fab;
    wire        reply_pop;
    wire [2:0]  unused_reply_read_level;
    wire        unused_reply_read_rst_n;
    wire [15:0] events;

    assign events = {
        6'd0,
        header_error_event,
        swap_cancel_event,
        swap_done_event,
        w_drop_overflow_event | e_drop_overflow_event,
        w_overflow_event | e_overflow_event,
        w_underrun_event | e_underrun_event,
        ew_slip_event,                         // West transmit
        we_slip_event,                         // East transmit
        ew_stream_lost,                        // East receive
        we_stream_lost                         // West receive
    };

    config_ctrl u_config_ctrl (
        .clk               (clk_core),
        .rst_n             (rst_core_n),
        .request_valid     (request_valid),
        .request_tag       (request_tag),
        .request_opcode    (request_opcode),
        .request_address   (request_address),
        .request_data      (request_data),
        .request_ready     (request_ready),
        .cfg_valid         (cfg_valid),
        .cfg_write         (cfg_write),
        .cfg_address       (cfg_address),
        .cfg_write_data    (cfg_write_data),
        .cfg_ack           (cfg_ack),
        .cfg_read_data     (cfg_read_data),
        .own_cfg_ack       (cfg_ack_control),
        .own_cfg_read_data (cfg_data_control),
        .swap_command      (swap_command),
        .validate_command  (validate_command),
        .swap_accept       (swap_accept),
        .tables_busy       (tables_busy),
        .standby_valid     (standby_valid),
        .swap_armed        (swap_armed),
        .bank_we           (bank_we),
        .bank_ew           (bank_ew),
        .soft_reset        (soft_reset_request),
        .reply_write       (reply_write),
        .reply_data        (reply_data),
        .reply_ready       (reply_ready),
        .reply_level       (reply_level),
        .reply_side_rst_n  (reply_write_rst_n),
        .events            (events),
        .irq               (irq)
    );

    cdc_fifo #(.WIDTH(56), .ADDR_BITS(2), .READ_SIDE_AT_EDGE(1), .WRITE_SIDE_AT_EDGE(1)) u_reply_fifo (
        .test_mode        (test_mode),
        .test_rst_n       (rst_n),
        .write_clk        (clk_core),
        .write_rst_n      (rst_core_n),
        .write_enable     (reply_write),
        .write_data       (reply_data),
        .write_ready      (reply_ready),
        .write_side_rst_n (reply_write_rst_n),
        .write_level      (reply_level),
        .read_clk         (clk_fab),
        .read_rst_n       (rst_fab_n),
        .read_enable      (reply_pop),
        .read_data        (reply_data_fab),
        .read_valid       (reply_valid),
        .read_level       (unused_reply_read_level),
        .read_side_rst_n  (unused_reply_read_rst_n)
    );

    // FABRIC EGRESS
    wire [7:0] fab_out_data_functional;

    fabric_tx #(.CHANNELS(CHANNELS)) u_fabric_tx (
        .clk               (clk_fab),
        .rst_n             (rst_fab_n),
        .w_done_valid      (w_done_valid),
        .w_done_channel    (w_done_channel_fab),
        .w_done_pop        (w_done_pop),
        .w_done_side_rst_n (w_done_side_rst_fab_n),
        .w_sent_count      (w_sent_count_fab),
        .w_buffer_read     (w_buffer_read),
        .w_buffer_address  (w_buffer_read_address),
        .w_buffer_data     (w_buffer_read_data),
        .e_done_valid      (e_done_valid),
        .e_done_channel    (e_done_channel_fab),
        .e_done_pop        (e_done_pop),
        .e_done_side_rst_n (e_done_side_rst_fab_n),
        .e_sent_count      (e_sent_count_fab),
        .e_buffer_read     (e_buffer_read),
        .e_buffer_address  (e_buffer_read_address),
        .e_buffer_data     (e_buffer_read_data),
        .reply_valid       (reply_valid),
        .reply_data        (reply_data_fab),
        .reply_pop         (reply_pop),
        .out_data          (fab_out_data_functional),
        .out_soc           (fab_out_soc)
    );

    // FORWARDED FABRIC CLOCK
    assign fab_out_clk = clk_fab;

    // SCAN CHAIN ENDS
    // Chains are stitched after synthesis. Their tails leave on functional output pads in
    // test mode; the tail buffers are placeholders that the stitching step reconnects.
    wire [7:0] scan_out;

    genvar chain;
    generate
        for (chain = 0; chain < 8; chain = chain + 1) begin : g_scan_tail
            (* keep *) sg13g2_buf_1 u_tail (
                .A (1'b0),
                .X (scan_out[chain])
            );
        end
    endgenerate

    assign fab_out_data = test_mode ? {fab_out_data_functional[7:6], scan_out[5:0]} : fab_out_data_functional;
    assign w_tx_data = test_mode ? {w_tx_data_functional[7:1], scan_out[6]} : w_tx_data_functional;
    assign e_tx_data = test_mode ? {e_tx_data_functional[7:1], scan_out[7]} : e_tx_data_functional;

endmodule
