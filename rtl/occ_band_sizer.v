// Band sizer and decision register

module occ_band_sizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fe_en,
    input  wire        e_valid,
    input  wire        e_edge,
    input  wire [2:0]  e_normal,
    input  wire [10:0] e_fg_x,
    input  wire [10:0] e_fg_y,
    input  wire [10:0] e_bg_x,
    input  wire [10:0] e_bg_y,
    input  wire [12:0] e_projection,
    input  wire [7:0]  e_column,
    input  wire [7:0]  e_row,
    input  wire [3:0]  e_phase,
    input  wire [3:0]  e_luma_frame,
    output reg         d_valid,
    output reg  [7:0]  d_row,
    output reg  [7:0]  d_col,
    output reg  [3:0]  d_frame,
    output reg  [1:0]  d_class,
    output reg  [2:0]  d_normal,
    output reg  [5:0]  d_width,
    output reg  [6:0]  d_prev_tx,
    output reg  [6:0]  d_prev_ty,
    output reg  [6:0]  d_next_tx,
    output reg  [6:0]  d_next_ty,
    output reg  [5:0]  d_prev_start,
    output reg  [5:0]  d_next_start,
    output reg  [5:0]  d_prev_x_fg,
    output reg  [5:0]  d_prev_x_bg,
    output reg  [5:0]  d_next_x_fg,
    output reg  [5:0]  d_next_x_bg,
    output reg  [2:0]  d_prev_y_fg,
    output reg  [2:0]  d_prev_y_bg,
    output reg  [2:0]  d_next_y_fg,
    output reg  [2:0]  d_next_y_bg,
    output wire [3:0]  b_frame,
    output wire [6:0]  b_prev_tx,
    output wire [6:0]  b_prev_ty,
    output wire [6:0]  b_next_tx,
    output wire [6:0]  b_next_ty
);

    // Saturate a window column to -9..16, which keeps every column clamp of the patches exact
    function signed [5:0] saturate_column;
        input signed [12:0] value;
        begin
            if (value < -13'sd9) begin
                saturate_column = -6'sd9;
            end else if (value > 13'sd16) begin
                saturate_column = 6'sd16;
            end else begin
                saturate_column = value[5:0];
            end
        end
    endfunction

    // Saturate a start row to -16..16, which keeps the row clamps of all 16 pass cycles exact
    function signed [5:0] saturate_start;
        input signed [12:0] value;
        begin
            if (value < -13'sd16) begin
                saturate_start = -6'sd16;
            end else if (value > 13'sd16) begin
                saturate_start = 6'sd16;
            end else begin
                saturate_start = value[5:0];
            end
        end
    endfunction

    // Limit to the vertical reach
    function signed [3:0] clamp_reach;
        input signed [10:0] value;
        begin
            if (value < -11'sd5) begin
                clamp_reach = -4'sd5;
            end else if (value > 11'sd5) begin
                clamp_reach = 4'sd5;
            end else begin
                clamp_reach = value[3:0];
            end
        end
    endfunction

    // Find the window of an anchor
    function [6:0] window_index;
        input signed [12:0] anchor;
        input signed [12:0] limit;
        begin
            if (anchor[12]) begin
                window_index = 7'd0;
            end else if (anchor > limit) begin
                window_index = limit[10:4];
            end else begin
                window_index = anchor[10:4];
            end
        end
    endfunction

    // Take the projection of the vector difference onto the normal
    wire signed [12:0] raw_projection = e_projection;

    // Scale diagonals by 3/4
    wire signed [12:0] diagonal_projection;
    wire [1:0]         unused_diagonal;

    wire signed [14:0] wide_projection = {{2{raw_projection[12]}}, raw_projection};

    assign {diagonal_projection, unused_diagonal} = wide_projection + (wide_projection <<< 1);

    wire signed [12:0] projection = e_normal[0] ? diagonal_projection : raw_projection;
    wire               covering = ~projection[12] & (projection != 13'sd0);

    // Negate only the low 12 bits, since the magnitude never exceeds 3071
    wire [11:0] projection_size = projection[12] ? 12'd0 - projection[11:0] : projection[11:0];
    wire [4:0]  band_factor = covering ? 5'd16 - {1'b0, e_phase} : {1'b0, e_phase};

    // Multiply by the phase
    wire signed [4:0]  phase_factor = {1'b0, e_phase};
    wire signed [15:0] product_fg_x = phase_factor * $signed(e_fg_x);
    wire signed [15:0] product_fg_y = phase_factor * $signed(e_fg_y);
    wire signed [15:0] product_bg_x = phase_factor * $signed(e_bg_x);
    wire signed [15:0] product_bg_y = phase_factor * $signed(e_bg_y);

    // Round the displacements to whole pixels
    wire signed [9:0] prev_fg_x;
    wire signed [9:0] prev_fg_y;
    wire signed [9:0] prev_bg_x;
    wire signed [9:0] prev_bg_y;
    wire signed [9:0] next_fg_x;
    wire signed [9:0] next_fg_y;
    wire signed [9:0] next_bg_x;
    wire signed [9:0] next_bg_y;
    wire [5:0] unused_prev_fg_x;
    wire [5:0] unused_prev_fg_y;
    wire [5:0] unused_prev_bg_x;
    wire [5:0] unused_prev_bg_y;
    wire [5:0] unused_next_fg_x;
    wire [5:0] unused_next_fg_y;
    wire [5:0] unused_next_bg_x;
    wire [5:0] unused_next_bg_y;

    assign {prev_fg_x, unused_prev_fg_x} = product_fg_x + 16'sd32;
    assign {prev_fg_y, unused_prev_fg_y} = product_fg_y + 16'sd32;
    assign {prev_bg_x, unused_prev_bg_x} = product_bg_x + 16'sd32;
    assign {prev_bg_y, unused_prev_bg_y} = product_bg_y + 16'sd32;

    // Form the complement products as 16 v less the phase product, which saves four multipliers
    assign {next_fg_x, unused_next_fg_x} = {e_fg_x[10], e_fg_x, 4'b0000} - product_fg_x + 16'sd32;
    assign {next_fg_y, unused_next_fg_y} = {e_fg_y[10], e_fg_y, 4'b0000} - product_fg_y + 16'sd32;
    assign {next_bg_x, unused_next_bg_x} = {e_bg_x[10], e_bg_x, 4'b0000} - product_bg_x + 16'sd32;
    assign {next_bg_y, unused_next_bg_y} = {e_bg_y[10], e_bg_y, 4'b0000} - product_bg_y + 16'sd32;

    reg               b_valid;
    reg               b_edge;
    reg               b_covering;
    reg  [2:0]        b_normal;
    reg  [11:0]       b_size;
    reg  [4:0]        b_factor;
    reg  [7:0]        b_column;
    reg  [7:0]        b_row;
    reg  [3:0]        b_luma_frame;
    reg  signed [9:0] b_prev_fg_x;
    reg  signed [9:0] b_prev_fg_y;
    reg  signed [9:0] b_prev_bg_x;
    reg  signed [9:0] b_prev_bg_y;
    reg  signed [9:0] b_next_fg_x;
    reg  signed [9:0] b_next_fg_y;
    reg  signed [9:0] b_next_bg_x;
    reg  signed [9:0] b_next_bg_y;

    // Load the B register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
            b_edge <= 1'b0;
            b_covering <= 1'b0;
            b_normal <= 3'd0;
            b_size <= 12'd0;
            b_factor <= 5'd0;
            b_column <= 8'd0;
            b_row <= 8'd0;
            b_luma_frame <= 4'd0;
            b_prev_fg_x <= 10'sd0;
            b_prev_fg_y <= 10'sd0;
            b_prev_bg_x <= 10'sd0;
            b_prev_bg_y <= 10'sd0;
            b_next_fg_x <= 10'sd0;
            b_next_fg_y <= 10'sd0;
            b_next_bg_x <= 10'sd0;
            b_next_bg_y <= 10'sd0;
        end else if (fe_en) begin
            b_valid <= e_valid;
            b_edge <= e_edge;
            b_covering <= covering;
            b_normal <= e_normal;
            b_size <= projection_size;
            b_factor <= band_factor;
            b_column <= e_column;
            b_row <= e_row;
            b_luma_frame <= e_luma_frame;
            b_prev_fg_x <= prev_fg_x;
            b_prev_fg_y <= prev_fg_y;
            b_prev_bg_x <= prev_bg_x;
            b_prev_bg_y <= prev_bg_y;
            b_next_fg_x <= next_fg_x;
            b_next_fg_y <= next_fg_y;
            b_next_bg_x <= next_bg_x;
            b_next_bg_y <= next_bg_y;
        end
    end

    // Scale the band width
    wire [10:0] scaled_width;
    wire [5:0]  unused_width;

    assign {scaled_width, unused_width} = b_size * b_factor;

    wire [5:0] width = (scaled_width > 11'd63) ? 6'd63 : scaled_width[5:0];
    wire [1:0] class_code = ~b_edge ? 2'd0 : (width == 6'd0) ? 2'd1 : b_covering ? 2'd2 : 2'd3;

    // Block origin
    wire signed [12:0] origin_x = $signed({2'b00, b_column, 3'b000});
    wire signed [12:0] origin_y = $signed({2'b00, b_row, 3'b000});

    // Widen the displacements
    wire signed [12:0] prev_fg_dx = {{3{b_prev_fg_x[9]}}, b_prev_fg_x};
    wire signed [12:0] prev_fg_dy = {{3{b_prev_fg_y[9]}}, b_prev_fg_y};
    wire signed [12:0] prev_bg_dx = {{3{b_prev_bg_x[9]}}, b_prev_bg_x};
    wire signed [12:0] next_fg_dx = {{3{b_next_fg_x[9]}}, b_next_fg_x};
    wire signed [12:0] next_fg_dy = {{3{b_next_fg_y[9]}}, b_next_fg_y};
    wire signed [12:0] next_bg_dx = {{3{b_next_bg_x[9]}}, b_next_bg_x};

    // Place the previous frame
    wire signed [12:0] prev_fg_pos_x = origin_x - prev_fg_dx;
    wire signed [12:0] prev_fg_pos_y = origin_y - prev_fg_dy;
    wire signed [12:0] prev_bg_pos_x = origin_x - prev_bg_dx;
    wire signed [10:0] prev_offset_y = b_prev_fg_y - b_prev_bg_y;

    wire [6:0] prev_tx = window_index(prev_fg_pos_x + 13'sd4, 13'sd1919);
    wire [6:0] prev_ty = window_index(prev_fg_pos_y + 13'sd4, 13'sd1079);

    // Place the next frame
    wire signed [12:0] next_fg_pos_x = origin_x + next_fg_dx;
    wire signed [12:0] next_fg_pos_y = origin_y + next_fg_dy;
    wire signed [12:0] next_bg_pos_x = origin_x + next_bg_dx;
    wire signed [10:0] next_offset_y = b_next_bg_y - b_next_fg_y;

    wire [6:0] next_tx = window_index(next_fg_pos_x + 13'sd4, 13'sd1919);
    wire [6:0] next_ty = window_index(next_fg_pos_y + 13'sd4, 13'sd1079);

    // Window keys of the block that D loads next
    assign b_frame = b_luma_frame;
    assign b_prev_tx = prev_tx;
    assign b_prev_ty = prev_ty;
    assign b_next_tx = next_tx;
    assign b_next_ty = next_ty;

    // Offset into the windows
    wire signed [12:0] prev_x_fg = prev_fg_pos_x - $signed({2'b00, prev_tx, 4'b0000});
    wire signed [12:0] prev_x_bg = prev_bg_pos_x - $signed({2'b00, prev_tx, 4'b0000});
    wire signed [12:0] prev_y_fg = prev_fg_pos_y - $signed({2'b00, prev_ty, 4'b0000});
    wire signed [12:0] next_x_fg = next_fg_pos_x - $signed({2'b00, next_tx, 4'b0000});
    wire signed [12:0] next_x_bg = next_bg_pos_x - $signed({2'b00, next_tx, 4'b0000});
    wire signed [12:0] next_y_fg = next_fg_pos_y - $signed({2'b00, next_ty, 4'b0000});

    // Clamp the background row to the reach through its offset, which does not depend on ty
    wire signed [3:0] prev_reach = clamp_reach(prev_offset_y);
    wire signed [3:0] next_reach = clamp_reach(next_offset_y);

    // Start one row above the upper patch
    wire signed [12:0] prev_rise = prev_reach[3] ? {{9{1'b1}}, prev_reach} : 13'sd0;
    wire signed [12:0] next_rise = next_reach[3] ? {{9{1'b1}}, next_reach} : 13'sd0;
    wire signed [12:0] prev_start = prev_y_fg + prev_rise - 13'sd1;
    wire signed [12:0] next_start = next_y_fg + next_rise - 13'sd1;

    // Count rows from the start row
    wire [2:0] prev_y_fg_offset = prev_reach[3] ? 3'd1 - prev_reach[2:0] : 3'd1;
    wire [2:0] prev_y_bg_offset = prev_reach[3] ? 3'd1 : 3'd1 + prev_reach[2:0];
    wire [2:0] next_y_fg_offset = next_reach[3] ? 3'd1 - next_reach[2:0] : 3'd1;
    wire [2:0] next_y_bg_offset = next_reach[3] ? 3'd1 : 3'd1 + next_reach[2:0];

    // Load the D register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            d_valid <= 1'b0;
            d_row <= 8'd0;
            d_col <= 8'd0;
            d_frame <= 4'd0;
            d_class <= 2'd0;
            d_normal <= 3'd0;
            d_width <= 6'd0;
            d_prev_tx <= 7'd0;
            d_prev_ty <= 7'd0;
            d_next_tx <= 7'd0;
            d_next_ty <= 7'd0;
            d_prev_start <= 6'd0;
            d_next_start <= 6'd0;
            d_prev_x_fg <= 6'd0;
            d_prev_x_bg <= 6'd0;
            d_next_x_fg <= 6'd0;
            d_next_x_bg <= 6'd0;
            d_prev_y_fg <= 3'd0;
            d_prev_y_bg <= 3'd0;
            d_next_y_fg <= 3'd0;
            d_next_y_bg <= 3'd0;
        end else if (fe_en) begin
            d_valid <= b_valid;
            d_row <= b_row;
            d_col <= b_column;
            d_frame <= b_luma_frame;
            d_class <= class_code;
            d_normal <= b_edge ? b_normal : 3'd0;
            d_width <= b_edge ? width : 6'd0;
            d_prev_tx <= prev_tx;
            d_prev_ty <= prev_ty;
            d_next_tx <= next_tx;
            d_next_ty <= next_ty;
            d_prev_start <= saturate_start(prev_start);
            d_next_start <= saturate_start(next_start);
            d_prev_x_fg <= saturate_column(prev_x_fg);
            d_prev_x_bg <= saturate_column(prev_x_bg);
            d_next_x_fg <= saturate_column(next_x_fg);
            d_next_x_bg <= saturate_column(next_x_bg);
            d_prev_y_fg <= prev_y_fg_offset;
            d_prev_y_bg <= prev_y_bg_offset;
            d_next_y_fg <= next_y_fg_offset;
            d_next_y_bg <= next_y_bg_offset;
        end
    end

endmodule
