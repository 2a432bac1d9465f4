// Miter of add_steer against its copy-start variant, with shared inputs and one reset.
module add_steer_copy_miter (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ingress_valid,
    input  wire [9:0]  ingress_entry,
    input  wire        ingress_side_rst_n,
    input  wire        request_ready,
    input  wire        w_cell_ready,
    input  wire        e_cell_ready,

    input  wire        connection_flip,
    input  wire        copy_start,
    input  wire        copy_east_fail,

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

    // QUIET INPUTS
    // The bounded run only has to find a copy start after the clear sweep, so it holds
    // reset, cells, register accesses and flips off. Tying them to constants lets the
    // tools fold away most of both sides, and every trace it finds is still a trace of
    // the full input space.
`ifdef BOUNDED_RUN
    wire applied_rst_n = started;
    wire applied_ingress_valid = 1'b0;
    wire applied_cfg_valid = 1'b0;
    wire applied_connection_flip = 1'b0;
`else
    wire applied_rst_n = rst_n;
    wire applied_ingress_valid = ingress_valid;
    wire applied_cfg_valid = cfg_valid;
    wire applied_connection_flip = connection_flip;
`endif

    // SIDES
    `define ADD_STEER_SIDE(kind, side) \
        wire                side``_ingress_pop; \
        wire                side``_request_valid; \
        wire [7:0]          side``_request_tag; \
        wire [7:0]          side``_request_opcode; \
        wire [15:0]         side``_request_address; \
        wire [15:0]         side``_request_data; \
        wire                side``_cell_valid; \
        wire [3:0]          side``_cell_word_index; \
        wire [31:0]         side``_cell_word; \
        wire                side``_cell_last; \
        wire                side``_cell_abort; \
        wire [CHANNELS-1:0] side``_w_cell_channels; \
        wire [CHANNELS-1:0] side``_e_cell_channels; \
        wire                side``_copy_done; \
        wire                side``_header_error_event; \
        wire                side``_cfg_ack; \
        wire [15:0]         side``_cfg_read_data; \
        kind #(.CHANNELS(CHANNELS)) side ( \
            .clk                (clk), \
            .rst_n              (applied_rst_n), \
            .ingress_valid      (applied_ingress_valid), \
            .ingress_entry      (ingress_entry), \
            .ingress_pop        (side``_ingress_pop), \
            .ingress_side_rst_n (ingress_side_rst_n), \
            .request_valid      (side``_request_valid), \
            .request_tag        (side``_request_tag), \
            .request_opcode     (side``_request_opcode), \
            .request_address    (side``_request_address), \
            .request_data       (side``_request_data), \
            .request_ready      (request_ready), \
            .cell_valid         (side``_cell_valid), \
            .cell_word_index    (side``_cell_word_index), \
            .cell_word          (side``_cell_word), \
            .cell_last          (side``_cell_last), \
            .cell_abort         (side``_cell_abort), \
            .w_cell_channels    (side``_w_cell_channels), \
            .e_cell_channels    (side``_e_cell_channels), \
            .w_cell_ready       (w_cell_ready), \
            .e_cell_ready       (e_cell_ready), \
            .connection_flip    (applied_connection_flip), \
            .copy_start         (copy_start), \
            .copy_east_fail     (copy_east_fail), \
            .copy_done          (side``_copy_done), \
            .header_error_event (side``_header_error_event), \
            .cfg_valid          (applied_cfg_valid), \
            .cfg_write          (cfg_write), \
            .cfg_address        (cfg_address), \
            .cfg_write_data     (cfg_write_data), \
            .cfg_ack            (side``_cfg_ack), \
            .cfg_read_data      (side``_cfg_read_data) \
        );

    `ADD_STEER_SIDE(add_steer, original)
    `ADD_STEER_SIDE(add_steer_mutant, mutant)

    wire [141:0] original_outputs = {
        original_ingress_pop, original_request_valid, original_request_tag, original_request_opcode,
        original_request_address, original_request_data, original_cell_valid, original_cell_word_index,
        original_cell_word, original_cell_last, original_cell_abort, original_w_cell_channels,
        original_e_cell_channels, original_copy_done, original_header_error_event, original_cfg_ack,
        original_cfg_read_data
    };
    wire [141:0] mutant_outputs = {
        mutant_ingress_pop, mutant_request_valid, mutant_request_tag, mutant_request_opcode,
        mutant_request_address, mutant_request_data, mutant_cell_valid, mutant_cell_word_index,
        mutant_cell_word, mutant_cell_last, mutant_cell_abort, mutant_w_cell_channels,
        mutant_e_cell_channels, mutant_copy_done, mutant_header_error_event, mutant_cfg_ack,
        mutant_cfg_read_data
    };

    // INPUT PROTOCOL
    // switch_ctrl raises copy_start for one cycle from its idle state, and it only gets back
    // to idle after copy_done, so a second copy never starts while one is outstanding.
    reg copy_busy;

    always @(posedge clk or negedge applied_rst_n) begin
        if (!applied_rst_n) begin
            copy_busy <= 1'b0;
        end else if (copy_start) begin
            copy_busy <= 1'b1;
        end else if (original_copy_done) begin
            copy_busy <= 1'b0;
        end
    end

    wire copy_outstanding = copy_busy & ~original_copy_done;

    always_comb begin
        if (!started) assume (!applied_rst_n);
        assume (!(copy_start && copy_outstanding));
    end

    // OUTPUTS
    always_comb begin
        assert (original_outputs == mutant_outputs);
    end

    // SAME STATE
    // Both sides hold the same value in every register, the copy push pointer included.
    `define SAME(name) always_comb assert (original.name == mutant.name);

    `SAME(entry_valid)
    `SAME(entry)
    `SAME(in_cell)
    `SAME(cell_add)
    `SAME(cell_config)
    `SAME(byte_count)
    `SAME(header_id)
    `SAME(cell_sequence)
    `SAME(j1_offset)
    `SAME(gather)
    `SAME(sending)
    `SAME(sent)
    `SAME(out_valid)
    `SAME(w_lookup_mask)
    `SAME(e_lookup_mask)

    `SAME(clearing)
    `SAME(clear_index)
    `SAME(clear_use)
    `SAME(clear_copy)

    `SAME(lookup_request)
    `SAME(header_errors)
    `SAME(unknown_cells)
    `SAME(short_cells)
    `SAME(request_valid)
    `SAME(request_tag)
    `SAME(request_opcode)
    `SAME(request_address)
    `SAME(request_data)
    `SAME(header_error_event)

    `SAME(cell_word)
    `SAME(cell_word_index)
    `SAME(cell_last)
    `SAME(cell_abort)
    `SAME(w_cell_channels)
    `SAME(e_cell_channels)

    `SAME(select_w)
    `SAME(select_e)
    `SAME(table_pending)
    `SAME(table_port)
    `SAME(table_active)
    `SAME(table_write)
    `SAME(table_cid)
    `SAME(table_data)

    `SAME(lookup_stage1)
    `SAME(lookup_stage2)
    `SAME(lookup_select1)
    `SAME(lookup_select2)

    `SAME(copy_active)
    `SAME(copy_east)
    `SAME(copy_read_index)
    `SAME(copy_write_index)
    `SAME(copy_credit)
    `SAME(copy_buffer0)
    `SAME(copy_buffer1)
    `SAME(copy_buffer2)
    `SAME(copy_buffer3)
    `SAME(copy_push_pointer)
    `SAME(copy_pop_pointer)
    `SAME(copy_count)
    `SAME(copy_stage1)
    `SAME(copy_stage2)
    `SAME(copy_select1)
    `SAME(copy_select2)
    `SAME(copy_done)

    `SAME(table_stage1)
    `SAME(table_stage2)
    `SAME(table_macro1)
    `SAME(table_macro2)
    `SAME(cfg_ack)
    `SAME(cfg_read_data)

    // TABLE MACROS
    // The macros keep their contents through a reset and start from unrelated values on
    // the two sides. An entry must match once the clear sweep has passed it, and the
    // macro output must match whenever the wrapper is about to register it.
    genvar bank;
    genvar entry;
    generate
        for (bank = 0; bank < 4; bank = bank + 1) begin : g_bank
            `SAME(g_table[bank].u_table.read_pending)
            `SAME(g_table[bank].u_table.read_data)

            always_comb begin
                if (original.g_table[bank].u_table.read_pending) begin
                    assert (original.g_table[bank].u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r
                            == mutant.g_table[bank].u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r);
                end
            end

            // The bounded run leaves the entry checks out, since it does not need them
            // and they slow its solver down by a large factor.
`ifndef BOUNDED_RUN
            for (entry = 0; entry < 256; entry = entry + 1) begin : g_entry
                always_comb begin
                    if (!original.clearing || entry < original.clear_index) begin
                        assert (original.g_table[bank].u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry]
                                == mutant.g_table[bank].u_table.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry]);
                    end
                end
            end
