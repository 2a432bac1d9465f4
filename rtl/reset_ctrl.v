// Soft resets: each request holds its domain in reset for 64 core cycles.
module reset_ctrl (
    input  wire       clk,
    input  wire       rst_n,          // from the pad alone
    input  wire [3:0] request,        // core, West line, East line, fabric
    output reg  [3:0] domain_rst_n
);

    reg [5:0] hold_count [0:3];

    integer domain;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (domain = 0; domain < 4; domain = domain + 1) begin
                hold_count[domain] <= 6'd0;
            end
            domain_rst_n <= 4'b1111;
        end else begin
            for (domain = 0; domain < 4; domain = domain + 1) begin
                if (request[domain]) begin
                    hold_count[domain] <= 6'd63;
                    domain_rst_n[domain] <= 1'b0;
                end else if (hold_count[domain] != 6'd0) begin
                    hold_count[domain] <= hold_count[domain] - 1'b1;
                    domain_rst_n[domain] <= 1'b0;
                end else begin
                    domain_rst_n[domain] <= 1'b1;
                end
            end
        end
    end

endmodule
