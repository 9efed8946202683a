// Four-state reset check of a vyborg_crx netlist
`timescale 1ns / 1ps

module xcheck_tb;

    reg         core_clk = 1'b0;
    reg         cfg_clk = 1'b0;
    reg         fha_clk = 1'b0;
    reg         fhb_clk = 1'b0;
    reg         air_clk = 1'b0;
    reg         rst_n = 1'b0;
    wire [9:0]  scan_out;
    wire [31:0] tdm_data;
    wire [1:0]  tdm_sid;
    wire        tdm_valid;
    wire        tdm_frame;
    wire        axi_awready;
    wire        axi_wready;
    wire [1:0]  axi_bresp;
    wire        axi_bvalid;
    wire        axi_arready;
    wire [31:0] axi_rdata;
    wire [1:0]  axi_rresp;
    wire        axi_rvalid;
    integer     errors = 0;
    integer     checks = 0;

    // Clocks at their functional periods, asynchronous phases
    always #3.76 core_clk = ~core_clk;

    always @(posedge core_clk) cfg_clk <= ~cfg_clk;

    initial begin
        #1.3;
        forever #4.07 fha_clk = ~fha_clk;
    end

    initial begin
        #2.9;
        forever #4.07 fhb_clk = ~fhb_clk;
    end

    initial begin
        #0.7;
        forever #8.14 air_clk = ~air_clk;
    end

    vyborg_crx dut (
        .core_clk    (core_clk),
        .cfg_clk     (cfg_clk),
        .fha_clk     (fha_clk),
        .fhb_clk     (fhb_clk),
        .air_clk     (air_clk),
        .scan_clk    (1'b0),
        .rst_n       (rst_n),
        .test_mode   (1'b0),
        .scan_en     (1'b0),
        .scan_in     (10'd0),
        .scan_out    (scan_out),
        .fha_data    (32'd0),
        .fha_sid     (2'd0),
        .fha_valid   (1'b0),
        .fha_strobe  (1'b0),
        .fhb_data    (32'd0),
        .fhb_sid     (2'd0),
        .fhb_valid   (1'b0),
        .fhb_strobe  (1'b0),
        .tdm_data    (tdm_data),
        .tdm_sid     (tdm_sid),
        .tdm_valid   (tdm_valid),
        .tdm_frame   (tdm_frame),
        .axi_awaddr  (12'd0),
        .axi_awvalid (1'b0),
        .axi_awready (axi_awready),
        .axi_wdata   (32'd0),
        .axi_wstrb   (4'd0),
        .axi_wvalid  (1'b0),
        .axi_wready  (axi_wready),
        .axi_bresp   (axi_bresp),
        .axi_bvalid  (axi_bvalid),
        .axi_bready  (1'b0),
        .axi_araddr  (12'd0),
        .axi_arvalid (1'b0),
        .axi_arready (axi_arready),
        .axi_rdata   (axi_rdata),
        .axi_rresp   (axi_rresp),
        .axi_rvalid  (axi_rvalid),
        .axi_rready  (1'b0)
    );

    // Every output but scan_out is checked, the data buses included, which must
    // be zero after reset. In functional mode scan_out shows the last flop of
    // each chain, and some chains end on data flops that have no reset.
    wire [76:0] outputs = {tdm_data, tdm_sid, tdm_valid, tdm_frame,
                           axi_awready, axi_wready, axi_bresp, axi_bvalid,
                           axi_arready, axi_rdata, axi_rresp, axi_rvalid};

    // Sampled on the falling core edge, from 200 ns after reset ends
    always @(negedge core_clk) begin
        if ($time > 450) begin
            checks = checks + 1;
            if (^outputs === 1'bx) begin
                errors = errors + 1;
                if (errors <= 10)
                    $display("XCHECK unknown output at %0.1f ns: %b", $realtime, outputs);
            end
        end
    end

    initial begin
        #100;
        rst_n = 1'b1;
        #4000;
        if (checks == 0)
            $display("XCHECK FAIL no sample taken");
        else if (errors != 0)
            $display("XCHECK FAIL %0d of %0d samples had an unknown output", errors, checks);
        else
            $display("XCHECK PASS %0d samples, no unknown output after reset", checks);
        $finish;
    end

endmodule
