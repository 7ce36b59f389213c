// Anguilla-OCC top level

module anguilla_occ #(
    parameter LANES = 4
) (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         mem_clk,
    input  wire         mem_rst_n,
    input  wire         vec_valid,
    output wire         vec_ready,
    input  wire [35:0]  vec_data,
    output wire         fetch_req_valid,
    input  wire         fetch_req_ready,
    output wire [23:0]  fetch_req_addr,
    input  wire         fetch_rsp_valid,
    output wire         fetch_rsp_ready,
    input  wire [63:0]  fetch_rsp_data,
    output wire         res_valid,
    input  wire         res_ready,
    output wire [95:0]  res_data,
    input  wire [143:0] pass_in,
    output wire [143:0] pass_out,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [7:0]   scan_in,
    output wire [7:0]   scan_out,
    input  wire         scan_mem_in,
    output wire         scan_mem_out
);

    wire        core_rst_sync_n;
    wire        mem_rst_sync_n;
    wire test_enable = scan_en | test_mode;

    // Resets
    occ_reset_sync u_core_reset (
        .clk       (core_clk),
        .raw_rst_n (core_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sync_n)
    );

    occ_reset_sync u_mem_reset (
        .clk       (mem_clk),
        .raw_rst_n (mem_rst_n),
        .test_mode (test_mode),
        .rst_n     (mem_rst_sync_n)
    );

    // Pass-through
    occ_pass_through u_pass_through (
        .clk      (mem_clk),
        .rst_n    (mem_rst_sync_n),
        .pass_in  (pass_in),
        .pass_out (pass_out)
    );

    // Ingress and configuration
    wire        config_load;
    wire [26:0] config_payload;
    wire [3:0]  cfg_phase;
    wire [7:0]  cfg_edge_threshold;
    wire [7:0]  cfg_height;
    wire [3:0]  cfg_luma_frame;
    wire [2:0]  cfg_band_threshold;
    wire [3:0]  slot_valid;
    wire        row_write;
    wire [1:0]  row_slot;
    wire [7:0]  row_column;
    wire [31:0] row_data;
    wire        row_commit;
    wire [7:0]  row_number;
    wire        row_first;
    wire        row_last;
    wire        mark_last;
    wire [1:0]  mark_slot;

    occ_vec_ingress u_vec_ingress (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .vec_valid      (vec_valid),
        .vec_ready      (vec_ready),
        .vec_data       (vec_data),
        .height         (cfg_height),
        .config_load    (config_load),
        .config_payload (config_payload),
        .slot_valid     (slot_valid),
        .row_write      (row_write),
        .row_slot       (row_slot),
        .row_column     (row_column),
        .row_data       (row_data),
        .row_commit     (row_commit),
        .row_number     (row_number),
        .row_first      (row_first),
        .row_last       (row_last),
        .mark_last      (mark_last),
        .mark_slot      (mark_slot)
    );

    occ_config u_config (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .load           (config_load),
        .payload        (config_payload),
        .phase          (cfg_phase),
        .edge_threshold (cfg_edge_threshold),
        .height         (cfg_height),
        .luma_frame     (cfg_luma_frame),
        .band_threshold (cfg_band_threshold)
    );

    // Row slots and reader
    wire        fe_en;
    wire        nb_valid;
    wire [7:0]  nb_column;
    wire [7:0]  nb_row;
    wire [3:0]  nb_phase;
    wire [7:0]  nb_edge_threshold;
    wire [3:0]  nb_luma_frame;
    wire [31:0] nb_nw;
    wire [31:0] nb_n;
    wire [31:0] nb_ne;
    wire [31:0] nb_w;
    wire [31:0] nb_e;
    wire [31:0] nb_sw;
    wire [31:0] nb_s;
    wire [31:0] nb_se;

    occ_vec_rows u_vec_rows (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .fe_en              (fe_en),
        .row_write          (row_write),
        .row_slot           (row_slot),
        .row_column         (row_column),
        .row_data           (row_data),
        .row_commit         (row_commit),
        .row_number         (row_number),
        .row_first          (row_first),
        .row_last           (row_last),
        .row_phase          (cfg_phase),
        .row_edge_threshold (cfg_edge_threshold),
        .row_luma_frame     (cfg_luma_frame),
        .mark_last          (mark_last),
        .mark_slot          (mark_slot),
        .slot_valid         (slot_valid),
        .nb_valid           (nb_valid),
        .nb_column          (nb_column),
        .nb_row             (nb_row),
        .nb_phase           (nb_phase),
        .nb_edge_threshold  (nb_edge_threshold),
        .nb_luma_frame      (nb_luma_frame),
        .nb_nw              (nb_nw),
        .nb_n               (nb_n),
        .nb_ne              (nb_ne),
        .nb_w               (nb_w),
        .nb_e               (nb_e),
        .nb_sw              (nb_sw),
        .nb_s               (nb_s),
        .nb_se              (nb_se)
    );

    // Edge detector
    wire        e_valid;
    wire        e_edge;
    wire [2:0]  e_normal;
    wire [10:0] e_fg_x;
    wire [10:0] e_fg_y;
    wire [10:0] e_bg_x;
    wire [10:0] e_bg_y;
    wire [12:0] e_projection;
    wire [7:0]  e_column;
    wire [7:0]  e_row;
    wire [3:0]  e_phase;
    wire [3:0]  e_luma_frame;

    occ_edge_detect u_edge_detect (
        .clk               (core_clk),
        .rst_n             (core_rst_sync_n),
        .fe_en             (fe_en),
        .nb_valid          (nb_valid),
        .nb_column         (nb_column),
        .nb_row            (nb_row),
        .nb_phase          (nb_phase),
        .nb_edge_threshold (nb_edge_threshold),
        .nb_luma_frame     (nb_luma_frame),
        .nb_nw             (nb_nw),
        .nb_n              (nb_n),
        .nb_ne             (nb_ne),
        .nb_w              (nb_w),
        .nb_e              (nb_e),
        .nb_sw             (nb_sw),
        .nb_s              (nb_s),
        .nb_se             (nb_se),
        .e_valid           (e_valid),
        .e_edge            (e_edge),
        .e_normal          (e_normal),
        .e_fg_x            (e_fg_x),
        .e_fg_y            (e_fg_y),
        .e_bg_x            (e_bg_x),
        .e_bg_y            (e_bg_y),
        .e_projection      (e_projection),
        .e_column          (e_column),
        .e_row             (e_row),
        .e_phase           (e_phase),
        .e_luma_frame      (e_luma_frame)
    );

    // Band sizer and decision register
    wire        d_valid;
    wire [7:0]  d_row;
    wire [7:0]  d_col;
    wire [3:0]  d_frame;
    wire [1:0]  d_class;
    wire [2:0]  d_normal;
    wire [5:0]  d_width;
    wire [6:0]  d_prev_tx;
    wire [6:0]  d_prev_ty;
    wire [6:0]  d_next_tx;
    wire [6:0]  d_next_ty;
    wire [5:0]  d_prev_start;
    wire [5:0]  d_next_start;
    wire [5:0]  d_prev_x_fg;
    wire [5:0]  d_prev_x_bg;
    wire [5:0]  d_next_x_fg;
    wire [5:0]  d_next_x_bg;
    wire [2:0]  d_prev_y_fg;
    wire [2:0]  d_prev_y_bg;
    wire [2:0]  d_next_y_fg;
    wire [2:0]  d_next_y_bg;
    wire [3:0]  b_frame;
    wire [6:0]  b_prev_tx;
    wire [6:0]  b_prev_ty;
    wire [6:0]  b_next_tx;
    wire [6:0]  b_next_ty;

    occ_band_sizer u_band_sizer (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .fe_en        (fe_en),
        .e_valid      (e_valid),
        .e_edge       (e_edge),
        .e_normal     (e_normal),
        .e_fg_x       (e_fg_x),
        .e_fg_y       (e_fg_y),
        .e_bg_x       (e_bg_x),
        .e_bg_y       (e_bg_y),
        .e_projection (e_projection),
        .e_column     (e_column),
        .e_row        (e_row),
        .e_phase      (e_phase),
        .e_luma_frame (e_luma_frame),
        .d_valid      (d_valid),
        .d_row        (d_row),
        .d_col        (d_col),
        .d_frame      (d_frame),
        .d_class      (d_class),
        .d_normal     (d_normal),
        .d_width      (d_width),
        .d_prev_tx    (d_prev_tx),
        .d_prev_ty    (d_prev_ty),
        .d_next_tx    (d_next_tx),
        .d_next_ty    (d_next_ty),
        .d_prev_start (d_prev_start),
        .d_next_start (d_next_start),
        .d_prev_x_fg  (d_prev_x_fg),
        .d_prev_x_bg  (d_prev_x_bg),
        .d_next_x_fg  (d_next_x_fg),
        .d_next_x_bg  (d_next_x_bg),
        .d_prev_y_fg  (d_prev_y_fg),
        .d_prev_y_bg  (d_prev_y_bg),
        .d_next_y_fg  (d_next_y_fg),
        .d_next_y_bg  (d_next_y_bg),
        .b_frame      (b_frame),
        .b_prev_tx    (b_prev_tx),
        .b_prev_ty    (b_prev_ty),
        .b_next_tx    (b_next_tx),
        .b_next_ty    (b_next_ty)
    );

    // Fetch decision and window fill
    wire        d_take;
    wire        queue_full;
    wire [7:0]  prev_address;
    wire [7:0]  next_address;
    wire        window_read;
    wire [3:0]  window_write;
    wire [63:0] window_data;
    wire        pass_active;
    wire [3:0]  pass_cycle;

    occ_fetch_ctrl u_fetch_ctrl (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .d_valid         (d_valid),
        .d_frame         (d_frame),
        .d_class         (d_class),
        .d_prev_tx       (d_prev_tx),
        .d_prev_ty       (d_prev_ty),
        .d_next_tx       (d_next_tx),
        .d_next_ty       (d_next_ty),
        .d_prev_start    (d_prev_start),
        .d_next_start    (d_next_start),
        .b_frame         (b_frame),
        .b_prev_tx       (b_prev_tx),
        .b_prev_ty       (b_prev_ty),
        .b_next_tx       (b_next_tx),
        .b_next_ty       (b_next_ty),
        .d_take          (d_take),
        .fe_en           (fe_en),
        .queue_full      (queue_full),
        .fetch_req_valid (fetch_req_valid),
        .fetch_req_ready (fetch_req_ready),
        .fetch_req_addr  (fetch_req_addr),
        .fetch_rsp_valid (fetch_rsp_valid),
        .fetch_rsp_ready (fetch_rsp_ready),
        .fetch_rsp_data  (fetch_rsp_data),
        .prev_address    (prev_address),
        .next_address    (next_address),
        .window_read     (window_read),
        .window_write    (window_write),
        .window_data     (window_data),
        .pass_active     (pass_active),
        .pass_cycle      (pass_cycle)
    );

    // Window SRAMs
    wire [63:0] prev_lo_data;
    wire [63:0] prev_hi_data;
    wire [63:0] next_lo_data;
    wire [63:0] next_hi_data;

    occ_win_store u_win_store (
        .clk          (core_clk),
        .prev_address (prev_address),
        .next_address (next_address),
        .window_read  (window_read),
        .window_write (window_write),
        .window_data  (window_data),
        .prev_lo_data (prev_lo_data),
        .prev_hi_data (prev_hi_data),
        .next_lo_data (next_lo_data),
        .next_hi_data (next_hi_data)
    );

    // Row buffer, alignment and lanes
    wire [63:0] mask;
    wire        mask_write;
    wire        mask_complete;

    occ_win_align u_win_align (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .test_enable   (test_enable),
        .prev_lo_data  (prev_lo_data),
        .prev_hi_data  (prev_hi_data),
        .next_lo_data  (next_lo_data),
        .next_hi_data  (next_hi_data),
        .pass_active   (pass_active),
        .pass_cycle    (pass_cycle),
        .d_take        (d_take),
        .d_normal      (d_normal),
        .d_width       (d_width),
        .d_prev_x_fg   (d_prev_x_fg),
        .d_prev_x_bg   (d_prev_x_bg),
        .d_next_x_fg   (d_next_x_fg),
        .d_next_x_bg   (d_next_x_bg),
        .d_prev_y_fg   (d_prev_y_fg),
        .d_prev_y_bg   (d_prev_y_bg),
        .d_next_y_fg   (d_next_y_fg),
        .d_next_y_bg   (d_next_y_bg),
        .mask          (mask),
        .mask_write    (mask_write),
        .mask_complete (mask_complete)
    );

    // Result queue
    occ_result u_result (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .push          (d_take),
        .d_row         (d_row),
        .d_col         (d_col),
        .d_frame       (d_frame),
        .d_class       (d_class),
        .d_normal      (d_normal),
        .d_width       (d_width),
        .mask          (mask),
        .mask_write    (mask_write),
        .mask_complete (mask_complete),
        .queue_full    (queue_full),
        .res_valid     (res_valid),
        .res_ready     (res_ready),
        .res_data      (res_data)
    );

    // Scan chains are stitched in the layout
    assign scan_out = 8'd0;
    assign scan_mem_out = 1'b0;

endmodule
