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
    output reg  [12:0] e_projection,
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

    // Project each axis's vector difference onto its normal
    // The projection is the same whichever side is the foreground, because
    // the normal turns with the side.
    wire signed [12:0] projection_h = $signed(nb_w[10:0]) - $signed(nb_e[10:0]);
    wire signed [12:0] projection_v = $signed(nb_n[21:11]) - $signed(nb_s[21:11]);
    wire signed [12:0] projection_d = $signed(nb_nw[10:0]) - $signed(nb_se[10:0]) + $signed(nb_nw[21:11]) - $signed(nb_se[21:11]);
    wire signed [12:0] projection_a = $signed(nb_ne[21:11]) - $signed(nb_sw[21:11]) - $signed(nb_ne[10:0]) + $signed(nb_sw[10:0]);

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

    // Load the M register
    // The magnitudes and the ordered vectors are registered ahead of the
    // comparisons, because the east column arrives from the pin flops along
    // the north edge and the whole detector did not fit in one cycle.
    reg        m_valid;
    reg [7:0]  m_column;
    reg [7:0]  m_row;
    reg [3:0]  m_phase;
    reg [7:0]  m_edge_threshold;
    reg [3:0]  m_luma_frame;
    reg [11:0] m_h_x;
    reg [11:0] m_h_y;
    reg [11:0] m_v_x;
    reg [11:0] m_v_y;
    reg [11:0] m_d_x;
    reg [11:0] m_d_y;
    reg [11:0] m_a_x;
    reg [11:0] m_a_y;
    reg [3:0]  m_fg_first;
    reg [12:0] m_projection_h;
    reg [12:0] m_projection_v;
    reg [12:0] m_projection_d;
    reg [12:0] m_projection_a;
    reg [21:0] m_fg_h;
    reg [21:0] m_bg_h;
    reg [21:0] m_fg_v;
    reg [21:0] m_bg_v;
    reg [21:0] m_fg_d;
    reg [21:0] m_bg_d;
    reg [21:0] m_fg_a;
    reg [21:0] m_bg_a;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_valid <= 1'b0;
            m_column <= 8'd0;
            m_row <= 8'd0;
            m_phase <= 4'd0;
            m_edge_threshold <= 8'd0;
            m_luma_frame <= 4'd0;
        end else if (fe_en) begin
            m_valid <= nb_valid;
            m_column <= nb_column;
            m_row <= nb_row;
            m_phase <= nb_phase;
            m_edge_threshold <= nb_edge_threshold;
            m_luma_frame <= nb_luma_frame;
        end
    end

    always @(posedge clk) begin
        if (fe_en) begin
            m_h_x <= h_x;
            m_h_y <= h_y;
            m_v_x <= v_x;
            m_v_y <= v_y;
            m_d_x <= d_x;
            m_d_y <= d_y;
            m_a_x <= a_x;
            m_a_y <= a_y;
            m_fg_first <= {a_fg_a, a_fg_d, a_fg_v, a_fg_h};
            m_projection_h <= projection_h;
            m_projection_v <= projection_v;
            m_projection_d <= projection_d;
            m_projection_a <= projection_a;
            m_fg_h <= fg_h;
            m_bg_h <= bg_h;
            m_fg_v <= fg_v;
            m_bg_v <= bg_v;
            m_fg_d <= fg_d;
            m_bg_d <= bg_d;
            m_fg_a <= fg_a;
            m_bg_a <= bg_a;
        end
    end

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

    wire h_below_v = sum_below(m_h_x, m_h_y, m_v_x, m_v_y);
    wire h_below_d = sum_below(m_h_x, m_h_y, m_d_x, m_d_y);
    wire h_below_a = sum_below(m_h_x, m_h_y, m_a_x, m_a_y);
    wire v_below_d = sum_below(m_v_x, m_v_y, m_d_x, m_d_y);
    wire v_below_a = sum_below(m_v_x, m_v_y, m_a_x, m_a_y);
    wire d_below_a = sum_below(m_d_x, m_d_y, m_a_x, m_a_y);

    // Pick the largest, earlier axis on a tie
    wire pick_h = ~h_below_v & ~h_below_d & ~h_below_a;
    wire pick_v = h_below_v & ~v_below_d & ~v_below_a;
    wire pick_d = h_below_d & v_below_d & ~d_below_a;
    wire pick_a = h_below_a & v_below_a & d_below_a;

    // Compare each axis with the threshold
    wire [11:0] threshold = {4'd0, m_edge_threshold};
    wire [11:0] step = 12'd1;
    wire edge_found = (pick_h & ~sum_below(m_h_x, m_h_y, threshold, step))
                    | (pick_v & ~sum_below(m_v_x, m_v_y, threshold, step))
                    | (pick_d & ~sum_below(m_d_x, m_d_y, threshold, step))
                    | (pick_a & ~sum_below(m_a_x, m_a_y, threshold, step));

    // Point the normal at the background
    wire [2:0] normal_h = m_fg_first[0] ? 3'd0 : 3'd4;
    wire [2:0] normal_v = m_fg_first[1] ? 3'd6 : 3'd2;
    wire [2:0] normal_d = m_fg_first[2] ? 3'd7 : 3'd3;
    wire [2:0] normal_a = m_fg_first[3] ? 3'd5 : 3'd1;

    wire [21:0] foreground = ({22{pick_h}} & m_fg_h)
                           | ({22{pick_v}} & m_fg_v)
                           | ({22{pick_d}} & m_fg_d)
                           | ({22{pick_a}} & m_fg_a);
    wire [21:0] background = ({22{pick_h}} & m_bg_h)
                           | ({22{pick_v}} & m_bg_v)
                           | ({22{pick_d}} & m_bg_d)
                           | ({22{pick_a}} & m_bg_a);
    wire [12:0] projection = ({13{pick_h}} & m_projection_h)
                           | ({13{pick_v}} & m_projection_v)
                           | ({13{pick_d}} & m_projection_d)
                           | ({13{pick_a}} & m_projection_a);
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
            e_projection <= 13'd0;
            e_column <= 8'd0;
            e_row <= 8'd0;
            e_phase <= 4'd0;
            e_luma_frame <= 4'd0;
        end else if (fe_en) begin
            e_valid <= m_valid;
            e_edge <= edge_found;
            e_normal <= normal;
            e_fg_x <= foreground[10:0];
            e_fg_y <= foreground[21:11];
            e_bg_x <= background[10:0];
            e_bg_y <= background[21:11];
            e_projection <= projection;
            e_column <= m_column;
            e_row <= m_row;
            e_phase <= m_phase;
            e_luma_frame <= m_luma_frame;
        end
    end

endmodule
