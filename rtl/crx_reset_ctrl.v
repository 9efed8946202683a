// Clock selection and reset generation for every domain.
// Each domain clock passes a test mux, and each domain reset is asserted
// asynchronously and released by a synchronizer on its own muxed clock. The
// core reset fans out through four replica flops, one per floorplan region,
// and the air domain is held in reset by the air hold while air_clk is lost.
module crx_reset_ctrl (
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_clk,
    input  wire       core_clk,
    input  wire       cfg_clk,
    input  wire       fha_clk,
    input  wire       fhb_clk,
    input  wire       air_clk,
    input  wire       lost_fha,
    input  wire       lost_fhb,
    input  wire       lost_air,
    output wire       clk_core,
    output wire       clk_cfg,
    output wire       clk_fha,
    output wire       clk_fhb,
    output wire       clk_air,
    output wire [3:0] rst_core_n,
    output wire       rst_cfg_n,
    output wire       rst_fha_n,
    output wire       rst_fhb_n,
    output wire       rst_air_n,
    output wire       rst_watch_fha_n,
    output wire       rst_watch_fhb_n,
    output wire       rst_watch_air_n,
    output wire       air_hold
);

    // Clock muxes
    crx_clock_mux u_clock_mux_core (
        .clk_func    (core_clk),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk         (clk_core)
    );

    crx_clock_mux u_clock_mux_cfg (
        .clk_func    (cfg_clk),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk         (clk_cfg)
    );

    crx_clock_mux u_clock_mux_fha (
        .clk_func    (fha_clk),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk         (clk_fha)
    );

    crx_clock_mux u_clock_mux_fhb (
        .clk_func    (fhb_clk),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk         (clk_fhb)
    );

    crx_clock_mux u_clock_mux_air (
        .clk_func    (air_clk),
        .clk_test    (scan_clk),
        .select_test (test_mode),
        .clk         (clk_air)
    );

    // Assertion terms
    // The loss and hold terms come from core_clk flops, which shift scan data
    // in test mode. They are masked there so that shifting never clears a
    // synchronizer that sits on a chain.
    reg  air_hold_flag;
    wire fha_arst_n = rst_n & ~(lost_fha & ~test_mode);
    wire fhb_arst_n = rst_n & ~(lost_fhb & ~test_mode);
    wire air_arst_n = rst_n & ~(air_hold_flag & ~test_mode);

    // Reset synchronizers
    wire core_sync_n;
    wire cfg_sync_n;
    wire fha_sync_n;
    wire fhb_sync_n;
    wire air_sync_n;
    wire watch_fha_sync_n;
    wire watch_fhb_sync_n;
    wire watch_air_sync_n;

    crx_reset_sync u_reset_sync_core (
        .clk    (clk_core),
        .arst_n (rst_n),
        .rst_n  (core_sync_n)
    );

    crx_reset_sync u_reset_sync_cfg (
        .clk    (clk_cfg),
        .arst_n (rst_n),
        .rst_n  (cfg_sync_n)
    );

    crx_reset_sync u_reset_sync_fha (
        .clk    (clk_fha),
        .arst_n (fha_arst_n),
        .rst_n  (fha_sync_n)
    );

    crx_reset_sync u_reset_sync_fhb (
        .clk    (clk_fhb),
        .arst_n (fhb_arst_n),
        .rst_n  (fhb_sync_n)
    );

    crx_reset_sync u_reset_sync_air (
        .clk    (clk_air),
        .arst_n (air_arst_n),
        .rst_n  (air_sync_n)
    );

    crx_reset_sync u_reset_sync_watch_fha (
        .clk    (clk_fha),
        .arst_n (rst_n),
        .rst_n  (watch_fha_sync_n)
    );

    crx_reset_sync u_reset_sync_watch_fhb (
        .clk    (clk_fhb),
        .arst_n (rst_n),
        .rst_n  (watch_fhb_sync_n)
    );

    crx_reset_sync u_reset_sync_watch_air (
        .clk    (clk_air),
        .arst_n (rst_n),
        .rst_n  (watch_air_sync_n)
    );

    // Core reset replicas
    // One flop per floorplan region, each at the root of its region's reset
    // tree. The keep sits on every flop's own process, because yosys merges
    // identical flops unless the cell itself carries the attribute.
    (* keep *) reg core_replica_0;
    (* keep *) reg core_replica_1;
    (* keep *) reg core_replica_2;
    (* keep *) reg core_replica_3;

    (* keep *)
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            core_replica_0 <= 1'b0;
        end else begin
            core_replica_0 <= core_sync_n;
        end
    end

    (* keep *)
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            core_replica_1 <= 1'b0;
        end else begin
            core_replica_1 <= core_sync_n;
        end
    end

    (* keep *)
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            core_replica_2 <= 1'b0;
        end else begin
            core_replica_2 <= core_sync_n;
        end
    end

    (* keep *)
    always @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            core_replica_3 <= 1'b0;
        end else begin
            core_replica_3 <= core_sync_n;
        end
    end

    // Shift mode bypass
    assign rst_core_n[0]   = core_replica_0 | test_mode;
    assign rst_core_n[1]   = core_replica_1 | test_mode;
    assign rst_core_n[2]   = core_replica_2 | test_mode;
    assign rst_core_n[3]   = core_replica_3 | test_mode;
    assign rst_cfg_n       = cfg_sync_n | test_mode;
    assign rst_fha_n       = fha_sync_n | test_mode;
    assign rst_fhb_n       = fhb_sync_n | test_mode;
    assign rst_air_n       = air_sync_n | test_mode;
    assign rst_watch_fha_n = watch_fha_sync_n | test_mode;
    assign rst_watch_fhb_n = watch_fhb_sync_n | test_mode;
    assign rst_watch_air_n = watch_air_sync_n | test_mode;

    // Air hold
    // High in the cycle after every cycle with air_clk lost, and for four
    // more cycles after the last one.
    reg [2:0] hold_count;

    always @(posedge clk_core or negedge rst_core_n[0]) begin
        if (!rst_core_n[0]) begin
            air_hold_flag <= 1'b1;
            hold_count    <= 3'd4;
        end else if (lost_air) begin
            air_hold_flag <= 1'b1;
            hold_count    <= 3'd4;
        end else if (hold_count != 3'd0) begin
            air_hold_flag <= 1'b1;
            hold_count    <= hold_count - 3'd1;
        end else begin
            air_hold_flag <= 1'b0;
        end
    end

    assign air_hold = air_hold_flag;

endmodule
