// Output frame FIFO from core_clk to air_clk.
// The core side writes one 128-bit frame per round into four frames of flops
// and publishes a 3-bit Gray frame pointer, which the air side synchronizes
// and compares with its own read pointer. The frame words cross unsynchronized
// because a slot is written only before the pointer that exposes it.
module crx_out_fifo (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         air_hold,
    input  wire         frame_valid,
    input  wire [127:0] frame_data,
    input  wire         clk_air,
    input  wire         rst_air_n,
    input  wire         pop,
    output wire [127:0] rd_frame,
    output wire         empty
);

    // Write pointers
    reg  [2:0] write_count;
    reg  [2:0] write_gray;
    wire       write_enable = frame_valid & ~air_hold;
    wire [2:0] write_next = write_count + 3'd1;

    always @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            write_count <= 3'd0;
            write_gray  <= 3'd0;
        end else if (air_hold) begin
            write_count <= 3'd0;
            write_gray  <= 3'd0;
        end else if (frame_valid) begin
            write_count <= write_next;
            write_gray  <= write_next ^ (write_next >> 1);
        end
    end

    // Frame storage
    reg [127:0] frame_0;
    reg [127:0] frame_1;
    reg [127:0] frame_2;
    reg [127:0] frame_3;

    always @(posedge clk_core) begin
        if (write_enable && write_count[1:0] == 2'd0) begin
            frame_0 <= frame_data;
        end
        if (write_enable && write_count[1:0] == 2'd1) begin
            frame_1 <= frame_data;
        end
        if (write_enable && write_count[1:0] == 2'd2) begin
            frame_2 <= frame_data;
        end
        if (write_enable && write_count[1:0] == 2'd3) begin
            frame_3 <= frame_data;
        end
    end

    // Write pointer onto air_clk
    wire [2:0] write_gray_sync;

    crx_sync #(
        .WIDTH (3)
    ) u_sync_write (
        .clk   (clk_air),
        .rst_n (rst_air_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // Read pointer
    reg  [2:0] read_count;
    wire [2:0] read_gray = read_count ^ (read_count >> 1);

    always @(posedge clk_air or negedge rst_air_n) begin
        if (!rst_air_n) begin
            read_count <= 3'd0;
        end else if (pop) begin
            read_count <= read_count + 3'd1;
        end
    end

    assign empty = (write_gray_sync == read_gray);

    // Frame at the read pointer
    reg [127:0] read_frame;

    always @* begin
        case (read_count[1:0])
            2'd0:    read_frame = frame_0;
            2'd1:    read_frame = frame_1;
            2'd2:    read_frame = frame_2;
            default: read_frame = frame_3;
        endcase
    end

    assign rd_frame = read_frame;

endmodule
