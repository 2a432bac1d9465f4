// Flop on one reset sampling a flop on another, for the crossing list's self-test.
module crossing_bad (
    input  wire clk,
    input  wire rst_n,
    input  wire side_rst_n,
    input  wire data,
    output reg  captured
);

    reg source;

    always @(posedge clk or negedge side_rst_n) begin
        if (!side_rst_n) begin
            source <= 1'b0;
        end else begin
            source <= data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            captured <= 1'b0;
        end else begin
            captured <= source ^ data;
        end
    end

endmodule
