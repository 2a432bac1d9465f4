// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
    input  wire clk,
    input  wire async_rst_n,     // chip reset and any soft reset, combined
    input  wire test_mode,
    input  wire test_rst_n,      // the rst_n pad
    output wire rst_n
);

    reg stage1;
    reg stage2;

    // Soft resets come from registers that shift in test mode, so there the pad alone
    // resets the stages.
    wire stage_rst_n = test_mode ? test_rst_n : async_rst_n;

    always @(posedge clk or negedge stage_rst_n) begin
        if (!stage_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // In test mode the pad drives the reset tree directly, so shift cannot toggle a reset.
    assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
