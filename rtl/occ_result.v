// Result queue

module occ_result (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        push,
    input  wire [7:0]  d_row,
    input  wire [7:0]  d_col,
    input  wire [3:0]  d_frame,
    input  wire [1:0]  d_class,
    input  wire [2:0]  d_normal,
    input  wire [5:0]  d_width,

    input  wire [63:0] mask,
    input  wire        mask_write,
    input  wire        mask_complete,

    output reg         queue_full,

    output reg         res_valid,
    input  wire        res_ready,
    output reg  [95:0] res_data
);

    reg [1:0] head;
    reg [1:0] tail;
    reg [2:0] count;

    wire [3:0] complete;

    // Find the oldest entry still waiting for its mask
    wire [1:0] second = head + 2'd1;
    wire [1:0] third = head + 2'd2;
    wire [1:0] fourth = head + 2'd3;

    wire [2:0] waiting = {count > 3'd2 && !complete[third],
                          count > 3'd1 && !complete[second],
                          count > 3'd0 && !complete[head]};

    wire [1:0] finish = waiting[0] ? head : (waiting[1] ? second : (waiting[2] ? third : fourth));

    // Queue entries
    wire [4*31-1:0] headers;
    wire [4*64-1:0] masks;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : entries
            localparam [1:0] INDEX = entry;

            reg [30:0] header;
            reg [63:0] entry_mask;
            reg        done;

            always @(posedge clk) begin
                if (push && tail == INDEX)
                    header <= {d_frame, d_width, d_normal, d_class, d_row, d_col};

                if (push && tail == INDEX)
                    entry_mask <= 64'd0;
                else if (mask_write && finish == INDEX)
                    entry_mask <= mask;
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    done <= 1'b0;
                else if (push && tail == INDEX)
                    done <= ~d_class[1];
                else if (mask_complete && finish == INDEX)
                    done <= 1'b1;
            end

            assign complete[entry] = done;

            assign headers[31*entry +: 31] = header;
            assign masks[64*entry +: 64] = entry_mask;
        end
    endgenerate

    // Move the complete head to the output register
    wire head_ready = count != 3'd0 && complete[head];
    wire pop = head_ready && (!res_valid || res_ready);
    wire [2:0] count_next = count + {2'd0, push} - {2'd0, pop};

    wire [30:0] head_header = headers[31*head +: 31];
    wire [63:0] head_mask = masks[64*head +: 64];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= 2'd0;
            tail <= 2'd0;
            count <= 3'd0;
            queue_full <= 1'b0;
        end else begin
            if (push)
                tail <= tail + 2'd1;
            if (pop)
                head <= head + 2'd1;
            count <= count_next;
            queue_full <= count_next == 3'd4;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            res_valid <= 1'b0;
            res_data <= 96'd0;
        end else if (pop) begin
            res_valid <= 1'b1;
            res_data <= {head_header[30:27], 1'b0, head_header[26:0], head_mask};
        end else if (res_ready) begin
            res_valid <= 1'b0;
        end
    end

endmodule
