// Rate loop of the eight routes. Each air tick starts a round of eight slots,
// and in slot r we register route r's write count, elapsed count and loop
// state, so the next cycle holds only the phase add, the carry decode and the
// read request. The PI filter takes three more cycles and writes integ and
// freq at the end of S + 4, well before the route's next slot.
module crx_rate_loop (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_enable,
    input  wire        tick_toggle,
    input  wire        air_hold,
    input  wire        lost_fha,
    input  wire        lost_fhb,
    input  wire [7:0]  route_en,
    input  wire [63:0] route_delay,
    input  wire [4:0]  kp_shift,
    input  wire [4:0]  ki_shift,
    input  wire [71:0] wr_count,
    output reg  [7:0]  rd_en,
    output reg  [63:0] rd_addr,
    output reg         sel_valid,
    output reg  [2:0]  sel_route,
    output reg         sel_live,
    output reg  [15:0] sel_mu,
    output wire [7:0]  route_running,
    output reg  [7:0]  route_fault
);

    localparam [2:0] STATE_IDLE    = 3'd0;
    localparam [2:0] STATE_DOWN    = 3'd1;
    localparam [2:0] STATE_SETTLE1 = 3'd2;
    localparam [2:0] STATE_SETTLE2 = 3'd3;
    localparam [2:0] STATE_WAIT    = 3'd4;
    localparam [2:0] STATE_RUN     = 3'd5;

    // Round sequencer
    wire       tick_sync;
    reg        tick_last;
    wire       tick_seen;
    reg        tick_pending;
    reg        round_active;
    reg  [2:0] slot;
    wire       round_free;
    wire       round_start;

    crx_sync u_sync_tick (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (tick_toggle),
        .q     (tick_sync)
    );

    assign tick_seen   = (tick_sync ^ tick_last) & ~air_hold;
    assign round_free  = ~round_active | (slot == 3'd7);
    assign round_start = round_free & ~air_hold & (tick_pending | tick_seen);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tick_last    <= 1'b0;
            tick_pending <= 1'b0;
            round_active <= 1'b0;
            slot         <= 3'd0;
        end else begin
            tick_last    <= tick_sync;
            tick_pending <= ~air_hold & ~round_free & (tick_pending | tick_seen);
            round_active <= round_start | (round_active & (slot != 3'd7));
            if (round_start) begin
                slot <= 3'd0;
            end else if (round_active) begin
                slot <= slot + 3'd1;
            end
        end
    end

    // Per-route registers, one gated group per route
    wire [23:0]  route_state;
    wire [255:0] route_frac;
    wire [71:0]  route_rd;
    wire [31:0]  route_mute;
    wire [71:0]  route_base;
    wire [63:0]  route_active_delay;
    wire [255:0] route_integ;
    wire [255:0] route_freq;
    reg  [7:0]   down_seen;
    reg  [7:0]   reacquire;
    reg  [7:0]   off_seen;
    reg  [7:0]   filled;
    reg  [7:0]   count_parity;
    reg  [31:0]  elapsed_next;
    wire [7:0]   count_changed;

    // Slot pipeline registers
    reg          s1_valid;
    reg  [2:0]   s1_route;
    reg  [8:0]   s1_count;
    reg          s1_changed;
    reg  [3:0]   s1_elapsed;
    reg  [2:0]   s1_state;
    reg  [31:0]  s1_frac;
    reg  [8:0]   s1_rd;
    reg  [31:0]  s1_freq;
    reg  [3:0]   s1_mute;
    reg  [8:0]   s1_base;
    reg  [7:0]   s1_active_delay;
    reg  [7:0]   s1_delay_field;
    reg          s1_enable;
    reg          s1_lost;
    reg          s1_down_seen;
    reg          s1_reacquire;
    reg          s1_off_seen;
    reg          s1_filled;
    reg  [4:0]   s1_kp;
    reg  [4:0]   s1_ki;

    reg          s2_valid;
    reg  [2:0]   s2_route;
    reg          s2_normal;
    reg          s2_clear;
    reg          s2_live;
    reg          s2_twice;
    reg          s2_fault;
    reg  [7:0]   s2_next_addr;
    reg  [24:0]  s2_error;
    reg  [4:0]   s2_kp;
    reg  [4:0]   s2_ki;

    reg          s3_valid;
    reg  [2:0]   s3_route;
    reg          s3_normal;
    reg          s3_clear;
    reg          s3_live;
    reg  [24:0]  s3_error;
    reg  [4:0]   s3_kp;
    reg  [32:0]  s3_integ_step;
    reg  [31:0]  s3_integ;

    reg          s4_valid;
    reg  [2:0]   s4_route;
    reg          s4_normal;
    reg          s4_clear;
    reg          s4_live;
    reg  [32:0]  s4_proportional;
    reg  [31:0]  s4_integ;

    reg          s5_valid;
    reg  [2:0]   s5_route;
    reg          s5_live;

    // Next values shared by all route groups
    reg  [2:0]   state_next;
    wire [31:0]  frac_next;
    wire [8:0]   rd_start;
    wire [8:0]   rd_next;
    wire [3:0]   mute_next;
    wire [8:0]   base_next;
    wire [7:0]   active_delay_next;
    wire [31:0]  integ_next;
    wire [31:0]  freq_next;

    // Link loss, air hold and disable flags
    // No round runs while the air hold is asserted, so a disable between two
    // slots must be remembered as well as a link loss.
    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_flag
            localparam [2:0] ROUTE = r;
            wire in_slot;
            wire link_lost;

            assign in_slot   = round_active & (slot == ROUTE);
            assign link_lost = (r < 4) ? lost_fha : lost_fhb;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    down_seen[r] <= 1'b0;
                    reacquire[r] <= 1'b0;
                    off_seen[r]  <= 1'b0;
                end else begin
                    down_seen[r] <= link_lost | (down_seen[r] & ~in_slot);
                    reacquire[r] <= air_hold | (reacquire[r] & ~in_slot);
                    off_seen[r]  <= ~route_en[r] | (off_seen[r] & ~in_slot);
                end
            end
        end
    endgenerate

    // Write counts
    // The synchronizers sit in the bands, far from the loop, so every count
    // is registered here once more before the route select uses it.
    reg [71:0] write_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_count <= 72'd0;
        end else begin
            write_count <= wr_count;
        end
    end

    // Elapsed counts
    // Only bit 0 of w is watched. Every write step flips it, and the one other
    // change of w (a link reset clearing it) comes while the route is held
    // off, more than eight cycles before e is used again.
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_elapsed
            assign count_changed[r] = write_count[9*r] ^ count_parity[r];

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    count_parity[r]         <= 1'b0;
                    elapsed_next[4*r+3:4*r] <= 4'd1;
                end else begin
                    count_parity[r] <= write_count[9*r];
                    if (count_changed[r]) begin
                        elapsed_next[4*r+3:4*r] <= 4'd1;
                    end else if (elapsed_next[4*r+3:4*r] != 4'd8) begin
                        elapsed_next[4*r+3:4*r] <= elapsed_next[4*r+3:4*r] + 4'd1;
                    end
                end
            end
        end
    endgenerate

    // Cycle S: route select
    wire link_lost_now;

    assign link_lost_now = slot[2] ? lost_fhb : lost_fha;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s1_valid     <= 1'b0;
            s1_route     <= 3'd0;
            s1_state     <= STATE_IDLE;
            s1_mute      <= 4'd0;
            s1_enable    <= 1'b0;
            s1_lost      <= 1'b0;
            s1_down_seen <= 1'b0;
            s1_reacquire <= 1'b0;
            s1_off_seen  <= 1'b0;
            s1_filled    <= 1'b0;
        end else begin
            s1_valid     <= round_active;
            s1_route     <= slot;
            s1_state     <= route_state[3*slot +: 3];
            s1_mute      <= route_mute[4*slot +: 4];
            s1_enable    <= route_en[slot];
            s1_lost      <= link_lost_now;
            s1_down_seen <= down_seen[slot];
            s1_reacquire <= reacquire[slot];
            s1_off_seen  <= off_seen[slot];
            s1_filled    <= filled[slot];
        end
    end

    always @(posedge clk) begin
        s1_count        <= write_count[9*slot +: 9];
        s1_changed      <= count_changed[slot];
        s1_elapsed      <= elapsed_next[4*slot +: 4];
        s1_frac         <= route_frac[32*slot +: 32];
        s1_rd           <= route_rd[9*slot +: 9];
        s1_freq         <= route_freq[32*slot +: 32];
        s1_base         <= route_base[9*slot +: 9];
        s1_active_delay <= route_active_delay[8*slot +: 8];
        s1_delay_field  <= route_delay[8*slot +: 8];
        s1_kp           <= kp_shift;
        s1_ki           <= ki_shift;
    end

    // Cycle S+1: phase add and carry
    // The upper half is added for both carries from the lower half, which
    // then selects one, so the carry that decides the read is ready early.
    wire [16:0] phase_low;
    wire [16:0] phase_high_carry0;
    wire [16:0] phase_high_carry1;
    wire [32:0] phase_sum;
    wire        advance_zero;
    wire        advance_two;
    wire [8:0]  rd_plus_one;
    wire [8:0]  rd_plus_two;
    wire [8:0]  rd_advanced;

    assign phase_low         = {1'b0, s1_frac[15:0]} + {1'b0, s1_freq[15:0]};
    assign phase_high_carry0 = {1'b0, s1_frac[31:16]} + {1'b0, s1_freq[31:16]};
    assign phase_high_carry1 = {1'b0, s1_frac[31:16]} + {1'b0, s1_freq[31:16]} + 17'd1;
    assign phase_sum         = {phase_low[16] ? phase_high_carry1 : phase_high_carry0, phase_low[15:0]};
    assign advance_zero = s1_freq[31] & ~phase_sum[32];
    assign advance_two  = ~s1_freq[31] & phase_sum[32];
    assign rd_plus_one  = s1_rd + 9'd1;
    assign rd_plus_two  = s1_rd + 9'd2;
    assign rd_advanced  = advance_two ? rd_plus_two : (advance_zero ? s1_rd : rd_plus_one);

    // Cycle S+1: fill, elapsed fraction and error
    wire [8:0]  fill;
    wire        fill_in_range;
    wire [8:0]  written;
    wire        delay_reached;
    wire [3:0]  elapsed;
    reg  [15:0] elapsed_fraction;
    wire [8:0]  fill_error;
    wire [16:0] phase_error;
    wire [24:0] error;

    assign fill          = s1_count - s1_rd;
    assign fill_in_range = (fill >= 9'd4) & (fill <= 9'd252);
    assign written       = s1_count - s1_base;
    assign delay_reached = s1_filled | (written >= {1'b0, s1_delay_field});
    assign elapsed       = s1_changed ? 4'd0 : s1_elapsed;

    // 65536 / 8.6575 = 7570 per core cycle
    always @(*) begin
        case (elapsed)
            4'd1:    elapsed_fraction = 16'd7570;
            4'd2:    elapsed_fraction = 16'd15140;
            4'd3:    elapsed_fraction = 16'd22710;
            4'd4:    elapsed_fraction = 16'd30280;
            4'd5:    elapsed_fraction = 16'd37850;
            4'd6:    elapsed_fraction = 16'd45420;
            4'd7:    elapsed_fraction = 16'd52990;
            4'd8:    elapsed_fraction = 16'd60560;
            default: elapsed_fraction = 16'd0;
        endcase
    end

    // The fill is 4 to 252 in a normal round, so fill - D fits 9 bits signed
    // and the error fits 25.
    assign fill_error  = fill - {1'b0, s1_active_delay};
    assign phase_error = {1'b0, elapsed_fraction} - {1'b0, s1_frac[31:16]};
    assign error       = {fill_error, 16'd0} + {{8{phase_error[16]}}, phase_error};

    // Cycle S+1: route state
    wire stop;
    wire route_up;
    wire settle;
    wire take_base;
    wire running;
    wire restart;
    wire start;
    wire fault;
    wire normal;
    wire live;
    wire read_first;
    wire [3:0] mute_plus_one;
    wire [3:0] mute_plus_two;
    wire [3:0] mute_advanced;

    assign stop       = ~s1_enable | (s1_off_seen & (s1_state != STATE_IDLE));
    assign route_up   = ~stop & ~s1_lost;
    assign settle     = route_up & ((s1_state == STATE_IDLE) | s1_down_seen);
    assign take_base  = route_up & ~s1_down_seen & (s1_state == STATE_SETTLE2);
    assign running    = route_up & ~s1_down_seen & (s1_state == STATE_RUN);
    assign restart    = running & (s1_reacquire | ~fill_in_range);
    assign start      = ((route_up & ~s1_down_seen & (s1_state == STATE_WAIT)) | restart) & delay_reached;
    assign fault      = running & ~s1_reacquire & ~fill_in_range;
    assign normal     = running & ~s1_reacquire & fill_in_range;
    assign live       = normal & (s1_mute == 4'd8);
    assign read_first = normal & ~advance_zero;

    // The mute count counts samples read since the start, not rounds, since
    // a round with an advance of 0 reads nothing. Both sums are ready before
    // the carry, which only selects, as for rd.
    assign mute_plus_one = (s1_mute == 4'd8) ? 4'd8 : s1_mute + 4'd1;
    assign mute_plus_two = (s1_mute >= 4'd7) ? 4'd8 : s1_mute + 4'd2;
    assign mute_advanced = advance_two ? mute_plus_two : (advance_zero ? s1_mute : mute_plus_one);

    always @(*) begin
        if (stop) begin
            state_next = STATE_IDLE;
        end else if (s1_lost) begin
            state_next = STATE_DOWN;
        end else if (settle) begin
            state_next = STATE_SETTLE1;
        end else if (s1_state == STATE_SETTLE1) begin
            state_next = STATE_SETTLE2;
        end else if (s1_state == STATE_SETTLE2) begin
            state_next = STATE_WAIT;
        end else if (start) begin
            state_next = STATE_RUN;
        end else if (restart) begin
            state_next = STATE_WAIT;
        end else begin
            state_next = s1_state;
        end
    end

    // A start reads from w - D + 1, which stands for the advance that a
    // normal round would have made in this slot.
    assign rd_start          = s1_count - {1'b0, s1_delay_field} + 9'd1;
    assign frac_next         = start ? {elapsed_fraction, 16'd0} : (normal ? phase_sum[31:0] : s1_frac);
    assign rd_next           = start ? rd_start : (normal ? rd_advanced : s1_rd);
    assign mute_next         = start ? 4'd0 : (normal ? mute_advanced : s1_mute);
    assign base_next         = take_base ? s1_count : s1_base;
    assign active_delay_next = start ? s1_delay_field : s1_active_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s2_valid  <= 1'b0;
            s2_route  <= 3'd0;
            s2_normal <= 1'b0;
            s2_clear  <= 1'b0;
            s2_live   <= 1'b0;
            s2_twice  <= 1'b0;
            s2_fault  <= 1'b0;
        end else begin
            s2_valid  <= s1_valid;
            s2_route  <= s1_route;
            s2_normal <= s1_valid & normal;
            s2_clear  <= s1_valid & stop;
            s2_live   <= s1_valid & live;
            s2_twice  <= s1_valid & normal & advance_two;
            s2_fault  <= s1_valid & fault;
        end
    end

    always @(posedge clk) begin
        s2_next_addr <= rd_plus_one[7:0];
        s2_error     <= error;
        s2_kp        <= s1_kp;
        s2_ki        <= s1_ki;
    end

    // Read requests, S+2 and S+3
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_read
            localparam [2:0] ROUTE = r;
            wire first;
            wire second;

            assign first  = s1_valid & read_first & (s1_route == ROUTE);
            assign second = s2_twice & (s2_route == ROUTE);

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    rd_en[r]           <= 1'b0;
                    rd_addr[8*r+7:8*r] <= 8'd0;
                    route_fault[r]     <= 1'b0;
                end else begin
                    rd_en[r]       <= first | second;
                    route_fault[r] <= (s1_valid & fault & (s1_route == ROUTE)) | (s2_fault & (s2_route == ROUTE));
                    if (first) begin
                        rd_addr[8*r+7:8*r] <= s1_rd[7:0];
                    end else if (second) begin
                        rd_addr[8*r+7:8*r] <= s2_next_addr;
                    end
                end
            end
        end
    endgenerate

    // Cycle S+2: integral shift
    // Both shifted terms are clamped to 33 bits. A larger term saturates the
    // 32-bit sum anyway, and this keeps the two adders 34 bits wide.
    wire signed [40:0] error_scaled_integral;
    wire signed [40:0] integ_shifted;
    wire               integ_step_over;
    wire        [32:0] integ_step;

    assign error_scaled_integral = {s2_error, 16'd0};
    assign integ_shifted         = error_scaled_integral >>> s2_ki;
    assign integ_step_over       = integ_shifted[40:32] != {9{integ_shifted[40]}};
    assign integ_step            = integ_step_over ? {integ_shifted[40], {32{~integ_shifted[40]}}} : integ_shifted[32:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s3_valid  <= 1'b0;
            s3_route  <= 3'd0;
            s3_normal <= 1'b0;
            s3_clear  <= 1'b0;
            s3_live   <= 1'b0;
        end else begin
            s3_valid  <= s2_valid;
            s3_route  <= s2_route;
            s3_normal <= s2_normal;
            s3_clear  <= s2_clear;
            s3_live   <= s2_live;
        end
    end

    always @(posedge clk) begin
        s3_error      <= s2_error;
        s3_kp         <= s2_kp;
        s3_integ_step <= integ_step;
        s3_integ      <= route_integ[32*s2_route +: 32];
    end

    // Cycle S+3: integrator and proportional shift
    wire        [33:0] integ_sum;
    wire               integ_over;
    wire        [31:0] integ_new;
    wire signed [40:0] error_scaled_proportional;
    wire signed [40:0] proportional_shifted;
    wire               proportional_over;
    wire        [32:0] proportional;

    assign integ_sum  = {{2{s3_integ[31]}}, s3_integ} + {s3_integ_step[32], s3_integ_step};
    assign integ_over = integ_sum[33:31] != {3{integ_sum[33]}};
    assign integ_new  = integ_over ? {integ_sum[33], {31{~integ_sum[33]}}} : integ_sum[31:0];

    assign error_scaled_proportional = {s3_error, 16'd0};
    assign proportional_shifted      = error_scaled_proportional >>> s3_kp;
    assign proportional_over         = proportional_shifted[40:32] != {9{proportional_shifted[40]}};
    assign proportional              = proportional_over ? {proportional_shifted[40], {32{~proportional_shifted[40]}}} : proportional_shifted[32:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s4_valid  <= 1'b0;
            s4_route  <= 3'd0;
            s4_normal <= 1'b0;
            s4_clear  <= 1'b0;
            s4_live   <= 1'b0;
        end else begin
            s4_valid  <= s3_valid;
            s4_route  <= s3_route;
            s4_normal <= s3_normal;
            s4_clear  <= s3_clear;
            s4_live   <= s3_live;
        end
    end

    always @(posedge clk) begin
        s4_proportional <= proportional;
        s4_integ        <= integ_new;
    end

    // Cycle S+4: frequency word
    wire [33:0] freq_sum;
    wire        freq_over;
    wire [31:0] freq_new;

    assign freq_sum   = {s4_proportional[32], s4_proportional} + {{2{s4_integ[31]}}, s4_integ};
    assign freq_over  = freq_sum[33:31] != {3{freq_sum[33]}};
    assign freq_new   = freq_over ? {freq_sum[33], {31{~freq_sum[33]}}} : freq_sum[31:0];
    assign integ_next = s4_clear ? 32'd0 : s4_integ;
    assign freq_next  = s4_clear ? 32'd0 : freq_new;

    // Route groups
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_route
            localparam [2:0] ROUTE = r;
            wire        clock_state;
            wire        clock_filter;
            reg  [2:0]  state;
            reg  [31:0] frac;
            reg  [8:0]  rd;
            reg  [3:0]  mute;
            reg  [8:0]  base;
            reg  [7:0]  active_delay;
            reg  [31:0] integ;
            reg  [31:0] freq;

            // Phase and state, written at the end of S+1
            crx_clock_gate u_gate_state (
                .clk         (clk),
                .enable      (s1_valid & (s1_route == ROUTE)),
                .test_enable (test_enable),
                .gclk        (clock_state)
            );

            always @(posedge clock_state or negedge rst_n) begin
                if (!rst_n) begin
                    state        <= STATE_IDLE;
                    frac         <= 32'd0;
                    rd           <= 9'd0;
                    mute         <= 4'd0;
                    base         <= 9'd0;
                    active_delay <= 8'd0;
                end else begin
                    state        <= state_next;
                    frac         <= frac_next;
                    rd           <= rd_next;
                    mute         <= mute_next;
                    base         <= base_next;
                    active_delay <= active_delay_next;
                end
            end

            // Loop filter, written at the end of S+4
            crx_clock_gate u_gate_filter (
                .clk         (clk),
                .enable      ((s4_normal | s4_clear) & (s4_route == ROUTE)),
                .test_enable (test_enable),
                .gclk        (clock_filter)
            );

            always @(posedge clock_filter or negedge rst_n) begin
                if (!rst_n) begin
                    integ <= 32'd0;
                    freq  <= 32'd0;
                end else begin
                    integ <= integ_next;
                    freq  <= freq_next;
                end
            end

            // Words written since the base, remembered from 256 on
            // The base and w are 9 bits, so their difference alone cannot tell
            // 240 words from 752 after an air stop without rounds.
            wire [8:0] since_base;

            assign since_base = write_count[9*r+8:9*r] - base;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    filled[r] <= 1'b0;
                end else if (s1_valid & take_base & (s1_route == ROUTE)) begin
                    filled[r] <= 1'b0;
                end else begin
                    filled[r] <= filled[r] | since_base[8];
                end
            end

            assign route_state[3*r+2:3*r]        = state;
            assign route_frac[32*r+31:32*r]      = frac;
            assign route_rd[9*r+8:9*r]           = rd;
            assign route_mute[4*r+3:4*r]         = mute;
            assign route_base[9*r+8:9*r]         = base;
            assign route_active_delay[8*r+7:8*r] = active_delay;
            assign route_integ[32*r+31:32*r]     = integ;
            assign route_freq[32*r+31:32*r]      = freq;
            assign route_running[r]              = (state == STATE_RUN) & (mute == 4'd8);
        end
    endgenerate

    // History select and Farrow input, valid in S+6
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s5_valid  <= 1'b0;
            s5_route  <= 3'd0;
            s5_live   <= 1'b0;
            sel_valid <= 1'b0;
            sel_route <= 3'd0;
            sel_live  <= 1'b0;
        end else begin
            s5_valid  <= s4_valid;
            s5_route  <= s4_route;
            s5_live   <= s4_live;
            sel_valid <= s5_valid;
            sel_route <= s5_route;
            sel_live  <= s5_live;
        end
    end

    // The fraction was written at the end of S+1 and stays until S+9, so mu
    // is read from the route group here instead of being carried.
    always @(posedge clk) begin
        sel_mu <= route_frac[32*s5_route+16 +: 16];
    end

endmodule
