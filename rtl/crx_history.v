// Sample history of the four routes of one band and its route select.
// Every read sample of a route shifts into that route's history line, whose
// clock is gated by the route's read-valid flag. The line of the route named
// by select leaves the band unregistered, because the Farrow captures it in
// the same cycle at the far end of the wire.
module crx_history #(
    parameter HISTORY = 4
) (
    input  wire                  clk,
    input  wire                  test_enable,
    input  wire [3:0]            shift,
    input  wire [127:0]          rd_data,
    input  wire [1:0]            select,
    output reg  [HISTORY*32-1:0] samples
);

    wire [HISTORY*32-1:0] line [0:3];

    genvar route;
    generate
        for (route = 0; route < 4; route = route + 1) begin : g_route
            wire                  route_clk;
            reg [HISTORY*32-1:0] history;

            crx_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (shift[route]),
                .test_enable (test_enable),
                .gclk        (route_clk)
            );

            // h0 in the low word, oldest in the high word
            always @(posedge route_clk) begin
                history <= {history[HISTORY*32-33:0], rd_data[32*route+31:32*route]};
            end

            assign line[route] = history;
        end
    endgenerate

    // Route select
    always @(*) begin
        case (select)
            2'd0:    samples = line[0];
            2'd1:    samples = line[1];
            2'd2:    samples = line[2];
            default: samples = line[3];
        endcase
    end

endmodule
