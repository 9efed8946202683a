// Cycle-level reference model of vyborg_crx
//
// The testbench runs this model beside the DUT and compares every output at
// every edge, so it follows the documented pipeline cycle by cycle rather
// than sample by sample. Each clock domain runs on its own clock port and
// every crossing is two flops on the receiving clock, so a stopped clock
// stops only its own logic. Where the documents leave a choice open, the
// reading we took is noted beside the code.

// The helper modules share this file so that the bench needs one source.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */

module crx_model_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);
  logic stage;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      stage <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      stage <= 1'b1;
      rst_n <= stage;
    end
endmodule


module crx_model_monitor (
  input  logic watch_clk,
  input  logic rst_n,
  input  logic core_clk,
  input  logic core_rst_n,
  output logic lost,
  output logic lost_pulse
);
  logic watch_rst_n;
  logic toggle;
  logic sync1, sync2, previous;
  logic [2:0] gap;
  logic [6:0] back;

  // Watched side, reset by rst_n alone
  crx_model_reset_sync watch_reset (.clk(watch_clk), .arst_n(rst_n), .rst_n(watch_rst_n));

  always_ff @(posedge watch_clk or negedge watch_rst_n)
    if (!watch_rst_n) toggle <= 1'b0;
    else toggle <= !toggle;

  // Core side
  logic change;
  logic [2:0] gap_now;
  logic [6:0] back_now;

  // We take g and b as values of the current cycle (g is 0 in a cycle with a
  // change, else one more than in the previous cycle), so lost is set at the
  // end of the sixth cycle without a change. After the core reset the
  // monitor is lost with g and b at zero.
  always_comb begin
    change = sync2 != previous;
    gap_now = change ? 3'd0 : (gap == 3'd6 ? 3'd6 : gap + 3'd1);
    back_now = back;
    if (gap_now == 3'd6) back_now = 7'd0;
    else if (change) back_now = back + 7'd1;
  end

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      sync1 <= 1'b0;
      sync2 <= 1'b0;
      previous <= 1'b0;
      gap <= 3'd0;
      back <= 7'd0;
      lost <= 1'b1;
      lost_pulse <= 1'b0;
    end else begin
      sync1 <= toggle;
      sync2 <= sync1;
      previous <= sync2;
      gap <= gap_now;
      lost_pulse <= 1'b0;
      if (!lost) begin
        back <= 7'd0;
        if (gap_now == 3'd6) begin
          lost <= 1'b1;
          lost_pulse <= 1'b1;
        end
      end else if (back_now == 7'd64) begin
        lost <= 1'b0;
        back <= 7'd0;
      end else begin
        back <= back_now;
      end
    end
endmodule


module crx_model #(parameter int FARROW_ORDER = 2) (
  input  logic core_clk, cfg_clk, fha_clk, fhb_clk, air_clk, rst_n,
  input  logic [31:0] fha_data, input logic [1:0] fha_sid, input logic fha_valid, fha_strobe,
  input  logic [31:0] fhb_data, input logic [1:0] fhb_sid, input logic fhb_valid, fhb_strobe,
  output logic [31:0] tdm_data, output logic [1:0] tdm_sid, output logic tdm_valid, tdm_frame,
  input  logic [11:0] axi_awaddr, input logic axi_awvalid, output logic axi_awready,
  input  logic [31:0] axi_wdata, input logic [3:0] axi_wstrb, input logic axi_wvalid, output logic axi_wready,
  output logic [1:0] axi_bresp, output logic axi_bvalid, input logic axi_bready,
  input  logic [11:0] axi_araddr, input logic axi_arvalid, output logic axi_arready,
  output logic [31:0] axi_rdata, output logic [1:0] axi_rresp, output logic axi_rvalid, input logic axi_rready,
  // Observation for the bench's figures and loop coverage
  output logic [7:0]   route_running,
  output logic [7:0]   route_started,
  output logic [255:0] advance0_count,
  output logic [255:0] advance2_count,
  output logic [287:0] route_position,
  output logic [2:0]   clock_lost
);

  localparam int N = FARROW_ORDER;
  localparam int HISTORY = N + 1;
  localparam int GAIN_STAGE = 2 * N + 11;
  localparam int ADD_STAGE = 2 * N + 13;
  localparam int FRAME_STAGE = 2 * N + 14;
  localparam int DEPTH = FRAME_STAGE;

  initial assert (FARROW_ORDER >= 2 && FARROW_ORDER <= 4);

  typedef enum logic [2:0] {IDLE, DOWN, SETTLE1, SETTLE2, WAIT, RUN} route_state_t;

  // Arithmetic helpers
  function automatic logic [8:0] gray_to_binary(input logic [8:0] gray);
    logic [8:0] binary;
    binary[8] = gray[8];
    for (int i = 7; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic signed [31:0] sat32(input longint value);
    if (value > 64'sd2147483647) return 32'sh7fffffff;
    if (value < -64'sd2147483648) return 32'sh80000000;
    return value[31:0];
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 64'sd32767) return 16'h7fff;
    if (value < -64'sd32768) return 16'h8000;
    return value[15:0];
  endfunction

  // Lagrange coefficients, row k, column j = m + 1
  function automatic longint coefficient(input int k, input int j);
    int table2 [3][3];
    int table3 [4][4];
    int table4 [5][5];
    table2 = '{'{0, 2, 0}, '{-1, 0, 1}, '{1, -2, 1}};
    table3 = '{'{0, 6, 0, 0}, '{-2, -3, 6, -1}, '{3, -6, 3, 0}, '{-1, 3, -3, 1}};
    table4 = '{'{0, 24, 0, 0, 0}, '{-6, -20, 36, -12, 2}, '{11, -20, 6, 4, -1},
               '{-6, 20, -24, 12, -2}, '{1, -4, 6, -4, 1}};
    case (N)
      2: return longint'(table2[k][j]);
      3: return longint'(table3[k][j]);
      default: return longint'(table4[k][j]);
    endcase
  endfunction

  function automatic longint farrow_scale();
    case (N)
      2: return 64'sd65536;
      3: return 64'sd21845;
      default: return 64'sd5461;
    endcase
  endfunction

  // One part (I when upper is set, else Q). The history word h(k) sits at
  // bits k*32 and x(m) = h(N - 1 - m), so column j = m + 1 takes h(N - j).
  function automatic logic [15:0] farrow_part(input logic [HISTORY*32-1:0] history,
                                              input logic [15:0] mu, input logic upper);
    longint x [HISTORY];
    longint c [HISTORY];
    longint acc;
    for (int j = 0; j < HISTORY; j++)
      x[j] = longint'($signed(history[(N - j) * 32 + (upper ? 16 : 0) +: 16]));
    for (int k = 0; k < HISTORY; k++) begin
      c[k] = 0;
      for (int j = 0; j < HISTORY; j++) c[k] += coefficient(k, j) * x[j];
    end
    acc = c[N];
    for (int k = N - 1; k >= 0; k--) acc = ((acc * longint'({48'd0, mu})) >>> 16) + c[k];
    return sat16((acc * farrow_scale() + 64'sd65536) >>> 17);
  endfunction

  function automatic logic [31:0] farrow(input logic [HISTORY*32-1:0] history, input logic [15:0] mu);
    return {farrow_part(history, mu, 1'b1), farrow_part(history, mu, 1'b0)};
  endfunction

  // Resets
  logic core_sync_n, core_rst_n, cfg_rst_n, air_rst_n;
  logic air_hold;
  logic lost_fha, lost_fhb, lost_air;
  logic loss_pulse_fha, loss_pulse_fhb, loss_pulse_air;

  crx_model_reset_sync core_reset (.clk(core_clk), .arst_n(rst_n), .rst_n(core_sync_n));

  // The core reset passes one more register (the region replica) after its
  // synchronizer, so core logic leaves reset at the third core edge after
  // rst_n rises. The cfg, link and air resets leave at the second edge.
  always_ff @(posedge core_clk or negedge rst_n)
    if (!rst_n) core_rst_n <= 1'b0;
    else core_rst_n <= core_sync_n;

  crx_model_reset_sync cfg_reset (.clk(cfg_clk), .arst_n(rst_n), .rst_n(cfg_rst_n));
  crx_model_reset_sync air_reset (.clk(air_clk), .arst_n(rst_n && !air_hold), .rst_n(air_rst_n));

  // Clock monitors
  crx_model_monitor monitor_fha (.watch_clk(fha_clk), .rst_n(rst_n), .core_clk(core_clk),
                                 .core_rst_n(core_rst_n), .lost(lost_fha), .lost_pulse(loss_pulse_fha));
  crx_model_monitor monitor_fhb (.watch_clk(fhb_clk), .rst_n(rst_n), .core_clk(core_clk),
                                 .core_rst_n(core_rst_n), .lost(lost_fhb), .lost_pulse(loss_pulse_fhb));
  crx_model_monitor monitor_air (.watch_clk(air_clk), .rst_n(rst_n), .core_clk(core_clk),
                                 .core_rst_n(core_rst_n), .lost(lost_air), .lost_pulse(loss_pulse_air));

  assign clock_lost = {lost_air, lost_fhb, lost_fha};

  // Register file (cfg_clk)
  logic [7:0]  route_enable;
  logic [1:0]  route_sid [8];
  logic [7:0]  route_delay [8];
  logic [1:0]  active_sid [8];
  logic [4:0]  kp_shift, ki_shift;
  logic [15:0] gain [4][8];
  logic [15:0] gain_read [4];
  logic [2:0]  event_loss;
  logic [7:0]  event_fault;
  logic [7:0]  loss_count [3];

  // Route FIFOs
  logic [8:0]  write_gray [8];
  logic [31:0] sram_dout [8];
  logic [7:0]  sram_read_enable;
  logic [7:0]  sram_read_address [8];

  // Fronthaul links
  for (genvar L = 0; L < 2; L++) begin : link
    logic        clk;
    logic [31:0] port_data;
    logic [1:0]  port_sid;
    logic        port_valid, port_strobe;
    logic        lost;

    if (L == 0) begin : port_a
      assign clk = fha_clk;
      assign port_data = fha_data;
      assign port_sid = fha_sid;
      assign port_valid = fha_valid;
      assign port_strobe = fha_strobe;
      assign lost = lost_fha;
    end else begin : port_b
      assign clk = fhb_clk;
      assign port_data = fhb_data;
      assign port_sid = fhb_sid;
      assign port_valid = fhb_valid;
      assign port_strobe = fhb_strobe;
      assign lost = lost_fhb;
    end

    logic        link_rst_n;
    logic [31:0] in_data;
    logic [1:0]  in_sid;
    logic        in_valid, in_strobe;
    logic        strobe_seen;
    logic [3:0]  enable_sync1, enable_sync2, enable;
    logic [1:0]  sid [4];
    logic [8:0]  write_pointer [4];
    logic [8:0]  gray [4];
    logic [3:0]  write_enable;
    logic [7:0]  write_address [4];
    logic [31:0] write_data;
    logic [3:0]  match;
    logic [31:0] memory [4][256];
    logic [31:0] dout [4];

    crx_model_reset_sync link_reset (.clk(clk), .arst_n(rst_n && !lost), .rst_n(link_rst_n));

    // Stream match
    always_comb
      for (int i = 0; i < 4; i++)
        match[i] = in_valid && in_sid == sid[i] && enable[i] && (strobe_seen || in_strobe);

    always_ff @(posedge clk or negedge link_rst_n)
      if (!link_rst_n) begin
        in_data <= '0;
        in_sid <= '0;
        in_valid <= 1'b0;
        in_strobe <= 1'b0;
        strobe_seen <= 1'b0;
        enable_sync1 <= '0;
        enable_sync2 <= '0;
        enable <= '0;
        write_enable <= '0;
        write_data <= '0;
        for (int i = 0; i < 4; i++) begin
          sid[i] <= '0;
          write_pointer[i] <= '0;
          gray[i] <= '0;
          write_address[i] <= '0;
        end
      end else begin
        in_data <= port_data;
        in_sid <= port_sid;
        in_valid <= port_valid;
        in_strobe <= port_strobe;
        if (in_valid && in_strobe) strobe_seen <= 1'b1;

        enable_sync1 <= route_enable[L*4 +: 4];
        enable_sync2 <= enable_sync1;
        enable <= enable_sync2;

        write_data <= in_data;
        write_enable <= match;
        for (int i = 0; i < 4; i++) begin
          if (enable_sync2[i] && !enable[i]) sid[i] <= active_sid[L*4 + i];
          write_address[i] <= write_pointer[i][7:0];
          write_pointer[i] <= write_pointer[i] + {8'd0, match[i]};
          gray[i] <= write_pointer[i] ^ (write_pointer[i] >> 1);
        end
      end

    // SRAM port A
    always_ff @(posedge clk)
      for (int i = 0; i < 4; i++)
        if (write_enable[i]) memory[i][write_address[i]] <= write_data;

    // SRAM port B
    always_ff @(posedge core_clk)
      for (int i = 0; i < 4; i++)
        if (sram_read_enable[L*4 + i]) dout[i] <= memory[i][sram_read_address[L*4 + i]];

    for (genvar i = 0; i < 4; i++) begin : route
      assign write_gray[L*4 + i] = gray[i];
      assign sram_dout[L*4 + i] = dout[i];
    end
  end

  // Core: write pointer synchronizers and elapsed count
  logic [8:0] write_sync1 [8], write_sync2 [8], write_count [8], w_previous [8];
  logic [3:0] elapsed [8];
  logic [8:0] w_now [8];
  logic [3:0] elapsed_now [8];

  always_comb
    for (int r = 0; r < 8; r++) begin
      w_now[r] = write_count[r];
      if (w_now[r] != w_previous[r]) elapsed_now[r] = 4'd0;
      else elapsed_now[r] = elapsed[r] == 4'd8 ? 4'd8 : elapsed[r] + 4'd1;
    end

  // Air side registers
  logic [1:0]   word_count;
  logic         air_tick;
  logic [2:0]   prime_count;
  logic [2:0]   out_read_binary;
  logic [2:0]   out_write_sync1, out_write_sync2;
  logic         sending;
  logic [127:0] frame_register;
  logic         out_empty;

  // Core: route state and loop registers
  route_state_t state [8];
  logic [7:0]        down_seen, reacquire, off_seen, filled;
  logic [8:0]        base [8];
  logic [8:0]        read_pointer [8];
  logic [31:0]       frac [8];
  logic signed [31:0] integ [8];
  logic signed [31:0] freq [8];
  logic [7:0]        active_delay [8];
  logic [3:0]        mute [8];
  logic [31:0]       advance0 [8], advance2 [8];
  logic [7:0]        fault_pulse_early, fault_pulse, fault_pulse_previous;
  logic [2:0]        loss_pulse_previous;

  // Round sequencer
  logic tick_sync1, tick_sync2, tick_previous;
  logic busy, pending;
  logic [2:0] slot;
  logic [2:0] hold_count;
  logic tick_seen, start_round;

  // A tick seen in slot 7 while one is pending is dropped: the pending one
  // starts the next round. Ticks never come that close at the stated rates.
  always_comb begin
    tick_seen = tick_sync2 != tick_previous;
    start_round = !air_hold && (tick_seen || pending) && (!busy || slot == 3'd7);
  end

  // Slot decision. Every input of the rules (CONTROL, DELAY, LOOP, w, e, the
  // flags and the route registers) is taken as it stands in cycle S. The
  // results are registered and land in the route registers at the end of
  // S + 1, the cycle of the state transition, so STATUS.RUNNING changes from
  // S + 2.
  route_state_t next_state;
  logic [2:0]   route;
  logic         route_lost;
  logic [8:0]   fill;
  logic         do_start, do_normal, do_fault, take_base, do_clear;
  logic         delay_reached;
  logic [8:0]   next_read_pointer;
  logic [31:0]  next_frac;
  logic signed [31:0] next_integ, next_freq;
  logic [3:0]   next_mute;
  logic [1:0]   advance;
  logic         live;
  logic [15:0]  mu;

  always_comb begin
    longint error, scaled, proportional, sum;

    route = slot;
    route_lost = route[2] ? lost_fhb : lost_fha;
    fill = w_now[route] - read_pointer[route];
    next_state = state[route];
    do_start = 1'b0;
    do_normal = 1'b0;
    do_fault = 1'b0;
    take_base = 1'b0;
    do_clear = 1'b0;

    // filled holds a count of 256 or more since the base, which the 9-bit
    // difference alone loses after a long stop without rounds
    delay_reached = filled[route] || (w_now[route] - base[route]) >= {1'b0, route_delay[route]};

    // Transition rules, first match wins
    if (!route_enable[route] || (off_seen[route] && state[route] != IDLE)) begin
      next_state = IDLE;
      do_clear = 1'b1;
    end else if (route_lost) begin
      next_state = DOWN;
    end else if (state[route] == IDLE || down_seen[route]) begin
      next_state = SETTLE1;
    end else if (state[route] == SETTLE1) begin
      next_state = SETTLE2;
    end else if (state[route] == SETTLE2) begin
      next_state = WAIT;
      take_base = 1'b1;
    end else if (state[route] == WAIT) begin
      do_start = delay_reached;
    end else if (state[route] == RUN) begin
      if (reacquire[route] || fill < 9'd4 || fill > 9'd252) begin
        do_start = delay_reached;
        do_fault = !reacquire[route];
        if (!delay_reached) next_state = WAIT;
      end else begin
        do_normal = 1'b1;
      end
    end

    // Loop filter and phase accumulator
    error = (longint'(fill) - longint'(active_delay[route])) * 65536
          + longint'(elapsed_now[route]) * 7570
          - longint'(frac[route][31:16]);
    scaled = error * 65536;
    proportional = scaled >>> kp_shift;
    next_integ = sat32(longint'(integ[route]) + (scaled >>> ki_shift));
    next_freq = sat32(proportional + longint'(next_integ));
    sum = longint'({32'd0, frac[route]}) + longint'(freq[route]);
    advance = 2'(1 + (sum >>> 32));
    mu = sum[31:16];
    live = do_normal && mute[route] == 4'd8;

    next_read_pointer = read_pointer[route];
    next_frac = frac[route];
    next_mute = mute[route];
    // A start reads nothing but counts the advance of its slot
    if (do_start) begin
      next_state = RUN;
      next_read_pointer = w_now[route] - {1'b0, route_delay[route]} + 9'd1;
      next_frac = {16'd0, 16'(elapsed_now[route] * 16'd7570)} << 16;
      next_mute = 4'd0;
      advance = 2'd0;
    end else if (do_normal) begin
      next_read_pointer = read_pointer[route] + {7'd0, advance};
      next_frac = sum[31:0];
      // m counts samples read, so a round with an advance of 0 adds nothing
      next_mute = mute[route] + 4'(advance) > 4'd8 ? 4'd8 : mute[route] + 4'(advance);
    end else begin
      advance = 2'd0;
    end

    if (do_clear) begin
      next_integ = 32'sd0;
      next_freq = 32'sd0;
    end else if (!do_normal) begin
      next_integ = integ[route];
      next_freq = freq[route];
    end
  end

  always_comb
    for (int r = 0; r < 8; r++) route_started[r] = busy && route == 3'(r) && do_start;

  // Stage 1 registers (cycle S + 1)
  logic               stage1_valid;
  logic [2:0]         stage1_route;
  route_state_t       stage1_state;
  logic               stage1_take_base, stage1_normal, stage1_start;
  logic [8:0]         stage1_base, stage1_read_pointer;
  logic [31:0]        stage1_frac;
  logic signed [31:0] stage1_integ, stage1_freq;
  logic [7:0]         stage1_delay;
  logic [3:0]         stage1_mute;
  logic [1:0]         stage1_advance;
  logic [8:0]         stage1_first_read;
  logic [15:0]        stage1_mu;
  logic               stage1_live;

  // Pipeline from S + 2 on, indexed by the cycle offset from S
  logic        pipe_valid [DEPTH+1];
  logic [2:0]  pipe_route [DEPTH+1];
  logic        pipe_live [DEPTH+1];
  logic [1:0]  pipe_advance [DEPTH+1];
  logic [8:0]  pipe_read [DEPTH+1];
  logic [15:0] pipe_mu [DEPTH+1];
  logic [31:0] pipe_y [DEPTH+1];
  longint      pipe_product_i [DEPTH+1][4];
  longint      pipe_product_q [DEPTH+1][4];

  logic [31:0]            read_register [8];
  logic [HISTORY*32-1:0]  history [8];
  longint                 accumulator_i [4], accumulator_q [4];

  // Port B requests: first read in S + 2, second in S + 3
  always_comb
    for (int r = 0; r < 8; r++) begin
      sram_read_enable[r] = 1'b0;
      sram_read_address[r] = '0;
      if (pipe_valid[2] && pipe_route[2] == 3'(r) && pipe_advance[2] != 2'd0) begin
        sram_read_enable[r] = 1'b1;
        sram_read_address[r] = pipe_read[2][7:0];
      end
      if (pipe_valid[3] && pipe_route[3] == 3'(r) && pipe_advance[3] == 2'd2) begin
        sram_read_enable[r] = 1'b1;
        sram_read_address[r] = pipe_read[3][7:0] + 8'd1;
      end
    end

  // Output FIFO
  logic [127:0] out_fifo [4];
  logic [2:0]   out_write_binary, out_write_gray;
  logic [127:0] frame_word;

  always_comb
    for (int k = 0; k < 4; k++)
      frame_word[k*32 +: 32] = {sat16((accumulator_i[k] + 64'sd8192) >>> 14), sat16((accumulator_q[k] + 64'sd8192) >>> 14)};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      tick_sync1 <= 1'b0;
      tick_sync2 <= 1'b0;
      tick_previous <= 1'b0;
      busy <= 1'b0;
      pending <= 1'b0;
      slot <= '0;
      // The monitor leaves reset lost, so the hold starts asserted and keeps
      // the air domain in reset until air_clk is first declared back.
      air_hold <= 1'b1;
      hold_count <= 3'd4;
      down_seen <= '0;
      reacquire <= '0;
      off_seen <= '0;
      filled <= '0;
      fault_pulse_early <= '0;
      fault_pulse <= '0;
      fault_pulse_previous <= '0;
      loss_pulse_previous <= '0;
      stage1_valid <= 1'b0;
      out_write_binary <= '0;
      out_write_gray <= '0;
      for (int r = 0; r < 8; r++) begin
        write_sync1[r] <= '0;
        write_sync2[r] <= '0;
        write_count[r] <= '0;
        w_previous[r] <= '0;
        elapsed[r] <= '0;
        state[r] <= IDLE;
        base[r] <= '0;
        read_pointer[r] <= '0;
        frac[r] <= '0;
        integ[r] <= '0;
        freq[r] <= '0;
        active_delay[r] <= '0;
        mute[r] <= '0;
        advance0[r] <= '0;
        advance2[r] <= '0;
      end
      for (int j = 0; j <= DEPTH; j++) pipe_valid[j] <= 1'b0;
    end else begin
      // Crossings into core
      tick_sync1 <= air_tick;
      tick_sync2 <= tick_sync1;
      tick_previous <= tick_sync2;
      for (int r = 0; r < 8; r++) begin
        write_sync1[r] <= write_gray[r];
        write_sync2[r] <= write_sync1[r];
        // Registered again at the loop
        write_count[r] <= gray_to_binary(write_sync2[r]);
        w_previous[r] <= w_now[r];
        elapsed[r] <= elapsed_now[r];
      end

      // Air hold, high for the cycle after every lost cycle and four more
      if (lost_air) begin
        air_hold <= 1'b1;
        hold_count <= 3'd4;
      end else if (hold_count != 3'd0) begin
        air_hold <= 1'b1;
        hold_count <= hold_count - 3'd1;
      end else begin
        air_hold <= 1'b0;
      end

      // Round sequencer
      pending <= !air_hold && (tick_seen || pending) && !start_round;
      if (start_round) begin
        busy <= 1'b1;
        slot <= '0;
      end else begin
        if (slot == 3'd7) busy <= 1'b0;
        slot <= slot + 3'd1;
      end

      // Route flags. A set wins over the clear in the route's own slot,
      // otherwise a route that goes DOWN in the last lost cycle would never
      // see down_seen and stay DOWN.
      for (int r = 0; r < 8; r++) begin
        if (r < 4 ? lost_fha : lost_fhb) down_seen[r] <= 1'b1;
        else if (busy && route == 3'(r)) down_seen[r] <= 1'b0;
        if (air_hold) reacquire[r] <= 1'b1;
        else if (busy && route == 3'(r)) reacquire[r] <= 1'b0;
        if (!route_enable[r]) off_seen[r] <= 1'b1;
        else if (busy && route == 3'(r)) off_seen[r] <= 1'b0;
      end

      // Words since the base. The base lands at the end of S + 1 of its
      // slot, and the clear there wins over a count from the old base.
      for (int r = 0; r < 8; r++) begin
        logic [8:0] since_base;
        since_base = w_now[r] - base[r];
        if (stage1_valid && stage1_take_base && stage1_route == 3'(r)) filled[r] <= 1'b0;
        else if (since_base[8]) filled[r] <= 1'b1;
      end

      // Slot S
      stage1_valid <= busy;
      stage1_route <= route;
      stage1_state <= next_state;
      stage1_take_base <= take_base;
      stage1_normal <= do_normal;
      stage1_start <= do_start;
      stage1_base <= w_now[route];
      stage1_read_pointer <= next_read_pointer;
      stage1_frac <= next_frac;
      stage1_integ <= next_integ;
      stage1_freq <= next_freq;
      stage1_delay <= route_delay[route];
      stage1_mute <= next_mute;
      stage1_advance <= advance;
      stage1_first_read <= read_pointer[route];
      stage1_mu <= mu;
      stage1_live <= live;
      // Fault pulse in S + 2 and S + 3
      fault_pulse_early <= '0;
      if (busy && do_fault) fault_pulse_early[route] <= 1'b1;
      fault_pulse <= fault_pulse_early;
      fault_pulse_previous <= fault_pulse;
      loss_pulse_previous <= {loss_pulse_air, loss_pulse_fhb, loss_pulse_fha};

      // S + 1: route registers take the slot's results
      if (stage1_valid) begin
        state[stage1_route] <= stage1_state;
        if (stage1_take_base) base[stage1_route] <= stage1_base;
        read_pointer[stage1_route] <= stage1_read_pointer;
        frac[stage1_route] <= stage1_frac;
        integ[stage1_route] <= stage1_integ;
        freq[stage1_route] <= stage1_freq;
        mute[stage1_route] <= stage1_mute;
        if (stage1_start) active_delay[stage1_route] <= stage1_delay;
        if (stage1_normal && stage1_advance == 2'd0) advance0[stage1_route] <= advance0[stage1_route] + 32'd1;
        if (stage1_normal && stage1_advance == 2'd2) advance2[stage1_route] <= advance2[stage1_route] + 32'd1;
      end

      // Pipeline shift
      pipe_valid[2] <= stage1_valid;
      pipe_route[2] <= stage1_route;
      pipe_live[2] <= stage1_live;
      pipe_advance[2] <= stage1_advance;
      pipe_read[2] <= stage1_first_read;
      pipe_mu[2] <= stage1_mu;
      for (int j = 3; j <= DEPTH; j++) begin
        pipe_valid[j] <= pipe_valid[j-1];
        pipe_route[j] <= pipe_route[j-1];
        pipe_live[j] <= pipe_live[j-1];
        pipe_advance[j] <= pipe_advance[j-1];
        pipe_read[j] <= pipe_read[j-1];
        pipe_mu[j] <= pipe_mu[j-1];
        pipe_y[j] <= pipe_y[j-1];
        pipe_product_i[j] <= pipe_product_i[j-1];
        pipe_product_q[j] <= pipe_product_q[j-1];
      end

      // S + 3: first sample into the read register
      if (pipe_valid[3] && pipe_advance[3] != 2'd0)
        read_register[pipe_route[3]] <= sram_dout[pipe_route[3]];

      // S + 4: first history shift, second sample into the read register
      if (pipe_valid[4] && pipe_advance[4] != 2'd0)
        history[pipe_route[4]] <= {history[pipe_route[4]][(HISTORY-1)*32-1:0], read_register[pipe_route[4]]};
      if (pipe_valid[4] && pipe_advance[4] == 2'd2)
        read_register[pipe_route[4]] <= sram_dout[pipe_route[4]];

      // S + 5: second history shift
      if (pipe_valid[5] && pipe_advance[5] == 2'd2)
        history[pipe_route[5]] <= {history[pipe_route[5]][(HISTORY-1)*32-1:0], read_register[pipe_route[5]]};

      // S + 6: history select, Farrow result carried to the crossbar
      pipe_y[7] <= farrow(history[pipe_route[6]], pipe_mu[6]);

      // S + 2N + 10: gain read, S + 2N + 11: multiply
      for (int k = 0; k < 4; k++) begin
        gain_read[k] <= gain[k][pipe_route[GAIN_STAGE-1]];
        pipe_product_i[GAIN_STAGE+1][k] <= pipe_live[GAIN_STAGE]
          ? longint'($signed(gain_read[k])) * longint'($signed(pipe_y[GAIN_STAGE][31:16])) : 0;
        pipe_product_q[GAIN_STAGE+1][k] <= pipe_live[GAIN_STAGE]
          ? longint'($signed(gain_read[k])) * longint'($signed(pipe_y[GAIN_STAGE][15:0])) : 0;
      end

      // S + 2N + 13: accumulate, route 0 opens the round's sums
      if (pipe_valid[ADD_STAGE])
        for (int k = 0; k < 4; k++) begin
          accumulator_i[k] <= (pipe_route[ADD_STAGE] == 3'd0 ? 0 : accumulator_i[k]) + pipe_product_i[ADD_STAGE][k];
          accumulator_q[k] <= (pipe_route[ADD_STAGE] == 3'd0 ? 0 : accumulator_q[k]) + pipe_product_q[ADD_STAGE][k];
        end

      // R + 2N + 21: frame write. The pointer register is the Gray code itself,
      // so it crosses in the cycle of the write. Under the air hold it is
      // cleared at every core edge, and no frame is written.
      if (air_hold) begin
        out_write_binary <= '0;
        out_write_gray <= '0;
      end else if (pipe_valid[FRAME_STAGE] && pipe_route[FRAME_STAGE] == 3'd7) begin
        out_fifo[out_write_binary[1:0]] <= frame_word;
        out_write_binary <= out_write_binary + 3'd1;
        out_write_gray <= (out_write_binary + 3'd1) ^ ((out_write_binary + 3'd1) >> 1);
      end
    end

  // Air side
  logic [1:0] next_word;

  assign next_word = word_count + 2'd1;
  assign out_empty = (out_read_binary ^ (out_read_binary >> 1)) == out_write_sync2;

  always_ff @(posedge air_clk or negedge air_rst_n)
    if (!air_rst_n) begin
      word_count <= 2'd3;
      air_tick <= 1'b0;
      prime_count <= '0;
      out_read_binary <= '0;
      out_write_sync1 <= '0;
      out_write_sync2 <= '0;
      sending <= 1'b0;
      frame_register <= '0;
      tdm_data <= '0;
      tdm_sid <= '0;
      tdm_valid <= 1'b0;
      tdm_frame <= 1'b0;
    end else begin
      out_write_sync1 <= out_write_gray;
      out_write_sync2 <= out_write_sync1;
      word_count <= word_count + 2'd1;

      // The frame is copied at its tick, and words 1 to 3 come from the copy
      if (word_count == 2'd3) begin
        air_tick <= !air_tick;
        if (prime_count != 3'd5) prime_count <= prime_count + 3'd1;
        if (prime_count == 3'd5 && !out_empty) begin
          sending <= 1'b1;
          frame_register <= out_fifo[out_read_binary[1:0]];
          out_read_binary <= out_read_binary + 3'd1;
          tdm_data <= out_fifo[out_read_binary[1:0]][31:0];
          tdm_sid <= 2'd0;
          tdm_valid <= 1'b1;
          tdm_frame <= 1'b1;
        end else begin
          sending <= 1'b0;
          tdm_data <= '0;
          tdm_sid <= '0;
          tdm_valid <= 1'b0;
          tdm_frame <= 1'b0;
        end
      end else begin
        tdm_frame <= 1'b0;
        tdm_data <= sending ? frame_register[{next_word, 5'd0} +: 32] : '0;
        tdm_sid <= sending ? next_word : 2'd0;
        tdm_valid <= sending;
      end
    end

  // AXI4-Lite slave
  logic        aw_held, w_held;
  logic [11:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        aw_handshake, w_handshake, do_write;
  logic [11:0] write_address;
  logic [31:0] write_data, lane_mask;
  logic [9:0]  write_index, read_index;
  logic        write_mapped, read_mapped;
  logic [31:0] read_value;
  logic        aw_held_next, w_held_next, bvalid_next, rvalid_next;
  logic [2:0]  loss_event;
  logic [7:0]  fault_event;

  function automatic logic address_mapped(input logic [9:0] index);
    return index <= 10'd5 || (index >= 10'd8 && index <= 10'd15) || (index >= 10'd64 && index <= 10'd95);
  endfunction

  always_comb begin
    aw_handshake = axi_awvalid && axi_awready;
    w_handshake = axi_wvalid && axi_wready;
    write_address = aw_held ? aw_address : axi_awaddr;
    write_data = w_held ? w_data : axi_wdata;
    for (int b = 0; b < 4; b++) lane_mask[b*8 +: 8] = {8{w_held ? w_strobe[b] : axi_wstrb[b]}};
    do_write = (aw_held || aw_handshake) && (w_held || w_handshake);
    write_index = write_address[11:2];
    write_mapped = address_mapped(write_index);
    aw_held_next = (aw_held || aw_handshake) && !do_write;
    w_held_next = (w_held || w_handshake) && !do_write;
    bvalid_next = do_write || (axi_bvalid && !axi_bready);
    rvalid_next = (axi_arvalid && axi_arready) || (axi_rvalid && !axi_rready);

    // Core events are one-cycle flags, taken at the first cfg edge at or
    // after the end of the core cycle in which they are high. A fault flag
    // is high in S + 1, and a loss flag in the first cycle in which lost
    // reads 1. This needs core_clk and cfg_clk to rise in one time step from
    // the bench's own clock processes, not one derived from the other by a
    // nonblocking assignment.
    loss_event = {loss_pulse_air, loss_pulse_fhb, loss_pulse_fha} | loss_pulse_previous;
    fault_event = fault_pulse | fault_pulse_previous;

    read_index = axi_araddr[11:2];
    read_mapped = address_mapped(read_index);
    read_value = '0;
    case (read_index)
      10'd0: read_value = 32'h43525801;
      10'd1: read_value = {24'd0, route_enable};
      10'd2: read_value = {19'd0, ki_shift, 3'd0, kp_shift};
      10'd3: read_value = {21'd0, lost_air, lost_fhb, lost_fha, route_running};
      10'd4: read_value = {16'd0, event_fault, 5'd0, event_loss};
      10'd5: read_value = {8'd0, loss_count[2], loss_count[1], loss_count[0]};
      default:
        if (read_index >= 10'd8 && read_index <= 10'd15)
          read_value = {16'd0, route_delay[read_index[2:0]], 6'd0, route_sid[read_index[2:0]]};
        else if (read_index >= 10'd64 && read_index <= 10'd95)
          read_value = {16'd0, gain[read_index[4:3]][read_index[2:0]]};
    endcase
  end

  always_ff @(posedge cfg_clk or negedge cfg_rst_n)
    if (!cfg_rst_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= 2'b00;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= 2'b00;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      aw_address <= '0;
      w_data <= '0;
      w_strobe <= '0;
      route_enable <= '0;
      kp_shift <= 5'd6;
      ki_shift <= 5'd13;
      event_loss <= '0;
      event_fault <= '0;
      for (int r = 0; r < 8; r++) begin
        route_sid[r] <= 2'(r);
        route_delay[r] <= 8'd128;
        active_sid[r] <= 2'(r);
      end
      for (int k = 0; k < 4; k++)
        for (int r = 0; r < 8; r++) gain[k][r] <= '0;
      for (int i = 0; i < 3; i++) loss_count[i] <= '0;
    end else begin
      // Write channels
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      if (aw_handshake) aw_address <= axi_awaddr;
      if (w_handshake) begin
        w_data <= axi_wdata;
        w_strobe <= axi_wstrb;
      end
      axi_bvalid <= bvalid_next;
      if (do_write) axi_bresp <= write_mapped ? 2'b00 : 2'b10;

      // Readies rise at the edge of the response handshake
      axi_awready <= !aw_held_next && !bvalid_next;
      axi_wready <= !w_held_next && !bvalid_next;

      // Register writes
      if (do_write) begin
        if (write_index == 10'd1) begin
          logic [7:0] enable_new;
          enable_new = (route_enable & ~lane_mask[7:0]) | (write_data[7:0] & lane_mask[7:0]);
          route_enable <= enable_new;
          for (int r = 0; r < 8; r++)
            if (enable_new[r] && !route_enable[r]) active_sid[r] <= route_sid[r];
        end
        if (write_index == 10'd2) begin
          if (lane_mask[0]) kp_shift <= write_data[4:0];
          if (lane_mask[8]) ki_shift <= write_data[12:8];
        end
        if (write_index >= 10'd8 && write_index <= 10'd15) begin
          if (lane_mask[0]) route_sid[write_index[2:0]] <= write_data[1:0];
          if (lane_mask[8]) route_delay[write_index[2:0]] <= write_data[15:8];
        end
        if (write_index >= 10'd64 && write_index <= 10'd95) begin
          if (lane_mask[0]) gain[write_index[4:3]][write_index[2:0]][7:0] <= write_data[7:0];
          if (lane_mask[8]) gain[write_index[4:3]][write_index[2:0]][15:8] <= write_data[15:8];
        end
      end

      // Events, a set at the clearing edge wins
      begin
        logic [2:0] clear_loss;
        logic [7:0] clear_fault;
        logic       clear_count;
        clear_loss = (do_write && write_index == 10'd4) ? write_data[2:0] & lane_mask[2:0] : 3'd0;
        clear_fault = (do_write && write_index == 10'd4) ? write_data[15:8] & lane_mask[15:8] : 8'd0;
        clear_count = do_write && write_index == 10'd5;
        event_loss <= (event_loss & ~clear_loss) | loss_event;
        event_fault <= (event_fault & ~clear_fault) | fault_event;
        for (int i = 0; i < 3; i++) begin
          logic [7:0] count;
          count = clear_count ? 8'd0 : loss_count[i];
          loss_count[i] <= (loss_event[i] && count != 8'd255) ? count + 8'd1 : count;
        end
      end

      // Read channel. RDATA, RRESP and BRESP keep their last value between
      // transfers.
      axi_rvalid <= rvalid_next;
      axi_arready <= !rvalid_next;
      if (axi_arvalid && axi_arready) begin
        axi_rdata <= read_mapped ? read_value : 32'd0;
        axi_rresp <= read_mapped ? 2'b00 : 2'b10;
      end
    end

  // Observation
  always_comb
    for (int r = 0; r < 8; r++) begin
      route_running[r] = state[r] == RUN && mute[r] == 4'd8;
      advance0_count[r*32 +: 32] = advance0[r];
      advance2_count[r*32 +: 32] = advance2[r];
      route_position[r*36 +: 36] = {read_pointer[r], frac[r][31:5]};
    end

endmodule
