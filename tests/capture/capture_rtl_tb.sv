// The capture cycle on the RTL, from the state that the scan load leaves
`timescale 1ns / 1ps

module capture_rtl_tb;

    `include "capture_inputs.svh"

    logic       scan_clk = 1'b0;
    logic       scan_en = 1'b1;
    logic [9:0] scan_in = '0;
    wire  [9:0] scan_out;
    int         readback;

    `include "capture_dut.svh"

    // Same steps as the netlist test: state loaded with scan_en high and the
    // clock low, scan_en dropped at the falling edge, one rising edge
    initial begin
        #10;
        `include "capture_deposit.svh"
        #10;
        scan_en = 1'b0;
        #20;
        scan_clk = 1'b1;
        #10;
        readback = $fopen("capture_rtl_state.txt", "w");
        `include "capture_readback.svh"
        $fclose(readback);
        $display("CAPTURE RTL DONE");
        $finish;
    end

endmodule
