// Window fetch decision

module occ_fetch_ctrl (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        d_valid,
    input  wire [3:0]  d_frame,
    input  wire [1:0]  d_class,
    input  wire [6:0]  d_prev_tx,
    input  wire [6:0]  d_prev_ty,
    input  wire [6:0]  d_next_tx,
    input  wire [6:0]  d_next_ty,
    input  wire [5:0]  d_prev_start,
    input  wire [5:0]  d_next_start,
    input  wire [3:0]  b_frame,
    input  wire [6:0]  b_prev_tx,
    input  wire [6:0]  b_prev_ty,
    input  wire [6:0]  b_next_tx,
    input  wire [6:0]  b_next_ty,
    output wire        d_take,
    output wire        fe_en,

    input  wire        queue_full,

    output reg         fetch_req_valid,
    input  wire        fetch_req_ready,
    output reg  [23:0] fetch_req_addr,
    input  wire        fetch_rsp_valid,
    output reg         fetch_rsp_ready,
    input  wire [63:0] fetch_rsp_data,

    output wire [7:0]  prev_address,
    output wire [7:0]  next_address,
    output wire        window_read,
    output reg  [3:0]  window_write,
    output reg  [63:0] window_data,

    output reg         pass_active,
    output reg  [3:0]  pass_cycle
);

    function [3:0] clamp_row;
        input [6:0] position;
        begin
            if (position[6])
                clamp_row = 4'd0;
            else if (position[5:4] != 2'b00)
                clamp_row = 4'd15;
            else
                clamp_row = position[3:0];
        end
    endfunction

    reg        fill_last;
    reg        fill_next;
    reg [4:0]  beat_count;
    reg [3:0]  prev_victim;
    reg [3:0]  next_victim;
    reg        frame_seen;
    reg [3:0]  last_frame;
    reg [6:0]  prev_position;
    reg [6:0]  next_position;
    reg [7:0]  prev_held;
    reg [7:0]  next_held;

    // Decision conditions
    wire band_block = d_class == 2'd2 || d_class == 2'd3;
    wire fill_busy = fetch_req_valid | fetch_rsp_ready | fill_last;
    wire decide = d_valid & ~pass_active & ~fill_busy & ~queue_full;
    wire decide_band = decide & band_block;
    reg  advanced;
    reg  change_held;
    reg  change_loaded;
    wire frame_change = advanced ? change_loaded : change_held;

    // Tag lookup keys of the block in D and of the block that D loads next
    wire [17:0] prev_lookup = {d_frame, d_prev_ty, d_prev_tx};
    wire [17:0] next_lookup = {d_frame, d_next_ty, d_next_tx};
    wire [17:0] prev_upcoming = {b_frame, b_prev_ty, b_prev_tx};
    wire [17:0] next_upcoming = {b_frame, b_next_ty, b_next_tx};

    // Tag write on the last fill beat
    wire [3:0]  fill_victim = fill_next ? next_victim : prev_victim;
    wire [4:0]  fill_slot = {fill_next, fill_victim};
    wire        clear_tags = decide & frame_change;

    // Next-frame tags keep the block's luma_frame rather than the window's
    // frame number, so the lookup needs no adder in the decision loop.
    wire [17:0] fill_key = {fetch_req_addr[23:20] - {3'd0, fill_next}, fetch_req_addr[19:6]};

    wire [31:0] tag_match;

    genvar slot;
    generate
        for (slot = 0; slot < 32; slot = slot + 1) begin : tags
            localparam [4:0] INDEX = slot;

            reg        tag_valid;
            reg [17:0] tag_key;

            wire [17:0] lookup = (slot < 16) ? prev_lookup : next_lookup;
            wire [17:0] upcoming = (slot < 16) ? prev_upcoming : next_upcoming;

            // Next state of the tag
            wire        tag_write = ~clear_tags & fill_last & (fill_slot == INDEX);
            wire        valid_next = ~clear_tags & (tag_valid | tag_write);
            wire [17:0] key_next = tag_write ? fill_key : tag_key;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    tag_valid <= 1'b0;
                    tag_key <= 18'd0;
                end else begin
                    tag_valid <= valid_next;
                    tag_key <= key_next;
                end
            end

            // Compare a cycle ahead against the next tag, for both the block
            // that D holds and the one it loads, and register both results.
            // The stall selects between them after the registers, because
            // synthesis moved a select ahead of the registers into the keys.
            wire match_hold = valid_next & (key_next == lookup);
            wire match_load = valid_next & (key_next == upcoming);

            reg  match_held;
            reg  match_loaded;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    match_held <= 1'b0;
                    match_loaded <= 1'b0;
                end else begin
                    match_held <= match_hold;
                    match_loaded <= match_load;
                end
            end

            assign tag_match[slot] = advanced ? match_loaded : match_held;
        end
    endgenerate

    // Hit and slot of each pair
    wire [15:0] prev_match = tag_match[15:0];
    wire [15:0] next_match = tag_match[31:16];
    wire        prev_hit = (|prev_match) & ~frame_change;
    wire        next_hit = (|next_match) & ~frame_change;
    wire        both_hit = prev_hit & next_hit;

    wire [3:0] prev_slot = {|(prev_match & 16'hFF00), |(prev_match & 16'hF0F0),
                            |(prev_match & 16'hCCCC), |(prev_match & 16'hAAAA)};
    wire [3:0] next_slot = {|(next_match & 16'hFF00), |(next_match & 16'hF0F0),
                            |(next_match & 16'hCCCC), |(next_match & 16'hAAAA)};

    // Take the block or stall the front end
    assign d_take = decide & (~band_block | both_hit);
    assign fe_en = ~d_valid | d_take;

    wire pass_start = decide_band & both_hit;
    wire miss = decide_band & ~both_hit;

    // Drive the first pass row straight from the decision
    wire [6:0] prev_start = {d_prev_start[5], d_prev_start};
    wire [6:0] next_start = {d_next_start[5], d_next_start};

    assign prev_address = decide_band ? {prev_slot, clamp_row(prev_start)} : prev_held;
    assign next_address = decide_band ? {next_slot, clamp_row(next_start)} : next_held;

    // Read in every band decision cycle, hit or miss, to keep the hit off the
    // enable pins. The row buffer never stores the read of a miss.
    assign window_read = decide_band | pass_active;

    // Pass cycle counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_active <= 1'b0;
            pass_cycle <= 4'd0;
        end else if (pass_start) begin
            pass_active <= 1'b1;
            pass_cycle <= 4'd1;
        end else if (pass_active) begin
            pass_cycle <= pass_cycle + 4'd1;
            if (pass_cycle == 4'd15)
                pass_active <= 1'b0;
        end
    end

    // Hold the row addresses for pass and fill
    wire beat_taken = fetch_rsp_valid & fetch_rsp_ready;
    wire [6:0] prev_start_next = prev_start + 7'd1;
    wire [6:0] next_start_next = next_start + 7'd1;
    wire [6:0] prev_position_next = prev_position + 7'd1;
    wire [6:0] next_position_next = next_position + 7'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_position <= 7'd0;
            next_position <= 7'd0;
            prev_held <= 8'd0;
            next_held <= 8'd0;
        end else if (pass_start) begin
            prev_position <= prev_start_next;
            next_position <= next_start_next;
            prev_held <= {prev_slot, clamp_row(prev_start_next)};
            next_held <= {next_slot, clamp_row(next_start_next)};
        end else if (pass_active) begin
            prev_position <= prev_position_next;
            next_position <= next_position_next;
            prev_held[3:0] <= clamp_row(prev_position_next);
            next_held[3:0] <= clamp_row(next_position_next);
        end else if (beat_taken) begin
            prev_held <= {prev_victim, beat_count[4:1]};
            next_held <= {next_victim, beat_count[4:1]};
        end
    end

    // Request the missing window
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_req_valid <= 1'b0;
            fetch_req_addr <= 24'd0;
            fill_next <= 1'b0;
        end else if (miss) begin
            fetch_req_valid <= 1'b1;
            fill_next <= prev_hit;
            if (prev_hit)
                fetch_req_addr <= {d_frame + 4'd1, d_next_ty, d_next_tx, 6'd0};
            else
                fetch_req_addr <= {d_frame, d_prev_ty, d_prev_tx, 6'd0};
        end else if (fetch_req_ready) begin
            fetch_req_valid <= 1'b0;
        end
    end

    // Accept the 32 return beats
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_rsp_ready <= 1'b0;
            beat_count <= 5'd0;
            fill_last <= 1'b0;
            window_write <= 4'd0;
        end else begin
            if (fetch_req_valid && fetch_req_ready)
                fetch_rsp_ready <= 1'b1;
            else if (beat_taken && beat_count == 5'd31)
                fetch_rsp_ready <= 1'b0;

            if (beat_taken)
                beat_count <= beat_count + 5'd1;

            fill_last <= beat_taken && beat_count == 5'd31;

            window_write[0] <= beat_taken & ~fill_next & ~beat_count[0];
            window_write[1] <= beat_taken & ~fill_next & beat_count[0];
            window_write[2] <= beat_taken & fill_next & ~beat_count[0];
            window_write[3] <= beat_taken & fill_next & beat_count[0];
        end
    end

    // Register the beat for its write in the next cycle
    always @(posedge clk) begin
        window_data <= fetch_rsp_data;
    end

    // Replacement state and tag clear
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_victim <= 4'd0;
            next_victim <= 4'd0;
            frame_seen <= 1'b0;
            last_frame <= 4'd0;
        end else begin
            if (clear_tags) begin
                prev_victim <= 4'd0;
                next_victim <= 4'd0;
            end else if (fill_last && fill_next) begin
                next_victim <= next_victim + 4'd1;
            end else if (fill_last) begin
                prev_victim <= prev_victim + 4'd1;
            end

            if (decide) begin
                frame_seen <= 1'b1;
                last_frame <= d_frame;
            end
        end
    end

    // Frame change of the block in D, registered a cycle ahead like the tags
    // Every decision counts, windowless ones included, because a frame number
    // names a new picture after 16 input frames and the tag keys hold only the
    // number. A change of luma_frame at any decision empties the store.
    wire [3:0] last_frame_next = decide ? d_frame : last_frame;
    wire       frame_seen_next = frame_seen | decide;
    wire       change_hold = ~frame_seen_next | (d_frame != last_frame_next);
    wire       change_load = ~frame_seen_next | (b_frame != last_frame_next);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            advanced <= 1'b0;
            change_held <= 1'b1;
            change_loaded <= 1'b1;
        end else begin
            advanced <= fe_en;
            change_held <= change_hold;
            change_loaded <= change_load;
        end
    end

endmodule
