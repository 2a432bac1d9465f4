// Receive and transmit maps of both ports, two banks each and the two fail profiles.
module ts_map #(
    parameter CHANNELS = 6
) (
    input  wire                clk,
    input  wire                rst_n,

    input  wire [3:0]          we_timeslot,
    output wire [4:0]          we_rx_entry,
    output wire [4:0]          we_tx_entry,
    input  wire                we_flip,
    input  wire [3:0]          ew_timeslot,
    output wire [4:0]          ew_rx_entry,
    output wire [4:0]          ew_tx_entry,
    input  wire                ew_flip,

    input  wire                load_west_fail,
    input  wire                load_east_fail,
    output reg  [CHANNELS-1:0] w_channel_used,
    output reg  [CHANNELS-1:0] e_channel_used,
    output reg                 bank_we,
    output reg                 bank_ew,

    input  wire                cfg_valid,
    input  wire                cfg_write,
    input  wire [15:0]         cfg_address,
    input  wire [15:0]         cfg_write_data,
    output reg                 cfg_ack,
    output reg  [15:0]         cfg_read_data
);

    // Maps are numbered as in the address (bits 5:4): West receive, East receive, West
    // transmit, East transmit. Entry m*12 + ts of each set holds map m, timeslot ts.
    // The West receive and East transmit maps are switched by bank_we, the others by
    // bank_ew.
    localparam WEST_RX = 0;
    localparam EAST_RX = 1;
    localparam WEST_TX = 2;
    localparam EAST_TX = 3;

    integer slot;
    integer entry;

    reg [4:0] bank_a [0:47];
    reg [4:0] bank_b [0:47];
    reg [4:0] west_fail [0:47];
    reg [4:0] east_fail [0:47];

    // ACTIVE ENTRIES
    wire [4:0] active_entry [0:47];
    wire [1:0] bank_of_map = {bank_ew, bank_we};

    genvar active_index;
    generate
        for (active_index = 0; active_index < 48; active_index = active_index + 1) begin : g_active
            assign active_entry[active_index] = bank_of_map[in_group_ew(active_index)]
                                              ? bank_b[active_index] : bank_a[active_index];
        end
    endgenerate

    // LOOK-UPS
    assign we_rx_entry = lookup(WEST_RX, we_timeslot);
    assign we_tx_entry = lookup(EAST_TX, we_timeslot);
    assign ew_rx_entry = lookup(EAST_RX, ew_timeslot);
    assign ew_tx_entry = lookup(WEST_TX, ew_timeslot);

    function [4:0] lookup;
        input integer map_index;
        input [3:0]   timeslot;
        integer       candidate;
        begin
            lookup = 5'd0;
            for (candidate = 0; candidate < 12; candidate = candidate + 1) begin
                if (timeslot == candidate[3:0]) begin
                    lookup = active_entry[map_index * 12 + candidate];
                end
            end
        end
    endfunction

    // ADD CHANNELS IN SERVICE
    reg [CHANNELS-1:0] west_used;
    reg [CHANNELS-1:0] east_used;
    integer channel;

    always @(*) begin
        west_used = {CHANNELS{1'b0}};
        east_used = {CHANNELS{1'b0}};
        for (slot = 0; slot < 12; slot = slot + 1) begin
            for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
                if (active_entry[WEST_TX * 12 + slot] == {2'd1, channel[2:0]}) begin
                    west_used[channel] = 1'b1;
                end
                if (active_entry[EAST_TX * 12 + slot] == {2'd1, channel[2:0]}) begin
                    east_used[channel] = 1'b1;
                end
            end
        end
    end

    // CONFIGURATION DECODE
    // Pages: 1 standby, 2 West-fail profile, 3 East-fail profile, 4 active (read only).
    wire [2:0] page = cfg_address[10:8];
    wire [1:0] address_map = cfg_address[5:4];
    wire [3:0] address_slot = cfg_address[3:0];
    wire       map_address = (cfg_address[15:11] == 5'd0) && (page >= 3'd1) && (page <= 3'd4)
                          && (cfg_address[7:6] == 2'd0) && (address_slot < 4'd12);
    wire       access = cfg_valid && map_address && !(cfg_write && (page == 3'd4));
    wire [5:0] address_entry = ({4'd0, address_map} * 6'd12) + {2'd0, address_slot};
    wire       address_group = (address_map == 2'd1) || (address_map == 2'd2);
    wire       address_active_b = address_group ? bank_ew : bank_we;

    // READ PIPELINE
    // A read takes two cycles: the entry index is registered first, so the read-back
    // mux is a tree driven from flops instead of a chain driven from the bus.
    reg       read_pending;
    reg       ack_pending;
    reg [5:0] read_index;
    reg [2:0] read_page;
    reg       read_group;
    reg [4:0] read_entry;

    always @(*) begin
        case (read_page)
            3'd1: read_entry = (read_group ? bank_ew : bank_we) ? bank_a[read_index] : bank_b[read_index];
            3'd2: read_entry = west_fail[read_index];
            3'd3: read_entry = east_fail[read_index];
            default: read_entry = active_entry[read_index];
        endcase
    end

    // TABLES
    // A fail profile load replaces the whole standby bank and wins over a write.
    wire write_standby = access && cfg_write && (page == 3'd1);
    wire write_west_fail = access && cfg_write && (page == 3'd2);
    wire write_east_fail = access && cfg_write && (page == 3'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 48; entry = entry + 1) begin
                bank_a[entry] <= 5'd0;
                bank_b[entry] <= 5'd0;
                west_fail[entry] <= 5'd0;
                east_fail[entry] <= 5'd0;
            end
        end else begin
            for (entry = 0; entry < 48; entry = entry + 1) begin
                if (load_west_fail || load_east_fail) begin
                    if (bank_of_map[in_group_ew(entry)]) begin
                        bank_a[entry] <= load_west_fail ? west_fail[entry] : east_fail[entry];
                    end else begin
                        bank_b[entry] <= load_west_fail ? west_fail[entry] : east_fail[entry];
                    end
                end else if (write_standby && (address_entry == entry[5:0])) begin
                    if (address_active_b) begin
                        bank_a[entry] <= cfg_write_data[4:0];
                    end else begin
                        bank_b[entry] <= cfg_write_data[4:0];
                    end
                end
                if (write_west_fail && (address_entry == entry[5:0])) begin
                    west_fail[entry] <= cfg_write_data[4:0];
                end
                if (write_east_fail && (address_entry == entry[5:0])) begin
                    east_fail[entry] <= cfg_write_data[4:0];
                end
            end
        end
    end

    function in_group_ew;
        input integer entry_index;
        begin
            in_group_ew = ((entry_index / 12) == EAST_RX) || ((entry_index / 12) == WEST_TX);
        end
    endfunction

    // BANK SELECTS AND OUTPUTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_we <= 1'b0;
            bank_ew <= 1'b0;
            w_channel_used <= {CHANNELS{1'b0}};
            e_channel_used <= {CHANNELS{1'b0}};
            cfg_ack <= 1'b0;
            cfg_read_data <= 16'd0;
            ack_pending <= 1'b0;
            read_pending <= 1'b0;
            read_index <= 6'd0;
            read_page <= 3'd0;
            read_group <= 1'b0;
        end else begin
            bank_we <= bank_we ^ we_flip;
            bank_ew <= bank_ew ^ ew_flip;
            w_channel_used <= west_used;
            e_channel_used <= east_used;
            ack_pending <= access;
            read_pending <= access && !cfg_write;
            read_index <= address_entry;
            read_page <= page;
            read_group <= address_group;
            cfg_ack <= ack_pending;
            cfg_read_data <= read_pending ? {11'd0, read_entry} : 16'd0;
        end
    end

endmodule
