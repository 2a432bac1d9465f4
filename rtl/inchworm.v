// Inchworm-ADM chip: the core logic inside its pad ring.
module inchworm (
    // WEST RING
    input  wire       w_rx_clk,
    input  wire [7:0] w_rx_data,
    input  wire       w_rx_spe,
    input  wire       w_rx_c1j1,
    output wire       w_tx_clk,
    output wire [7:0] w_tx_data,
    output wire       w_tx_spe,
    output wire       w_tx_c1j1,

    // EAST RING
    input  wire       e_rx_clk,
    input  wire [7:0] e_rx_data,
    input  wire       e_rx_spe,
    input  wire       e_rx_c1j1,
    output wire       e_tx_clk,
    output wire [7:0] e_tx_data,
    output wire       e_tx_spe,
    output wire       e_tx_c1j1,

    // FABRIC LINK
    input  wire       fab_in_clk,
    input  wire [7:0] fab_in_data,
    input  wire       fab_in_soc,
    output wire       fab_in_ready,
    output wire       fab_out_clk,
    output wire [7:0] fab_out_data,
    output wire       fab_out_soc,

    // CLOCK, RESET, TEST, CONTROL
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       w_sf,
    input  wire       e_sf,
    output wire       irq
);

    // PAD TO CORE WIRES
    wire       w_rx_clk_core;
    wire [7:0] w_rx_data_core;
    wire       w_rx_spe_core;
    wire       w_rx_c1j1_core;
    wire       w_tx_clk_core;
    wire [7:0] w_tx_data_core;
    wire       w_tx_spe_core;
    wire       w_tx_c1j1_core;
    wire       e_rx_clk_core;
    wire [7:0] e_rx_data_core;
    wire       e_rx_spe_core;
    wire       e_rx_c1j1_core;
    wire       e_tx_clk_core;
    wire [7:0] e_tx_data_core;
    wire       e_tx_spe_core;
    wire       e_tx_c1j1_core;
    wire       fab_in_clk_core;
    wire [7:0] fab_in_data_core;
    wire       fab_in_soc_core;
    wire       fab_in_ready_core;
    wire       fab_out_clk_core;
    wire [7:0] fab_out_data_core;
    wire       fab_out_soc_core;
    wire       core_clk_core;
    wire       rst_n_core;
    wire       test_mode_core;
    wire       scan_en_core;
    wire       w_sf_core;
    wire       e_sf_core;
    wire       irq_core;

    // WEST PADS
    pad_in u_pad_w_rx_clk (.pad(w_rx_clk), .core(w_rx_clk_core));
    pad_in u_pad_w_rx_spe (.pad(w_rx_spe), .core(w_rx_spe_core));
    pad_in u_pad_w_rx_c1j1 (.pad(w_rx_c1j1), .core(w_rx_c1j1_core));
    pad_out #(.STRONG(1)) u_pad_w_tx_clk (.core(w_tx_clk_core), .pad(w_tx_clk));
    pad_out u_pad_w_tx_spe (.core(w_tx_spe_core), .pad(w_tx_spe));
    pad_out u_pad_w_tx_c1j1 (.core(w_tx_c1j1_core), .pad(w_tx_c1j1));

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_byte_pads
            pad_in u_pad_w_rx_data (.pad(w_rx_data[bit_index]), .core(w_rx_data_core[bit_index]));
            pad_out u_pad_w_tx_data (.core(w_tx_data_core[bit_index]), .pad(w_tx_data[bit_index]));
            pad_in u_pad_e_rx_data (.pad(e_rx_data[bit_index]), .core(e_rx_data_core[bit_index]));
            pad_out u_pad_e_tx_data (.core(e_tx_data_core[bit_index]), .pad(e_tx_data[bit_index]));
            pad_in u_pad_fab_in_data (.pad(fab_in_data[bit_index]), .core(fab_in_data_core[bit_index]));
            pad_out u_pad_fab_out_data (.core(fab_out_data_core[bit_index]), .pad(fab_out_data[bit_index]));
        end
    endgenerate

    // EAST PADS
    pad_in u_pad_e_rx_clk (.pad(e_rx_clk), .core(e_rx_clk_core));
    pad_in u_pad_e_rx_spe (.pad(e_rx_spe), .core(e_rx_spe_core));
    pad_in u_pad_e_rx_c1j1 (.pad(e_rx_c1j1), .core(e_rx_c1j1_core));
    pad_out #(.STRONG(1)) u_pad_e_tx_clk (.core(e_tx_clk_core), .pad(e_tx_clk));
    pad_out u_pad_e_tx_spe (.core(e_tx_spe_core), .pad(e_tx_spe));
    pad_out u_pad_e_tx_c1j1 (.core(e_tx_c1j1_core), .pad(e_tx_c1j1));

    // SOUTH PADS
    pad_in u_pad_fab_in_clk (.pad(fab_in_clk), .core(fab_in_clk_core));
    pad_in u_pad_fab_in_soc (.pad(fab_in_soc), .core(fab_in_soc_core));
    pad_out u_pad_fab_in_ready (.core(fab_in_ready_core), .pad(fab_in_ready));
    pad_out #(.STRONG(1)) u_pad_fab_out_clk (.core(fab_out_clk_core), .pad(fab_out_clk));
    pad_out u_pad_fab_out_soc (.core(fab_out_soc_core), .pad(fab_out_soc));

    // NORTH PADS
    pad_in u_pad_core_clk (.pad(core_clk), .core(core_clk_core));
    pad_in u_pad_rst_n (.pad(rst_n), .core(rst_n_core));
    pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_core));
    pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_core));
    pad_in u_pad_w_sf (.pad(w_sf), .core(w_sf_core));
    pad_in u_pad_e_sf (.pad(e_sf), .core(e_sf_core));
    pad_out u_pad_irq (.core(irq_core), .pad(irq));

    // SUPPLY PADS, ONE SET PER EDGE
    pad_supply u_supply_west ();
    pad_supply u_supply_east ();
    pad_supply u_supply_south ();
    pad_supply u_supply_north ();

    // CORE
    inchworm_core u_core (
        .core_clk     (core_clk_core),
        .rst_n        (rst_n_core),
        .test_mode    (test_mode_core),
        .scan_en      (scan_en_core),
        .w_sf         (w_sf_core),
        .e_sf         (e_sf_core),
        .irq          (irq_core),
        .w_rx_clk     (w_rx_clk_core),
        .w_rx_data    (w_rx_data_core),
        .w_rx_spe     (w_rx_spe_core),
        .w_rx_c1j1    (w_rx_c1j1_core),
        .w_tx_clk     (w_tx_clk_core),
        .w_tx_data    (w_tx_data_core),
        .w_tx_spe     (w_tx_spe_core),
        .w_tx_c1j1    (w_tx_c1j1_core),
        .e_rx_clk     (e_rx_clk_core),
        .e_rx_data    (e_rx_data_core),
        .e_rx_spe     (e_rx_spe_core),
        .e_rx_c1j1    (e_rx_c1j1_core),
        .e_tx_clk     (e_tx_clk_core),
        .e_tx_data    (e_tx_data_core),
        .e_tx_spe     (e_tx_spe_core),
        .e_tx_c1j1    (e_tx_c1j1_core),
        .fab_in_clk   (fab_in_clk_core),
        .fab_in_data  (fab_in_data_core),
        .fab_in_soc   (fab_in_soc_core),
        .fab_in_ready (fab_in_ready_core),
        .fab_out_clk  (fab_out_clk_core),
        .fab_out_data (fab_out_data_core),
        .fab_out_soc  (fab_out_soc_core)
    );

endmodule
