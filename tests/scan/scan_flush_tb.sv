// Scan flush through all ten chains of a vyborg_crx gate-level netlist
`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = 10;
    localparam int PATTERN = 128;
    localparam real PERIOD = 40.0;

    logic       scan_clk = 1'b0;
    logic [9:0] scan_in = '0;
    wire  [9:0] scan_out;

    vyborg_crx dut (
        .core_clk    (1'b0),
        .cfg_clk     (1'b0),
        .fha_clk     (1'b0),
        .fhb_clk     (1'b0),
        .air_clk     (1'b0),
        .scan_clk    (scan_clk),
        .rst_n       (1'b1),
        .test_mode   (1'b1),
        .scan_en     (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .fha_data    (32'd0),
        .fha_sid     (2'd0),
        .fha_valid   (1'b0),
        .fha_strobe  (1'b0),
        .fhb_data    (32'd0),
        .fhb_sid     (2'd0),
        .fhb_valid   (1'b0),
        .fhb_strobe  (1'b0),
        .tdm_data    (),
        .tdm_sid     (),
        .tdm_valid   (),
        .tdm_frame   (),
        .axi_awaddr  (12'd0),
        .axi_awvalid (1'b0),
        .axi_awready (),
        .axi_wdata   (32'd0),
        .axi_wstrb   (4'd0),
        .axi_wvalid  (1'b0),
        .axi_wready  (),
        .axi_bresp   (),
        .axi_bvalid  (),
        .axi_bready  (1'b0),
        .axi_araddr  (12'd0),
        .axi_arvalid (1'b0),
        .axi_arready (),
        .axi_rdata   (),
        .axi_rresp   (),
        .axi_rvalid  (),
        .axi_rready  (1'b0)
    );

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // Bit c of chain i's input stream. Each 64-cycle block holds 32 bits of
    // 0011 and then one 1 among 31 zeros, whose place moves from block to
    // block and differs between chains, so that a wrong length or two
    // swapped chains cannot match.
    function automatic logic stream(input int chain, input int cycle);
        int offset;
        offset = cycle % 64;
        if (offset < 32) begin
            return (offset % 4) >= 2;
        end
        return (offset - 32) == ((cycle / 64) * 5 + chain * 3) % 32;
    endfunction

    int length[CHAINS];
    int compared[CHAINS];
    int mismatches[CHAINS];
    int first_miss[CHAINS];
    int longest;
    int cycles;
    int expected_cycle;
    logic expected;
    int value;
    string key;

    initial begin
        longest = 0;
        for (int i = 0; i < CHAINS; i++) begin
            key = $sformatf("length%0d=%%d", i);
            if (!$value$plusargs(key, value) || value < 1) begin
                $display("SCAN FLUSH FAIL: no length for chain %0d (+length%0d=N)", i, i);
                $fatal(1);
            end
            length[i] = value;
            compared[i] = 0;
            mismatches[i] = 0;
            first_miss[i] = -1;
            if (length[i] > longest) begin
                longest = length[i];
            end
        end
        cycles = longest + PATTERN;

        // First bit ahead of the first rising edge
        @(negedge scan_clk);
        for (int i = 0; i < CHAINS; i++) begin
            scan_in[i] = stream(i, 0);
        end

        // Shift, check on the falling edge after each rising edge
        for (int n = 0; n < cycles; n++) begin
            @(negedge scan_clk);
            for (int i = 0; i < CHAINS; i++) begin
                expected_cycle = n - length[i] + 1;
                if (expected_cycle >= 0) begin
                    expected = stream(i, expected_cycle);
                    compared[i]++;
                    if (scan_out[i] !== expected) begin
                        if (mismatches[i] == 0) begin
                            first_miss[i] = n;
                            $display("chain %0d: first mismatch at shift %0d, scan_out %b, expected %b",
                                     i, n, scan_out[i], expected);
                        end
                        mismatches[i]++;
                    end
                end
                scan_in[i] = stream(i, n + 1);
            end
        end

        // Summary
        $display("chain  length  compared  mismatches");
        for (int i = 0; i < CHAINS; i++) begin
            $display("%5d  %6d  %8d  %10d", i, length[i], compared[i], mismatches[i]);
        end
        for (int i = 0; i < CHAINS; i++) begin
            if (mismatches[i] != 0 || compared[i] < PATTERN) begin
                $display("SCAN FLUSH FAIL: chain %0d", i);
                $fatal(1);
            end
        end
        $display("SCAN FLUSH PASS: %0d chains, %0d shifts", CHAINS, cycles);
        $finish;
    end

endmodule
