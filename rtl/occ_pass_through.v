// Memory return pass-through

module occ_pass_through (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [143:0] pass_in,
    output wire [143:0] pass_out
);

    reg [143:0] stage1;
    reg [143:0] stage2;

    // Register the bus twice
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 144'd0;
            stage2 <= 144'd0;
        end else begin
            stage1 <= pass_in;
            stage2 <= stage1;
        end
    end

    assign pass_out = stage2;

endmodule
