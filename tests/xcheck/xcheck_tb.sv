// Four-state reset check: no output pin may be X or Z once the reset has taken effect.
`timescale 1ns / 1fs

module xcheck_tb;

    // CLOCKS
    reg core_clk = 1'b0;
    reg w_rx_clk = 1'b0;
    reg e_rx_clk = 1'b0;
    reg fab_in_clk = 1'b0;

    always #4.2553 core_clk = ~core_clk;
    always #6.43005 w_rx_clk = ~w_rx_clk;
    always #5.0 fab_in_clk = ~fab_in_clk;

    // The East line clock runs at the West frequency with a phase offset.
    initial begin
        #2.1;
        forever #6.43005 e_rx_clk = ~e_rx_clk;
    end

    // INPUTS
    reg rst_n = 1'b1;

    wire [7:0] w_tx_data;
    wire [7:0] e_tx_data;
    wire [7:0] fab_out_data;
    wire       w_tx_clk, w_tx_spe, w_tx_c1j1;
    wire       e_tx_clk, e_tx_spe, e_tx_c1j1;
    wire       fab_in_ready, fab_out_clk, fab_out_soc, irq;

    inchworm dut (
        .w_rx_clk     (w_rx_clk),
        .w_rx_data    (8'h00),
        .w_rx_spe     (1'b0),
        .w_rx_c1j1    (1'b0),
        .w_tx_clk     (w_tx_clk),
        .w_tx_data    (w_tx_data),
        .w_tx_spe     (w_tx_spe),
        .w_tx_c1j1    (w_tx_c1j1),
        .e_rx_clk     (e_rx_clk),
        .e_rx_data    (8'h00),
        .e_rx_spe     (1'b0),
        .e_rx_c1j1    (1'b0),
        .e_tx_clk     (e_tx_clk),
        .e_tx_data    (e_tx_data),
        .e_tx_spe     (e_tx_spe),
        .e_tx_c1j1    (e_tx_c1j1),
        .fab_in_clk   (fab_in_clk),
        .fab_in_data  (8'h00),
        .fab_in_soc   (1'b0),
        .fab_in_ready (fab_in_ready),
        .fab_out_clk  (fab_out_clk),
        .fab_out_data (fab_out_data),
        .fab_out_soc  (fab_out_soc),
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .w_sf         (1'b0),
        .e_sf         (1'b0),
        .irq          (irq)
    );

    // CHECKED PINS
    localparam integer PINS = 34;

    wire [PINS-1:0] pins = {
        fab_in_ready, fab_out_soc, w_tx_spe, w_tx_c1j1, e_tx_spe, e_tx_c1j1, irq,
        w_tx_clk, e_tx_clk, fab_out_clk,
        w_tx_data, e_tx_data, fab_out_data
    };

    string names [0:PINS-1];
    integer unknown_count [0:PINS-1];
    integer change_count [0:PINS-1];
    real first_unknown [0:PINS-1];

    initial begin
        names[33] = "fab_in_ready";
        names[32] = "fab_out_soc";
        names[31] = "w_tx_spe";
        names[30] = "w_tx_c1j1";
        names[29] = "e_tx_spe";
        names[28] = "e_tx_c1j1";
        names[27] = "irq";
        names[26] = "w_tx_clk";
        names[25] = "e_tx_clk";
        names[24] = "fab_out_clk";
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            names[16 + bit_index] = $sformatf("w_tx_data[%0d]", bit_index);
            names[8 + bit_index] = $sformatf("e_tx_data[%0d]", bit_index);
            names[bit_index] = $sformatf("fab_out_data[%0d]", bit_index);
        end
        for (int pin = 0; pin < PINS; pin++) begin
            unknown_count[pin] = 0;
            change_count[pin] = 0;
            first_unknown[pin] = -1.0;
        end
    end

    // SAMPLING
    // Every edge of every input clock is a sample point, taken 1 ps later so that the
    // registers and the logic behind them have settled.
    reg            checking = 1'b0;
    integer        samples = 0;
    reg [PINS-1:0] last_sample;

    task automatic sample;
        #0.001;
        if (checking) begin
            for (int pin = 0; pin < PINS; pin++) begin
                if (samples > 0 && pins[pin] !== last_sample[pin]) change_count[pin]++;
                if ($isunknown(pins[pin])) begin
                    if (unknown_count[pin] == 0) first_unknown[pin] = $realtime;
                    unknown_count[pin]++;
                end
            end
            last_sample = pins;
            samples++;
        end
    endtask

    always @(core_clk) sample();
    always @(w_rx_clk) sample();
    always @(e_rx_clk) sample();
    always @(fab_in_clk) sample();

    // SEQUENCE
    real reset_start = 20.0;
    real reset_length = 400.0;
    real settle = 100.0;          // reset low this long before the first sample
    real duration;

    initial begin
        if (!$value$plusargs("duration_ns=%f", duration)) $fatal(1, "no +duration_ns");
        #(reset_start);
        rst_n = 1'b0;
        #(settle);
        checking = 1'b1;
        #(reset_length - settle);
        rst_n = 1'b1;
        #(duration - reset_start - reset_length);
        checking = 1'b0;
        report();
        $finish;
    end

    task automatic report;
        integer failed = 0;
        $display("xcheck: rst_n low from %0.1f to %0.1f ns, samples from %0.1f to %0.1f ns",
                 reset_start, reset_start + reset_length, reset_start + settle, duration);
        $display("xcheck: %0d samples on every edge of core_clk, w_rx_clk, e_rx_clk, fab_in_clk",
                 samples);
        for (int pin = PINS - 1; pin >= 0; pin--) begin
            if (unknown_count[pin] == 0) begin
                $display("pin %-16s known, %0d changes", names[pin], change_count[pin]);
            end else begin
                failed++;
                $display("pin %-16s UNKNOWN in %0d samples, first at %0.3f ns",
                         names[pin], unknown_count[pin], first_unknown[pin]);
            end
        end
        $display("xcheck result: %0d pins, %0d unknown", PINS, failed);
    endtask

endmodule
