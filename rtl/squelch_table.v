// Squelch entries and isolated-node masks of both ports, two banks each and the fail profiles.
module squelch_table (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  we_timeslot,
    output wire        we_squelched,
    input  wire        we_flip,
    input  wire [3:0]  ew_timeslot,
    output wire        ew_squelched,
    input  wire        ew_flip,

    input  wire        load_west_fail,
    input  wire        load_east_fail,

    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [15:0] cfg_address,
    input  wire [15:0] cfg_write_data,
    output reg         cfg_ack,
    output reg  [15:0] cfg_read_data
);

    // Entries 0 to 11 are the West squelch entries, 12 to 23 the East ones; mask 0 is
    // West, mask 1 East. West tables switch with the East-to-West direction, East
    // tables with the West-to-East direction.
    integer entry;
    integer port;

    reg [7:0]  entry_a [0:23];
    reg [7:0]  entry_b [0:23];
    reg [7:0]  entry_west_fail [0:23];
    reg [7:0]  entry_east_fail [0:23];
    reg [15:0] mask_a [0:1];
    reg [15:0] mask_b [0:1];
    reg [15:0] mask_west_fail [0:1];
    reg [15:0] mask_east_fail [0:1];

    reg        bank_we;
    reg        bank_ew;
    wire [1:0] bank_of_port = {bank_we, bank_ew};

    // ACTIVE TABLES
    wire [7:0]  active_entry [0:23];
    wire [15:0] active_mask [0:1];

    genvar active_index;
    generate
        for (active_index = 0; active_index < 24; active_index = active_index + 1) begin : g_active_entry
            assign active_entry[active_index] = bank_of_port[active_index / 12]
                                              ? entry_b[active_index] : entry_a[active_index];
        end
        for (active_index = 0; active_index < 2; active_index = active_index + 1) begin : g_active_mask
            assign active_mask[active_index] = bank_of_port[active_index]
                                             ? mask_b[active_index] : mask_a[active_index];
        end
    endgenerate

    // LOOK-UPS
    assign we_squelched = squelch(1, we_timeslot);
    assign ew_squelched = squelch(0, ew_timeslot);

    function squelch;
        input integer port_index;
        input [3:0]   timeslot;
        integer       candidate;
        reg   [7:0]   nodes;
        begin
            nodes = 8'd0;
            for (candidate = 0; candidate < 12; candidate = candidate + 1) begin
                if (timeslot == candidate[3:0]) begin
                    nodes = active_entry[port_index * 12 + candidate];
                end
            end
            squelch = active_mask[port_index][nodes[7:4]] | active_mask[port_index][nodes[3:0]];
        end
    endfunction

    // CONFIGURATION DECODE
    // Pages: 1 standby, 2 West-fail profile, 3 East-fail profile, 4 active (read only).
    wire [2:0] page = cfg_address[10:8];
    wire [7:0] offset = cfg_address[7:0];
    wire       page_ok = (cfg_address[15:11] == 5'd0) && (page >= 3'd1) && (page <= 3'd4);
    wire       entry_address = ((offset[7:4] == 4'h4) || (offset[7:4] == 4'h5)) && (offset[3:0] < 4'd12);
    wire       mask_address = offset[7:1] == 7'h30;
    wire       access = cfg_valid && page_ok && (entry_address || mask_address)
                      && !(cfg_write && (page == 3'd4));
    wire       address_port = mask_address ? offset[0] : offset[4];
    wire [4:0] address_entry = (offset[4] ? 5'd12 : 5'd0) + {1'b0, offset[3:0]};
    wire       address_active_b = bank_of_port[address_port];

    // READ PIPELINE
    // A read takes two cycles: the entry index is registered first, so the read-back
    // mux is a tree driven from flops instead of a chain driven from the bus.
    reg        read_pending;
    reg        ack_pending;
    reg [4:0]  read_index;
    reg [2:0]  read_page;
    reg        read_port;
    reg        read_mask_address;
    reg [7:0]  read_entry;
    reg [15:0] read_mask;

    always @(*) begin
        case (read_page)
            3'd1: read_entry = bank_of_port[read_port] ? entry_a[read_index] : entry_b[read_index];
            3'd2: read_entry = entry_west_fail[read_index];
            3'd3: read_entry = entry_east_fail[read_index];
            default: read_entry = active_entry[read_index];
        endcase
        case (read_page)
            3'd1: read_mask = bank_of_port[read_port] ? mask_a[read_port] : mask_b[read_port];
            3'd2: read_mask = mask_west_fail[read_port];
            3'd3: read_mask = mask_east_fail[read_port];
            default: read_mask = active_mask[read_port];
        endcase
    end

    // TABLES
    // A fail profile load replaces the whole standby bank and wins over a write.
    wire write_entry = access && cfg_write && entry_address;
    wire write_mask = access && cfg_write && mask_address;
    wire load = load_west_fail || load_east_fail;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 24; entry = entry + 1) begin
                entry_a[entry] <= 8'd0;
                entry_b[entry] <= 8'd0;
                entry_west_fail[entry] <= 8'd0;
                entry_east_fail[entry] <= 8'd0;
            end
            for (port = 0; port < 2; port = port + 1) begin
                mask_a[port] <= 16'd0;
                mask_b[port] <= 16'd0;
                mask_west_fail[port] <= 16'd0;
                mask_east_fail[port] <= 16'd0;
            end
        end else begin
            for (entry = 0; entry < 24; entry = entry + 1) begin
                if (load) begin
                    if (bank_of_port[entry / 12]) begin
                        entry_a[entry] <= load_west_fail ? entry_west_fail[entry] : entry_east_fail[entry];
                    end else begin
                        entry_b[entry] <= load_west_fail ? entry_west_fail[entry] : entry_east_fail[entry];
                    end
                end else if (write_entry && (page == 3'd1) && (address_entry == entry[4:0])) begin
                    if (address_active_b) begin
                        entry_a[entry] <= cfg_write_data[7:0];
                    end else begin
                        entry_b[entry] <= cfg_write_data[7:0];
                    end
                end
                if (write_entry && (page == 3'd2) && (address_entry == entry[4:0])) begin
                    entry_west_fail[entry] <= cfg_write_data[7:0];
                end
                if (write_entry && (page == 3'd3) && (address_entry == entry[4:0])) begin
                    entry_east_fail[entry] <= cfg_write_data[7:0];
                end
            end
            for (port = 0; port < 2; port = port + 1) begin
                if (load) begin
                    if (bank_of_port[port]) begin
                        mask_a[port] <= load_west_fail ? mask_west_fail[port] : mask_east_fail[port];
                    end else begin
                        mask_b[port] <= load_west_fail ? mask_west_fail[port] : mask_east_fail[port];
                    end
                end else if (write_mask && (page == 3'd1) && (address_port == port[0])) begin
                    if (address_active_b) begin
                        mask_a[port] <= cfg_write_data;
                    end else begin
                        mask_b[port] <= cfg_write_data;
                    end
                end
                if (write_mask && (page == 3'd2) && (address_port == port[0])) begin
                    mask_west_fail[port] <= cfg_write_data;
                end
                if (write_mask && (page == 3'd3) && (address_port == port[0])) begin
                    mask_east_fail[port] <= cfg_write_data;
                end
            end
        end
    end

    // BANK SELECTS AND CONFIGURATION REPLY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_we <= 1'b0;
            bank_ew <= 1'b0;
            cfg_ack <= 1'b0;
            cfg_read_data <= 16'd0;
            ack_pending <= 1'b0;
            read_pending <= 1'b0;
            read_index <= 5'd0;
            read_page <= 3'd0;
            read_port <= 1'b0;
            read_mask_address <= 1'b0;
        end else begin
            bank_we <= bank_we ^ we_flip;
            bank_ew <= bank_ew ^ ew_flip;
            ack_pending <= access;
            read_pending <= access && !cfg_write;
            read_index <= address_entry;
            read_page <= page;
            read_port <= address_port;
            read_mask_address <= mask_address;
            cfg_ack <= ack_pending;
            if (read_pending) begin
                cfg_read_data <= read_mask_address ? read_mask : {8'd0, read_entry};
            end else begin
                cfg_read_data <= 16'd0;
            end
        end
    end

endmodule
