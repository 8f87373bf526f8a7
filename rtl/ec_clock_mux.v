module ec_clock_mux (
    input  wire clk_func,
    input  wire clk_test,
    input  wire test_mode,
    output wire clk_out
);

    // test_mode is static, so a plain mux cell serves
    sg13g2_mux2_2 u_cell (
        .A0 (clk_func),
        .A1 (clk_test),
        .S  (test_mode),
        .X  (clk_out)
    );

endmodule
