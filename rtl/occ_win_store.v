// Window SRAMs

module occ_win_store (
    input  wire        clk,
    input  wire [7:0]  prev_address,
    input  wire [7:0]  next_address,
    input  wire        window_read,
    input  wire [3:0]  window_write,
    input  wire [63:0] window_data,
    output wire [63:0] prev_lo_data,
    output wire [63:0] prev_hi_data,
    output wire [63:0] next_lo_data,
    output wire [63:0] next_hi_data
);

    // Enable each macro for a pass read or its own fill write
    wire [3:0] enable = window_write | {4{window_read}};

    occ_sram_256x64 u_win_prev_lo (
        .clk        (clk),
        .enable     (enable[0]),
        .write      (window_write[0]),
        .read       (window_read),
        .address    (prev_address),
        .write_data (window_data),
        .read_data  (prev_lo_data)
    );

    occ_sram_256x64 u_win_prev_hi (
        .clk        (clk),
        .enable     (enable[1]),
        .write      (window_write[1]),
        .read       (window_read),
        .address    (prev_address),
        .write_data (window_data),
        .read_data  (prev_hi_data)
    );

    occ_sram_256x64 u_win_next_lo (
        .clk        (clk),
        .enable     (enable[2]),
        .write      (window_write[2]),
        .read       (window_read),
        .address    (next_address),
        .write_data (window_data),
        .read_data  (next_lo_data)
    );

    occ_sram_256x64 u_win_next_hi (
        .clk        (clk),
        .enable     (enable[3]),
        .write      (window_write[3]),
        .read       (window_read),
        .address    (next_address),
        .write_data (window_data),
        .read_data  (next_hi_data)
    );

endmodule
