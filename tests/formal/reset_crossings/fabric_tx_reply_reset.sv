// Fabric transmitter with replies only, in the cycle a core reset asserts.
module fabric_tx_reply_reset (
    input  wire        clk,
    input  wire        reply_valid,
    input  wire [55:0] reply_data,
    input  wire [55:0] stale_reply,
    input  wire        core_reset
);

    fabric_tx_reset u_reset (
        .clk             (clk),
        .w_done_valid    (1'b0),
        .w_done_channel  (3'd0),
        .e_done_valid    (1'b0),
        .e_done_channel  (3'd0),
        .reply_valid     (reply_valid),
        .reply_data      (reply_data),
        .w_buffer_data   (32'd0),
        .e_buffer_data   (32'd0),
        .w_stale_channel (3'd0),
        .e_stale_channel (3'd0),
        .stale_reply     (stale_reply),
        .core_reset      (core_reset)
    );

endmodule
