// Loss-of-clock monitor for one watched clock.
// A flop toggles on every edge of clk_watch, and we watch its synchronized
// copy on core_clk. After 6 core cycles without a change the clock is
// declared lost, and while lost it is declared back after 64 changes with no
// gap of 6 cycles between them. The monitor starts in the lost state.
module crx_clock_monitor (
    input  wire clk,
    input  wire rst_n,
    input  wire clk_watch,
    input  wire rst_watch_n,
    output wire lost
);

    // Toggle on the watched clock
    reg toggle;

    always @(posedge clk_watch or negedge rst_watch_n) begin
        if (!rst_watch_n) begin
            toggle <= 1'b0;
        end else begin
            toggle <= ~toggle;
        end
    end

    wire toggle_sync;

    crx_sync #(
        .WIDTH (1)
    ) u_sync_toggle (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (toggle_sync)
    );

    // Change detect
    reg toggle_previous;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            toggle_previous <= 1'b0;
        end else begin
            toggle_previous <= toggle_sync;
        end
    end

    wire change = toggle_sync ^ toggle_previous;

    // Gap count, saturating at 6
    reg  [2:0] gap;
    wire [2:0] gap_now = change ? 3'd0 : (gap == 3'd6) ? 3'd6 : gap + 3'd1;
    wire       gap_full = (gap_now == 3'd6);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap <= 3'd0;
        end else begin
            gap <= gap_now;
        end
    end

    // Back count and lost flag
    // The 64th change clears the count instead of storing it, so six bits
    // are enough.
    reg [5:0] back;
    reg       lost_flag;

    wire back_step = lost_flag & change;
    wire back_done = back_step & (back == 6'd63);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back <= 6'd0;
        end else if (gap_full | back_done) begin
            back <= 6'd0;
        end else if (back_step) begin
            back <= back + 6'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lost_flag <= 1'b1;
        end else if (gap_full) begin
            lost_flag <= 1'b1;
        end else if (back_done) begin
            lost_flag <= 1'b0;
        end
    end

    assign lost = lost_flag;

endmodule
