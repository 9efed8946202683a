// Gain-and-sum crossbar from the eight route samples to four composites.
// Each interpolated sample picks its route's four gains, is multiplied by
// them over two cycles and added into the composite accumulators, which
// route 0 loads and routes 1 to 7 add to. After route 7 the sums are rounded
// and saturated for one cycle, while frame_valid is high.
module crx_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         y_valid,
    input  wire [2:0]   y_route,
    input  wire         y_live,
    input  wire [31:0]  y_data,
    input  wire [511:0] gains,
    output reg          frame_valid,
    output wire [127:0] frame_data
);

    // Stage control
    reg stage_valid;
    reg stage_first;
    reg stage_last;
    reg product_valid;
    reg product_first;
    reg product_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            stage_first <= 1'b0;
            stage_last <= 1'b0;
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
            frame_valid <= 1'b0;
        end else begin
            stage_valid <= y_valid;
            stage_first <= y_route == 3'd0;
            stage_last <= y_route == 3'd7;
            product_valid <= stage_valid;
            product_first <= stage_first;
            product_last <= stage_last;
            frame_valid <= product_valid && product_last;
        end
    end

    // Samples and the mute flag
    // A muted route's products are zeroed after the multiply, so that the
    // mute select stays off the multiplier inputs.
    wire signed [15:0] sample_i = y_data[31:16];
    wire signed [15:0] sample_q = y_data[15:0];
    reg                stage_live;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_live <= 1'b0;
        end else begin
            stage_live <= y_live;
        end
    end

    // Route of the next sample
    // Rounds always bring routes 0 to 7 in order, so the gains of the next
    // route are selected one cycle ahead and the 8:1 select stays off the
    // multiply's cycle.
    reg  [2:0] next_route;
    wire [2:0] route_ahead = y_valid ? y_route + 3'd1 : next_route;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_route <= 3'd0;
        end else begin
            next_route <= route_ahead;
        end
    end

    genvar composite;
    generate
        for (composite = 0; composite < 4; composite = composite + 1) begin : g_composite
            wire        [127:0] composite_gains;
            reg  signed [15:0] gain;
            wire signed [8:0]  gain_low;
            wire signed [7:0]  gain_high;
            reg  signed [24:0] low_i;
            reg  signed [24:0] low_q;
            reg  signed [23:0] high_i;
            reg  signed [23:0] high_q;
            reg  signed [31:0] product_i;
            reg  signed [31:0] product_q;
            reg  signed [34:0] sum_i;
            reg  signed [34:0] sum_q;
            wire signed [34:0] rounded_i;
            wire signed [34:0] rounded_q;

            // Half products, cycle X
            // The multiply is split by gain byte over two cycles, because a
            // whole 16 x 16 product does not fit one cycle at the slow corner.
            assign composite_gains = gains[128*composite +: 128];

            always @(posedge clk) begin
                gain <= composite_gains[{route_ahead, 4'd0} +: 16];
            end

            assign gain_low = {1'b0, gain[7:0]};
            assign gain_high = gain[15:8];

            always @(posedge clk) begin
                low_i <= sample_i * gain_low;
                low_q <= sample_q * gain_low;
                high_i <= sample_i * gain_high;
                high_q <= sample_q * gain_high;
            end

            // Products, cycle X+1
            always @(posedge clk) begin
                if (stage_live) begin
                    product_i <= {high_i, 8'd0} + {{7{low_i[24]}}, low_i};
                    product_q <= {high_q, 8'd0} + {{7{low_q[24]}}, low_q};
                end else begin
                    product_i <= 32'd0;
                    product_q <= 32'd0;
                end
            end

            // Accumulate, cycle X+2
            always @(posedge clk) begin
                if (product_valid) begin
                    if (product_first) begin
                        sum_i <= {{3{product_i[31]}}, product_i};
                        sum_q <= {{3{product_q[31]}}, product_q};
                    end else begin
                        sum_i <= sum_i + {{3{product_i[31]}}, product_i};
                        sum_q <= sum_q + {{3{product_q[31]}}, product_q};
                    end
                end
            end

            // Round and saturate, cycle X+3 of route 7
            assign rounded_i = (sum_i + 35'sd8192) >>> 14;
            assign rounded_q = (sum_q + 35'sd8192) >>> 14;

            assign frame_data[32*composite+31:32*composite+16] = saturate(rounded_i);
            assign frame_data[32*composite+15:32*composite] = saturate(rounded_q);
        end
    endgenerate

    function [15:0] saturate;
        input signed [34:0] value;
        begin
            if (value > 35'sd32767)
                saturate = 16'h7fff;
            else if (value < -35'sd32768)
                saturate = 16'h8000;
            else
                saturate = value[15:0];
        end
    endfunction

endmodule
