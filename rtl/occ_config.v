// Frame configuration register

module occ_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [26:0] payload,
    output reg  [3:0]  phase,
    output reg  [7:0]  edge_threshold,
    output reg  [7:0]  height,
    output reg  [3:0]  luma_frame,
    output reg  [2:0]  band_threshold
);

    // Load the packet fields, drop the reserved bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 4'd0;
            edge_threshold <= 8'd0;
            height <= 8'd0;
            luma_frame <= 4'd0;
            band_threshold <= 3'd0;
        end else if (load) begin
            phase <= payload[3:0];
            edge_threshold <= payload[11:4];
            height <= payload[19:12];
            luma_frame <= payload[23:20];
            band_threshold <= payload[26:24];
        end
    end

endmodule
