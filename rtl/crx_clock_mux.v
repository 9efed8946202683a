// Functional or test clock select
module crx_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire select_test,
    output wire clk
);

    sg13g2_mux2_2 u_cell (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (select_test),
        .X  (clk)
    );

endmodule
