// Bank swap control and the add-steering copy, connected as in the core, against the copy-start rule.
module switch_ctrl_copy (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        w_sf,
    input  wire        e_sf,
    input  wire        swap_command,
    input  wire        validate_command,
    input  wire        we_flip,
    input  wire        ew_flip,

    input  wire        ingress_valid,
    input  wire [9:0]  ingress_entry,
    input  wire        ingress_side_rst_n,
    input  wire        request_ready,
    input  wire        w_cell_ready,
    input  wire        e_cell_ready,

    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [15:0] cfg_address,
    input  wire [15:0] cfg_write_data
);

    localparam CHANNELS = 6;

    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    // CONTROL
    wire copy_start;
    wire copy_east_fail;
    wire copy_done;
    wire connection_flip;

    switch_ctrl u_switch_ctrl (
        .clk               (clk),
        .rst_n             (rst_n),
        .w_sf              (w_sf),
        .e_sf              (e_sf),
        .swap_command      (swap_command),
        .validate_command  (validate_command),
        .swap_accept       (),
        .tables_busy       (),
        .standby_valid     (),
        .load_west_fail    (),
        .load_east_fail    (),
        .copy_start        (copy_start),
        .copy_east_fail    (copy_east_fail),
        .copy_done         (copy_done),
        .swap_armed        (),
        .we_flip           (we_flip),
        .ew_flip           (ew_flip),
        .connection_flip   (connection_flip),
        .swap_done_event   (),
        .swap_cancel_event ()
    );

    // ADD STEERING
    add_steer #(.CHANNELS(CHANNELS)) u_add_steer (
        .clk                (clk),
        .rst_n              (rst_n),
        .ingress_valid      (ingress_valid),
        .ingress_entry      (ingress_entry),
        .ingress_pop        (),
        .ingress_side_rst_n (ingress_side_rst_n),
        .request_valid      (),
        .request_tag        (),
        .request_opcode     (),
        .request_address    (),
        .request_data       (),
        .request_ready      (request_ready),
        .cell_valid         (),
        .cell_word_index    (),
        .cell_word          (),
        .cell_last          (),
        .cell_abort         (),
        .w_cell_channels    (),
        .e_cell_channels    (),
        .w_cell_ready       (w_cell_ready),
        .e_cell_ready       (e_cell_ready),
        .connection_flip    (connection_flip),
        .copy_start         (copy_start),
        .copy_east_fail     (copy_east_fail),
        .copy_done          (copy_done),
        .header_error_event (),
        .cfg_valid          (cfg_valid),
        .cfg_write          (cfg_write),
        .cfg_address        (cfg_address),
        .cfg_write_data     (cfg_write_data),
        .cfg_ack            (),
        .cfg_read_data      ()
    );

    // COPY-START RULE
    // This is the add-steering miter's input assumption, register for register. A copy
    // counts as outstanding from the edge after its copy_start until copy_done, and a
    // copy_done in the cycle of a copy_start does not end the copy that starts there.
    reg copy_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_busy <= 1'b0;
        end else if (copy_start) begin
            copy_busy <= 1'b1;
        end else if (copy_done) begin
            copy_busy <= 1'b0;
        end
    end

    wire copy_outstanding = copy_busy & ~copy_done;

    always_comb begin
        if (!started) assume (!rst_n);
        assert (!(copy_start && copy_outstanding));
    end

    // ONE COPY AT A TIME
    // Induction on the rule alone fails from states where add_steer still holds a copy
    // that switch_ctrl has left. switch_ctrl is in COPY from the cycle of copy_start to the
    // cycle of copy_done, and add_steer holds the copy, as a fail copy or folded into the
    // clear sweep, in the cycles between. The bounded run leaves these checks out, so its
    // trace ends on the rule itself.
`ifndef BOUNDED_RUN
    wire in_copy = u_switch_ctrl.state == 2'd1;
    wire copy_held = in_copy & ~copy_start;
    wire sweep_copy = u_add_steer.clearing & u_add_steer.clear_copy;

    always_comb begin
        assert (u_switch_ctrl.state != 2'd3);
        assert (copy_busy == copy_held);
        if (copy_start) begin
            assert (in_copy);
        end
        if (u_add_steer.clearing) begin
            assert (!u_add_steer.copy_active);
        end
        if (u_add_steer.copy_active || sweep_copy || copy_done) begin
            assert (copy_held);
        end
        if (copy_done) begin
            assert (!u_add_steer.copy_active && !sweep_copy);
        end
        if (copy_held) begin
            assert (u_add_steer.copy_active || sweep_copy || copy_done);
        end
    end
`endif

endmodule
