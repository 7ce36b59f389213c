// Reset synchronizer

module occ_reset_sync (
    input  wire clk,
    input  wire raw_rst_n,
    input  wire test_mode,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    // Assert at once, release after two edges
    always @(posedge clk or negedge raw_rst_n) begin
        if (!raw_rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Let the tester drive reset directly in test mode
    assign rst_n = test_mode ? raw_rst_n : stage2;

endmodule