`endif
        end
    endgenerate

    // COPY BOOKKEEPING
    // A copy ends with its last write, after all 256 reads have come back, so an idle copy
    // engine holds nothing and both buffer pointers are back at zero. The sums are one bit
    // wider than the counters because a wrapped sum lets induction start from a count of 6.
    wire [3:0] copy_entries_held = {1'b0, original.copy_count} + {3'd0, original.copy_stage1}
                                 + {3'd0, original.copy_stage2};
    wire [8:0] copy_entries_taken = {1'b0, original.copy_write_index} + {5'd0, copy_entries_held};

    always_comb begin
        if (original.clearing) begin
            assert (!original.copy_active);
        end
        if (original.copy_active) begin
            assert (copy_outstanding);
            assert (original.copy_read_index <= 9'd256);
            assert (original.copy_read_index == copy_entries_taken);
            assert ({1'b0, original.copy_credit} == copy_entries_held);
            assert (original.copy_credit <= 3'd4);
            assert (original.copy_pop_pointer == original.copy_write_index[1:0]);
            assert (original.copy_push_pointer == original.copy_pop_pointer + original.copy_count[1:0]);
        end else begin
            assert (!original.copy_stage1);
            assert (!original.copy_stage2);
            assert (original.copy_count == 3'd0);
            assert (original.copy_push_pointer == 2'd0);
            assert (original.copy_pop_pointer == 2'd0);
        end
    end

endmodule
