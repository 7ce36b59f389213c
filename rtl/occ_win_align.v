// Window row buffer and match lanes

module occ_win_align (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,

    input  wire [63:0] prev_lo_data,
    input  wire [63:0] prev_hi_data,
    input  wire [63:0] next_lo_data,
    input  wire [63:0] next_hi_data,

    input  wire        pass_active,
    input  wire [3:0]  pass_cycle,

    input  wire        d_take,
    input  wire [2:0]  d_normal,
    input  wire [5:0]  d_width,
    input  wire [5:0]  d_prev_x_fg,
    input  wire [5:0]  d_prev_x_bg,
    input  wire [5:0]  d_next_x_fg,
    input  wire [5:0]  d_next_x_bg,
    input  wire [2:0]  d_prev_y_fg,
    input  wire [2:0]  d_prev_y_bg,
    input  wire [2:0]  d_next_y_fg,
    input  wire [2:0]  d_next_y_bg,

    output reg  [63:0] mask,
    output reg         mask_write,
    output reg         mask_complete
);

    localparam LANES = 4;
    localparam ENTRIES = 6;

    // Capture the read rows at the SRAM pins
    reg [127:0] prev_capture;
    reg [127:0] next_capture;

    always @(posedge clk) begin
        prev_capture <= {prev_hi_data, prev_lo_data};
        next_capture <= {next_hi_data, next_lo_data};
    end

    // Step the ring write, pass row k into entry k mod 6 in cycle k + 2
    reg [ENTRIES-1:0] ring_write;
    reg [3:0]         ring_left;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_write <= {ENTRIES{1'b0}};
            ring_left <= 4'd0;
        end else if (pass_active && pass_cycle == 4'd1) begin
            ring_write <= {{ENTRIES-1{1'b0}}, 1'b1};
            ring_left <= 4'd15;
        end else if (ring_left != 4'd0) begin
            ring_write <= {ring_write[ENTRIES-2:0], ring_write[ENTRIES-1]};
            ring_left <= ring_left - 4'd1;
        end else begin
            ring_write <= {ENTRIES{1'b0}};
        end
    end

    // Row buffer ring, one gated clock per entry. Six entries are enough
    // because patch row r is read in pass cycle r + 8 from pass row
    // y + r - 1 (y is the patch's row offset, 1 to 6), which is always among
    // the last six rows written. With y = 1 that entry is overwritten at the
    // end of its read cycle.
    wire [ENTRIES*128-1:0] prev_buffer;
    wire [ENTRIES*128-1:0] next_buffer;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : rows
            wire        prev_clk;
            wire        next_clk;
            reg [127:0] prev_row;
            reg [127:0] next_row;

            // Gate each frame's half apart, so that each gate sits with its
            // own 128 registers beside that frame's SRAM pair.
            occ_clock_gate u_prev_gate (
                .clk         (clk),
                .enable      (ring_write[entry]),
                .test_enable (test_enable),
                .gated_clk   (prev_clk)
            );

            occ_clock_gate u_next_gate (
                .clk         (clk),
                .enable      (ring_write[entry]),
                .test_enable (test_enable),
                .gated_clk   (next_clk)
            );

            always @(posedge prev_clk) begin
                prev_row <= prev_capture;
            end

            always @(posedge next_clk) begin
                next_row <= next_capture;
            end

            assign prev_buffer[128*entry +: 128] = prev_row;
            assign next_buffer[128*entry +: 128] = next_row;
        end
    endgenerate

    // Hold the block's patch origins until its lanes start, in patch
    // order previous fg, previous bg, next fg, next bg
    reg [2:0]  block_normal;
    reg [5:0]  block_width;
    reg [19:0] block_x;
    reg [11:0] block_y;

    always @(posedge clk) begin
        if (d_take) begin
            block_normal <= d_normal;
            block_width <= d_width;
            block_x <= {d_next_x_bg[4:0], d_next_x_fg[4:0], d_prev_x_bg[4:0], d_prev_x_fg[4:0]};
            block_y <= {d_next_y_bg, d_next_y_fg, d_prev_y_bg, d_prev_y_fg};
        end
    end

    // Lane schedule, patch row r of every patch in pass cycle r + 8
    wire lane_load = pass_active && pass_cycle == 4'd7;

    reg       lane_run;
    reg       lane_busy;
    reg [3:0] lane_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_run <= 1'b0;
            lane_busy <= 1'b0;
            lane_row <= 4'd0;
        end else begin
            lane_busy <= lane_load | lane_run;

            if (lane_load) begin
                lane_run <= 1'b1;
                lane_row <= 4'd0;
            end else if (lane_run) begin
                lane_row <= lane_row + 4'd1;
                if (lane_row == 4'd9)
                    lane_run <= 1'b0;
            end
        end
    end

    // Lane copies of the block
    reg [2:0]  lane_normal;
    reg [5:0]  lane_width;
    reg [19:0] lane_shift;

    // Add the clamp offset at lane load, so the shift amount is a register
    // for the whole block.
    always @(posedge clk) begin
        if (lane_load) begin
            lane_normal <= block_normal;
            lane_width <= block_width;
            lane_shift <= {block_x[19:15] + 5'd9, block_x[14:10] + 5'd9, block_x[9:5] + 5'd9, block_x[4:0] + 5'd9};
        end
    end

    // Read pass row y + r - 1, counted modulo the ring, as one-hot slots
    // Each patch keeps a copy of its slot for every two pixel columns, so
    // that no select bit reaches across the SRAM pair. The copies rotate on
    // their own bits, which keeps synthesis from merging them.
    localparam COPIES = 8;

    reg [4*COPIES*ENTRIES-1:0] ring_read;

    genvar patch;
    genvar copy;
    generate
        for (patch = 0; patch < 4; patch = patch + 1) begin : reads
            wire [2:0] first_slot = block_y[3*patch +: 3] - 3'd1;

            for (copy = 0; copy < COPIES; copy = copy + 1) begin : copies
                localparam BASE = ENTRIES * (COPIES * patch + copy);

                wire [ENTRIES-1:0] slot = ring_read[BASE +: ENTRIES];

                always @(posedge clk) begin
                    if (lane_load)
                        ring_read[BASE +: ENTRIES] <= {{ENTRIES-1{1'b0}}, 1'b1} << first_slot;
                    else if (lane_run)
                        ring_read[BASE +: ENTRIES] <= {slot[ENTRIES-2:0], slot[ENTRIES-1]};
                end
            end
        end
    endgenerate

    // Select each patch's ring entry and register it
    // The ring select and the column shift did not fit in one cycle
    // together, so the selected rows are registered and shifted a cycle
    // later.
    reg [4*128-1:0] selected_row;

    generate
        for (patch = 0; patch < 4; patch = patch + 1) begin : selects
            wire [ENTRIES*128-1:0] buffer = (patch < 2) ? prev_buffer : next_buffer;

            for (copy = 0; copy < COPIES; copy = copy + 1) begin : columns
                localparam WIDTH = 128 / COPIES;
                localparam BASE = ENTRIES * (COPIES * patch + copy);

                wire [ENTRIES-1:0] slot = ring_read[BASE +: ENTRIES];
                reg [WIDTH-1:0]    part;
                integer            index;

                always @(*) begin
                    part = {WIDTH{1'b0}};
                    for (index = 0; index < ENTRIES; index = index + 1)
                        part = part | (buffer[128*index + WIDTH*copy +: WIDTH] & {WIDTH{slot[index]}});
                end

                always @(posedge clk) begin
                    selected_row[128*patch + WIDTH*copy +: WIDTH] <= part;
                end
            end
        end
    endgenerate

    // Align ten clamped columns from X_v - 1 for every patch. The row is
    // widened to 35 pixels with its edge pixels repeated, so one shift by
    // X_v + 9 also does the clamp. X_v + 9 lies in 0 to 25, so the sign bit
    // of X_v is not used.
    wire [4*80-1:0] aligned;

    generate
        for (patch = 0; patch < 4; patch = patch + 1) begin : patches
            wire [127:0] row = selected_row[128*patch +: 128];
            wire [4:0]   shift = lane_shift[5*patch +: 5];
            wire [279:0] widened = {{9{row[127:120]}}, row, {10{row[7:0]}}};

            assign aligned[80*patch +: 80] = widened[8*shift +: 80];
        end
    endgenerate

    // Register the aligned columns
    // The lanes and the mask run two cycles behind the reads.
    reg [4*80-1:0] aligned_row;
    reg            lane_run_select;
    reg            lane_busy_select;
    reg [3:0]      lane_row_select;
    reg            lane_run_late;
    reg            lane_busy_late;
    reg [3:0]      lane_row_late;

    always @(posedge clk) begin
        aligned_row <= aligned;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_run_select <= 1'b0;
            lane_busy_select <= 1'b0;
            lane_row_select <= 4'd0;
            lane_run_late <= 1'b0;
            lane_busy_late <= 1'b0;
            lane_row_late <= 4'd0;
        end else begin
            lane_run_select <= lane_run;
            lane_busy_select <= lane_busy;
            lane_row_select <= lane_row;
            lane_run_late <= lane_run_select;
            lane_busy_late <= lane_busy_select;
            lane_row_late <= lane_row_select;
        end
    end

    // Match lanes, lane l on pixel columns 2 l and 2 l + 1
    wire [2*LANES-1:0] lane_source;
    wire [2:0]         source_row = lane_row_late[2:0] - 3'd2;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            localparam [2:0] FIRST = 2 * lane;

            wire lane_clk;

            occ_clock_gate u_gate (
                .clk         (clk),
                .enable      (lane_busy_late),
                .test_enable (test_enable),
                .gated_clk   (lane_clk)
            );

            occ_match_lane u_lane (
                .clk       (lane_clk),
                .prev_fg   (aligned_row[16*lane +: 32]),
                .prev_bg   (aligned_row[80 + 16*lane +: 32]),
                .next_fg   (aligned_row[160 + 16*lane +: 32]),
                .next_bg   (aligned_row[240 + 16*lane +: 32]),
                .pixel_x   (FIRST),
                .pixel_y   (source_row),
                .normal    (lane_normal),
                .width     (lane_width),
                .source_fg (lane_source[2*lane +: 2])
            );
        end
    endgenerate

    // Collect pixel row r - 2 a cycle after row r
    reg       mask_run;
    reg [3:0] mask_row;
    reg [3:0] finish_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_run <= 1'b0;
            mask_row <= 4'd0;
            mask_write <= 1'b0;
        end else begin
            mask_run <= lane_run_late;
            mask_row <= lane_row_late;
            mask_write <= mask_run && mask_row == 4'd9;
        end
    end

    // Shift the rows in from the top rather than storing at a variable
    // position, because Yosys writes such a store as a part-select at a
    // negative offset, which Verilator evaluates as offset zero.
    always @(posedge clk) begin
        if (mask_run && mask_row >= 4'd2)
            mask <= {lane_source, mask[63:8]};
    end

    // Complete the entry in pass cycle 29, eight cycles after the mask
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish_wait <= 4'd0;
            mask_complete <= 1'b0;
        end else begin
            if (mask_write)
                finish_wait <= 4'd7;
            else if (finish_wait != 4'd0)
                finish_wait <= finish_wait - 4'd1;

            mask_complete <= finish_wait == 4'd1;
        end
    end

endmodule
