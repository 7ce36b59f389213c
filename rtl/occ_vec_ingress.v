// Vector stream ingress

module occ_vec_ingress (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        vec_valid,
    output wire        vec_ready,
    input  wire [35:0] vec_data,
    input  wire [7:0]  height,
    output wire        config_load,
    output wire [26:0] config_payload,
    input  wire [3:0]  slot_valid,
    output wire        row_write,
    output wire [1:0]  row_slot,
    output wire [7:0]  row_column,
    output wire [31:0] row_data,
    output wire        row_commit,
    output wire [7:0]  row_number,
    output wire        row_first,
    output wire        row_last,
    output wire        mark_last,
    output wire [1:0]  mark_slot
);

    localparam [3:0] KIND_VECTOR = 4'd0;
    localparam [3:0] KIND_CONFIG = 4'd1;
    localparam [7:0] LAST_COLUMN = 8'd239;

    reg [35:0] entry0;
    reg [35:0] entry1;
    reg        write_pointer;
    reg        read_pointer;
    reg [1:0]  count;
    reg        ready;

    reg        frame_open;
    reg [7:0]  column;
    reg [7:0]  rows_done;
    reg [1:0]  fill_slot;

    // Decode the head beat
    wire        accept = vec_valid & ready;
    wire [35:0] head = read_pointer ? entry1 : entry0;
    wire        head_valid = (count != 2'd0);
    wire        head_vector = (head[35:32] == KIND_VECTOR);
    wire        head_config = (head[35:32] == KIND_CONFIG);

    // Decide whether the head beat leaves this cycle
    wire frame_complete = (rows_done == height);
    wire slot_free = ~slot_valid[fill_slot];
    wire store = head_valid & head_vector & frame_open & ~frame_complete;
    wire write = store & slot_free;
    wire take = head_valid & (~head_vector | ~frame_open | frame_complete | slot_free);
    wire packet = head_valid & head_config;
    wire row_end = (column == LAST_COLUMN);

    wire [1:0] count_next = count + {1'b0, accept} - {1'b0, take};

    // Fill and drain the skid buffer
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0 <= 36'd0;
            entry1 <= 36'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
            ready <= 1'b0;
        end else begin
            if (accept && !write_pointer) begin
                entry0 <= vec_data;
            end
            if (accept && write_pointer) begin
                entry1 <= vec_data;
            end
            if (accept) begin
                write_pointer <= ~write_pointer;
            end
            if (take) begin
                read_pointer <= ~read_pointer;
            end
            count <= count_next;
            ready <= (count_next != 2'd2);
        end
    end

    // Count columns and rows
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            column <= 8'd0;
            rows_done <= 8'd0;
            fill_slot <= 2'd0;
        end else if (packet) begin
            frame_open <= 1'b1;
            column <= 8'd0;
            rows_done <= 8'd0;
        end else if (write) begin
            if (row_end) begin
                column <= 8'd0;
                rows_done <= rows_done + 8'd1;
                fill_slot <= fill_slot + 2'd1;
            end else begin
                column <= column + 8'd1;
            end
        end
    end

    assign vec_ready = ready;

    assign config_load = packet;
    assign config_payload = head[26:0];

    assign row_write = write;
    assign row_slot = fill_slot;
    assign row_column = column;
    assign row_data = head[31:0];

    // Commit the row with its 240th beat
    assign row_commit = write & row_end;
    assign row_number = rows_done;
    assign row_first = (rows_done == 8'd0);
    assign row_last = (rows_done == height - 8'd1);

    // Close the frame on its newest complete row
    assign mark_last = packet & frame_open & (rows_done != 8'd0);
    assign mark_slot = fill_slot - 2'd1;

endmodule
