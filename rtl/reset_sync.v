// Reset synchronizer: releases on the second clock edge.
//
// With AT_EDGE = 0 it asserts at once, as every domain reset does.
// With AT_EDGE = 1 it brings another domain's reset into this one: async_rst_n, which
// holds that reset, still clears the first stage at once, but the second stage, which
// drives the output, is cleared at once only by own_rst_n (this domain's own reset) and
// otherwise takes the first stage on the next edge. The other domain's reset then
// reaches this domain's flops on an edge of its clock, so no register samples a mix of
// old and new values in the cycle it asserts. own_rst_n is unused with AT_EDGE = 0.
//
// Both stages are kept as written: synthesis must not merge one synchronizer's first
// stage with another's, since each first stage may feed one second stage only.
module reset_sync #(
    parameter AT_EDGE = 0
) (
    input  wire clk,
    input  wire async_rst_n,     // chip reset and any soft reset, combined
    input  wire own_rst_n,       // this domain's own reset (AT_EDGE = 1 only)
    input  wire test_mode,
    input  wire test_rst_n,      // the rst_n pad
    output wire rst_n
);

    reg stage1;
    reg stage2;

    // Soft resets come from registers that shift in test mode, so there the pad alone
    // resets the stages.
    wire stage1_rst_n = test_mode ? test_rst_n : async_rst_n;
    wire stage2_rst_n = test_mode ? test_rst_n : (AT_EDGE ? own_rst_n : async_rst_n);

    (* keep *)
    always @(posedge clk or negedge stage1_rst_n) begin
        if (!stage1_rst_n) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
        end
    end

    (* keep *)
    always @(posedge clk or negedge stage2_rst_n) begin
        if (!stage2_rst_n) begin
            stage2 <= 1'b0;
        end else begin
            stage2 <= stage1;
        end
    end

    // In test mode the pad drives the reset tree directly, so shift cannot toggle a reset.
    assign rst_n = test_mode ? test_rst_n : stage2;

endmodule
