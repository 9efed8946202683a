// Scan load, one capture cycle and unload of a vyborg_crx gate-level netlist
`timescale 1ns / 1ps

module capture_tb;

    localparam real PERIOD = 40.0;

    `include "capture_inputs.svh"

    logic       scan_clk = 1'b0;
    logic       scan_en = 1'b1;
    logic [9:0] scan_in = '0;
    wire  [9:0] scan_out;

    `include "capture_dut.svh"

    always #(PERIOD / 2) scan_clk = ~scan_clk;

    // load[t] is scan_in ahead of shift t, bit i for chain i
    logic [9:0] load [0:SHIFTS-1];
    int unload;

    initial begin
        $readmemb("capture_load.mem", load);
        for (int t = 0; t < SHIFTS; t++) begin
            if ($isunknown(load[t])) begin
                $display("CAPTURE TB FAIL: capture_load.mem has no word %0d", t);
                $fatal(1);
            end
        end
        unload = $fopen("capture_unload.txt", "w");

        // Load
        for (int t = 0; t < SHIFTS; t++) begin
            @(negedge scan_clk);
            scan_in = load[t];
        end

        // Capture
        @(negedge scan_clk);
        scan_en = 1'b0;
        scan_in = '0;
        @(negedge scan_clk);
        scan_en = 1'b1;

        // Unload, one scan_out word ahead of each shift
        for (int t = 0; t < SHIFTS; t++) begin
            $fdisplay(unload, "%b", scan_out);
            @(negedge scan_clk);
        end
        $fclose(unload);
        $display("CAPTURE TB DONE: %0d shifts in, 1 capture, %0d shifts out", SHIFTS, SHIFTS);
        $finish;
    end

endmodule
