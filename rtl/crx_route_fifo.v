// Route FIFO: one two-port SRAM, its read register and the write count on core_clk
module crx_route_fifo (
    input  wire        clk_wr,
    input  wire        wr_en,
    input  wire [7:0]  wr_addr,
    input  wire [31:0] wr_data,
    input  wire [8:0]  wr_gray,
    input  wire        clk_rd,
    input  wire        rst_rd_n,
    input  wire        rd_en,
    input  wire [7:0]  rd_addr,
    output reg  [31:0] rd_data,
    output reg         rd_valid,
    output wire [8:0]  wr_count
);

    wire [31:0] sram_data;
    wire [8:0]  gray_sync;
    reg         read_pending;

    crx_sram_2p u_sram (
        .wr_clk  (clk_wr),
        .wr_en   (wr_en),
        .wr_addr (wr_addr),
        .wr_data (wr_data),
        .rd_clk  (clk_rd),
        .rd_en   (rd_en),
        .rd_addr (rd_addr),
        .rd_data (sram_data)
    );

    // Write pointer onto core_clk
    crx_sync #(
        .WIDTH (9)
    ) u_sync_write (
        .clk   (clk_rd),
        .rst_n (rst_rd_n),
        .d     (wr_gray),
        .q     (gray_sync)
    );

    genvar i;
    generate
        for (i = 0; i < 9; i = i + 1) begin : g_binary
            assign wr_count[i] = ^gray_sync[8:i];
        end
    endgenerate

    // Read register beside the macro pins
    always @(posedge clk_rd or negedge rst_rd_n) begin
        if (!rst_rd_n) begin
            read_pending <= 1'b0;
            rd_valid     <= 1'b0;
        end else begin
            read_pending <= rd_en;
            rd_valid     <= read_pending;
        end
    end

    // Load every cycle. B_DOUT holds its last read, and an enable mux here
    // would sit on the 5.3 ns access path.
    always @(posedge clk_rd) begin
        rd_data <= sram_data;
    end

endmodule
