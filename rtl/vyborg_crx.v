// vyborg-crx carrier resampling crossbar
module vyborg_crx #(
    parameter FARROW_ORDER = 2
) (
    // Clocks, reset and test
    input  wire        core_clk,
    input  wire        cfg_clk,
    input  wire        fha_clk,
    input  wire        fhb_clk,
    input  wire        air_clk,
    input  wire        scan_clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [9:0]  scan_in,
    output wire [9:0]  scan_out,

    // Fronthaul link A
    input  wire [31:0] fha_data,
    input  wire [1:0]  fha_sid,
    input  wire        fha_valid,
    input  wire        fha_strobe,

    // Fronthaul link B
    input  wire [31:0] fhb_data,
    input  wire [1:0]  fhb_sid,
    input  wire        fhb_valid,
    input  wire        fhb_strobe,

    // Composite TDM output
    output wire [31:0] tdm_data,
    output wire [1:0]  tdm_sid,
    output wire        tdm_valid,
    output wire        tdm_frame,

    // AXI4-Lite register port
    input  wire [11:0] axi_awaddr,
    input  wire        axi_awvalid,
    output wire        axi_awready,
    input  wire [31:0] axi_wdata,
    input  wire [3:0]  axi_wstrb,
    input  wire        axi_wvalid,
    output wire        axi_wready,
    output wire [1:0]  axi_bresp,
    output wire        axi_bvalid,
    input  wire        axi_bready,
    input  wire [11:0] axi_araddr,
    input  wire        axi_arvalid,
    output wire        axi_arready,
    output wire [31:0] axi_rdata,
    output wire [1:0]  axi_rresp,
    output wire        axi_rvalid,
    input  wire        axi_rready
);

    localparam HISTORY = FARROW_ORDER + 1;

    // Clocks and resets
    wire       clk_core;
    wire       clk_cfg;
    wire       clk_fha;
    wire       clk_fhb;
    wire       clk_air;
    wire [3:0] rst_core_n;
    wire       rst_cfg_n;
    wire       rst_fha_n;
    wire       rst_fhb_n;
    wire       rst_air_n;
    wire       rst_watch_fha_n;
    wire       rst_watch_fhb_n;
    wire       rst_watch_air_n;
    wire       lost_fha;
    wire       lost_fhb;
    wire       lost_air;
    wire       air_hold;

    // Configuration and status
    wire [7:0]   route_en;
    wire [15:0]  route_sid;
    wire [63:0]  route_delay;
    wire [4:0]   kp_shift;
    wire [4:0]   ki_shift;
    wire [511:0] gains;
    wire [7:0]   route_running;
    wire [7:0]   route_fault;

    // Route FIFO write side
    wire [3:0]   fha_wr_en;
    wire [31:0]  fha_wr_data;
    wire [35:0]  fha_wr_addr;
    wire [35:0]  fha_wr_gray;
    wire [3:0]   fhb_wr_en;
    wire [31:0]  fhb_wr_data;
    wire [35:0]  fhb_wr_addr;
    wire [35:0]  fhb_wr_gray;

    // Route FIFO read side
    wire [7:0]   rd_en;
    wire [63:0]  rd_addr;
    wire [255:0] rd_data;
    wire [7:0]   rd_valid;
    wire [71:0]  wr_count;

    // Interpolator and crossbar
    wire                  sel_valid;
    wire [2:0]            sel_route;
    wire                  sel_live;
    wire [15:0]           sel_mu;
    wire [HISTORY*32-1:0] samples_a;
    wire [HISTORY*32-1:0] samples_b;
    wire                  y_valid;
    wire [2:0]            y_route;
    wire                  y_live;
    wire [31:0]           y_data;
    wire                  frame_valid;
    wire [127:0]          frame_data;

    // Output FIFO and TDM side
    wire [127:0] air_frame;
    wire         air_empty;
    wire         air_pop;
    wire         tick_toggle;

    crx_reset_ctrl u_reset_ctrl (
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .scan_clk        (scan_clk),
        .core_clk        (core_clk),
        .cfg_clk         (cfg_clk),
        .fha_clk         (fha_clk),
        .fhb_clk         (fhb_clk),
        .air_clk         (air_clk),
        .lost_fha        (lost_fha),
        .lost_fhb        (lost_fhb),
        .lost_air        (lost_air),
        .clk_core        (clk_core),
        .clk_cfg         (clk_cfg),
        .clk_fha         (clk_fha),
        .clk_fhb         (clk_fhb),
        .clk_air         (clk_air),
        .rst_core_n      (rst_core_n),
        .rst_cfg_n       (rst_cfg_n),
        .rst_fha_n       (rst_fha_n),
        .rst_fhb_n       (rst_fhb_n),
        .rst_air_n       (rst_air_n),
        .rst_watch_fha_n (rst_watch_fha_n),
        .rst_watch_fhb_n (rst_watch_fhb_n),
        .rst_watch_air_n (rst_watch_air_n),
        .air_hold        (air_hold)
    );

    // Clock monitors
    crx_clock_monitor u_monitor_fha (
        .clk         (clk_core),
        .rst_n       (rst_core_n[0]),
        .clk_watch   (clk_fha),
        .rst_watch_n (rst_watch_fha_n),
        .lost        (lost_fha)
    );

    crx_clock_monitor u_monitor_fhb (
        .clk         (clk_core),
        .rst_n       (rst_core_n[0]),
        .clk_watch   (clk_fhb),
        .rst_watch_n (rst_watch_fhb_n),
        .lost        (lost_fhb)
    );

    crx_clock_monitor u_monitor_air (
        .clk         (clk_core),
        .rst_n       (rst_core_n[0]),
        .clk_watch   (clk_air),
        .rst_watch_n (rst_watch_air_n),
        .lost        (lost_air)
    );

    crx_regs u_regs (
        .clk           (clk_cfg),
        .rst_n         (rst_cfg_n),
        .test_enable   (scan_en),
        .axi_awaddr    (axi_awaddr),
        .axi_awvalid   (axi_awvalid),
        .axi_awready   (axi_awready),
        .axi_wdata     (axi_wdata),
        .axi_wstrb     (axi_wstrb),
        .axi_wvalid    (axi_wvalid),
        .axi_wready    (axi_wready),
        .axi_bresp     (axi_bresp),
        .axi_bvalid    (axi_bvalid),
        .axi_bready    (axi_bready),
        .axi_araddr    (axi_araddr),
        .axi_arvalid   (axi_arvalid),
        .axi_arready   (axi_arready),
        .axi_rdata     (axi_rdata),
        .axi_rresp     (axi_rresp),
        .axi_rvalid    (axi_rvalid),
        .axi_rready    (axi_rready),
        .route_en      (route_en),
        .route_sid     (route_sid),
        .route_delay   (route_delay),
        .kp_shift      (kp_shift),
        .ki_shift      (ki_shift),
        .gains         (gains),
        .route_running (route_running),
        .route_fault   (route_fault),
        .lost          ({lost_air, lost_fhb, lost_fha})
    );

    // Fronthaul receivers, west edge
    crx_fh_rx u_fh_rx_a (
        .clk       (clk_fha),
        .rst_n     (rst_fha_n),
        .in_data   (fha_data),
        .in_sid    (fha_sid),
        .in_valid  (fha_valid),
        .in_strobe (fha_strobe),
        .route_en  (route_en[3:0]),
        .route_sid (route_sid[7:0]),
        .wr_en     (fha_wr_en),
        .wr_data   (fha_wr_data),
        .wr_addr   (fha_wr_addr),
        .wr_gray   (fha_wr_gray)
    );

    crx_fh_rx u_fh_rx_b (
        .clk       (clk_fhb),
        .rst_n     (rst_fhb_n),
        .in_data   (fhb_data),
        .in_sid    (fhb_sid),
        .in_valid  (fhb_valid),
        .in_strobe (fhb_strobe),
        .route_en  (route_en[7:4]),
        .route_sid (route_sid[15:8]),
        .wr_en     (fhb_wr_en),
        .wr_data   (fhb_wr_data),
        .wr_addr   (fhb_wr_addr),
        .wr_gray   (fhb_wr_gray)
    );

    // Route FIFOs, band A
    crx_route_fifo u_route_fifo_0 (
        .clk_wr   (clk_fha),
        .wr_en    (fha_wr_en[0]),
        .wr_addr  (fha_wr_addr[7:0]),
        .wr_data  (fha_wr_data),
        .wr_gray  (fha_wr_gray[8:0]),
        .clk_rd   (clk_core),
        .rst_rd_n (rst_core_n[2]),
        .rd_en    (rd_en[0]),
        .rd_addr  (rd_addr[7:0]),
        .rd_data  (rd_data[31:0]),
        .rd_valid (rd_valid[0]),
        .wr_count (wr_count[8:0])
    );

    crx_route_fifo u_route_fifo_1 (
        .clk_wr   (clk_fha),
        .wr_en    (fha_wr_en[1]),
        .wr_addr  (fha_wr_addr[16:9]),
        .wr_data  (fha_wr_data),
        .wr_gray  (fha_wr_gray[17:9]),
        .clk_rd   (clk_core),
        .rst_rd_n (rst_core_n[2]),
        .rd_en    (rd_en[1]),
        .rd_addr  (rd_addr[15:8]),
        .rd_data  (rd_data[63:32]),
        .rd_valid (rd_valid[1]),
        .wr_count (wr_count[17:9])
    );

    crx_route_fifo u_route_fifo_2 (
        .clk_wr   (clk_fha),
        .wr_en    (fha_wr_en[2]),
        .wr_addr  (fha_wr_addr[25:18]),
        .wr_data  (fha_wr_data),
        .wr_gray  (fha_wr_gray[26:18]),
        .clk_rd   (clk_core),
        .rst_rd_n (rst_core_n[2]),
        .rd_en    (rd_en[2]),
        .rd_addr  (rd_addr[23:16]),
        .rd_data  (rd_data[95:64]),
        .rd_valid (rd_valid[2]),
        .wr_count (wr_count[26:18])
    );

    crx_route_fifo u_route_fifo_3 (
        .clk_wr   (clk_fha),
        .wr_en    (fha_wr_en[3]),
        .wr_addr  (fha_wr_addr[34:27]),
        .wr_data  (fha_wr_data),
        .wr_gray  (fha_wr_gray[35:27]),
        .clk_rd   (clk_core),
        .rst_rd_n (rst_core_n[2]),
        .rd_en    (rd_en[3]),
        .rd_addr  (rd_addr[31:24]),
        .rd_data  (rd_data[127:96]),
        .rd_valid (rd_valid[3]),
        .wr_count (wr_count[35:27])
    );

    // Route FIFOs, band B
    crx_route_fifo u_route_fifo_4 (
        .clk_wr   (clk_fhb),
        .wr_en    (fhb_wr_en[0]),
        .wr_addr  (fhb_wr_addr[7:0]),
        .wr_data  (fhb_wr_data),
        .wr_gray  (fhb_wr_gray[8:0]),
        .clk_rd   (clk_core),
        .rst_rd_n (rst_core_n[3]),
        .rd_en    (rd_en[4]),
        .rd_addr  (rd_addr[39:32]),
        .rd_data  (rd_data[159:128]),
        .rd_valid (rd_valid[4]),
        .wr_count (wr_count[44:36])
    );

    crx_route_fifo u_route_fifo_5 (
        .clk_wr   (clk_fhb),
        .wr_en    (fhb_wr_en[1]),
        .wr_addr  (fhb_wr_addr[16:9]),
        .wr_data  (fhb_wr_data),
        .wr_gray  (fhb_wr_gray[17:9]),
        .clk_rd   (clk_core),
        .rst_rd_n (rst_core_n[3]),
        .rd_en    (rd_en[5]),
        .rd_addr  (rd_addr[47:40]),
        .rd_data  (rd_data[191:160]),
        .rd_valid (rd_valid[5]),
        .wr_count (wr_count[53:45])
    );

    crx_route_fifo u_route_fifo_6 (
        .clk_wr   (clk_fhb),
        .wr_en    (fhb_wr_en[2]),
        .wr_addr  (fhb_wr_addr[25:18]),
        .wr_data  (fhb_wr_data),
        .wr_gray  (fhb_wr_gray[26:18]),
        .clk_rd   (clk_core),
        .rst_rd_n (rst_core_n[3]),
        .rd_en    (rd_en[6]),
        .rd_addr  (rd_addr[55:48]),
        .rd_data  (rd_data[223:192]),
        .rd_valid (rd_valid[6]),
        .wr_count (wr_count[62:54])
    );

    crx_route_fifo u_route_fifo_7 (
        .clk_wr   (clk_fhb),
        .wr_en    (fhb_wr_en[3]),
        .wr_addr  (fhb_wr_addr[34:27]),
        .wr_data  (fhb_wr_data),
        .wr_gray  (fhb_wr_gray[35:27]),
        .clk_rd   (clk_core),
        .rst_rd_n (rst_core_n[3]),
        .rd_en    (rd_en[7]),
        .rd_addr  (rd_addr[63:56]),
        .rd_data  (rd_data[255:224]),
        .rd_valid (rd_valid[7]),
        .wr_count (wr_count[71:63])
    );

    crx_rate_loop u_rate_loop (
        .clk           (clk_core),
        .rst_n         (rst_core_n[0]),
        .test_enable   (scan_en),
        .tick_toggle   (tick_toggle),
        .air_hold      (air_hold),
        .lost_fha      (lost_fha),
        .lost_fhb      (lost_fhb),
        .route_en      (route_en),
        .route_delay   (route_delay),
        .kp_shift      (kp_shift),
        .ki_shift      (ki_shift),
        .wr_count      (wr_count),
        .rd_en         (rd_en),
        .rd_addr       (rd_addr),
        .sel_valid     (sel_valid),
        .sel_route     (sel_route),
        .sel_live      (sel_live),
        .sel_mu        (sel_mu),
        .route_running (route_running),
        .route_fault   (route_fault)
    );

    // Sample histories at the east end of each band
    crx_history #(
        .HISTORY (HISTORY)
    ) u_history_a (
        .clk         (clk_core),
        .test_enable (scan_en),
        .shift       (rd_valid[3:0]),
        .rd_data     (rd_data[127:0]),
        .select      (sel_route[1:0]),
        .samples     (samples_a)
    );

    crx_history #(
        .HISTORY (HISTORY)
    ) u_history_b (
        .clk         (clk_core),
        .test_enable (scan_en),
        .shift       (rd_valid[7:4]),
        .rd_data     (rd_data[255:128]),
        .select      (sel_route[1:0]),
        .samples     (samples_b)
    );

    crx_farrow #(
        .ORDER (FARROW_ORDER)
    ) u_farrow (
        .clk       (clk_core),
        .rst_n     (rst_core_n[1]),
        .in_valid  (sel_valid),
        .in_route  (sel_route),
        .in_live   (sel_live),
        .in_mu     (sel_mu),
        .samples_a (samples_a),
        .samples_b (samples_b),
        .y_valid   (y_valid),
        .y_route   (y_route),
        .y_live    (y_live),
        .y_data    (y_data)
    );

    crx_xbar u_xbar (
        .clk         (clk_core),
        .rst_n       (rst_core_n[1]),
        .y_valid     (y_valid),
        .y_route     (y_route),
        .y_live      (y_live),
        .y_data      (y_data),
        .gains       (gains),
        .frame_valid (frame_valid),
        .frame_data  (frame_data)
    );

    crx_out_fifo u_out_fifo (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n[0]),
        .air_hold    (air_hold),
        .frame_valid (frame_valid),
        .frame_data  (frame_data),
        .clk_air     (clk_air),
        .rst_air_n   (rst_air_n),
        .pop         (air_pop),
        .rd_frame    (air_frame),
        .empty       (air_empty)
    );

    crx_air_tx u_air_tx (
        .clk         (clk_air),
        .rst_n       (rst_air_n),
        .frame       (air_frame),
        .empty       (air_empty),
        .pop         (air_pop),
        .tick_toggle (tick_toggle),
        .tdm_data    (tdm_data),
        .tdm_sid     (tdm_sid),
        .tdm_valid   (tdm_valid),
        .tdm_frame   (tdm_frame)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 10'd0;

endmodule
