// Lagrange interpolator of order ORDER, shared by the eight routes.
// Each cycle we take one route's history and mu, form the polynomial
// coefficients C(k) from the history in two cycles, run Horner's rule in mu
// with two cycles per step, scale by K and saturate to 16 bits. I and Q go
// through identical copies of the datapath, and every intermediate is exactly
// as wide as its bound for 16-bit samples, so nothing wraps.
module crx_farrow #(
    parameter ORDER = 3
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  in_valid,
    input  wire [2:0]            in_route,
    input  wire                  in_live,
    input  wire [15:0]           in_mu,
    input  wire [ORDER*32+31:0]  samples_a,
    input  wire [ORDER*32+31:0]  samples_b,
    output wire                  y_valid,
    output wire [2:0]            y_route,
    output wire                  y_live,
    output wire [31:0]           y_data
);

    localparam TAPS   = ORDER + 1;
    localparam STAGES = 2 * ORDER + 5;

    // K = round(2^17 / Den)
    localparam SCALE   = (ORDER == 2) ? 65536 : (ORDER == 3) ? 21845 : 5461;

    // Matrix A, one row per coefficient, taps at positions -1 .. ORDER-1
    function integer coefficient;
        input integer row;
        input integer tap;
        reg [39:0] entries;
        begin
            entries = 40'd0;
            if (ORDER == 2) begin
                case (row)
                    0:       entries = {8'sd0,  8'sd2,  8'sd0,  8'sd0, 8'sd0};
                    1:       entries = {-8'sd1, 8'sd0,  8'sd1,  8'sd0, 8'sd0};
                    default: entries = {8'sd1,  -8'sd2, 8'sd1,  8'sd0, 8'sd0};
                endcase
            end else if (ORDER == 3) begin
                case (row)
                    0:       entries = {8'sd0,  8'sd6,  8'sd0,  8'sd0,  8'sd0};
                    1:       entries = {-8'sd2, -8'sd3, 8'sd6,  -8'sd1, 8'sd0};
                    2:       entries = {8'sd3,  -8'sd6, 8'sd3,  8'sd0,  8'sd0};
                    default: entries = {-8'sd1, 8'sd3,  -8'sd3, 8'sd1,  8'sd0};
                endcase
            end else begin
                case (row)
                    0:       entries = {8'sd0,  8'sd24,  8'sd0,   8'sd0,   8'sd0};
                    1:       entries = {-8'sd6, -8'sd20, 8'sd36,  -8'sd12, 8'sd2};
                    2:       entries = {8'sd11, -8'sd20, 8'sd6,   8'sd4,   -8'sd1};
                    3:       entries = {-8'sd6, 8'sd20,  -8'sd24, 8'sd12,  -8'sd2};
                    default: entries = {8'sd1,  -8'sd4,  8'sd6,   -8'sd4,  8'sd1};
                endcase
            end
            coefficient = {{24{entries[39-8*tap]}}, entries[39-8*tap -: 8]};
        end
    endfunction

    // Largest C(k) over 16-bit samples, with the sign of each entry
    function integer coefficient_high;
        input integer row;
        integer tap;
        integer entry;
        begin
            coefficient_high = 0;
            for (tap = 0; tap < TAPS; tap = tap + 1) begin
                entry = coefficient(row, tap);
                if (entry > 0)
                    coefficient_high = coefficient_high + entry * 32767;
                else
                    coefficient_high = coefficient_high - entry * 32768;
            end
        end
    endfunction

    function integer coefficient_low;
        input integer row;
        integer tap;
        integer entry;
        begin
            coefficient_low = 0;
            for (tap = 0; tap < TAPS; tap = tap + 1) begin
                entry = coefficient(row, tap);
                if (entry > 0)
                    coefficient_low = coefficient_low - entry * 32768;
                else
                    coefficient_low = coefficient_low + entry * 32767;
            end
        end
    endfunction

    function integer signed_width;
        input integer low;
        input integer high;
        begin
            signed_width = 1;
            while (low < -(1 << (signed_width - 1)) || high > (1 << (signed_width - 1)) - 1)
                signed_width = signed_width + 1;
        end
    endfunction

    function integer coefficient_width;
        input integer row;
        begin
            coefficient_width = signed_width(coefficient_low(row), coefficient_high(row));
        end
    endfunction

    // Since mu < 1, |floor(acc * mu)| never exceeds |acc|, so Horner's acc
    // after the step of C(k) is bounded by the sum of the bounds of C(k) .. C(ORDER)
    function integer horner_low;
        input integer row;
        integer k;
        begin
            horner_low = 0;
            for (k = row; k <= ORDER; k = k + 1)
                horner_low = horner_low + coefficient_low(k);
        end
    endfunction

    function integer horner_high;
        input integer row;
        integer k;
        begin
            horner_high = 0;
            for (k = row; k <= ORDER; k = k + 1)
                horner_high = horner_high + coefficient_high(k);
        end
    endfunction

    function integer horner_width;
        input integer row;
        begin
            horner_width = signed_width(horner_low(row), horner_high(row));
        end
    endfunction

    function integer scaled_width;
        input integer low;
        input integer high;
        reg signed [63:0] scaled_low;
        reg signed [63:0] scaled_high;
        begin
            scaled_low = {{32{low[31]}}, low};
            scaled_high = {{32{high[31]}}, high};
            scaled_low = (scaled_low * SCALE + 65536) >>> 17;
            scaled_high = (scaled_high * SCALE + 65536) >>> 17;
            scaled_width = signed_width(scaled_low[31:0], scaled_high[31:0]);
        end
    endfunction

    // Common width of the coefficient and Horner buses, one above the widest value
    localparam WIDEST = 25;
    localparam SCALED = scaled_width(horner_low(0), horner_high(0));

    // Sideband
    reg [STAGES-1:0] valid_line;
    reg [3*STAGES-1:0] route_line;
    reg [STAGES-1:0] live_line;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_line <= {STAGES{1'b0}};
            route_line <= {3*STAGES{1'b0}};
            live_line <= {STAGES{1'b0}};
        end else begin
            valid_line <= {valid_line[STAGES-2:0], in_valid};
            route_line <= {route_line[3*STAGES-4:0], in_route};
            live_line <= {live_line[STAGES-2:0], in_live};
        end
    end

    assign y_valid = valid_line[STAGES-1];
    assign y_route = route_line[3*STAGES-1 -: 3];
    assign y_live = live_line[STAGES-1];

    // Input registers, end of S+6
    reg [ORDER*32+31:0] history;

    always @(posedge clk) begin
        history <= in_route[2] ? samples_b : samples_a;
    end

    // mu line, one entry per cycle up to the last Horner multiply
    reg [16*(2*ORDER+1)-1:0] mu_line;

    always @(posedge clk) begin
        mu_line <= {mu_line[16*2*ORDER-1:0], in_mu};
    end

    genvar part;
    genvar row;
    genvar tap;
    genvar step;

    generate
        for (part = 0; part < 2; part = part + 1) begin : g_part
            wire signed [15:0]       x [0:ORDER];
            wire signed [WIDEST-1:0] coefficient_value [0:ORDER];
            wire signed [WIDEST-1:0] horner_value [0:ORDER];

            // x(tap - 1) = h(ORDER - tap)
            for (tap = 0; tap <= ORDER; tap = tap + 1) begin : g_tap
                assign x[tap] = history[32*(ORDER-tap)+16*part +: 16];
            end

            // Coefficients, taps -1 and 0 in the first cycle beside the rest
            for (row = 0; row <= ORDER; row = row + 1) begin : g_row
                localparam WC = coefficient_width(row);

                wire signed [WC-1:0] x_wide [0:ORDER];
                wire signed [WC-1:0] term [0:ORDER];
                wire signed [WC-1:0] late_sum [1:ORDER];
                reg  signed [WC-1:0] early;
                reg  signed [WC-1:0] late;
                reg  signed [WC-1:0] value;

                for (tap = 0; tap <= ORDER; tap = tap + 1) begin : g_term
                    localparam integer A = coefficient(row, tap);
                    localparam integer MAGNITUDE = (A < 0) ? -A : A;

                    assign x_wide[tap] = {{(WC-16){x[tap][15]}}, x[tap]};

                    // Negative entries are subtracted so that the constant stays short
                    if (A >= 0) begin : g_plus
                        assign term[tap] = $signed(MAGNITUDE[WC-1:0]) * x_wide[tap];
                    end else begin : g_minus
                        assign term[tap] = -($signed(MAGNITUDE[WC-1:0]) * x_wide[tap]);
                    end
                end

                assign late_sum[1] = {WC{1'b0}};
                for (tap = 2; tap <= ORDER; tap = tap + 1) begin : g_late
                    assign late_sum[tap] = late_sum[tap-1] + term[tap];
                end

                always @(posedge clk) begin
                    early <= term[0] + term[1];
                    late <= late_sum[ORDER];
                end

                always @(posedge clk) begin
                    value <= early + late;
                end

                assign coefficient_value[row] = {{(WIDEST-WC){value[WC-1]}}, value};
            end

            // Horner's rule, C(ORDER) first
            assign horner_value[ORDER] = coefficient_value[ORDER];

            for (step = 0; step < ORDER; step = step + 1) begin : g_step
                localparam ROW      = ORDER - 1 - step;
                localparam W_IN     = horner_width(ROW + 1);
                localparam W_OUT    = horner_width(ROW);
                localparam WC       = coefficient_width(ROW);
                localparam DELAY    = 2 * step + 1;

                wire signed [W_IN-1:0]   acc;
                wire        [15:0]       mu;
                wire signed [W_IN+7:0]   low_product;
                reg  signed [W_IN+7:0]   high;
                reg  signed [W_IN-1:0]   low;
                reg         [DELAY*WC-1:0] coefficient_line;
                wire signed [WC-1:0]     coefficient_now;
                wire signed [W_OUT+7:0]  sum;
                reg  signed [W_OUT-1:0]  result;
                integer                  index;

                assign acc = horner_value[ROW+1][W_IN-1:0];
                assign mu = mu_line[16*(2+2*step) +: 16];

                // Multiply by mu in two halves; the low half keeps only
                // what can carry into bit 16 of the full product
                assign low_product = acc * $signed({1'b0, mu[7:0]});

                always @(posedge clk) begin
                    high <= acc * $signed({1'b0, mu[15:8]});
                    low <= low_product[W_IN+7:8];
                end

                // C(k) waits for its step
                always @(posedge clk) begin
                    coefficient_line[WC-1:0] <= coefficient_value[ROW][WC-1:0];
                    for (index = 1; index < DELAY; index = index + 1)
                        coefficient_line[index*WC +: WC] <= coefficient_line[(index-1)*WC +: WC];
                end

                assign coefficient_now = coefficient_line[(DELAY-1)*WC +: WC];

                // floor(acc * mu / 65536) + C(k)
                assign sum = high + low + $signed({coefficient_now, 8'd0});

                always @(posedge clk) begin
                    result <= sum[W_OUT+7:8];
                end

                assign horner_value[ROW] = {{(WIDEST-W_OUT){result[W_OUT-1]}}, result};
            end

            // Scale by K with the rounding half added
            localparam W_ACC = horner_width(0);

            wire signed [W_ACC-1:0]    acc_final;
            wire signed [SCALED+16:0]  product;
            reg  signed [SCALED-1:0]   scaled;
            reg         [15:0]         saturated;

            assign acc_final = horner_value[0][W_ACC-1:0];
            assign product = acc_final * SCALE + 65536;

            always @(posedge clk) begin
                scaled <= product[SCALED+16:17];
            end

            // Saturate to 16 bits
            always @(posedge clk) begin
                if (scaled > 32767)
                    saturated <= 16'h7fff;
                else if (scaled < -32768)
                    saturated <= 16'h8000;
                else
                    saturated <= scaled[15:0];
            end

            assign y_data[16*part +: 16] = saturated;
        end
    endgenerate

endmodule
