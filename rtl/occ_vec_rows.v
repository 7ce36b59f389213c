// Vector row slots and row reader

module occ_vec_rows (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        fe_en,
    input  wire        row_write,
    input  wire [1:0]  row_slot,
    input  wire [7:0]  row_column,
    input  wire [31:0] row_data,
    input  wire        row_commit,
    input  wire [7:0]  row_number,
    input  wire        row_first,
    input  wire        row_last,
    input  wire [3:0]  row_phase,
    input  wire [7:0]  row_edge_threshold,
    input  wire [3:0]  row_luma_frame,
    input  wire        mark_last,
    input  wire [1:0]  mark_slot,
    output wire [3:0]  slot_valid,
    output reg         nb_valid,
    output reg  [7:0]  nb_column,
    output reg  [7:0]  nb_row,
    output reg  [3:0]  nb_phase,
    output reg  [7:0]  nb_edge_threshold,
    output reg  [3:0]  nb_luma_frame,
    output reg  [31:0] nb_nw,
    output reg  [31:0] nb_n,
    output wire [31:0] nb_ne,
    output reg  [31:0] nb_w,
    output wire [31:0] nb_e,
    output reg  [31:0] nb_sw,
    output reg  [31:0] nb_s,
    output wire [31:0] nb_se
);

    localparam [7:0] LAST_COLUMN = 8'd239;

    wire [3:0]  slot_first;
    wire [3:0]  slot_last;
    wire [31:0] slot_row;
    wire [15:0] slot_phase;
    wire [31:0] slot_edge_threshold;
    wire [15:0] slot_luma_frame;

    reg        active;
    reg [1:0]  phase;
    reg [1:0]  head;
    reg [7:0]  column;
    reg [7:0]  read_column;
    reg        west_load;
    reg        centre_load;
    reg [31:0] centre;
    reg [4:0]  east_above_select;
    reg [4:0]  east_centre_select;
    reg [4:0]  east_below_select;

    wire [1:0] head_above = head - 2'd1;
    wire [1:0] head_below = head + 2'd1;

    // Check the head row
    wire head_valid = slot_valid[head];
    wire head_first = slot_first[head];
    wire head_last = slot_last[head];
    wire row_ready = head_valid & (head_last | slot_valid[head_below]);
    wire last_column = (column == LAST_COLUMN);

    wire start = ~active & row_ready;
    wire phase3 = active & (phase == 2'd3);
    wire row_done = phase3 & last_column;
    wire read_phase = active & (phase != 2'd3) & ~((phase == 2'd2) & last_column);

    // Release the slot above and a last row's own slot
    wire release_above = fe_en & row_done & ~head_first;
    wire release_head = fe_en & row_done & head_last;

    // Read the rows around the head
    wire [3:0] head_onehot = 4'b0001 << head;
    wire [3:0] above_onehot = 4'b0001 << head_above;
    wire [3:0] below_onehot = 4'b0001 << head_below;
    wire [3:0] read_slots = head_onehot | (above_onehot & {4{~head_first}}) | (below_onehot & {4{~head_last}});

    wire [3:0]   macro_write;
    wire [3:0]   macro_read;
    wire [31:0]  macro_address;
    wire [127:0] read_data;
    reg  [127:0] pin_words;

    genvar slot;
    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : slot_gen
            reg        valid;
            reg        first;
            reg        last;
            reg [7:0]  number;
            reg [3:0]  phase_value;
            reg [7:0]  threshold;
            reg [3:0]  frame;

            wire commit_here = row_commit & (row_slot == slot);
            wire mark_here = mark_last & (mark_slot == slot);
            wire release_here = (release_above & (head_above == slot)) | (release_head & (head == slot));

            // Hold the row descriptor
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    valid <= 1'b0;
                    first <= 1'b0;
                    last <= 1'b0;
                    number <= 8'd0;
                    phase_value <= 4'd0;
                    threshold <= 8'd0;
                    frame <= 4'd0;
                end else if (commit_here) begin
                    valid <= 1'b1;
                    first <= row_first;
                    last <= row_last;
                    number <= row_number;
                    phase_value <= row_phase;
                    threshold <= row_edge_threshold;
                    frame <= row_luma_frame;
                end else begin
                    if (mark_here) begin
                        last <= 1'b1;
                    end
                    if (release_here) begin
                        valid <= 1'b0;
                    end
                end
            end

            // Select the address by the valid bit. The reader reads only valid slots and the ingress writes only free ones.
            assign macro_write[slot] = row_write & (row_slot == slot);
            assign macro_read[slot] = fe_en & read_phase & read_slots[slot];
            assign macro_address[8*slot +: 8] = valid ? read_column : row_column;

            assign slot_valid[slot] = valid;
            assign slot_first[slot] = first;
            assign slot_last[slot] = last;
            assign slot_row[8*slot +: 8] = number;
            assign slot_phase[4*slot +: 4] = phase_value;
            assign slot_edge_threshold[8*slot +: 8] = threshold;
            assign slot_luma_frame[4*slot +: 4] = frame;
        end
    endgenerate

    // Row slot SRAMs
    occ_sram_256x32 u_vec_row0 (
        .clk        (clk),
        .enable     (macro_write[0] | macro_read[0]),
        .write      (macro_write[0]),
        .read       (macro_read[0]),
        .address    (macro_address[7:0]),
        .write_data (row_data),
        .read_data  (read_data[31:0])
    );

    occ_sram_256x32 u_vec_row1 (
        .clk        (clk),
        .enable     (macro_write[1] | macro_read[1]),
        .write      (macro_write[1]),
        .read       (macro_read[1]),
        .address    (macro_address[15:8]),
        .write_data (row_data),
        .read_data  (read_data[63:32])
    );

    occ_sram_256x32 u_vec_row2 (
        .clk        (clk),
        .enable     (macro_write[2] | macro_read[2]),
        .write      (macro_write[2]),
        .read       (macro_read[2]),
        .address    (macro_address[23:16]),
        .write_data (row_data),
        .read_data  (read_data[95:64])
    );

    occ_sram_256x32 u_vec_row3 (
        .clk        (clk),
        .enable     (macro_write[3] | macro_read[3]),
        .write      (macro_write[3]),
        .read       (macro_read[3]),
        .address    (macro_address[31:24]),
        .write_data (row_data),
        .read_data  (read_data[127:96])
    );

    // Capture the read data beside the pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pin_words <= 128'd0;
        end else begin
            pin_words <= read_data;
        end
    end

    // Step the reader and its read pointer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            phase <= 2'd0;
            head <= 2'd0;
            column <= 8'd0;
            read_column <= 8'd0;
        end else if (fe_en) begin
            if (start) begin
                active <= 1'b1;
                phase <= 2'd1;
                read_column <= 8'd0;
            end else if (active) begin
                phase <= phase + 2'd1;
                read_column <= (phase == 2'd1) ? column + 8'd1 : column;
                if (row_done) begin
                    active <= 1'b0;
                    head <= head + 2'd1;
                    column <= 8'd0;
                end else if (phase3) begin
                    column <= column + 8'd1;
                end
            end
        end
    end

    // Copy the pin words in the cycle after phases 1 and 2, whatever the enable. The pin flops lag the SRAM by a cycle, and a stall can fall between a read and the next phase.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_load <= 1'b0;
            centre_load <= 1'b0;
        end else begin
            west_load <= fe_en & active & (phase == 2'd1);
            centre_load <= fe_en & active & (phase == 2'd2);
        end
    end

    // Pick the pin words by row
    wire [31:0] pin_above = pin_words[32*head_above +: 32];
    wire [31:0] pin_centre = pin_words[32*head +: 32];
    wire [31:0] pin_below = pin_words[32*head_below +: 32];
    wire        first_column = (column == 8'd0);

    // Substitute the centre outside the picture while the centre column loads, to keep the muxes off the edge detector's path
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nb_nw <= 32'd0;
            nb_w <= 32'd0;
            nb_sw <= 32'd0;
            nb_n <= 32'd0;
            centre <= 32'd0;
            nb_s <= 32'd0;
        end else if (west_load) begin
            nb_nw <= pin_above;
            nb_w <= pin_centre;
            nb_sw <= pin_below;
        end else if (centre_load) begin
            nb_n <= head_first ? pin_centre : pin_above;
            centre <= pin_centre;
            nb_s <= head_last ? pin_centre : pin_below;
            if (head_first | first_column) begin
                nb_nw <= pin_centre;
            end
            if (first_column) begin
                nb_w <= pin_centre;
            end
            if (head_last | first_column) begin
                nb_sw <= pin_centre;
            end
        end
    end

    // Latch the block context at phase 3
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nb_valid <= 1'b0;
            nb_column <= 8'd0;
            nb_row <= 8'd0;
            nb_phase <= 4'd0;
            nb_edge_threshold <= 8'd0;
            nb_luma_frame <= 4'd0;
            east_above_select <= 5'd0;
            east_centre_select <= 5'd0;
            east_below_select <= 5'd0;
        end else if (fe_en) begin
            nb_valid <= phase3;
            if (phase3) begin
                nb_column <= column;
                nb_row <= slot_row[8*head +: 8];
                nb_phase <= slot_phase[4*head +: 4];
                nb_edge_threshold <= slot_edge_threshold[8*head +: 8];
                nb_luma_frame <= slot_luma_frame[4*head +: 4];
                east_above_select <= (head_first | last_column) ? 5'b10000 : {1'b0, above_onehot};
                east_centre_select <= last_column ? 5'b10000 : {1'b0, head_onehot};
                east_below_select <= (head_last | last_column) ? 5'b10000 : {1'b0, below_onehot};
            end
        end
    end

    // Build the east column straight from the pin flops, with the substitution folded into the select
    assign nb_ne = ({32{east_above_select[0]}} & pin_words[31:0])
                 | ({32{east_above_select[1]}} & pin_words[63:32])
                 | ({32{east_above_select[2]}} & pin_words[95:64])
                 | ({32{east_above_select[3]}} & pin_words[127:96])
                 | ({32{east_above_select[4]}} & centre);

    assign nb_e =  ({32{east_centre_select[0]}} & pin_words[31:0])
                 | ({32{east_centre_select[1]}} & pin_words[63:32])
                 | ({32{east_centre_select[2]}} & pin_words[95:64])
                 | ({32{east_centre_select[3]}} & pin_words[127:96])
                 | ({32{east_centre_select[4]}} & centre);

    assign nb_se = ({32{east_below_select[0]}} & pin_words[31:0])
                 | ({32{east_below_select[1]}} & pin_words[63:32])
                 | ({32{east_below_select[2]}} & pin_words[95:64])
                 | ({32{east_below_select[3]}} & pin_words[127:96])
                 | ({32{east_below_select[4]}} & centre);

endmodule
