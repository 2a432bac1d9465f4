// Bank swap control: SWAP commands, signal-fail pins and the flips of both directions.
module switch_ctrl (
    input  wire clk,
    input  wire rst_n,

    input  wire w_sf,
    input  wire e_sf,
    input  wire swap_command,
    input  wire validate_command,
    output wire swap_accept,
    output wire tables_busy,
    output reg  standby_valid,

    output reg  load_west_fail,
    output reg  load_east_fail,
    output reg  copy_start,
    output reg  copy_east_fail,
    input  wire copy_done,

    output wire swap_armed,
    input  wire we_flip,
    input  wire ew_flip,
    output wire connection_flip,
    output reg  swap_done_event,
    output reg  swap_cancel_event
);

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] COPY = 2'd1;
    localparam [1:0] ARMED = 2'd2;

    reg  [1:0] state;
    reg        w_sf_q;
    reg        e_sf_q;
    reg        pending_west;             // pin edges waiting for the swap in progress
    reg        pending_east;
    reg        queued;                   // accepted SWAP waiting for the swap in progress
    reg        we_done;
    reg        ew_done;
    reg  [1:0] settle;                   // pin levels seen since reset

    // TRIGGERS
    // A pin edge beats a command in the same cycle, and West goes before East. The pin
    // synchronizer comes out of reset low, so a pin that is already high when reset ends
    // must not be taken for an edge.
    wire idle = state == IDLE;
    wire settled = settle == 2'd3;
    wire west_edge = w_sf & ~w_sf_q & settled;
    wire east_edge = e_sf & ~e_sf_q & settled;
    wire west_wanted = pending_west | west_edge;
    wire east_wanted = pending_east | east_edge;
    wire start_west = idle & west_wanted;
    wire start_east = idle & ~west_wanted & east_wanted;

    assign swap_accept = swap_command & standby_valid & ~west_edge & ~east_edge & ~queued;

    wire start_command = idle & ~west_wanted & ~east_wanted & (queued | swap_accept);

    // FLIPS
    wire we_flipped = we_done | we_flip;
    wire ew_flipped = ew_done | ew_flip;
    wire both_flipped = (state == ARMED) & we_flipped & ew_flipped;

    assign swap_armed = state == ARMED;
    assign tables_busy = ~idle | queued | pending_west | pending_east;
    assign connection_flip = (state == ARMED) & ~we_done & ~ew_done & (we_flip | ew_flip);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            w_sf_q <= 1'b0;
            e_sf_q <= 1'b0;
            settle <= 2'd0;
            pending_west <= 1'b0;
            pending_east <= 1'b0;
            queued <= 1'b0;
            we_done <= 1'b0;
            ew_done <= 1'b0;
            standby_valid <= 1'b0;
            load_west_fail <= 1'b0;
            load_east_fail <= 1'b0;
            copy_start <= 1'b0;
            copy_east_fail <= 1'b0;
            swap_done_event <= 1'b0;
            swap_cancel_event <= 1'b0;
        end else begin
            w_sf_q <= w_sf;
            e_sf_q <= e_sf;
            if (!settled) begin
                settle <= settle + 2'd1;
            end
            pending_west <= west_wanted & ~start_west;
            pending_east <= east_wanted & ~start_east;
            load_west_fail <= start_west;
            load_east_fail <= start_east;
            copy_start <= start_west | start_east;
            swap_done_event <= both_flipped;
            swap_cancel_event <= 1'b0;

            if (start_west || start_east) begin
                copy_east_fail <= start_east;
            end

            if (start_command) begin
                queued <= 1'b0;
            end else if (swap_accept) begin
                queued <= 1'b1;
            end

            if (validate_command) begin
                standby_valid <= 1'b1;
            end

            case (state)
                IDLE: begin
                    if (start_west || start_east) begin
                        state <= COPY;
                    end else if (start_command) begin
                        state <= ARMED;
                    end
                end
                COPY: begin
                    if (copy_done) begin
                        state <= ARMED;
                        standby_valid <= 1'b0;
                        swap_cancel_event <= queued | swap_accept;
                        queued <= 1'b0;
                    end
                end
                default: begin
                    if (both_flipped) begin
                        state <= IDLE;
                        we_done <= 1'b0;
                        ew_done <= 1'b0;
                    end else begin
                        we_done <= we_flipped;
                        ew_done <= ew_flipped;
                    end
                end
            endcase
        end
    end

endmodule
