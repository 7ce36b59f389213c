// Match lane

module occ_match_lane (
    input  wire        clk,
    input  wire [31:0] prev_fg,
    input  wire [31:0] next_fg,
    input  wire [31:0] prev_bg,
    input  wire [31:0] next_bg,
    input  wire [2:0]  pixel_x,
    input  wire [2:0]  pixel_y,
    input  wire [2:0]  normal,
    input  wire [5:0]  width,
    output wire [1:0]  source_fg
);

    localparam TERMS = 13;
    localparam LEVELS = 5;

    function integer terms_at;
        input integer level;
        integer step;
        begin
            terms_at = TERMS;
            for (step = 0; step < level; step = step + 1)
                terms_at = 2 * (terms_at / 3) + terms_at % 3;
        end
    endfunction

    function integer offset_of;
        input integer level;
        integer step;
        begin
            offset_of = 0;
            for (step = 0; step < level; step = step + 1)
                offset_of = offset_of + terms_at(step);
        end
    endfunction

    function [25:0] compress;
        input [12:0] first;
        input [12:0] second;
        input [12:0] third;
        begin
            compress[12:0] = first ^ second ^ third;
            compress[25:13] = {(first[11:0] & second[11:0]) | (first[11:0] & third[11:0]) | (second[11:0] & third[11:0]), 1'b0};
        end
    endfunction

    function in_band;
        input [2:0] x;
        input [2:0] y;
        input [2:0] code;
        input [5:0] limit;
        reg signed [5:0] centred_x;
        reg signed [5:0] centred_y;
        reg signed [5:0] projection;
        begin
            centred_x = $signed({2'b00, x, 1'b0}) - 6'sd7;
            centred_y = $signed({2'b00, y, 1'b0}) - 6'sd7;
            projection = 6'sd0;

            if (code == 3'd0 || code == 3'd1 || code == 3'd7)
                projection = projection + centred_x;
            if (code == 3'd3 || code == 3'd4 || code == 3'd5)
                projection = projection - centred_x;
            if (code == 3'd5 || code == 3'd6 || code == 3'd7)
                projection = projection + centred_y;
            if (code == 3'd1 || code == 3'd2 || code == 3'd3)
                projection = projection - centred_y;

            in_band = projection > 6'sd0 && {3'd0, projection[3:0]} <= {limit, 1'b0};
        end
    endfunction

    // Subtract the next-frame pixels, four columns per vector
    reg [35:0] fg_delta;
    reg [35:0] bg_delta;
    reg [1:0]  band_pixel;

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : differences
            always @(posedge clk) begin
                fg_delta[9*column +: 9] <= {1'b0, prev_fg[8*column +: 8]} - {1'b0, next_fg[8*column +: 8]};
                bg_delta[9*column +: 9] <= {1'b0, prev_bg[8*column +: 8]} - {1'b0, next_bg[8*column +: 8]};
            end
        end
    endgenerate

    always @(posedge clk) begin
        band_pixel[0] <= in_band(pixel_x, pixel_y, normal, width);
        band_pixel[1] <= in_band(pixel_x + 3'd1, pixel_y, normal, width);
    end

    // Split each difference into magnitude bits and sign
    wire [31:0] fg_magnitude;
    wire [31:0] bg_magnitude;
    wire [3:0]  fg_sign;
    wire [3:0]  bg_sign;

    generate
        for (column = 0; column < 4; column = column + 1) begin : magnitudes
            assign fg_sign[column] = fg_delta[9*column + 8];
            assign bg_sign[column] = bg_delta[9*column + 8];
            assign fg_magnitude[8*column +: 8] = fg_delta[9*column +: 8] ^ {8{fg_sign[column]}};
            assign bg_magnitude[8*column +: 8] = bg_delta[9*column +: 8] ^ {8{bg_sign[column]}};
        end
    endgenerate

    // Per pixel, add this row's SAD_bg - SAD_fg to the two rows before it.
    // A difference d with sign s has |d| = (d ^ s) + s, so a background
    // column adds (d ^ s) and s, and a foreground column adds ~(d ^ s) and
    // ~s. 13'h1D00 is the sign extension of the three inverted terms.
    genvar pixel;
    genvar level;
    genvar group;
    generate
        for (pixel = 0; pixel < 2; pixel = pixel + 1) begin : pixels
            wire [13*offset_of(LEVELS + 1)-1:0] tree;

            for (column = 0; column < 3; column = column + 1) begin : terms
                assign tree[13*column +: 13] = {5'd0, bg_magnitude[8*(pixel + column) +: 8]};
                assign tree[13*(column + 3) +: 13] = {5'd0, ~fg_magnitude[8*(pixel + column) +: 8]};
                assign tree[13*(column + 6) +: 13] = {12'd0, bg_sign[pixel + column]};
                assign tree[13*(column + 9) +: 13] = {12'd0, ~fg_sign[pixel + column]};
            end

            assign tree[13*12 +: 13] = 13'h1D00;

            for (level = 0; level < LEVELS; level = level + 1) begin : levels
                localparam IN = 13 * offset_of(level);
                localparam OUT = 13 * offset_of(level + 1);
                localparam GROUPS = terms_at(level) / 3;
                localparam LEFT = terms_at(level) % 3;

                for (group = 0; group < GROUPS; group = group + 1) begin : groups
                    assign tree[OUT + 26*group +: 26] = compress(tree[IN + 39*group +: 13], tree[IN + 39*group + 13 +: 13], tree[IN + 39*group + 26 +: 13]);
                end

                if (LEFT != 0) begin : left
                    assign tree[OUT + 26*GROUPS +: 13*LEFT] = tree[IN + 39*GROUPS +: 13*LEFT];
                end
            end

            localparam LAST = 13 * offset_of(LEVELS);

            wire [12:0] row_sum = tree[LAST +: 13];
            wire [12:0] row_carry = tree[LAST + 13 +: 13];

            reg  [10:0] last_margin;
            reg  [10:0] older_margin;

            wire [25:0] with_last = compress(row_sum, row_carry, {{2{last_margin[10]}}, last_margin});
            wire [25:0] with_older = compress(with_last[12:0], with_last[25:13], {{2{older_margin[10]}}, older_margin});

            wire [10:0] row_margin = row_sum[10:0] + row_carry[10:0];
            wire signed [12:0] sad_margin = with_older[12:0] + with_older[25:13];

            always @(posedge clk) begin
                last_margin <= row_margin;
                older_margin <= last_margin;
            end

            // Follow the foreground where SAD_fg <= SAD_bg
            assign source_fg[pixel] = band_pixel[pixel] && sad_margin >= 13'sd0;
        end
    endgenerate

endmodule
