// ------------------------------------------------------------------
// scan_false_path_enable.v
// Partition whose scan enables are not scan_en
// ------------------------------------------------------------------

// Both chains enter SI pins. The first flop's SE is scan_en inverted,
// and the second's comes from a data input, so either flop takes its
// scan input with scan_en low and the check must fail twice.
module hje_lane (clk,
    scan_en,
    test_data,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input test_data;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable_inverted;

 INVx1_ASAP7_75t_R enable_inverter (.A(scan_en),
    .Y(enable_inverted));
 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk),
    .D(scan_out[1]),
    .SE(enable_inverted),
    .SI(scan_in[0]),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk),
    .D(scan_out[0]),
    .SE(test_data),
    .SI(scan_in[1]),
    .QN(scan_out[1]));
endmodule
