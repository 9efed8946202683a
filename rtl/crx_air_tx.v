// Air tick and TDM transmitter.
// A 2-bit word counter divides air_clk by four, and the tick toggle flips at
// every frame boundary. From the fifth tick on, each tick takes the oldest
// frame if there is one and sends composites 0 to 3 in the next four cycles,
// otherwise the four cycles carry zeros.
module crx_air_tx (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [127:0] frame,
    input  wire         empty,
    output wire         pop,
    output wire         tick_toggle,
    output wire [31:0]  tdm_data,
    output wire [1:0]   tdm_sid,
    output wire         tdm_valid,
    output wire         tdm_frame
);

    // Word counter and tick
    reg  [1:0] word;
    reg        toggle;
    wire       tick = (word == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word   <= 2'd3;
            toggle <= 1'b0;
        end else begin
            word   <= word + 2'd1;
            toggle <= toggle ^ tick;
        end
    end

    assign tick_toggle = toggle;

    // Prime count
    // Ticks 0 to 4 never pop, which leaves the first rounds time to fill the
    // FIFO.
    reg [2:0] prime;
    wire      primed = (prime == 3'd5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prime <= 3'd0;
        end else if (tick && !primed) begin
            prime <= prime + 3'd1;
        end
    end

    assign pop = tick & primed & ~empty;

    // Frame buffer
    // Words 1 to 3 of the taken frame shift down one word per cycle, and
    // word 0 goes straight to the output register. The load is qualified by
    // pop, not by the tick, because the slot at the read pointer of an empty
    // FIFO can be changing.
    reg [95:0] pending;
    reg        taken;

    always @(posedge clk) begin
        if (pop) begin
            pending <= frame[127:32];
        end else begin
            pending <= {32'd0, pending[95:32]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 1'b0;
        end else if (tick) begin
            taken <= pop;
        end
    end

    // Output registers
    reg [31:0] data_out;
    reg [1:0]  sid_out;
    reg        valid_out;
    reg        frame_out;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_out  <= 32'd0;
            sid_out   <= 2'd0;
            valid_out <= 1'b0;
            frame_out <= 1'b0;
        end else if (tick) begin
            data_out  <= pop ? frame[31:0] : 32'd0;
            sid_out   <= 2'd0;
            valid_out <= pop;
            frame_out <= pop;
        end else begin
            data_out  <= taken ? pending[31:0] : 32'd0;
            sid_out   <= taken ? word + 2'd1 : 2'd0;
            valid_out <= taken;
            frame_out <= 1'b0;
        end
    end

    assign tdm_data  = data_out;
    assign tdm_sid   = sid_out;
    assign tdm_valid = valid_out;
    assign tdm_frame = frame_out;

endmodule
