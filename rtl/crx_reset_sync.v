// Reset synchronizer: asynchronous assertion, release on the second clock edge
module crx_reset_sync (
    input  wire clk,
    input  wire arst_n,
    output wire rst_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_n = stage2;

endmodule
