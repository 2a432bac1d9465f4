// Shift testbench: every pad clock at 40 ns, one pseudo-random stream into each chain head.
`timescale 1ns / 1ps

module scan_shift_tb;

    // PAD CLOCK
    reg clock = 1'b0;
    always #20 clock = ~clock;

    // CHAIN HEADS AND TAILS
    reg  [7:0] head = 8'd0;          // chains 0 to 7
    wire [7:0] tail;

    wire [7:0] fab_out_data;
    wire [7:0] w_tx_data;
    wire [7:0] e_tx_data;
    wire       w_tx_clk, w_tx_spe, w_tx_c1j1;
    wire       e_tx_clk, e_tx_spe, e_tx_c1j1;
    wire       fab_in_ready, fab_out_clk, fab_out_soc, irq;

    assign tail = {e_tx_data[0], w_tx_data[0], fab_out_data[5:0]};

    inchworm dut (
        .w_rx_clk     (clock),
        .w_rx_data    ({7'd0, head[6]}),
        .w_rx_spe     (1'b0),
        .w_rx_c1j1    (1'b0),
        .w_tx_clk     (w_tx_clk),
        .w_tx_data    (w_tx_data),
        .w_tx_spe     (w_tx_spe),
        .w_tx_c1j1    (w_tx_c1j1),
        .e_rx_clk     (clock),
        .e_rx_data    ({7'd0, head[7]}),
        .e_rx_spe     (1'b0),
        .e_rx_c1j1    (1'b0),
        .e_tx_clk     (e_tx_clk),
        .e_tx_data    (e_tx_data),
        .e_tx_spe     (e_tx_spe),
        .e_tx_c1j1    (e_tx_c1j1),
        .fab_in_clk   (clock),
        .fab_in_data  ({2'd0, head[5:0]}),
        .fab_in_soc   (1'b0),
        .fab_in_ready (fab_in_ready),
        .fab_out_clk  (fab_out_clk),
        .fab_out_data (fab_out_data),
        .fab_out_soc  (fab_out_soc),
        .core_clk     (clock),
        .rst_n        (1'b1),
        .test_mode    (1'b1),
        .scan_en      (1'b1),
        .w_sf         (1'b0),
        .e_sf         (1'b0),
        .irq          (irq)
    );

    // STREAMS
    // One 32-bit xorshift generator per chain. Each falling edge samples the tails and
    // then drives new head bits, so on a chain of length L the tail logged at cycle n is
    // the head logged at cycle n - L.
    reg [31:0] state [0:7];
    integer    cycles;
    integer    seed;
    integer    cycle;
    integer    chain;
    integer    log;
    reg  [7:0] sampled;
    string     log_name;

    initial begin
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
        if (!$value$plusargs("seed=%d", seed)) $fatal(1, "no +seed");
        if (!$value$plusargs("log=%s", log_name)) $fatal(1, "no +log");
        log = $fopen(log_name, "w");
        if (log == 0) $fatal(1, "cannot open %s", log_name);
        for (chain = 0; chain < 8; chain = chain + 1) begin
            state[chain] = 32'h9e3779b9 * (seed + chain + 1);
            if (state[chain] == 32'd0) state[chain] = 32'h1;
        end

        for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
            @(negedge clock);
            sampled = tail;
            for (chain = 0; chain < 8; chain = chain + 1) begin
                state[chain] = state[chain] ^ (state[chain] << 13);
                state[chain] = state[chain] ^ (state[chain] >> 17);
                state[chain] = state[chain] ^ (state[chain] << 5);
                head[chain] = state[chain][31];
            end
            $fwrite(log, "%0d %b %b\n", cycle, head, sampled);
        end
        $fclose(log);
        $finish;
    end

endmodule
