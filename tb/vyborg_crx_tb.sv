// vyborg_crx top-level testbench, checked against crx_model
module vyborg_crx_tb;
  timeunit 1fs;
  timeprecision 1fs;

  localparam longint NS = 1000000;
  localparam longint US = 1000 * NS;

  // Clock periods in fs. The link half period is exactly half the air half
  // period, so at nominal rates source and air timing agree exactly.
  localparam longint LINK_HALF      = 4069008;
  localparam longint LINK_HALF_FAST = 4068604;
  localparam longint LINK_HALF_SLOW = 4069412;
  localparam longint AIR_HALF       = 8138016;
  localparam longint AIR_SAMPLE     = 8 * AIR_HALF;

  localparam int MODE_RANDOM  = 0;
  localparam int MODE_RAMP    = 1;
  localparam int MODE_PATTERN = 2;

  localparam logic [11:0] A_ID         = 12'h000;
  localparam logic [11:0] A_CONTROL    = 12'h004;
  localparam logic [11:0] A_LOOP       = 12'h008;
  localparam logic [11:0] A_STATUS     = 12'h00C;
  localparam logic [11:0] A_EVENT      = 12'h010;
  localparam logic [11:0] A_LOSS_COUNT = 12'h014;
  localparam logic [31:0] ID_VALUE     = 32'h43525801;
  localparam logic [31:0] LOOP_RESET   = 32'h00000D06;

  // Ports
  logic        core_clk = 0;
  logic        cfg_clk = 0;
  logic        fha_clk = 0;
  logic        fhb_clk = 0;
  logic        air_clk = 0;
  logic        scan_clk = 0;
  logic        rst_n = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [9:0]  scan_in = 0;
  wire  [9:0]  scan_out;

  logic [31:0] src_data [2] = '{default: 0};
  logic [1:0]  src_sid [2] = '{default: 0};
  logic        src_valid [2] = '{default: 0};
  logic        src_strobe [2] = '{default: 0};

  wire  [31:0] tdm_data;
  wire  [1:0]  tdm_sid;
  wire         tdm_valid;
  wire         tdm_frame;

  logic [11:0] axi_awaddr = 0;
  logic        axi_awvalid = 0;
  wire         axi_awready;
  logic [31:0] axi_wdata = 0;
  logic [3:0]  axi_wstrb = 0;
  logic        axi_wvalid = 0;
  wire         axi_wready;
  wire  [1:0]  axi_bresp;
  wire         axi_bvalid;
  logic        axi_bready = 0;
  logic [11:0] axi_araddr = 0;
  logic        axi_arvalid = 0;
  wire         axi_arready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_rvalid;
  logic        axi_rready = 0;

  // Model outputs
  wire  [31:0]  m_tdm_data;
  wire  [1:0]   m_tdm_sid;
  wire          m_tdm_valid;
  wire          m_tdm_frame;
  wire          m_axi_awready;
  wire          m_axi_wready;
  wire  [1:0]   m_axi_bresp;
  wire          m_axi_bvalid;
  wire          m_axi_arready;
  wire  [31:0]  m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rvalid;
  wire  [7:0]   m_route_running;
  wire  [7:0]   m_route_started;
  wire  [255:0] m_advance0_count;
  wire  [255:0] m_advance2_count;
  wire  [287:0] m_route_position;
  wire  [2:0]   m_clock_lost;

  vyborg_crx dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .fha_clk     (fha_clk),
    .fhb_clk     (fhb_clk),
    .air_clk     (air_clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fha_data    (src_data[0]),
    .fha_sid     (src_sid[0]),
    .fha_valid   (src_valid[0]),
    .fha_strobe  (src_strobe[0]),
    .fhb_data    (src_data[1]),
    .fhb_sid     (src_sid[1]),
    .fhb_valid   (src_valid[1]),
    .fhb_strobe  (src_strobe[1]),
    .tdm_data    (tdm_data),
    .tdm_sid     (tdm_sid),
    .tdm_valid   (tdm_valid),
    .tdm_frame   (tdm_frame),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  crx_model model (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .fha_clk        (fha_clk),
    .fhb_clk        (fhb_clk),
    .air_clk        (air_clk),
    .rst_n          (rst_n),
    .fha_data       (src_data[0]),
    .fha_sid        (src_sid[0]),
    .fha_valid      (src_valid[0]),
    .fha_strobe     (src_strobe[0]),
    .fhb_data       (src_data[1]),
    .fhb_sid        (src_sid[1]),
    .fhb_valid      (src_valid[1]),
    .fhb_strobe     (src_strobe[1]),
    .tdm_data       (m_tdm_data),
    .tdm_sid        (m_tdm_sid),
    .tdm_valid      (m_tdm_valid),
    .tdm_frame      (m_tdm_frame),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (m_axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (m_axi_wready),
    .axi_bresp      (m_axi_bresp),
    .axi_bvalid     (m_axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (m_axi_arready),
    .axi_rdata      (m_axi_rdata),
    .axi_rresp      (m_axi_rresp),
    .axi_rvalid     (m_axi_rvalid),
    .axi_rready     (axi_rready),
    .route_running  (m_route_running),
    .route_started  (m_route_started),
    .advance0_count (m_advance0_count),
    .advance2_count (m_advance2_count),
    .route_position (m_route_position),
    .clock_lost     (m_clock_lost)
  );

  // Loop bounds are variables so that Verilator does not unroll the loops
  // around long procedures, which would make the bench slow to compile.
  int route_count = 8;
  int composite_count = 4;
  int stream_count = 4;

  // Run control
  string       test_name;
  int unsigned seed = 0;
  int          checks_passed = 0;

  function automatic string ns_text(longint t);
    return $sformatf("%0.3f ns", real'(t) / NS);
  endfunction

  bit failed = 0;

  function automatic void fail(string what);
    if (!failed)
      $display("BENCH FAIL %s (at %s)", what, ns_text($time));
    failed = 1;
    $finish;
  endfunction

  // A failed check is recorded and the run goes on, so that one run reports
  // every check it reaches. Mismatches and protocol errors stop at once.
  int checks_failed = 0;

  function automatic void check(string name, bit ok, string detail);
    if (ok) begin
      checks_passed++;
      $display("CHECK %s passed: %s", name, detail);
    end else begin
      checks_failed++;
      $display("CHECK %s FAILED: %s", name, detail);
    end
  endfunction

  // Clock generation
  //
  // Every edge time is placed on its own residue of the 1 fs grid: core and
  // cfg at 0 mod 8, air at 2 mod 8, fha at 1 mod 4, fhb at 3 mod 4 and rst_n
  // changes at 6 mod 8. Half periods keep these residues, so two asynchronous
  // events can never fall on one time step and no synchronizer outcome
  // depends on the simulator's event order.
  longint core_half = 0;
  longint clock_half [3] = '{default: 0};
  longint last_rise [3] = '{default: 0};
  bit     clock_hold [3] = '{default: 0};
  bit     clock_stopped [3] = '{default: 0};
  longint clock_resume [3] = '{default: 0};
  longint return_time [3] = '{default: 0};
  int     clock_stops [3] = '{default: 0};

  function automatic longint align_clock(int i, longint t);
    longint modulus = (i == 2) ? 8 : 4;
    longint residue = (i == 0) ? 1 : (i == 1) ? 3 : 2;
    longint aligned = t - (t % modulus) + residue;
    if (aligned < t)
      aligned += modulus;
    return aligned;
  endfunction

  function automatic longint align_reset(longint t);
    longint aligned = t - (t % 8) + 6;
    if (aligned < t)
      aligned += 8;
    return aligned;
  endfunction

  // core_hold stops core_clk and cfg_clk for good, both low
  bit core_hold = 0;
  bit core_stopped = 0;

  initial begin : core_and_cfg
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.52;
    core_half = longint'(period_ns * 1.0e6 / 16.0) * 8;
    forever begin
      #(core_half);
      core_clk = 1;
      cfg_clk = ~cfg_clk;
      #(core_half);
      core_clk = 0;
      if (core_hold && !cfg_clk)
        break;
    end
    core_stopped = 1;
  end

  localparam longint SCAN_HALF = 20 * NS;
  bit scan_run = 0;

  initial begin : scan_generator
    wait (scan_run);
    forever begin
      #(SCAN_HALF);
      scan_clk = 1;
      #(SCAN_HALF);
      scan_clk = 0;
    end
  end

  task automatic clock_pause(int i);
    clock_stopped[i] = 1;
    wait (!clock_hold[i]);
    if (clock_resume[i] > $time)
      #(clock_resume[i] - $time);
    clock_stopped[i] = 0;
    return_time[i] = $time;
    clock_stops[i]++;
  endtask

  longint start_phase [3] = '{default: 0};

  initial begin : fha_generator
    wait (start_phase[0] != 0);
    #(start_phase[0] - $time);
    forever begin
      fha_clk = 1;
      last_rise[0] = $time;
      #(clock_half[0]);
      fha_clk = 0;
      #(clock_half[0]);
      if (clock_hold[0])
        clock_pause(0);
    end
  end

  initial begin : fhb_generator
    wait (start_phase[1] != 0);
    #(start_phase[1] - $time);
    forever begin
      fhb_clk = 1;
      last_rise[1] = $time;
      #(clock_half[1]);
      fhb_clk = 0;
      #(clock_half[1]);
      if (clock_hold[1])
        clock_pause(1);
    end
  end

  initial begin : air_generator
    wait (start_phase[2] != 0);
    #(start_phase[2] - $time);
    forever begin
      air_clk = 1;
      last_rise[2] = $time;
      #(clock_half[2]);
      air_clk = 0;
      #(clock_half[2]);
      if (clock_hold[2])
        clock_pause(2);
    end
  end

  // Stops clock i after its current cycle. The next rising edge comes gap fs
  // after the last one.
  task automatic stop_clock(int i, longint gap);
    clock_hold[i] = 1;
    wait (clock_stopped[i]);
    clock_resume[i] = align_clock(i, last_rise[i] + gap);
    clock_hold[i] = 0;
  endtask

  task automatic wait_until(longint t);
    if (t > $time)
      #(t - $time);
  endtask

  // Link sources
  int     link_mode [2] = '{default: 0};
  bit     link_jitter [2] = '{default: 0};
  bit     link_silent [2] = '{default: 0};
  bit     period_silent [2] = '{default: 0};
  int     ramp_step = 64;
  int     link_cycle [2] = '{default: 0};
  int     word_slot [2][4] = '{default: '{default: 0}};
  longint sample_count [2] = '{default: 0};
  longint word_time [2][4][$];
  longint post_index [2][4] = '{default: '{default: 0}};

  function automatic logic [15:0] ramp_value(int stream, longint n);
    int base = -32000 + 16384 * stream;
    return 16'(base + ramp_step * n);
  endfunction

  function automatic logic [15:0] pattern_value(longint n);
    case (n % 4)
      0, 3:    return 16'h8000;
      default: return 16'h7FFF;
    endcase
  endfunction

  function automatic logic [31:0] stream_word(int link, int stream, longint n);
    logic [15:0] part;
    case (link_mode[link])
      MODE_RAMP: begin
        part = ramp_value(stream, n);
        return (link == 0) ? {part, 16'h0000} : {16'h0000, part};
      end
      MODE_PATTERN: begin
        if (stream != 0)
          return $urandom;
        part = pattern_value(n);
        return (link == 0) ? {part, 16'h0000} : {16'h0000, part};
      end
      default:
        return $urandom;
    endcase
  endfunction

  function automatic void choose_slots(int link);
    word_slot[link][0] = 0;
    if (!link_jitter[link]) begin
      word_slot[link][1] = 2;
      word_slot[link][2] = 4;
      word_slot[link][3] = 6;
    end else begin
      int order [3];
      bit [7:0] used = 8'b0000_0001;
      for (int s = 0; s < 3; s++) begin
        int c;
        do c = $urandom_range(1, 7); while (used[c]);
        used[c] = 1;
        order[s] = c;
      end
      order.sort();
      // streams 1 to 3 in a random order
      for (int s = 1; s < stream_count; s++)
        word_slot[link][s] = 0;
      begin
        int perm [3] = '{1, 2, 3};
        perm.shuffle();
        for (int s = 0; s < 3; s++)
          word_slot[link][perm[s]] = order[s];
      end
    end
  endfunction

  function automatic void drive_link(int link);
    int c = link_cycle[link];
    // A silent sample period sends no valid word and takes no sample number,
    // so the ramp resumes where it stopped and a sample number stays the
    // index of its word in word_time.
    if (c == 0) begin
      choose_slots(link);
      period_silent[link] = link_silent[link];
      if (!period_silent[link])
        sample_count[link]++;
    end
    src_valid[link] = 0;
    src_strobe[link] = 0;
    src_sid[link] = 2'($urandom);
    src_data[link] = $urandom;
    for (int s = 0; s < stream_count; s++)
      if (word_slot[link][s] == c && !period_silent[link]) begin
        src_valid[link] = 1;
        src_strobe[link] = (s == 0);
        src_sid[link] = 2'(s);
        src_data[link] = stream_word(link, s, sample_count[link] - 1);
      end
    link_cycle[link] = (c + 1) % 8;
  endfunction

  always @(negedge fha_clk) drive_link(0);
  always @(negedge fhb_clk) drive_link(1);

  always @(posedge fha_clk) if (src_valid[0]) word_time[0][src_sid[0]].push_back($time);
  always @(posedge fhb_clk) if (src_valid[1]) word_time[1][src_sid[1]].push_back($time);

  // Whole-output compare, every core cycle, valid or not
  bit compare_on = 0;
  longint compare_end = 0;

  function automatic void mismatch(string signal, string clock, logic [31:0] dut_value, logic [31:0] model_value);
    fail($sformatf("mismatch on %s (%s domain): dut 0x%08h, model 0x%08h", signal, clock, dut_value, model_value));
  endfunction

  always @(negedge core_clk) if (compare_on) begin
    check_parts();
    if (tdm_data !== m_tdm_data)       mismatch("tdm_data", "air_clk", tdm_data, m_tdm_data);
    if (tdm_sid !== m_tdm_sid)         mismatch("tdm_sid", "air_clk", 32'(tdm_sid), 32'(m_tdm_sid));
    if (tdm_valid !== m_tdm_valid)     mismatch("tdm_valid", "air_clk", 32'(tdm_valid), 32'(m_tdm_valid));
    if (tdm_frame !== m_tdm_frame)     mismatch("tdm_frame", "air_clk", 32'(tdm_frame), 32'(m_tdm_frame));
    if (axi_awready !== m_axi_awready) mismatch("axi_awready", "cfg_clk", 32'(axi_awready), 32'(m_axi_awready));
    if (axi_wready !== m_axi_wready)   mismatch("axi_wready", "cfg_clk", 32'(axi_wready), 32'(m_axi_wready));
    if (axi_bvalid !== m_axi_bvalid)   mismatch("axi_bvalid", "cfg_clk", 32'(axi_bvalid), 32'(m_axi_bvalid));
    if (axi_bresp !== m_axi_bresp)     mismatch("axi_bresp", "cfg_clk", 32'(axi_bresp), 32'(m_axi_bresp));
    if (axi_arready !== m_axi_arready) mismatch("axi_arready", "cfg_clk", 32'(axi_arready), 32'(m_axi_arready));
    if (axi_rvalid !== m_axi_rvalid)   mismatch("axi_rvalid", "cfg_clk", 32'(axi_rvalid), 32'(m_axi_rvalid));
    if (axi_rresp !== m_axi_rresp)     mismatch("axi_rresp", "cfg_clk", 32'(axi_rresp), 32'(m_axi_rresp));
    if (axi_rdata !== m_axi_rdata)     mismatch("axi_rdata", "cfg_clk", axi_rdata, m_axi_rdata);
  end

  bit latency_trace = 0;
  initial latency_trace = $test$plusargs("latency_trace");
  bit axi_trace = 0;
  initial axi_trace = $test$plusargs("axi_trace");
  always @(negedge cfg_clk) if (axi_trace)
    $display("%s aw %b%b%b w %b%b%b b %b%b%0d/%b%b%0d ar %b%b%b r %b%b%08h/%b%b%08h", ns_text($time),
             axi_awvalid, axi_awready, m_axi_awready, axi_wvalid, axi_wready, m_axi_wready,
             axi_bvalid, axi_bready, axi_bresp, m_axi_bvalid, axi_bready, m_axi_bresp,
             axi_arvalid, axi_arready, m_axi_arready, axi_rvalid, axi_rready, axi_rdata, m_axi_rvalid, axi_rready, m_axi_rdata);

  // Port rules during reset
  always @(negedge core_clk) if (compare_on && !rst_n) begin
    if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
      fail("an AXI ready or valid output is high during reset");
    if (tdm_valid || tdm_frame || tdm_data != 0 || tdm_sid != 0)
      fail("a TDM output is not zero during reset");
  end

  // Model state seen from the bench
  longint run_since [8] = '{default: 0};
  bit     lost_seen [3] = '{default: 0};
  bit     running_seen [8] = '{default: 0};

  always @(negedge core_clk) begin
    for (int r = 0; r < route_count; r++) begin
      if (!m_route_running[r])
        run_since[r] = 0;
      else if (run_since[r] == 0) begin
        run_since[r] = $time;
        running_seen[r] = 1;
      end
    end
    for (int i = 0; i < 3; i++)
      if (m_clock_lost[i])
        lost_seen[i] = 1;
  end

  function automatic bit settled_running(int r);
    return m_route_running[r] && run_since[r] != 0 && $time - run_since[r] > US;
  endfunction

  function automatic real route_mu(int r);
    logic [35:0] position = m_route_position[36 * r +: 36];
    return real'(position[26:11]) / 65536.0;
  endfunction

  function automatic longint advance0(int r);
    return longint'(m_advance0_count[32 * r +: 32]);
  endfunction

  function automatic longint advance2(int r);
    return longint'(m_advance2_count[32 * r +: 32]);
  endfunction

  // Composite output monitor
  int          tdm_word = 4;
  logic [31:0] frame_words [4] = '{default: 0};
  longint      frame_time = 0;
  longint      frame_count = 0;

  // Route watch: where the route's ramp shows up and what it should show
  bit     watch_on [8] = '{default: 0};
  int     watch_stream [8] = '{default: 0};
  int     watch_delay [8] = '{default: 0};
  real    latency_tolerance [8] = '{default: 0.0};
  bit     have_ref [8] = '{default: 0};
  real    latency_ref [8] = '{default: 0.0};
  real    latency_max_dev [8] = '{default: 0.0};
  real    settle_window [8][32] = '{default: '{default: 0.0}};
  int     settle_count [8] = '{default: 0};
  real    settle_limit = 0.1;

  // Relock after a clock return
  int     relock_stage [8] = '{default: 0};
  int     relock_zeros [8] = '{default: 0};
  longint relock_from [8] = '{default: 0};
  bit     relock_check_post [8] = '{default: 0};
  int     relock_stream [8] = '{default: 0};
  real    latency_before [8] = '{default: 0.0};
  real    expected_shift [8] = '{default: 0.0};
  real    relock_shift [8] = '{default: 0.0};
  real    relock_max_us = 0.0;
  real    relock_us_of [8] = '{default: 0.0};
  int     relock_count = 0;
  real    shift_max_samples = 0.0;

  // Farrow overflow watch
  bit     pattern_watch = 0;
  int     pattern_frames [4] = '{default: 0};
  int     pattern_high [4] = '{default: 0};
  int     pattern_low [4] = '{default: 0};
  int     pattern_wrapped [4] = '{default: 0};

  function automatic logic [15:0] route_part(int r);
    logic [31:0] word = frame_words[r % 4];
    return (r < 4) ? word[31:16] : word[15:0];
  endfunction

  // Decodes the ramp read position of route r from its composite part.
  // Returns 0 to skip (near the ramp's wrap), 1 with a position, 2 when the
  // position lies outside the written samples.
  function automatic int decode_route(int r, logic [15:0] part, output real position, output real latency);
    int     link = r / 4;
    int     stream = watch_stream[r];
    int     span = 65536 / ramp_step;
    longint written = word_time[link][stream].size();
    real    expected, base_position, fraction, t_in;
    longint index, wrap_index;
    int     offset, distance;
    position = 0.0;
    latency = 0.0;
    expected = real'(written - 1) - (have_ref[r] ? latency_ref[r] : real'(watch_delay[r] + 6));
    offset = (int'(part) - int'(ramp_value(stream, 0))) & 16'hFFFF;
    base_position = real'(offset) / ramp_step;
    position = base_position + span * $floor((expected - base_position) / span + 0.5);
    wrap_index = ((32768 - int'(signed'(ramp_value(stream, 0)))) & 16'hFFFF) / ramp_step;
    distance = int'($floor(expected + 0.5)) - int'(wrap_index);
    distance = ((distance % span) + span) % span;
    if (distance < 10 || distance > span - 10)
      return 0;
    index = longint'($floor(position));
    fraction = position - index;
    if (index < 0 || index + 1 >= written)
      return 2;
    t_in = real'(word_time[link][stream][index])
         + fraction * real'(word_time[link][stream][index + 1] - word_time[link][stream][index]);
    latency = (real'(frame_time) - t_in) / real'(AIR_SAMPLE);
    return 1;
  endfunction

  // Names the stream whose ramp would give route r a plausible latency
  function automatic string other_stream(int r, logic [15:0] part);
    int kept = watch_stream[r];
    string found = "";
    for (int s = 0; s < stream_count; s++) begin
      real position, latency;
      if (s == kept)
        continue;
      watch_stream[r] = s;
      if (decode_route(r, part, position, latency) == 1 && latency >= watch_delay[r] && latency <= watch_delay[r] + 20)
        found = $sformatf(", but follows stream %0d with latency %0.3f", s, latency);
    end
    watch_stream[r] = kept;
    return found;
  endfunction

  // Word checks
  //
  // These judge each composite word of the design alone, in the first
  // core_clk cycle that it is out and before the compare looks at it. A
  // word that breaks one of them is therefore reported as a failed check
  // even when the compare stops the run on the same word.
  bit     part_check_on [8] = '{default: 0};
  string  part_check_name [8];
  int     part_check_stream [8] = '{default: 0};
  longint part_check_from [8] = '{default: 0};
  bit     part_check_failed [8] = '{default: 0};
  int     part_check_words [8] = '{default: 0};
  bit     first_check_on [8] = '{default: 0};
  string  first_check_name [8];
  int     first_check_stream [8] = '{default: 0};
  real    first_check_min [8] = '{default: 0.0};
  bit     first_seen [8] = '{default: 0};
  longint part_word_rise = 0;

  // Position of a ramp part on stream, taken nearest to expected. Returns 0
  // where the route reads within 32 samples of the ramp's wrap, by expected
  // or by the part itself, because a window across the wrap interpolates to
  // any value and a route can read some 25 samples off its delay while its
  // loop unwinds.
  function automatic bit locate_part(int stream, logic [15:0] part, real expected, output real position);
    int  span = 65536 / ramp_step;
    int  offset = (int'(part) - int'(ramp_value(stream, 0))) & 16'hFFFF;
    real base_position = real'(offset) / ramp_step;
    int  wrap_index = ((32768 - int'(signed'(ramp_value(stream, 0)))) & 16'hFFFF) / ramp_step;
    int  distance [2];
    position = base_position + span * $floor((expected - base_position) / span + 0.5);
    distance[0] = int'($floor(expected + 0.5)) - wrap_index;
    distance[1] = int'($floor(position + 0.5)) - wrap_index;
    for (int i = 0; i < 2; i++) begin
      distance[i] = ((distance[i] % span) + span) % span;
      if (distance[i] < 32 || distance[i] > span - 32)
        return 0;
    end
    return 1;
  endfunction

  // True when samples first to last of stream are neither zero (a live zero
  // reads as muted) nor at the ramp's wrap
  function automatic bit ramp_clear(int stream, longint first, longint last);
    for (longint n = first; n <= last; n++)
      if (ramp_value(stream, n) == 0 || signed'(ramp_value(stream, n + 1)) < signed'(ramp_value(stream, n)))
        return 0;
    return 1;
  endfunction

  // Route r may show only samples of stream from sample number first on
  task automatic part_check(int r, string name, int stream, longint first);
    part_check_name[r] = name;
    part_check_stream[r] = stream;
    part_check_from[r] = first;
    part_check_failed[r] = 0;
    part_check_words[r] = 0;
    part_check_on[r] = 1;
  endtask

  // The first nonzero part of route r must lie at sample position least or
  // later on stream
  task automatic first_check(int r, string name, int stream, real least);
    first_check_name[r] = name;
    first_check_stream[r] = stream;
    first_check_min[r] = least;
    first_seen[r] = 0;
    first_check_on[r] = 1;
  endtask

  task automatic part_check_end(int r, string what);
    part_check_on[r] = 0;
    if (!part_check_failed[r])
      check(part_check_name[r], part_check_words[r] > 0,
            $sformatf("%0d outputs of route %0d %s, every one a sample of stream %0d from sample %0d on",
                      part_check_words[r], r, what, part_check_stream[r], part_check_from[r]));
  endtask

  function automatic string part_source(int r, logic [15:0] part, real expected);
    int link = r / 4;
    string found = "";
    for (int s = 0; s < stream_count; s++) begin
      real position;
      if (s == part_check_stream[r] || !locate_part(s, part, expected, position))
        continue;
      if (position >= 0 && position < real'(word_time[link][s].size()) && position > expected - 300)
        found = $sformatf(", which is sample %0.2f of stream %0d", position, s);
    end
    return found;
  endfunction

  function automatic bit part_position(int r, int stream, logic [15:0] part, output real position,
                                       output longint written, output real expected);
    written = word_time[r / 4][stream].size();
    expected = real'(written - 1) - real'(watch_delay[r] + 6);
    return locate_part(stream, part, expected, position);
  endfunction

  function automatic void check_parts();
    if (!tdm_valid || last_rise[2] == part_word_rise)
      return;
    part_word_rise = last_rise[2];
    for (int half = 0; half < 2; half++) begin
      int r = int'(tdm_sid) + 4 * half;
      logic [15:0] part = half ? tdm_data[15:0] : tdm_data[31:16];
      real position, expected;
      longint written;
      if (part == 0)
        continue;
      if (part_check_on[r] && part_position(r, part_check_stream[r], part, position, written, expected)) begin
        part_check_words[r]++;
        if (!part_check_failed[r]
            && (position < real'(part_check_from[r]) - 0.02 || longint'($floor(position)) + 1 >= written)) begin
          part_check_failed[r] = 1;
          check(part_check_name[r], 0,
                $sformatf("route %0d output 0x%04h at %s reads as sample %0.2f of stream %0d, outside samples %0d to %0d%s",
                          r, part, ns_text(last_rise[2]), position, part_check_stream[r], part_check_from[r],
                          written - 1, part_source(r, part, expected)));
        end
      end
      if (first_check_on[r] && part_position(r, first_check_stream[r], part, position, written, expected)) begin
        first_check_on[r] = 0;
        first_seen[r] = 1;
        check(first_check_name[r], position >= first_check_min[r] - 0.02,
              $sformatf("first unmuted output of route %0d at %s is sample %0.2f of stream %0d, at least %0.2f expected",
                        r, ns_text(last_rise[2]), position, first_check_stream[r], first_check_min[r]));
      end
    end
  endfunction

  task automatic watch_frame();
    for (int r = 0; r < route_count; r++) begin
      logic [15:0] part;
      real position, latency, deviation;
      int status;
      if (!watch_on[r])
        continue;
      part = route_part(r);
      if (relock_stage[r] == 1) begin
        relock_zeros[r] = (part == 0) ? relock_zeros[r] + 1 : 0;
        // A stream ID changed during the stop is judged only from here,
        // because frames of the old stream can still leave after the loss.
        if (relock_zeros[r] >= 3) begin
          relock_stage[r] = 2;
          watch_stream[r] = relock_stream[r];
        end
      end
      if (part == 0)
        continue;
      status = decode_route(r, part, position, latency);
      if (status == 0)
        continue;
      if (status == 2)
        fail($sformatf("route %0d output 0x%04h decodes to sample %0.2f of stream %0d, which was never written",
                       r, part, position, watch_stream[r]));
      if (latency_trace)
        $display("%s route %0d part 0x%04h sample %0.3f latency %0.4f mu %0.3f", ns_text(frame_time), r, part, position, latency, route_mu(r));
      if (relock_stage[r] == 2) begin
        real relock_us = real'(frame_time - relock_from[r]) / US;
        real shift = (latency > latency_before[r]) ? latency - latency_before[r] : latency_before[r] - latency;
        if (relock_check_post[r] && position < real'(post_index[r / 4][watch_stream[r]]))
          fail($sformatf("route %0d: first unmuted output after the restart is sample %0.2f, written before the stop (first new sample %0d)",
                         r, position, post_index[r / 4][watch_stream[r]]));
        if (!running_seen[r])
          fail($sformatf("route %0d output follows its input again but the route never showed as running", r));
        if (relock_us > 20.0)
          fail($sformatf("route %0d relocked %0.2f us after the clock returned", r, relock_us));
        $display("route %0d relocked in %0.2f us, latency %0.3f air samples, %0.3f before the stop",
                 r, relock_us, latency, latency_before[r]);
        relock_us_of[r] = relock_us;
        if (relock_us > relock_max_us)
          relock_max_us = relock_us;
        relock_stage[r] = 3;
        relock_shift[r] = 0.0;
        have_ref[r] = 0;
        settle_count[r] = 0;
      end
      if (relock_stage[r] == 1 || relock_stage[r] == 2)
        continue;
      if (!have_ref[r]) begin
        if (latency < watch_delay[r] || latency > watch_delay[r] + 20)
          fail($sformatf("route %0d at delay %0d shows a latency of %0.3f air samples on stream %0d%s",
                         r, watch_delay[r], latency, watch_stream[r], other_stream(r, part)));
        if (relock_stage[r] == 3) begin
          real shift = (latency > latency_before[r]) ? latency - latency_before[r] : latency_before[r] - latency;
          if (shift > relock_shift[r])
            relock_shift[r] = shift;
        end
        settle_window[r][settle_count[r] % 32] = latency;
        settle_count[r]++;
        if (settle_count[r] >= 32) begin
          real low = settle_window[r][0];
          real high = low;
          real sum = 0.0;
          for (int i = 0; i < 32; i++) begin
            low = (settle_window[r][i] < low) ? settle_window[r][i] : low;
            high = (settle_window[r][i] > high) ? settle_window[r][i] : high;
            sum += settle_window[r][i];
          end
          if (high - low < settle_limit) begin
            latency_ref[r] = sum / 32.0;
            have_ref[r] = 1;
            latency_max_dev[r] = 0.0;
            if (relock_stage[r] == 3) begin
              $display("route %0d settled at latency %0.3f air samples, %0.3f before the stop, largest change %0.3f",
                       r, latency_ref[r], latency_before[r], relock_shift[r]);
              if (relock_shift[r] > shift_max_samples)
                shift_max_samples = relock_shift[r];
              relock_count++;
              relock_stage[r] = 0;
            end
          end
        end
        continue;
      end
      deviation = (latency > latency_ref[r]) ? latency - latency_ref[r] : latency_ref[r] - latency;
      if (deviation > latency_max_dev[r])
        latency_max_dev[r] = deviation;
      if (deviation > latency_tolerance[r])
        fail($sformatf("route %0d latency %0.3f air samples, reference %0.3f (stream %0d, sample %0.2f)",
                       r, latency, latency_ref[r], watch_stream[r], position));
    end
  endtask

  task automatic watch_pattern();
    for (int k = 0; k < composite_count; k++) begin
      int value = int'(signed'(frame_words[k][31:16]));
      if (!settled_running(k))
        continue;
      pattern_frames[k]++;
      if (value == 32767)
        pattern_high[k]++;
      else if (value == -32768)
        pattern_low[k]++;
      // At order 2 and mu from 0.25 to 0.75 the two windows that do not
      // overflow stay within +-22,528, and a wrapped result lies beyond
      // +-24,577.
      else if (value > 24000 || value < -24000)
        pattern_wrapped[k]++;
    end
  endtask

  always @(negedge air_clk) if (compare_on && rst_n) begin
    if (tdm_valid) begin
      if (tdm_frame) begin
        tdm_word = 0;
        frame_time = last_rise[2];
      end
      if (tdm_word > 3 || tdm_sid != 2'(tdm_word) || tdm_frame != (tdm_word == 0))
        fail($sformatf("TDM word with sid %0d and frame %0b in position %0d of a frame", tdm_sid, tdm_frame, tdm_word));
      frame_words[tdm_word] = tdm_data;
      if (tdm_word == 3) begin
        frame_count++;
        watch_frame();
        if (pattern_watch)
          watch_pattern();
      end
      tdm_word++;
    end else begin
      if (tdm_frame || tdm_sid != 0 || tdm_data != 0)
        fail("TDM outputs are not zero with tdm_valid low");
      tdm_word = 4;
    end
  end

  // AXI4-Lite master
  int reset_epoch = 0;
  bit axi_busy = 0;
  bit background_done = 0;

  // The register file runs on scan_clk in test mode
  task automatic cfg_step();
    if (test_mode)
      @(posedge scan_clk);
    else
      @(posedge cfg_clk);
    #(NS);
  endtask

  function automatic void axi_idle_inputs();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awaddr = 12'($urandom);
    axi_wdata = $urandom;
    axi_wstrb = 4'($urandom);
    axi_araddr = 12'($urandom);
  endfunction

  task automatic axi_write_cycles(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input bit random_timing = 1);
    int epoch = reset_epoch;
    int aw_wait = random_timing ? $urandom_range(0, 2) : 0;
    int w_wait = random_timing ? $urandom_range(0, 2) : 0;
    int b_wait = random_timing ? $urandom_range(0, 2) : 0;
    bit aw_done = 0;
    bit w_done = 0;
    bit aw_now, w_now, b_now;
    response = 2'b11;
    wait (!axi_busy);
    axi_busy = 1;
    cfg_step();
    while (!(aw_done && w_done)) begin
      if (!aw_done && aw_wait <= 0) begin
        axi_awvalid = 1;
        axi_awaddr = address;
      end
      if (!w_done && w_wait <= 0) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobes;
      end
      aw_now = axi_awvalid && axi_awready;
      w_now = axi_wvalid && axi_wready;
      cfg_step();
      if (reset_epoch != epoch) begin
        axi_busy = 0;
        return;
      end
      if (aw_now) begin
        aw_done = 1;
        axi_awvalid = 0;
        axi_awaddr = 12'($urandom);
      end
      if (w_now) begin
        w_done = 1;
        axi_wvalid = 0;
        axi_wdata = $urandom;
      end
      aw_wait--;
      w_wait--;
    end
    do begin
      axi_bready = (b_wait <= 0);
      b_now = axi_bvalid && axi_bready;
      if (b_now)
        response = axi_bresp;
      b_wait--;
      cfg_step();
      if (reset_epoch != epoch) begin
        axi_busy = 0;
        return;
      end
    end while (!b_now);
    axi_bready = 0;
    axi_busy = 0;
  endtask

  task automatic axi_read_cycles(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit random_timing = 1);
    int epoch = reset_epoch;
    int ar_wait = random_timing ? $urandom_range(0, 2) : 0;
    int r_wait = random_timing ? $urandom_range(0, 2) : 0;
    bit ar_now, r_now;
    response = 2'b11;
    data = 0;
    wait (!axi_busy);
    axi_busy = 1;
    cfg_step();
    do begin
      if (ar_wait <= 0) begin
        axi_arvalid = 1;
        axi_araddr = address;
      end
      ar_now = axi_arvalid && axi_arready;
      ar_wait--;
      cfg_step();
      if (reset_epoch != epoch) begin
        axi_busy = 0;
        return;
      end
    end while (!ar_now);
    axi_arvalid = 0;
    axi_araddr = 12'($urandom);
    do begin
      axi_rready = (r_wait <= 0);
      r_now = axi_rvalid && axi_rready;
      if (r_now) begin
        data = axi_rdata;
        response = axi_rresp;
      end
      r_wait--;
      cfg_step();
      if (reset_epoch != epoch) begin
        axi_busy = 0;
        return;
      end
    end while (!r_now);
    axi_rready = 0;
    axi_busy = 0;
  endtask

  // Every AXI request goes through one driver process, and long procedures
  // below run in service processes that callers wait for. Verilator copies a
  // task's timing code into every call site, so calling them directly made
  // the bench take a minute to compile.
  bit          request_write [$];
  logic [11:0] request_address [$];
  logic [31:0] request_data [$];
  logic [3:0]  request_strobes [$];
  bit          request_random [$];
  int          requests_made = 0;
  int          requests_served = 0;
  logic [31:0] reply_data [int];
  logic [1:0]  reply_response [int];

  initial begin : axi_driver
    forever begin
      logic [31:0] data;
      logic [1:0] response;
      wait (request_write.size() != 0);
      if (request_write[0])
        axi_write_cycles(request_address[0], request_data[0], request_strobes[0], response, request_random[0]);
      else
        axi_read_cycles(request_address[0], data, response, request_random[0]);
      reply_data[requests_served] = data;
      reply_response[requests_served] = response;
      void'(request_write.pop_front());
      void'(request_address.pop_front());
      void'(request_data.pop_front());
      void'(request_strobes.pop_front());
      void'(request_random.pop_front());
      requests_served++;
    end
  end

  task automatic axi_request(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobes, bit random_timing,
                             output logic [31:0] read_data, output logic [1:0] response);
    int ticket = requests_made++;
    request_write.push_back(write);
    request_address.push_back(address);
    request_data.push_back(data);
    request_strobes.push_back(strobes);
    request_random.push_back(random_timing);
    wait (requests_served > ticket);
    read_data = reply_data[ticket];
    response = reply_response[ticket];
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input bit random_timing = 1);
    logic [31:0] unused;
    axi_request(1, address, data, strobes, random_timing, unused, response);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          input bit random_timing = 1);
    axi_request(0, address, 0, 0, random_timing, data, response);
  endtask

  task automatic write_ok(logic [11:0] address, logic [31:0] data, bit random_timing = 1);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response, random_timing);
    if (response != 2'b00)
      fail($sformatf("write of 0x%08h to 0x%03h answered 0b%02b", data, address, response));
  endtask

  task automatic read_ok(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != 2'b00)
      fail($sformatf("read of 0x%03h answered 0b%02b", address, response));
  endtask

  function automatic logic [11:0] route_address(int r);
    return 12'h020 + 12'(4 * r);
  endfunction

  function automatic logic [11:0] gain_address(int k, int r);
    return 12'h100 + 12'(4 * (8 * k + r));
  endfunction

  // Reset
  longint reset_release = 0;
  int     reset_pulses = 0;

  task automatic pulse_reset(longint length);
    wait_until(align_reset($time));
    rst_n = 0;
    reset_epoch++;
    axi_busy = 0;
    axi_idle_inputs();
    #(align_reset($time + length) - $time);
    rst_n = 1;
    reset_release = $time;
    reset_pulses++;
  endtask

  // Route set-up helpers
  task automatic set_route(int r, int stream, int delay);
    write_ok(route_address(r), {16'h0, 8'(delay), 6'h0, 2'(stream)}, 0);
  endtask

  task automatic clear_watch();
    for (int r = 0; r < route_count; r++) begin
      watch_on[r] = 0;
      have_ref[r] = 0;
      settle_count[r] = 0;
      relock_stage[r] = 0;
      latency_tolerance[r] = 0.5;
    end
  endtask

  task automatic watch_route(int r, int stream, int delay);
    watch_stream[r] = stream;
    relock_stream[r] = stream;
    watch_delay[r] = delay;
    have_ref[r] = 0;
    settle_count[r] = 0;
    relock_stage[r] = 0;
    latency_tolerance[r] = 0.5;
    watch_on[r] = 1;
  endtask

  // Ramp set-up: composite k carries route k in I and route k + 4 in Q
  task automatic ramp_routes(int delays [8], int streams [8], logic [7:0] heard = 8'hFF);
    for (int r = 0; r < route_count; r++)
      set_route(r, streams[r], delays[r]);
    for (int k = 0; k < composite_count; k++)
      for (int r = 0; r < route_count; r++)
        write_ok(gain_address(k, r), (r % 4 == k && heard[r]) ? 32'h4000 : 32'h0, 0);
  endtask

  // Gain 1.0 for the routes of mask into their composites
  task automatic hear_routes(logic [7:0] mask);
    for (int r = 0; r < route_count; r++)
      if (mask[r])
        write_ok(gain_address(r % 4, r), 32'h4000, 0);
  endtask

  task automatic wait_running(logic [7:0] mask, longint timeout, string what);
    longint limit = $time + timeout;
    while ((m_route_running & mask) != mask) begin
      @(negedge core_clk);
      if ($time > limit)
        fail($sformatf("%s: routes 0x%02h not running after %0.1f us (running 0x%02h)",
                       what, mask, real'(timeout) / US, m_route_running));
    end
  endtask

  task automatic wait_refs(logic [7:0] mask, longint timeout, string what);
    longint limit = $time + timeout;
    bit done;
    do begin
      @(negedge core_clk);
      done = 1;
      for (int r = 0; r < route_count; r++)
        if (mask[r] && (!have_ref[r] || relock_stage[r] != 0))
          done = 0;
      if ($time > limit)
        fail($sformatf("%s: no steady latency on routes 0x%02h within %0.1f us", what, mask, real'(timeout) / US));
    end while (!done);
  endtask

  task automatic wait_frames(int count);
    longint target = frame_count + count;
    longint limit = $time + (count + 20) * AIR_SAMPLE * 2;
    while (frame_count < target) begin
      @(negedge core_clk);
      if ($time > limit)
        fail("composite frames stopped");
    end
  endtask

  int     restart_clock;
  longint restart_gap;
  int     restart_phase;
  string  restart_what;
  int     restarts_made = 0;
  int     restarts_served = 0;

  task automatic restart_event(int clock, longint gap, int tick_phase, string what);
    restart_clock = clock;
    restart_gap = gap;
    restart_phase = tick_phase;
    restart_what = what;
    restarts_made++;
    wait (restarts_served == restarts_made);
  endtask

  initial begin : restart_service
    forever begin
      wait (restarts_made > restarts_served);
      restart_cycles(restart_clock, restart_gap, restart_phase, restart_what);
      restarts_served++;
    end
  end

  // Stops one clock, lets it return and waits for the affected routes
  task automatic restart_cycles(int clock, longint gap, int tick_phase, string what);
    logic [7:0] mask = (clock == 0) ? 8'h0F : (clock == 1) ? 8'hF0 : 8'hFF;
    longint limit;
    bit done;
    for (int r = 0; r < route_count; r++)
      if (mask[r] && watch_on[r]) begin
        if (!have_ref[r])
          fail($sformatf("%s: route %0d has no latency reference before the stop", what, r));
        latency_before[r] = latency_ref[r] + expected_shift[r];
        expected_shift[r] = 0.0;
      end
    if (tick_phase >= 0) begin
      do begin
        @(posedge air_clk);
        #(NS);
      end while (!tdm_frame);
      repeat (tick_phase) @(posedge air_clk);
    end
    lost_seen[clock] = 0;
    stop_clock(clock, gap);
    wait_until(clock_resume[clock]);
    @(negedge core_clk);
    if (clock < 2)
      for (int s = 0; s < stream_count; s++)
        post_index[clock][s] = word_time[clock][s].size();
    for (int r = 0; r < route_count; r++)
      if (mask[r] && watch_on[r]) begin
        relock_stage[r] = 1;
        relock_zeros[r] = 0;
        relock_from[r] = return_time[clock];
        relock_check_post[r] = (clock < 2);
        running_seen[r] = 0;
      end
    limit = return_time[clock] + 20 * US;
    do begin
      @(negedge core_clk);
      done = 1;
      for (int r = 0; r < route_count; r++)
        if (mask[r] && watch_on[r] && (relock_stage[r] == 1 || relock_stage[r] == 2))
          done = 0;
      if ($time > limit)
        fail($sformatf("%s: affected routes did not relock within 20 us of the clock's return", what));
    end while (!done);
    if (!lost_seen[clock])
      fail($sformatf("%s: the stop of %0.1f ns was never declared a loss", what, real'(gap) / NS));
    $display("%s: %s stopped for %0.3f us, relocked", what, clock == 0 ? "fha_clk" : clock == 1 ? "fhb_clk" : "air_clk",
             real'(gap) / US);
    wait_refs(mask & watched_mask(), 30 * US, what);
  endtask

  function automatic logic [7:0] watched_mask();
    logic [7:0] mask;
    for (int r = 0; r < route_count; r++)
      mask[r] = watch_on[r];
    return mask;
  endfunction

  int     start_delays [8] = '{default: 0};
  int     start_streams [8] = '{default: 0};
  longint start_timeout;
  string  start_what;
  logic [7:0] start_heard = 8'hFF;
  bit     start_quiet = 0;
  int     starts_made = 0;
  int     starts_served = 0;

  // Routes outside heard keep a gain of 0. With quiet, the others get
  // theirs only once every route runs.
  task automatic start_ramp_routes(int delays [8], int streams [8], longint timeout, string what,
                                   logic [7:0] heard = 8'hFF, bit quiet = 0);
    start_delays = delays;
    start_streams = streams;
    start_timeout = timeout;
    start_what = what;
    start_heard = heard;
    start_quiet = quiet;
    starts_made++;
    wait (starts_served == starts_made);
  endtask

  // Configures the ramp set-up after a reset and waits for it to run
  initial begin : start_service
    forever begin
      wait (starts_made > starts_served);
      clear_watch();
      ramp_routes(start_delays, start_streams, start_quiet ? 8'h00 : start_heard);
      write_ok(A_CONTROL, 32'hFF, 0);
      if (!start_quiet)
        for (int r = 0; r < route_count; r++)
          if (start_heard[r])
            watch_route(r, start_streams[r], start_delays[r]);
      wait_running(8'hFF, start_timeout, start_what);
      if (start_quiet) begin
        wait_frames(16);
        hear_routes(start_heard);
        for (int r = 0; r < route_count; r++)
          if (start_heard[r])
            watch_route(r, start_streams[r], start_delays[r]);
      end
      wait_refs(start_heard, 30 * US, start_what);
      starts_served++;
    end
  end

  //--------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    logic [31:0] status;
    longint first_time, last_time;
    longint first_count;
    real msps;
    int frames = 256;
    link_jitter[0] = 1;
    link_jitter[1] = 1;
    for (int r = 0; r < route_count; r++)
      set_route(r, $urandom_range(0, 3), $urandom_range(8, 24));
    for (int k = 0; k < composite_count; k++)
      for (int r = 0; r < route_count; r++) begin
        logic [15:0] gain;
        do gain = 16'($urandom); while (gain == 0);
        write_ok(gain_address(k, r), {16'h0, gain});
      end
    write_ok(A_CONTROL, 32'hFF);
    wait_running(8'hFF, 10 * US, "workload start");
    wait_frames(8);
    read_ok(A_STATUS, status);
    check("workload_status", status[7:0] == 8'hFF, $sformatf("STATUS 0x%08h shows every route running", status));

    background_done = 0;
    fork
      begin : background_writes
        repeat (12) begin
          logic [15:0] gain;
          repeat ($urandom_range(20, 60)) @(posedge cfg_clk);
          do gain = 16'($urandom); while (gain == 0);
          write_ok(gain_address($urandom_range(0, 3), $urandom_range(0, 7)), {16'h0, gain});
          read_ok(A_STATUS, status);
        end
        background_done = 1;
      end
    join_none

    first_count = frame_count;
    while (frame_count == first_count)
      @(negedge air_clk);
    first_time = frame_time;
    first_count = frame_count;
    while (frame_count < first_count + frames) begin
      @(negedge air_clk);
      if (m_route_running != 8'hFF)
        fail($sformatf("workload: a route stopped running (0x%02h)", m_route_running));
    end
    last_time = frame_time;
    wait (background_done);
    msps = 8.0 * frames / (real'(last_time - first_time) / US);
    $display("workload: %0d frames of 8 route samples from %s to %s", frames, ns_text(first_time), ns_text(last_time));
    $display("FIGURE route_msps %0.2f", msps);
    check("route_msps", $sformatf("%0.2f", msps) == "122.88", $sformatf("%0.2f Msps over %0d air samples", msps, frames));
  endtask

  //--------------------------------------------------------------------------
  // Every clock stopped and restarted three times at random phases

  task automatic test_restart();
    int delays [8] = '{8, 24, 64, 100, 128, 160, 200, 240};
    int streams [8] = '{0, 1, 2, 3, 0, 1, 2, 3};
    int events [10] = '{0, 0, 0, 1, 1, 1, 2, 2, 2, 2};
    int phases [4] = '{0, 1, 2, 3};
    int air_count = 0;
    link_mode[0] = MODE_RAMP;
    link_mode[1] = MODE_RAMP;
    delays.shuffle();
    events.shuffle();
    phases.shuffle();
    start_ramp_routes(delays, streams, 25 * US, "restart start");
    for (int e = 0; e < 10; e++) begin
      int clock = events[e];
      longint gap = longint'($urandom_range(300, 2500)) * NS + $urandom_range(0, 999999);
      repeat ($urandom_range(10, 200)) @(posedge core_clk);
      if (clock == 2) begin
        restart_event(2, gap, phases[air_count], $sformatf("stop %0d, air_clk at tick phase %0d", e, phases[air_count]));
        air_count++;
      end else
        restart_event(clock, gap, -1, $sformatf("stop %0d", e));
    end
    for (int r = 0; r < route_count; r++)
      $display("route %0d: delay %0d, latency %0.3f air samples, largest steady deviation %0.3f",
               r, delays[r], latency_ref[r], latency_max_dev[r]);
    $display("FIGURE relock_us %0.2f", relock_max_us);
    $display("FIGURE latency_shift_samples %0.2f", shift_max_samples);
    check("restart_relock", relock_max_us <= 20.0 && relock_max_us > 0.0,
          $sformatf("%0d fha_clk, %0d fhb_clk and %0d air_clk stops, longest relock %0.2f us",
                    clock_stops[0], clock_stops[1], clock_stops[2], relock_max_us));
    check("restart_latency", shift_max_samples <= 1.0,
          $sformatf("largest latency change across a stop %0.3f air samples", shift_max_samples));
    check("air_tick_phases", air_count == 4, "air_clk stopped once at each of the four tick phases");
  endtask

  //--------------------------------------------------------------------------
  // Tracking at +99.3 ppm on one link and -99.3 ppm on the other (fha fast
  // unless +swap)

  task automatic test_tracking();
    int delays [8] = '{16, 24, 32, 40, 16, 24, 32, 40};
    int streams [8] = '{0, 1, 2, 3, 0, 1, 2, 3};
    longint limit;
    bit fast_done, slow_done;
    int fast_route, slow_route;
    longint settled0 [8];
    longint settled2 [8];
    int fast_link = $test$plusargs("swap") ? 1 : 0;
    link_mode[0] = MODE_RAMP;
    link_mode[1] = MODE_RAMP;
    start_ramp_routes(delays, streams, 10 * US, "tracking start");
    // Advances during the start transient do not count
    for (int r = 0; r < route_count; r++) begin
      settled0[r] = advance0(r);
      settled2[r] = advance2(r);
      $display("route %0d settled at %s with %0d rounds of advance 0 and %0d of advance 2 so far, mu %0.3f",
               r, ns_text($time), settled0[r], settled2[r], route_mu(r));
    end
    limit = $time + 1200 * US;
    do begin
      repeat (64) @(posedge core_clk);
      fast_done = 0;
      slow_done = 0;
      for (int r = 0; r < route_count; r++) begin
        if (r / 4 == fast_link && advance2(r) > settled2[r]) begin
          fast_done = 1;
          fast_route = r;
        end
        if (r / 4 != fast_link && advance0(r) > settled0[r]) begin
          slow_done = 1;
          slow_route = r;
        end
      end
      if ($time > limit)
        fail($sformatf("tracking: no advance of 2 on the fast link (%0b) or of 0 on the slow link (%0b) within 1.2 ms",
                       fast_done, slow_done));
    end while (!(fast_done && slow_done));
    wait_frames(64);
    for (int r = 0; r < route_count; r++) begin
      $display("route %0d: %0d rounds with advance 0, %0d with advance 2, latency %0.3f air samples, largest deviation %0.3f",
               r, advance0(r), advance2(r), latency_ref[r], latency_max_dev[r]);
    end
    check("tracking_advance", fast_done && slow_done,
          $sformatf("route %0d advanced by 2 and route %0d by 0 after %0.1f us", fast_route, slow_route, real'($time) / US));
    check("tracking_latency", watched_mask() == 8'hFF && $time > 0,
          "every route kept its latency within 0.5 air samples of its settled value throughout");
  endtask

  //--------------------------------------------------------------------------
  // Domain resets, minimum rst_n and rst_n across clock-crossing transfers

  string probe_what;
  int    probes_made = 0;
  int    probes_served = 0;

  task automatic first_access_after_reset(string what);
    probe_what = what;
    probes_made++;
    wait (probes_served == probes_made);
  endtask

  initial begin : probe_service
    forever begin
      wait (probes_made > probes_served);
      probe_cycles(probe_what);
      probes_served++;
    end
  end

  // The first read and the first write both go to LOOP at one edge. The read
  // returns LOOP's reset value from before the write, and the write stores
  // that same value so that every run goes on with the reset gains.
  task automatic probe_cycles(string what);
    int cycles = 0;
    // Valid is held from the first cfg_clk edge after rst_n rises, so the
    // request is present in the first cycle after the cfg reset ends.
    @(posedge cfg_clk);
    #(NS);
    axi_busy = 1;
    axi_arvalid = 1;
    axi_araddr = A_LOOP;
    axi_awvalid = 1;
    axi_awaddr = A_LOOP;
    axi_wvalid = 1;
    axi_wdata = LOOP_RESET;
    axi_wstrb = 4'hF;
    axi_bready = 1;
    axi_rready = 1;
    while (axi_arvalid || axi_awvalid || axi_wvalid || axi_bready || axi_rready) begin
      bit ar_now = axi_arvalid && axi_arready;
      bit aw_now = axi_awvalid && axi_awready;
      bit w_now = axi_wvalid && axi_wready;
      bit r_now = axi_rvalid && axi_rready;
      bit b_now = axi_bvalid && axi_bready;

      // Judged before the step, ahead of the compare at the next falling edge
      // of core_clk, so that a wrong reset value is reported here and not as
      // a mismatch.
      if ((ar_now || aw_now || w_now) && !(ar_now && aw_now && w_now))
        fail($sformatf("%s: first read and write after reset not accepted at one edge (AR %0b, AW %0b, W %0b)",
                       what, ar_now, aw_now, w_now));
      if (r_now && (axi_rdata != LOOP_RESET || axi_rresp != 2'b00))
        fail($sformatf("%s: LOOP read at the edge of the first write returned 0x%08h, 0b%02b, expected 0x%08h, 0b00",
                       what, axi_rdata, axi_rresp, LOOP_RESET));
      if (b_now && axi_bresp != 2'b00)
        fail($sformatf("%s: first write after reset answered 0b%02b", what, axi_bresp));

      cfg_step();
      cycles++;
      if (ar_now) axi_arvalid = 0;
      if (aw_now) axi_awvalid = 0;
      if (w_now) axi_wvalid = 0;
      if (r_now) axi_rready = 0;
      if (b_now) axi_bready = 0;
      if (cycles > 20)
        fail($sformatf("%s: AXI port did not accept a transfer within 20 cycles of reset", what));
    end
    axi_busy = 0;
    $display("%s: LOOP read 0x%08h at the edge of the first write, both completed in %0d cfg_clk cycles",
             what, LOOP_RESET, cycles);
  endtask

  // STATUS polled back to back after rst_n
  string poll_what;
  int    polls_made = 0;
  int    polls_served = 0;

  task automatic poll_lost_after_reset(string what);
    poll_what = what;
    polls_made++;
    wait (polls_served == polls_made);
  endtask

  initial begin : poll_service
    forever begin
      wait (polls_made > polls_served);
      poll_cycles(poll_what);
      polls_served++;
    end
  end

  // ARVALID and RREADY stay high, so a read is issued at every other cfg_clk
  // edge, the fastest the port allows. A LOST bit that falls a cycle early is
  // then seen whenever a read edge lands between the two times, which the
  // changing clock phases bring about within a few of the run's resets.
  task automatic poll_cycles(string what);
    logic [2:0] lost = 3'b111;
    longint fall_time [3] = '{default: 0};
    longint limit = $time + 5 * US;
    int reads = 0;
    wait (!axi_busy);
    axi_busy = 1;
    cfg_step();
    axi_araddr = A_STATUS;
    axi_arvalid = 1;
    axi_rready = 1;
    while (axi_rready) begin
      bit r_now = axi_rvalid && axi_rready;
      logic [31:0] rdata = axi_rdata;
      cfg_step();
      if (r_now) begin
        reads++;
        if (reads == 1 && rdata[10:8] != 3'b111)
          fail($sformatf("%s: STATUS 0x%08h at the first poll, every LOST bit should still be set", what, rdata));
        if ((rdata[10:8] & ~lost) != 0)
          fail($sformatf("%s: a LOST bit was set again in STATUS 0x%08h", what, rdata));
        for (int i = 0; i < 3; i++)
          if (lost[i] && !rdata[8 + i])
            fall_time[i] = $time - reset_release;
        lost = rdata[10:8];
        if (lost == 0) begin
          axi_arvalid = 0;
          axi_rready = 0;
        end
      end
      if ($time > limit)
        fail($sformatf("%s: LOST bits 0b%03b still set 5 us after rst_n", what, lost));
    end
    axi_araddr = 12'($urandom);
    axi_busy = 0;
    $display("%s: %0d STATUS reads, FHA_LOST, FHB_LOST and AIR_LOST clear by %0.0f, %0.0f and %0.0f ns after rst_n",
             what, reads, real'(fall_time[0]) / NS, real'(fall_time[1]) / NS, real'(fall_time[2]) / NS);
  endtask

  function automatic string clock_name(int clock);
    return clock == 0 ? "fha_clk" : clock == 1 ? "fhb_clk" : "air_clk";
  endfunction

  // New stream ID while a link or air_clk is lost
  int sid_link;
  int sid_route;
  int sid_stream;
  bit sid_in_stop = 0;
  int sid_changes_made = 0;
  int sid_changes_served = 0;

  initial begin : sid_change_service
    forever begin
      wait (sid_changes_made > sid_changes_served);
      sid_change_cycles(sid_link, sid_route, sid_stream);
      sid_changes_served++;
    end
  end

  // The link reset clears the synchronized enable, so the link must load the
  // new SID when its clock returns. Without that reset the link never sees
  // the enable fall while its clock is stopped and keeps the old stream.
  task automatic sid_change_cycles(int link, int r, int stream);
    logic [7:0] enables = ~(8'h01 << r);
    wait (clock_stopped[link] && m_clock_lost[link]);
    write_ok(A_CONTROL, {24'h0, enables}, 0);
    set_route(r, stream, watch_delay[r]);
    #(100 * NS);
    write_ok(A_CONTROL, 32'hFF, 0);
    sid_in_stop = clock_stopped[link];
    relock_stream[r] = stream;
    $display("route %0d moved to stream %0d while %s was stopped", r, stream, clock_name(link));
  endtask

  task automatic test_reset();
    int delays [8] = '{8, 8, 8, 8, 8, 8, 8, 8};
    int streams [8] = '{0, 1, 2, 3, 3, 2, 1, 0};
    logic [1:0] response;
    link_mode[0] = MODE_RAMP;
    link_mode[1] = MODE_RAMP;
    poll_lost_after_reset("power-on reset");
    start_ramp_routes(delays, streams, 10 * US, "reset start");

    // Link resets alone, with one route moved to another stream meanwhile
    for (int link = 0; link < 2; link++) begin
      string name = link ? "fhb" : "fha";
      sid_link = link;
      sid_route = 4 * link + $urandom_range(0, 3);
      sid_stream = (watch_stream[sid_route] + $urandom_range(1, 3)) % 4;
      sid_in_stop = 0;
      sid_changes_made++;
      restart_event(link, longint'($urandom_range(1000, 1500)) * NS + $urandom_range(0, 999999), -1,
                    {name, " reset alone"});
      wait (sid_changes_served == sid_changes_made);
      check({name, "_reset_loads_sid"}, sid_in_stop && watch_stream[sid_route] == sid_stream && have_ref[sid_route],
            $sformatf("route %0d, disabled, set to SID %0d and enabled again during the stop, follows stream %0d",
                      sid_route, sid_stream, watch_stream[sid_route]));
    end

    // Air reset alone
    restart_event(2, 400 * NS + $urandom_range(0, 999999), $urandom_range(0, 3), "air reset alone");
    check("domain_resets", 1, "fha, fhb and air resets alone in mid-traffic, routes relocked");

    // rst_n at its minimum length from a random state, an AXI write in flight
    background_done = 0;
    fork
      begin
        axi_write(A_CONTROL, 32'h0F, 4'hF, response);
        background_done = 1;
      end
    join_none
    repeat ($urandom_range(1, 4)) @(posedge cfg_clk);
    #($urandom_range(0, 7000) * 1000);
    pulse_reset(40 * NS);
    wait (background_done);
    first_access_after_reset("rst_n 40 ns");
    poll_lost_after_reset("rst_n 40 ns");
    start_ramp_routes(delays, streams, 10 * US, "after rst_n 40 ns");
    check("minimum_reset", 1, "40 ns rst_n from mid-traffic, first access after reset, routes restarted");

    // rst_n across the write pointer's way from link to core
    for (int step = 0; step < 12; step++) begin
      int link = step % 2;
      if (link == 0)
        @(posedge fha_clk iff (src_valid[0] && src_strobe[0]));
      else
        @(posedge fhb_clk iff (src_valid[1] && src_strobe[1]));
      #(longint'(step / 2) * 7 * NS + $urandom_range(0, 999999));
      pulse_reset(40 * NS);
      first_access_after_reset($sformatf("rst_n %0d ns after a link %0s strobe word", (step / 2) * 7, link ? "B" : "A"));
      poll_lost_after_reset($sformatf("rst_n %0d ns after a link %0s strobe word", (step / 2) * 7, link ? "B" : "A"));
      clear_watch();
      ramp_routes(delays, streams);
      write_ok(A_CONTROL, 32'hFF, 0);
      wait_running(8'hFF, 10 * US, "write pointer reset sweep");
    end
    check("reset_pointer_sweep", 1, "rst_n asserted in each cycle of a write pointer crossing, both links");

    // rst_n across an AXI write of CONTROL and the enable's way to the links
    for (int step = 0; step < 10; step++) begin
      background_done = 0;
      fork
        begin
          axi_write(A_CONTROL, 32'hFF, 4'hF, response, 0);
          background_done = 1;
        end
      join_none
      @(posedge cfg_clk);
      #(longint'(step) * 3760000 + 1000000 + $urandom_range(0, 999999));
      pulse_reset(40 * NS);
      wait (background_done);
      first_access_after_reset($sformatf("rst_n %0d half core cycles into a CONTROL write", step));
      poll_lost_after_reset($sformatf("rst_n %0d half core cycles into a CONTROL write", step));
      clear_watch();
      ramp_routes(delays, streams);
      write_ok(A_CONTROL, 32'hFF, 0);
      wait_running(8'hFF, 10 * US, "AXI write reset sweep");
    end
    check("reset_axi_sweep", 1, "rst_n asserted in each cycle of an AXI write and of the route enable crossing");

    clear_watch();
    for (int r = 0; r < route_count; r++)
      watch_route(r, streams[r], delays[r]);
    wait_refs(8'hFF, 30 * US, "after the reset sweeps");
    check("reset_recovery", 1, "every route follows its input again after the sweeps");
    check("lost_after_reset", polls_served == reset_pulses,
          $sformatf("STATUS polled back to back after %0d of %0d rst_n pulses until every LOST bit cleared",
                    polls_served, reset_pulses));
  endtask

  //--------------------------------------------------------------------------
  // Register map, AXI behaviour and requests that meet

  logic [31:0] shadow [int];

  function automatic logic [31:0] field_mask(logic [11:0] address);
    logic [11:0] a = {address[11:2], 2'b00};
    if (a == A_CONTROL) return 32'h0000_00FF;
    if (a == A_LOOP) return 32'h0000_1F1F;
    if (a >= 12'h020 && a <= 12'h03C) return 32'h0000_FF03;
    if (a >= 12'h100 && a <= 12'h17C) return 32'h0000_FFFF;
    return 32'h0;
  endfunction

  function automatic logic [31:0] byte_mask(logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  function automatic void shadow_reset();
    shadow.delete();
    shadow[A_CONTROL] = 0;
    shadow[A_LOOP] = LOOP_RESET;
    for (int r = 0; r < route_count; r++)
      shadow[route_address(r)] = {16'h0, 8'd128, 6'h0, 2'(r % 4)};
    for (int k = 0; k < composite_count; k++)
      for (int r = 0; r < route_count; r++)
        shadow[gain_address(k, r)] = 0;
  endfunction

  task automatic check_shadow(string what);
    foreach (shadow[a]) begin
      logic [31:0] data;
      read_ok(12'(a), data);
      if (data != shadow[a])
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, a, data, shadow[a]));
    end
  endtask

  task automatic shadow_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobes);
    logic [1:0] response;
    logic [11:0] a = {address[11:2], 2'b00};
    axi_write(address, data, strobes, response);
    if (response != 2'b00)
      fail($sformatf("write to 0x%03h answered 0b%02b", address, response));
    if (shadow.exists(a)) begin
      logic [31:0] keep = ~(byte_mask(strobes) & field_mask(a));
      shadow[a] = (shadow[a] & keep) | (data & ~keep);
    end
  endtask

  task automatic collision_sweep(logic [11:0] address, int clock, string what);
    int hits = 0;
    for (int offset = 0; offset < 8; offset++) begin
      logic [31:0] data;
      while (m_clock_lost[clock])
        @(negedge core_clk);
      cfg_step();
      background_done = 0;
      fork
        begin
          stop_clock(clock, 300 * NS + $urandom_range(0, 999999));
          background_done = 1;
        end
      join_none
      repeat (offset) cfg_step();
      wait (!axi_busy);
      axi_busy = 1;
      axi_awvalid = 1;
      axi_awaddr = address;
      axi_wvalid = 1;
      axi_wdata = 32'hFFFF_FFFF;
      axi_wstrb = 4'hF;
      axi_bready = 1;
      if (!(axi_awready && axi_wready))
        fail("collision sweep: the write port was not idle");
      cfg_step();
      axi_awvalid = 0;
      axi_wvalid = 0;
      while (!axi_bvalid)
        cfg_step();
      cfg_step();
      axi_bready = 0;
      axi_busy = 0;
      wait (background_done);
      repeat (20) cfg_step();
      read_ok(address, data);
      if (data != 0)
        hits++;
      $display("%s: write %0d cfg cycles after the stop request, register reads 0x%08h", what, offset, data);
      wait_until(clock_resume[clock] + 2 * US);
    end
    check(what, hits > 0 && hits < 8,
          $sformatf("clearing write swept over 8 edges around the loss, %0d left the bit or count set", hits));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] response;
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h180, 12'h7FC, 12'hFFC, 12'h0A4};
    link_jitter[0] = 1;
    link_jitter[1] = 1;

    // Reset values
    shadow_reset();
    read_ok(A_ID, data);
    check("id", data == ID_VALUE, $sformatf("ID reads 0x%08h", data));
    check_shadow("reset values");
    read_ok(A_EVENT, data);
    check("event_reset", data == 0, $sformatf("EVENT reads 0x%08h after reset", data));
    read_ok(A_LOSS_COUNT, data);
    check("loss_count_reset", data == 0, $sformatf("LOSS_COUNT reads 0x%08h after reset", data));

    // Every field, full and partial strobes
    foreach (shadow[a])
      if (a != A_CONTROL)
        shadow_write(12'(a), $urandom, 4'hF);
    check_shadow("full writes");
    repeat (48) begin
      int pick = $urandom_range(0, 41);
      logic [11:0] address = (pick < 8) ? route_address(pick) : (pick < 40) ? gain_address((pick - 8) / 8, (pick - 8) % 8) : A_LOOP;
      shadow_write(address | 12'($urandom_range(0, 3)), $urandom, 4'($urandom));
    end
    check_shadow("byte strobes and address bits 1:0");
    check("byte_strobes", 1, "48 writes with random strobes and low address bits, every register read back");

    // Read-only registers and unmapped addresses
    axi_write(A_ID, 32'h0, 4'hF, response);
    read_ok(A_ID, data);
    check("id_read_only", response == 2'b00 && data == ID_VALUE, "write to ID ignored with OKAY");
    axi_write(A_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    check("status_read_only", response == 2'b00, "write to STATUS answered OKAY");
    foreach (unmapped[i]) begin
      logic [11:0] address = unmapped[i] | 12'($urandom_range(0, 3));
      axi_write(address, $urandom, 4'hF, response);
      if (response != 2'b10)
        fail($sformatf("write to unmapped 0x%03h answered 0b%02b", address, response));
      axi_read(address, data, response);
      if (response != 2'b10 || data != 0)
        fail($sformatf("read of unmapped 0x%03h returned 0x%08h, 0b%02b", address, data, response));
    end
    check_shadow("after unmapped writes");
    check("unmapped", 1, "8 unmapped addresses answer SLVERR, read zero and change nothing");

    // Read and write of one register at the same edge
    for (int i = 0; i < 6; i++) begin
      logic [11:0] address = (i < 3) ? gain_address($urandom_range(0, 3), $urandom_range(0, 7)) : route_address($urandom_range(0, 7));
      logic [31:0] old_value = shadow[address];
      logic [31:0] new_value = $urandom;
      logic [31:0] read_value;
      wait (!axi_busy);
      axi_busy = 1;
      cfg_step();
      while (!(axi_awready && axi_wready && axi_arready))
        cfg_step();
      axi_awvalid = 1;
      axi_awaddr = address;
      axi_wvalid = 1;
      axi_wdata = new_value;
      axi_wstrb = 4'hF;
      axi_arvalid = 1;
      axi_araddr = address;
      axi_bready = 1;
      axi_rready = 1;
      cfg_step();
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      while (!axi_rvalid)
        cfg_step();
      read_value = axi_rdata;
      cfg_step();
      while (axi_bvalid)
        cfg_step();
      axi_bready = 0;
      axi_rready = 0;
      axi_busy = 0;
      shadow[address] = new_value & field_mask(address);
      if (read_value != old_value)
        fail($sformatf("read at the edge of a write to 0x%03h returned 0x%08h, expected the old 0x%08h",
                       address, read_value, old_value));
    end
    check_shadow("after same-edge reads and writes");
    check("read_write_same_edge", 1, "6 reads at the edge of a write to the same register returned the old value");

    // Traffic with gains rewritten during rounds
    for (int r = 0; r < route_count; r++) begin
      logic [31:0] value = {16'h0, 8'($urandom_range(8, 20)), 6'h0, 2'($urandom)};
      shadow_write(route_address(r), value, 4'hF);
    end
    shadow_write(A_LOOP, 32'h0000_0D06, 4'hF);
    shadow_write(A_CONTROL, 32'hFF, 4'hF);
    wait_running(8'hFF, 10 * US, "register run traffic");
    repeat (32) begin
      repeat ($urandom_range(0, 12)) @(posedge cfg_clk);
      shadow_write(gain_address($urandom_range(0, 3), $urandom_range(0, 7)), $urandom, 4'hF);
    end
    shadow_write(A_LOOP, 32'h0000_0C05, 4'hF);
    wait_frames(16);
    read_ok(A_STATUS, data);
    check("status_running", data[10:0] == 11'h0FF, $sformatf("STATUS 0x%08h with every route running", data));
    check("gain_during_round", 1, "32 gain writes at random edges in traffic, compared with the model");

    // Events, loss counts and their clearing writes
    write_ok(A_EVENT, 32'hFFFF_FFFF);
    write_ok(A_LOSS_COUNT, 0);
    restart_event_quiet(0);
    restart_event_quiet(1);
    read_ok(A_EVENT, data);
    check("event_loss", data[1:0] == 2'b11, $sformatf("EVENT 0x%08h after a loss of each link", data));
    read_ok(A_LOSS_COUNT, data);
    check("loss_count", data[15:0] == 16'h0101, $sformatf("LOSS_COUNT 0x%08h after a loss of each link", data));
    axi_write(A_LOSS_COUNT, 32'h0, 4'h0, response);
    read_ok(A_LOSS_COUNT, data);
    check("loss_count_clear", data == 0 && response == 2'b00, "a write with no strobes clears LOSS_COUNT");
    write_ok(A_EVENT, 32'h1);
    read_ok(A_EVENT, data);
    check("event_w1c", data[1:0] == 2'b10, $sformatf("EVENT 0x%08h after writing 1 to FHA_LOSS", data));
    for (int link = 0; link < 2; link++) begin
      write_ok(A_EVENT, 32'hFFFF_FFFF);
      collision_sweep(link ? A_EVENT : A_LOSS_COUNT, link,
                      link ? "event_clear_meets_event" : "loss_count_clear_meets_loss");
    end

    // Enable cleared and set again after 100 ns
    shadow_write(A_CONTROL, 32'h00, 4'hF);
    #(120 * NS);
    shadow_write(A_CONTROL, 32'hFF, 4'hF);
    wait_running(8'hFF, 10 * US, "re-enable");
    check_shadow("end of register run");
  endtask

  task automatic restart_event_quiet(int clock);
    stop_clock(clock, 500 * NS + $urandom_range(0, 999999));
    wait_until(clock_resume[clock] + 2 * US);
  endtask

  //--------------------------------------------------------------------------
  // Design review cases

  task automatic pattern_epoch(int epoch, inout int good);
    for (int k = 0; k < composite_count; k++) begin
      pattern_frames[k] = 0;
      pattern_high[k] = 0;
      pattern_low[k] = 0;
      pattern_wrapped[k] = 0;
    end
    wait_running(8'h0F, 10 * US, "Farrow pattern");
    for (int k = 0; k < composite_count; k++)
      while (!settled_running(k))
        @(negedge core_clk);
    // mu can still move while the loop settles after a start, so wait
    // until it holds still.
    begin
      longint limit = $time + 40 * US;
      real previous [4];
      bit steady;
      do begin
        for (int k = 0; k < composite_count; k++)
          previous[k] = route_mu(k);
        #(US);
        steady = 1;
        for (int k = 0; k < composite_count; k++) begin
          real change = route_mu(k) - previous[k];
          if (change > 0.003 || change < -0.003)
            steady = 0;
        end
        if ($time > limit)
          fail("Farrow pattern: mu did not settle within 40 us");
      end while (!steady);
    end
    pattern_watch = 1;
    wait_frames(32);
    pattern_watch = 0;
    for (int k = 0; k < composite_count; k++) begin
      real mu = route_mu(k);
      bit middle = (mu >= 0.25 && mu <= 0.75);
      $display("Farrow pattern, epoch %0d, route %0d: mu %0.3f, %0d frames, %0d at 32767, %0d at -32768, %0d in the wrap range",
               epoch, k, mu, pattern_frames[k], pattern_high[k], pattern_low[k], pattern_wrapped[k]);
      if (pattern_frames[k] < 24 || pattern_high[k] < 5)
        fail($sformatf("route %0d: the overflow window did not give the saturated 32767", k));
      if (middle && (pattern_wrapped[k] != 0 || pattern_low[k] < 5))
        fail($sformatf("route %0d at mu %0.3f: the Farrow result wrapped instead of saturating", k, mu));
      if (middle)
        good++;
    end
  endtask

  task automatic test_review();
    int delays [8] = '{8, 8, 8, 8, 24, 32, 40, 60};
    int streams [8] = '{0, 0, 0, 0, 0, 1, 2, 0};
    int good = 0;
    real latency_old [8];
    real shift;
    link_mode[0] = MODE_PATTERN;
    link_mode[1] = MODE_RAMP;
    clear_watch();
    ramp_routes(delays, streams);
    write_ok(A_CONTROL, 32'hFF, 0);
    for (int r = 4; r < route_count; r++)
      watch_route(r, streams[r], delays[r]);
    wait_running(8'hFF, 10 * US, "review start");
    wait_refs(8'hF0, 30 * US, "review start");

    // Farrow overflow, twice: the second start is half a sample later
    for (int epoch = 0; epoch < 2; epoch++) begin
      if (epoch == 1) begin
        longint limit;
        lost_seen[0] = 0;
        stop_clock(0, 105 * NS);
        wait_until(clock_resume[0] + NS);
        check("fha_over_threshold", lost_seen[0] == 1, "a 105 ns fha_clk stop is declared a loss");
        limit = $time + 2 * US;
        while (m_route_running[3:0] != 0) begin
          @(negedge core_clk);
          if ($time > limit)
            fail("routes 0 to 3 kept running through a loss of fha_clk");
        end
      end
      pattern_epoch(epoch, good);
    end
    check("farrow_overflow", good > 0,
          $sformatf("order 2 at mu near 0.5 on %0d route starts: -32768, 32767, 32767 gives 32767", good));

    // Two routes on one stream
    begin
      // Route 7 samples the writer three slots after route 4
      real difference = latency_ref[7] - latency_ref[4] + 3.0 / 8.6575;
      check("two_routes_one_stream", difference > 35.8 && difference < 36.2,
            $sformatf("routes 4 and 7 on stream 0 at delays 24 and 60 differ by %0.3f air samples plus 3 slots",
                      difference));
    end

    // Delay and stream ID written while routes run
    set_route(6, 2, 100);
    set_route(5, 3, 32);
    wait_frames(32);
    check("delay_while_running", have_ref[6] && latency_max_dev[6] <= 0.5,
          $sformatf("route 6 keeps its latency %0.3f after DELAY is written", latency_ref[6]));
    check("sid_while_running", have_ref[5] && latency_max_dev[5] <= 0.5,
          "route 5 keeps stream 1 after its SID is written to 3");

    // fhb stop just under the loss threshold
    for (int r = 4; r < route_count; r++)
      latency_tolerance[r] = 1.0;
    lost_seen[1] = 0;
    stop_clock(1, 40 * NS);
    wait_until(clock_resume[1] + 200 * NS);
    check("fhb_under_threshold", lost_seen[1] == 0 && m_route_running[7:4] == 4'hF,
          "a 40 ns fhb_clk stop is not declared a loss and the routes keep running");
    wait_frames(160);
    for (int r = 4; r < route_count; r++) begin
      $display("route %0d: largest latency deviation %0.3f air samples after the 40 ns stop", r, latency_max_dev[r]);
      if (latency_max_dev[r] > 1.0)
        fail($sformatf("route %0d moved by %0.3f air samples after an unseen stop", r, latency_max_dev[r]));
      latency_tolerance[r] = 0.5;
      have_ref[r] = 0;
      settle_count[r] = 0;
    end
    wait_refs(8'hF0, 30 * US, "after the 40 ns stop");
    check("latency_after_unseen_stop", 1, "routes 4 to 7 stayed within one air sample across the 40 ns stop");

    // fhb stop just over the threshold: a new start at another phase, with a
    // SID write pending on route 5 and a new delay on route 6
    for (int r = 4; r < route_count; r++)
      latency_old[r] = latency_ref[r];
    watch_delay[6] = 100;
    expected_shift[6] = 60.0;
    restart_event(1, 60 * NS, -1, "fhb stop just over the threshold");
    wait_frames(16);
    for (int r = 4; r < route_count; r++)
      $display("route %0d: latency %0.3f before, %0.3f after the restart", r, latency_old[r], latency_ref[r]);
    shift = latency_ref[4] - latency_old[4];
    check("start_phase_route_4", shift > -0.3 && shift < 0.3,
          $sformatf("route 4 started at another phase lands within %0.3f air samples", shift));
    shift = latency_ref[7] - latency_old[7];
    check("start_phase_route_7", shift > -0.3 && shift < 0.3,
          $sformatf("route 7 started at another phase lands within %0.3f air samples", shift));
    shift = latency_ref[5] - latency_old[5];
    check("sid_pending_over_loss", shift > -0.3 && shift < 0.3,
          "route 5 came back on its old stream 1, not the pending 3");
    shift = latency_ref[6] - latency_old[6];
    check("delay_at_next_start", shift > 59.7 && shift < 60.3,
          $sformatf("route 6 took DELAY 100 at its restart (latency up by %0.3f)", shift));

    // A new enable loads the pending stream ID
    begin
      logic [31:0] value;
      read_ok(route_address(5), value);
      check("route_5_register", value == 32'h0000_2003, $sformatf("ROUTE 5 reads 0x%08h before the new enable", value));
    end
    watch_on[5] = 0;
    write_ok(A_CONTROL, 32'hDF, 0);
    #(150 * NS);
    write_ok(A_CONTROL, 32'hFF, 0);
    wait_running(8'h20, 10 * US, "route 5 re-enable");
    watch_route(5, 3, 32);
    wait_refs(8'h20, 30 * US, "route 5 re-enable");
    check("sid_at_next_enable", 1, "route 5 follows stream 3 after CONTROL enables it again");
  endtask

  //--------------------------------------------------------------------------
  // Test mode with scan_en low: every domain on scan_clk

  task automatic test_scan_clock();
    logic [31:0] data;

    // Link and air clocks stopped, so their monitors declare them lost
    for (int i = 0; i < 3; i++)
      clock_hold[i] = 1;
    wait (clock_stopped[0] && clock_stopped[1] && clock_stopped[2]);
    #(US);
    read_ok(A_STATUS, data);
    check("lost_before_test_mode", data[10:8] == 3'b111,
          $sformatf("STATUS 0x%08h with fha_clk, fhb_clk and air_clk stopped", data));

    // The model has no test mode, so the compare ends here. Every functional
    // clock is left low before test_mode rises, which keeps the muxes from
    // making a short pulse.
    compare_on = 0;
    compare_end = $time;
    core_hold = 1;
    wait (core_stopped);
    test_mode = 1;
    scan_run = 1;

    // A monitor is declared back only after 64 edges of its clock's domain
    // counted in the core domain, so 100 scan_clk cycles clear every LOST
    // bit only if all five domains run on scan_clk.
    repeat (100) @(posedge scan_clk);
    read_ok(A_ID, data);
    check("test_mode_cfg", data == ID_VALUE, $sformatf("ID reads 0x%08h with scan_clk the only running clock", data));
    read_ok(A_STATUS, data);
    check("test_mode_domains", data[10:8] == 3'b000,
          $sformatf("STATUS 0x%08h after 100 scan_clk cycles, FHA_LOST, FHB_LOST and AIR_LOST clear", data));
  endtask

  //--------------------------------------------------------------------------
  // The three runs below hear only the routes that they judge. Every other
  // route, and each of these until its start in the case under test, has a
  // gain of 0, so that a start of theirs cannot change an output.

  // STATUS read a fixed time after air_clk returns
  logic [31:0] probe_status = 0;
  longint      probe_delay = 0;
  int          probes_asked = 0;
  int          probes_read = 0;

  initial begin : status_probe_service
    forever begin
      wait (probes_asked > probes_read);
      wait (clock_stopped[2] && !clock_hold[2]);
      wait_until(clock_resume[2] + probe_delay);
      read_ok(A_STATUS, probe_status);
      probes_read++;
    end
  end

  // Words of stream sent on link before time t
  function automatic longint words_before(int link, int stream, longint t);
    longint count = word_time[link][stream].size();
    while (count > 0 && word_time[link][stream][count - 1] >= t)
      count--;
    return count;
  endfunction

  //--------------------------------------------------------------------------
  // Route disabled and moved to another stream while air_clk is stopped

  task automatic test_air_reconfig();
    int delays [8] = '{24, 164, 64, 100, 40, 128, 8, 200};
    int streams [8] = '{0, 2, 1, 3, 0, 1, 2, 3};
    link_mode[0] = MODE_RAMP;
    link_mode[1] = MODE_RAMP;
    start_ramp_routes(delays, streams, 20 * US, "air_reconfig start", 8'h02, 1);

    // Route 1 is disabled, given stream 3 and enabled again once air_clk is
    // declared lost, so no slot runs between the two CONTROL writes
    sid_link = 2;
    sid_route = 1;
    sid_stream = 3;
    sid_in_stop = 0;
    sid_changes_made++;
    fork
      begin
        wait (sid_changes_served == sid_changes_made);
        part_check(1, "air_reconfig_stream", 3, word_time[0][3].size());
      end
    join_none
    probe_delay = 2200 * NS;
    probes_asked++;
    restart_event(2, longint'($urandom_range(1000, 1500)) * NS + $urandom_range(0, 999999), $urandom_range(0, 3),
                  "air_clk stopped, route 1 moved to stream 3");
    wait (probes_read == probes_asked);
    wait_frames(16);
    part_check_end(1, "after its enable");

    check("air_reconfig_in_stop", sid_in_stop,
          "CONTROL bit 1 cleared, ROUTE 1 set to SID 3 and the bit set again while air_clk was declared lost");
    check("air_reconfig_sid", watch_stream[1] == 3 && have_ref[1],
          $sformatf("route 1 follows stream 3 at a steady latency of %0.3f air samples (DELAY 164)", latency_ref[1]));
    check("air_reconfig_wait", relock_us_of[1] >= 164.0 * real'(AIR_SAMPLE) / real'(US),
          $sformatf("route 1 unmuted %0.2f us after air_clk returned, no earlier than 164 new samples (%0.2f us)",
                    relock_us_of[1], 164.0 * real'(AIR_SAMPLE) / real'(US)));
    check("air_reconfig_others", probe_status[7:0] == 8'hFD,
          $sformatf("STATUS 0x%08h 2.2 us after air_clk returned: every route but route 1 restarted at once",
                    probe_status));
  endtask

  //--------------------------------------------------------------------------
  // DELAY raised after a new base, then an air stop

  task automatic test_raised_delay();
    int delays [8] = '{40, 100, 8, 240, 16, 24, 8, 40};
    int streams [8] = '{0, 1, 1, 3, 0, 1, 3, 2};
    longint route_3_first;
    longint route_3_words;
    longint move_first = 0;
    real step;
    link_mode[0] = MODE_RAMP;
    link_mode[1] = MODE_RAMP;
    route_3_first = word_time[0][3].size();
    start_ramp_routes(delays, streams, 25 * US, "raised_delay start", 8'h08, 1);

    // Route 3 runs on at DELAY 240 from its first start. At the air stop
    // below it is 530 to 740 words past its base, where (w - base) mod 512
    // is under 240, so only filled lets it restart at once.
    while (word_time[0][3].size() - route_3_first < 470)
      @(negedge core_clk);

    // Input A: route 2 moved from stream 1 to stream 0. Input B: fhb_clk
    // stopped and returned, which gives routes 4 to 7 a new base. Routes 2
    // and 6 read near sample 500 after the air stop, where the ramp of
    // stream 2 wraps, so they use streams 0 and 3. A sample of stream 1 reads
    // as one of stream 0 256 samples away.
    fork
      begin
        write_ok(A_CONTROL, 32'hFB, 0);
        set_route(2, 0, 8);
        #(150 * NS);
        move_first = word_time[0][0].size();
        write_ok(A_CONTROL, 32'hFF, 0);
      end
      begin
        restart_event(1, longint'($urandom_range(500, 1500)) * NS + $urandom_range(0, 999999), -1,
                      "fhb_clk stopped before DELAY is raised");
      end
    join
    wait_running(8'h44, 10 * US, "routes 2 and 6 on their new bases");
    wait_frames(16);

    // DELAY 240 on both, far fewer than 240 words after their bases
    set_route(2, 0, 240);
    set_route(6, 3, 240);
    hear_routes(8'h44);
    part_check(2, "raised_delay_sid_move", 0, move_first);
    part_check(6, "raised_delay_link_return", 3, post_index[1][3]);
    probe_delay = 2200 * NS;
    probes_asked++;
    restart_event(2, longint'($urandom_range(400, 900)) * NS + $urandom_range(0, 999999), $urandom_range(0, 3),
                  "air_clk stopped after DELAY 240 was written");
    route_3_words = words_before(0, 3, clock_resume[2] + 1100 * NS) - route_3_first;
    wait (probes_read == probes_asked);
    wait_running(8'h44, 20 * US, "routes 2 and 6 at DELAY 240");
    watch_route(2, 0, 240);
    watch_route(6, 3, 240);
    wait_refs(8'h4C, 30 * US, "routes 2 and 6 at DELAY 240");
    part_check_end(2, "after DELAY 240 was written");
    part_check_end(6, "after DELAY 240 was written");

    check("raised_delay_waiting", probe_status[7:0] == 8'hBB,
          $sformatf("STATUS 0x%08h 2.2 us after air_clk returned: routes 2 and 6 wait muted, the others run",
                    probe_status));
    // Route r samples the writer r core cycles after route 0
    step = 1.0 / 8.6575;
    check("raised_delay_latency",
          latency_ref[2] - latency_ref[3] > step - 0.1 && latency_ref[2] - latency_ref[3] < step + 0.1
          && latency_ref[6] - latency_ref[3] > -3.0 * step - 0.1 && latency_ref[6] - latency_ref[3] < -3.0 * step + 0.1,
          $sformatf("routes 2, 3 and 6 at DELAY 240: latency %0.3f, %0.3f and %0.3f air samples", latency_ref[2],
                    latency_ref[3], latency_ref[6]));
    check("raised_delay_filled", route_3_words >= 530 && route_3_words <= 740 && relock_us_of[3] <= 2.5,
          $sformatf("route 3 at DELAY 240 restarted about %0d words past its base and unmuted %0.2f us after air_clk returned",
                    route_3_words, relock_us_of[3]));
  endtask

  //--------------------------------------------------------------------------
  // Start with a wound-up loop

  function automatic logic [8:0] route_read_pointer(int r);
    logic [35:0] position = m_route_position[36 * r +: 36];
    return position[35:27];
  endfunction

  // Advances of routes 0 to 3 while muted after the next air stop, from
  // the model's read pointers
  int mute_twos [4] = '{default: 0};
  bit mute_from_seven [4] = '{default: 0};
  int mute_watches_asked = 0;
  int mute_watches_done = 0;

  initial begin : mute_watch_service
    forever begin
      int count [4];
      logic [8:0] pointer [4];
      logic [8:0] now;
      int step;
      bit started [4];
      bit done [4];
      wait (mute_watches_asked > mute_watches_done);
      wait (clock_stopped[2]);
      for (int r = 0; r < 4; r++) begin
        started[r] = 0;
        done[r] = 0;
        mute_twos[r] = 0;
        mute_from_seven[r] = 0;
      end
      while (!(done[0] && done[1] && done[2] && done[3])) begin
        @(negedge core_clk);
        for (int r = 0; r < 4; r++) begin
          now = route_read_pointer(r);
          if (!started[r]) begin
            started[r] = !m_route_running[r];
            pointer[r] = now;
            count[r] = 0;
          end else if (!done[r]) begin
            if (now != pointer[r]) begin
              step = int'(9'(now - pointer[r]));
              if (step == 2)
                mute_twos[r]++;
              if (count[r] == 7 && step == 2)
                mute_from_seven[r] = 1;
              count[r] = (count[r] + step > 8) ? 8 : count[r] + step;
              pointer[r] = now;
            end
            done[r] = m_route_running[r];
          end
        end
      end
      mute_watches_done++;
    end
  end

  task automatic test_wound_up();
    int delays [8] = '{140, 140, 140, 140, 16, 40, 64, 100};
    int streams [8] = '{0, 1, 2, 3, 0, 1, 2, 3};
    longint silence, first_sample, limit;
    longint zero_rounds [4];
    int least_zeros = 1000;
    int least_twos = 1000;
    string from_seven = "";
    real latency_old [4];
    real shift, largest_shift = 0.0;
    logic [31:0] data;
    link_mode[0] = MODE_RAMP;
    link_mode[1] = MODE_RAMP;
    start_ramp_routes(delays, streams, 15 * US, "wound_up start", 8'hFF, 1);
    write_ok(A_EVENT, 32'hFFFF_FFFF, 0);
    for (int r = 0; r < 4; r++)
      latency_old[r] = latency_ref[r];

    // No valid word on link A while fha_clk runs. The fill falls, so the
    // error stays negative and integ and freq reach -2^31 after about 7 us.
    // At DELAY 140 the fill stays above 4 for the 13 us, so no fill fault
    // restarts a route. The silence starts where the samples that the
    // restarts after it read first are clear of every stream's wrap and
    // zero, with the margin of the word checks.
    while (!(ramp_clear(0, sample_count[0] - 40, sample_count[0] + 60)
             && ramp_clear(1, sample_count[0] - 40, sample_count[0] + 60)
             && ramp_clear(2, sample_count[0] - 40, sample_count[0] + 60)
             && ramp_clear(3, sample_count[0] - 40, sample_count[0] + 60)))
      @(negedge core_clk);
    for (int r = 0; r < 4; r++)
      watch_on[r] = 0;
    link_silent[0] = 1;
    silence = longint'($urandom_range(9000, 13000)) * NS;
    #(silence);

    // fha_clk stopped and returned while still silent, so each route
    // settles and takes its base before the link stores a word, and starts
    // with integ and freq kept
    lost_seen[0] = 0;
    stop_clock(0, longint'($urandom_range(500, 1000)) * NS + $urandom_range(0, 999999));
    wait_until(clock_resume[0] + 2 * US);
    if (!lost_seen[0])
      fail("wound_up: the fha_clk stop was never declared a loss");
    first_sample = sample_count[0];
    $display("wound_up: link A silent for %0.3f us, fha_clk back at %s, first sample after the silence %0d",
             real'(silence) / US, ns_text(clock_resume[0]), first_sample);

    // A start reads from w - 139 with w at least 140 past a base of 0, so
    // eight samples read put the first unmuted output at least 7 samples
    // past the first stored one
    for (int r = 0; r < 4; r++) begin
      zero_rounds[r] = advance0(r);
      part_check(r, $sformatf("wound_up_stream_%0d", r), r, first_sample);
      first_check(r, $sformatf("wound_up_first_read_%0d", r), r, real'(first_sample + 7));
    end
    link_silent[0] = 0;
    limit = $time + 20 * US;
    while (!(first_seen[0] && first_seen[1] && first_seen[2] && first_seen[3])) begin
      @(negedge core_clk);
      if ($time > limit)
        fail("wound_up: routes 0 to 3 did not unmute within 20 us of the silence's end");
    end
    for (int r = 0; r < 4; r++) begin
      zero_rounds[r] = advance0(r) - zero_rounds[r];
      if (zero_rounds[r] < least_zeros)
        least_zeros = int'(zero_rounds[r]);
    end
    check("wound_up_half_speed", least_zeros >= 4,
          $sformatf("each of routes 0 to 3 read nothing in at least %0d rounds between its start and its first unmuted output",
                    least_zeros));

    // The other way round. While the fill is still some 20 samples over
    // DELAY, KI_SHIFT 8 drives integ to +2^31 within a few rounds, and an
    // air stop then restarts routes 0 to 3 reading about 1.5 samples a
    // round, so that the mute count takes advances of 2. A route whose first
    // round reads one sample reaches 7 and then takes 2. LOOP holds for
    // routes 4 to 7 too, whose loops KI_SHIFT 8 disturbs only slightly.
    wait_frames(80);
    write_ok(A_LOOP, 32'h0000_0806, 0);
    wait_frames(16);
    write_ok(A_LOOP, 32'h0000_0D06, 0);
    mute_watches_asked++;
    restart_event(2, longint'($urandom_range(400, 900)) * NS + $urandom_range(0, 999999), $urandom_range(0, 3),
                  "air_clk stopped with the integrators of routes 0 to 3 at +2^31");
    wait (mute_watches_done == mute_watches_asked);
    for (int r = 0; r < 4; r++) begin
      if (mute_twos[r] < least_twos)
        least_twos = mute_twos[r];
      if (mute_from_seven[r])
        from_seven = {from_seven, $sformatf(" %0d", r)};
    end
    $display("wound_up: mute count from 7 to 8 by an advance of 2 on routes%s", from_seven == "" ? " none" : from_seven);
    check("wound_up_fast_start", least_twos >= 1,
          $sformatf("each of routes 0 to 3 read two samples in at least %0d of its muted rounds after the air stop",
                    least_twos));

    // The loops unwind again
    wait_frames(700);
    for (int r = 0; r < 4; r++)
      watch_route(r, r, 140);
    wait_refs(8'h0F, 40 * US, "wound_up unwound");
    for (int r = 0; r < 4; r++) begin
      part_check_end(r, "after the silence");
      shift = latency_ref[r] - latency_old[r];
      if (shift < 0.0)
        shift = -shift;
      if (shift > largest_shift)
        largest_shift = shift;
    end
    check("wound_up_latency", largest_shift < 1.0,
          $sformatf("routes 0 to 3 settled within %0.3f air samples of their latency before the silence", largest_shift));
    read_ok(A_EVENT, data);
    check("wound_up_no_fault", data[15:8] == 8'h00,
          $sformatf("EVENT 0x%08h, no ROUTE_FAULT: every fill stayed within 4 to 252", data));
    check("wound_up_other_link", watched_mask() == 8'hFF,
          "routes 4 to 7 kept their latency within 0.5 air samples throughout");
  endtask

  //--------------------------------------------------------------------------

  initial begin : watchdog
    string name;
    longint limit_us;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    limit_us = (name == "track") ? 1500 : 800;
    #(limit_us * US);
    fail($sformatf("watchdog: %s did not finish within %0d us", name, limit_us));
  end

  // Each test runs in its own process, which keeps every generated function
  // small enough to compile quickly.
  bit test_started = 0;
  bit test_finished = 0;

  initial begin : workload_test
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      test_finished = 1;
    end
  end

  initial begin : restart_test
    wait (test_started);
    if (test_name == "restart") begin
      test_restart();
      test_finished = 1;
    end
  end

  initial begin : track_test
    wait (test_started);
    if (test_name == "track") begin
      test_tracking();
      test_finished = 1;
    end
  end

  initial begin : reset_test
    wait (test_started);
    if (test_name == "reset") begin
      test_reset();
      test_finished = 1;
    end
  end

  initial begin : regs_test
    wait (test_started);
    if (test_name == "regs") begin
      test_registers();
      test_finished = 1;
    end
  end

  initial begin : review_test
    wait (test_started);
    if (test_name == "review") begin
      test_review();
      test_finished = 1;
    end
  end

  initial begin : scan_clock_test
    wait (test_started);
    if (test_name == "scan_clock") begin
      test_scan_clock();
      test_finished = 1;
    end
  end

  initial begin : air_reconfig_test
    wait (test_started);
    if (test_name == "air_reconfig") begin
      test_air_reconfig();
      test_finished = 1;
    end
  end

  initial begin : raised_delay_test
    wait (test_started);
    if (test_name == "raised_delay") begin
      test_raised_delay();
      test_finished = 1;
    end
  end

  initial begin : wound_up_test
    wait (test_started);
    if (test_name == "wound_up") begin
      test_wound_up();
      test_finished = 1;
    end
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clock_half[0] = LINK_HALF;
    clock_half[1] = LINK_HALF;
    clock_half[2] = AIR_HALF;
    if (test_name == "track") begin
      clock_half[0] = $test$plusargs("swap") ? LINK_HALF_SLOW : LINK_HALF_FAST;
      clock_half[1] = $test$plusargs("swap") ? LINK_HALF_FAST : LINK_HALF_SLOW;
    end
    for (int i = 0; i < 3; i++)
      start_phase[i] = align_clock(i, longint'($urandom_range(0, 16000)) * 1000 + $urandom_range(0, 999));
    for (int link = 0; link < 2; link++) begin
      link_mode[link] = MODE_RANDOM;
      link_jitter[link] = 0;
      link_cycle[link] = $urandom_range(0, 7);
    end
    clear_watch();
    axi_idle_inputs();
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, real'(2 * core_half) / NS);

    // Chip reset. Outputs are judged only once every clock has run a few
    // cycles in reset, because flops that start in an unknown state (as in
    // gate-level runs) clear only then.
    // Reset nets inside the design start low in a two-state simulation, so
    // rst_n stays high until every synchronizer has gone high. Its fall then
    // reaches every domain as an edge, and gated flops clear too.
    rst_n = 1;
    #(align_reset(150 * NS));
    rst_n = 0;
    #(60 * NS);
    compare_on = 1;
    #(align_reset($time + 100 * NS) - $time);
    rst_n = 1;
    reset_release = $time;
    reset_pulses++;
    first_access_after_reset("power-on reset");

    if (!(test_name inside {"workload", "restart", "track", "reset", "regs", "review", "scan_clock",
                            "air_reconfig", "raised_delay", "wound_up"}))
      fail({"unknown test ", test_name});
    test_started = 1;
    wait (test_finished);

    check("loop_reset_value", probes_served == reset_pulses,
          $sformatf("LOOP read at its reset value in the first access after %0d of %0d rst_n pulses",
                    probes_served, reset_pulses));
    if (relock_count > 0 && test_name != "restart")
      check("relock_latency", shift_max_samples <= 1.0,
            $sformatf("%0d route restarts, largest latency change %0.3f air samples", relock_count, shift_max_samples));
    $display("%s: %0d checks passed, %0d failed, outputs matched the model to %s",
             test_name, checks_passed, checks_failed, ns_text(compare_on ? $time : compare_end));
    if (checks_failed != 0)
      $display("BENCH FAIL %0d checks failed", checks_failed);
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
