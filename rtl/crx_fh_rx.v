// Fronthaul receiver: the port's words go to the FIFOs of the link's four
// routes. A word is written for a route when it is valid, carries the route's
// active stream ID, the route is enabled on the link clock and a valid word
// with the strobe has been seen since reset. Each route keeps a 9-bit write
// pointer whose Gray code crosses to core_clk.
module crx_fh_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [31:0] in_data,
    input  wire [1:0]  in_sid,
    input  wire        in_valid,
    input  wire        in_strobe,
    input  wire [3:0]  route_en,
    input  wire [7:0]  route_sid,
    output reg  [3:0]  wr_en,
    output reg  [31:0] wr_data,
    output reg  [35:0] wr_addr,
    output reg  [35:0] wr_gray
);

    reg  [31:0] port_data;
    reg  [1:0]  port_sid;
    reg         port_valid;
    reg         port_strobe;
    reg         strobe_seen;
    wire [3:0]  enable_sync;
    reg  [3:0]  enable_delay;
    reg  [7:0]  active_sid;
    reg  [35:0] pointer;
    wire        word_accepted;

    // Input registers
    always @(posedge clk) begin
        port_data <= in_data;
        port_sid  <= in_sid;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid  <= 1'b0;
            port_strobe <= 1'b0;
        end else begin
            port_valid  <= in_valid;
            port_strobe <= in_strobe;
        end
    end

    // Strobe seen since reset
    assign word_accepted = port_valid & (strobe_seen | port_strobe);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_seen <= 1'b0;
        end else if (port_valid & port_strobe) begin
            strobe_seen <= 1'b1;
        end
    end

    // Route enables from cfg_clk
    crx_sync #(
        .WIDTH (4)
    ) u_sync_enable (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (route_en),
        .q     (enable_sync)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_delay <= 4'd0;
        end else begin
            enable_delay <= enable_sync;
        end
    end

    // Shared write word
    always @(posedge clk) begin
        wr_data <= port_data;
    end

    // Per-route match, pointer and Gray code
    genvar r;
    generate
        for (r = 0; r < 4; r = r + 1) begin : g_route
            wire match;

            // The stream ID is static in cfg_clk while the synchronized
            // enable rises, so it is loaded here without a synchronizer.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    active_sid[2*r+1:2*r] <= 2'd0;
                end else if (enable_sync[r] & ~enable_delay[r]) begin
                    active_sid[2*r+1:2*r] <= route_sid[2*r+1:2*r];
                end
            end

            assign match = word_accepted & enable_delay[r] & (port_sid == active_sid[2*r+1:2*r]);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    wr_en[r]           <= 1'b0;
                    wr_addr[9*r+8:9*r] <= 9'd0;
                    pointer[9*r+8:9*r] <= 9'd0;
                    wr_gray[9*r+8:9*r] <= 9'd0;
                end else begin
                    wr_en[r]           <= match;
                    wr_addr[9*r+8:9*r] <= pointer[9*r+8:9*r];
                    pointer[9*r+8:9*r] <= pointer[9*r+8:9*r] + {8'd0, match};
                    wr_gray[9*r+8:9*r] <= pointer[9*r+8:9*r] ^ {1'b0, pointer[9*r+8:9*r+1]};
                end
            end
        end
    endgenerate

endmodule
