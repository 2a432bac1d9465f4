// Configuration controller: executes host requests in order and answers each with a reply.
module config_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        request_valid,
    input  wire [7:0]  request_tag,
    input  wire [7:0]  request_opcode,
    input  wire [15:0] request_address,
    input  wire [15:0] request_data,
    output wire        request_ready,

    output wire        cfg_valid,
    output wire        cfg_write,
    output wire [15:0] cfg_address,
    output wire [15:0] cfg_write_data,
    input  wire        cfg_ack,
    input  wire [15:0] cfg_read_data,
    output reg         own_cfg_ack,
    output reg  [15:0] own_cfg_read_data,

    output wire        swap_command,
    output wire        validate_command,
    input  wire        swap_accept,
    input  wire        tables_busy,
    input  wire        standby_valid,
    input  wire        swap_armed,
    input  wire        bank_we,
    input  wire        bank_ew,
    output reg  [3:0]  soft_reset,

    output wire        reply_write,
    output wire [55:0] reply_data,
    input  wire        reply_ready,
    input  wire [2:0]  reply_level,
    input  wire        reply_side_rst_n,

    input  wire [15:0] events,
    output reg         irq
);

    localparam [7:0] OP_WRITE = 8'h01;
    localparam [7:0] OP_READ = 8'h02;
    localparam [7:0] OP_SWAP = 8'h03;
    localparam [7:0] OP_VALIDATE = 8'h04;
    localparam [7:0] OP_RESET = 8'h05;

    localparam [2:0] OK = 3'd0;
    localparam [2:0] BUSY = 3'd1;
    localparam [2:0] REFUSED = 3'd2;
    localparam [2:0] BAD_ADDRESS = 3'd3;
    localparam [2:0] BAD_OPCODE = 3'd4;

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ISSUE = 3'd1;
    localparam [2:0] WAIT = 3'd2;
    localparam [2:0] SWAP = 3'd3;
    localparam [2:0] VALIDATE = 3'd4;
    localparam [2:0] REPLY = 3'd5;

    // REQUEST QUEUE
    // Requests come at most one a cell (56 fabric cycles) and finish within about 20 core
    // cycles, so two entries hold the one executing and the next.
    reg  [47:0] slot0;
    reg  [47:0] slot1;
    reg   [1:0] count;
    reg   [2:0] state;

    wire  [7:0] head_tag = slot0[47:40];
    wire  [7:0] head_opcode = slot0[39:32];
    wire [15:0] head_address = slot0[31:16];
    wire [15:0] head_data = slot0[15:0];
    wire  [3:0] outstanding = {1'b0, reply_level} + {2'd0, count};
    wire        accept = request_valid & (outstanding < 4'd4) & (count != 2'd2);
    wire        discard = request_valid & ~accept;
    wire [47:0] incoming = {request_tag, request_opcode, request_address, request_data};
    wire        reply_done = (state == REPLY) & (reply_ready | ~reply_side_rst_n);
    wire        reset_now = (state == IDLE) & (count != 2'd0) & (head_opcode == OP_RESET) & (head_data[0] | head_data[3]);
    wire        pop = reply_done | reset_now;

    assign request_ready = 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot0 <= 48'd0;
            slot1 <= 48'd0;
            count <= 2'd0;
        end else begin
            case ({accept, pop})
                2'b10: begin
                    if (count == 2'd0) begin
                        slot0 <= incoming;
                    end else begin
                        slot1 <= incoming;
                    end
                    count <= count + 2'd1;
                end
                2'b01: begin
                    slot0 <= slot1;
                    count <= count - 2'd1;
                end
                2'b11: begin
                    if (count == 2'd1) begin
                        slot0 <= incoming;
                    end else begin
                        slot0 <= slot1;
                        slot1 <= incoming;
                    end
                end
                default: ;
            endcase
        end
    end

    // EXECUTION
    reg  [4:0] wait_count;
    reg  [2:0] reply_status;
    reg [15:0] reply_value;
    reg        reset_after;          // a line-only RESET pulses after its reply

    wire       table_address = ((head_address[15:10] == 6'd0) & (head_address[9:8] != 2'd0))
                             | (head_address[15:9] == 7'b0001000);
    wire       blocked = (head_opcode == OP_WRITE) & table_address & tables_busy;

    // Busy tables are checked in the cycle of the pulse itself, so a pin edge in that cycle wins.
    assign cfg_valid = (state == ISSUE) & ~blocked;
    assign cfg_write = (head_opcode == OP_WRITE);
    assign cfg_address = head_address;
    assign cfg_write_data = head_data;
    assign swap_command = (state == SWAP);
    assign validate_command = (state == VALIDATE) & ~tables_busy;
    assign reply_write = (state == REPLY) & reply_ready;
    assign reply_data = {head_tag, head_opcode, head_address, reply_value, 5'd0, reply_status};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            wait_count <= 5'd0;
            reply_status <= OK;
            reply_value <= 16'd0;
            reset_after <= 1'b0;
            soft_reset <= 4'd0;
        end else begin
            soft_reset <= 4'd0;
            case (state)
                IDLE: begin
                    reply_status <= OK;
                    reply_value <= head_data;
                    reset_after <= 1'b0;
                    if (count != 2'd0) begin
                        case (head_opcode)
                            OP_WRITE, OP_READ: begin
                                state <= ISSUE;
                            end
                            OP_SWAP: begin
                                state <= SWAP;
                            end
                            OP_VALIDATE: begin
                                state <= VALIDATE;
                            end
                            OP_RESET: begin
                                if (reset_now) begin
                                    soft_reset <= head_data[3:0];
                                end else begin
                                    reset_after <= 1'b1;
                                    state <= REPLY;
                                end
                            end
                            default: begin
                                reply_status <= BAD_OPCODE;
                                state <= REPLY;
                            end
                        endcase
                    end
                end
                ISSUE: begin
                    wait_count <= 5'd0;
                    if (blocked) begin
                        reply_status <= BUSY;
                        state <= REPLY;
                    end else begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    wait_count <= wait_count + 5'd1;
                    if (cfg_ack) begin
                        if (head_opcode == OP_READ) begin
                            reply_value <= cfg_read_data;
                        end
                        state <= REPLY;
                    end else if (wait_count == 5'd15) begin
                        reply_status <= BAD_ADDRESS;
                        if (head_opcode == OP_READ) begin
                            reply_value <= 16'd0;
                        end
                        state <= REPLY;
                    end
                end
                SWAP: begin
                    reply_status <= swap_accept ? OK : REFUSED;
                    state <= REPLY;
                end
                VALIDATE: begin
                    reply_status <= tables_busy ? BUSY : OK;
                    state <= REPLY;
                end
                default: begin
                    // While the fabric side is in reset the reply is lost, as the replies already queued are.
                    if (reply_done) begin
                        if (reset_after) begin
                            soft_reset <= head_data[3:0];
                        end
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // OWN REGISTERS
    reg [10:0] irq_status;
    reg [10:0] irq_mask;
    reg [15:0] request_discards;

    wire       own_page = (cfg_address[15:3] == 13'd0) & (cfg_address[2:0] <= 3'd4);
    wire       own_writable = (cfg_address[2:0] == 3'd2) | (cfg_address[2:0] == 3'd3);
    wire       own_hit = cfg_valid & own_page & (~cfg_write | own_writable);
    wire       own_store = own_hit & cfg_write;
    wire [10:0] irq_clear = (own_store & (cfg_address[2:0] == 3'd2)) ? cfg_write_data[10:0] : 11'd0;
    wire [10:0] irq_set = {discard, events[9:0]};
    reg  [15:0] own_value;

    always @(*) begin
        case (cfg_address[2:0])
            3'd0: own_value = 16'h0ADA;
            3'd1: own_value = {11'd0, bank_ew, bank_we, tables_busy, swap_armed, standby_valid};
            3'd2: own_value = {5'd0, irq_status};
            3'd3: own_value = {5'd0, irq_mask};
            default: own_value = request_discards;
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_cfg_ack <= 1'b0;
            own_cfg_read_data <= 16'd0;
            irq_status <= 11'd0;
            irq_mask <= 11'd0;
            request_discards <= 16'd0;
            irq <= 1'b0;
        end else begin
            own_cfg_ack <= own_hit;
            own_cfg_read_data <= (own_hit & ~cfg_write) ? own_value : 16'd0;
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (own_store & (cfg_address[2:0] == 3'd3)) begin
                irq_mask <= cfg_write_data[10:0];
            end
            if (discard & (request_discards != 16'hFFFF)) begin
                request_discards <= request_discards + 16'd1;
            end
            irq <= |(irq_status & irq_mask);
        end
    end

endmodule
