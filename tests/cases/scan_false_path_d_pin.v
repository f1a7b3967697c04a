// ------------------------------------------------------------------
// scan_false_path_d_pin.v
// Partition whose second chain enters a data input
// ------------------------------------------------------------------

// Chain 0 is sound. scan_in[1] reaches the D pin of a scan flop through
// a buffer, so it is captured with scan_en low and the check must fail.
module hje_lane (clk,
    scan_en,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable_buffered;
 wire data_buffered;
 wire first_out;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en),
    .Y(enable_buffered));
 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk),
    .D(first_out),
    .SE(enable_buffered),
    .SI(scan_in[0]),
    .QN(scan_out[0]));
 BUFx2_ASAP7_75t_R data_buffer (.A(scan_in[1]),
    .Y(data_buffered));
 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk),
    .D(data_buffered),
    .SE(enable_buffered),
    .SI(scan_out[0]),
    .QN(first_out));
 assign scan_out[1] = first_out;
endmodule
