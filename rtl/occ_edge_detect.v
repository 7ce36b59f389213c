// Vector edge detector

module occ_edge_detect (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fe_en,
    input  wire        nb_valid,
    input  wire [7:0]  nb_column,
    input  wire [7:0]  nb_row,
    input  wire [3:0]  nb_phase,
    input  wire [7:0]  nb_edge_threshold,
    input  wire [3:0]  nb_luma_frame,
    input  wire [31:0] nb_nw,
    input  wire [31:0] nb_n,
    input  wire [31:0] nb_ne,
    input  wire [31:0] nb_w,
    input  wire [31:0] nb_e,
    input  wire [31:0] nb_sw,
    input  wire [31:0] nb_s,
    input  wire [31:0] nb_se,
    output reg         e_valid,
    output reg         e_edge,
    output reg  [2:0]  e_normal,
    output reg  [10:0] e_fg_x,
    output reg  [10:0] e_fg_y,
    output reg  [10:0] e_bg_x,
    output reg  [10:0] e_bg_y,
    output reg  [7:0]  e_column,
    output reg  [7:0]  e_row,
    output reg  [3:0]  e_phase,
    output reg  [3:0]  e_luma_frame
);

    // Take each magnitude from a pair of subtractors, which is faster than negating
    function [11:0] magnitude;
        input [10:0] a;
        input [10:0] b;
        reg [11:0] forward;
        reg [11:0] backward;
        begin
            forward = {a[10], a} - {b[10], b};
            backward = {b[10], b} - {a[10], a};
            magnitude = forward[11] ? backward : forward;
        end
    endfunction

    // Measure each axis
    wire [11:0] h_x = magnitude(nb_w[10:0], nb_e[10:0]);
    wire [11:0] h_y = magnitude(nb_w[21:11], nb_e[21:11]);
    wire [11:0] v_x = magnitude(nb_n[10:0], nb_s[10:0]);
    wire [11:0] v_y = magnitude(nb_n[21:11], nb_s[21:11]);
    wire [11:0] d_x = magnitude(nb_nw[10:0], nb_se[10:0]);
    wire [11:0] d_y = magnitude(nb_nw[21:11], nb_se[21:11]);
    wire [11:0] a_x = magnitude(nb_ne[10:0], nb_sw[10:0]);
    wire [11:0] a_y = magnitude(nb_ne[21:11], nb_sw[21:11]);

    // Compare sums by the sign of one four-term sum, which maps to a carry-save tree and skips the sum adders
    function sum_below;
        input [11:0] first_x;
        input [11:0] first_y;
        input [11:0] second_x;
        input [11:0] second_y;
        reg [12:0] unused_low;
        begin
            {sum_below, unused_low} = {2'b00, first_x} + {2'b00, first_y} - {2'b00, second_x} - {2'b00, second_y};
        end
    endfunction

    wire h_below_v = sum_below(h_x, h_y, v_x, v_y);
    wire h_below_d = sum_below(h_x, h_y, d_x, d_y);
    wire h_below_a = sum_below(h_x, h_y, a_x, a_y);
    wire v_below_d = sum_below(v_x, v_y, d_x, d_y);
    wire v_below_a = sum_below(v_x, v_y, a_x, a_y);
    wire d_below_a = sum_below(d_x, d_y, a_x, a_y);

    // Pick the largest, earlier axis on a tie
    wire pick_h = ~h_below_v & ~h_below_d & ~h_below_a;
    wire pick_v = h_below_v & ~v_below_d & ~v_below_a;
    wire pick_d = h_below_d & v_below_d & ~d_below_a;
    wire pick_a = h_below_a & v_below_a & d_below_a;

    // Compare each axis with the threshold
    wire [11:0] threshold = {4'd0, nb_edge_threshold};
    wire [11:0] step = 12'd1;
    wire edge_found = (pick_h & ~sum_below(h_x, h_y, threshold, step))
                    | (pick_v & ~sum_below(v_x, v_y, threshold, step))
                    | (pick_d & ~sum_below(d_x, d_y, threshold, step))
                    | (pick_a & ~sum_below(a_x, a_y, threshold, step));

    // Pick the side with the smaller error
    wire a_fg_h = (nb_w[31:22] <= nb_e[31:22]);
    wire a_fg_v = (nb_n[31:22] <= nb_s[31:22]);
    wire a_fg_d = (nb_nw[31:22] <= nb_se[31:22]);
    wire a_fg_a = (nb_ne[31:22] <= nb_sw[31:22]);

    // Order each axis before the choice, so that only one select follows the comparisons
    wire [21:0] fg_h = a_fg_h ? nb_w[21:0] : nb_e[21:0];
    wire [21:0] bg_h = a_fg_h ? nb_e[21:0] : nb_w[21:0];
    wire [21:0] fg_v = a_fg_v ? nb_n[21:0] : nb_s[21:0];
    wire [21:0] bg_v = a_fg_v ? nb_s[21:0] : nb_n[21:0];
    wire [21:0] fg_d = a_fg_d ? nb_nw[21:0] : nb_se[21:0];
    wire [21:0] bg_d = a_fg_d ? nb_se[21:0] : nb_nw[21:0];
    wire [21:0] fg_a = a_fg_a ? nb_ne[21:0] : nb_sw[21:0];
    wire [21:0] bg_a = a_fg_a ? nb_sw[21:0] : nb_ne[21:0];

    // Point the normal at the background
    wire [2:0] normal_h = a_fg_h ? 3'd0 : 3'd4;
    wire [2:0] normal_v = a_fg_v ? 3'd6 : 3'd2;
    wire [2:0] normal_d = a_fg_d ? 3'd7 : 3'd3;
    wire [2:0] normal_a = a_fg_a ? 3'd5 : 3'd1;

    wire [21:0] foreground = ({22{pick_h}} & fg_h)
                           | ({22{pick_v}} & fg_v)
                           | ({22{pick_d}} & fg_d)
                           | ({22{pick_a}} & fg_a);
    wire [21:0] background = ({22{pick_h}} & bg_h)
                           | ({22{pick_v}} & bg_v)
                           | ({22{pick_d}} & bg_d)
                           | ({22{pick_a}} & bg_a);
    wire [2:0]  normal = ({3{pick_h}} & normal_h)
                       | ({3{pick_v}} & normal_v)
                       | ({3{pick_d}} & normal_d)
                       | ({3{pick_a}} & normal_a);

    // Load the E register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e_valid <= 1'b0;
            e_edge <= 1'b0;
            e_normal <= 3'd0;
            e_fg_x <= 11'd0;
            e_fg_y <= 11'd0;
            e_bg_x <= 11'd0;
            e_bg_y <= 11'd0;
            e_column <= 8'd0;
            e_row <= 8'd0;
            e_phase <= 4'd0;
            e_luma_frame <= 4'd0;
        end else if (fe_en) begin
            e_valid <= nb_valid;
            e_edge <= edge_found;
            e_normal <= normal;
            e_fg_x <= foreground[10:0];
            e_fg_y <= foreground[21:11];
            e_bg_x <= background[10:0];
            e_bg_y <= background[21:11];
            e_column <= nb_column;
            e_row <= nb_row;
            e_phase <= nb_phase;
            e_luma_frame <= nb_luma_frame;
        end
    end

endmodule
