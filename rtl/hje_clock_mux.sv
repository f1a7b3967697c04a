// ------------------------------------------------------------------
// hje_clock_mux.sv
// Test clock select for the control domain
// ------------------------------------------------------------------

module hje_clock_mux (
    input  logic ctl_clk,
    input  logic clk,
    input  logic test_mode,
    output logic control_clk
);

    logic test_mode_n;

    // test_mode is static, so an AND-OR cell serves as the mux
    INVx1_ASAP7_75t_R u_select_n (
        .A (test_mode),
        .Y (test_mode_n)
    );

    AO22x2_ASAP7_75t_R u_mux (
        .A1 (ctl_clk),
        .A2 (test_mode_n),
        .B1 (clk),
        .B2 (test_mode),
        .Y  (control_clk)
    );

endmodule
