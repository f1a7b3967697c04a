// ------------------------------------------------------------------
// scan_false_path_lane.v
// Sound partition for the top cases
// ------------------------------------------------------------------

module hje_lane (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable_buffered;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));
 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk),
    .D(scan_out[1]),
    .SE(enable_buffered),
    .SI(scan_in[0]),
    .QN(scan_out[0]));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk),
    .D(scan_out[0]),
    .SE(enable_buffered),
    .SI(scan_in[1]),
    .QN(scan_out[1]));
endmodule
