// ------------------------------------------------------------------
// scan_false_path_stage.v
// Top whose scan-out stage reaches functional ports
// ------------------------------------------------------------------

// Both chains pass one register at each end, and chain 1 also enters
// the SI pin of a top scan flop, which scan_en holds off. The stage
// register of chain 0 also drives the status port through a buffer, and
// that of chain 1 feeds a register that drives the result port, so the
// check must fail twice.
module hje_top (clk,
    scan_en,
    data,
    scan_in,
    scan_out,
    data_out,
    status,
    result);
 input clk;
 input scan_en;
 input data;
 input [1:0] scan_in;
 output [1:0] scan_out;
 output data_out;
 output status;
 output result;

 wire [1:0] lane_scan_in;
 wire [1:0] lane_scan_out;
 wire stage_buffered;
 wire stage_out;

 DFFHQNx1_ASAP7_75t_R in_stage0 (.CLK(clk),
    .D(scan_in[0]),
    .QN(lane_scan_in[0]));
 DFFHQNx1_ASAP7_75t_R in_stage1 (.CLK(clk),
    .D(scan_in[1]),
    .QN(lane_scan_in[1]));
 hje_lane u_lane0 (.clk(clk),
    .scan_en(scan_en),
    .scan_in(lane_scan_in),
    .scan_out(lane_scan_out));

 BUFx2_ASAP7_75t_R out_buffer0 (.A(lane_scan_out[0]),
    .Y(stage_buffered));
 DFFHQNx1_ASAP7_75t_R out_stage0 (.CLK(clk),
    .D(stage_buffered),
    .QN(stage_out));
 INVx1_ASAP7_75t_R out_inverter0 (.A(stage_out),
    .Y(scan_out[0]));
 BUFx2_ASAP7_75t_R status_buffer (.A(stage_out),
    .Y(status));

 DFFHQNx1_ASAP7_75t_R out_stage1 (.CLK(clk),
    .D(lane_scan_out[1]),
    .QN(scan_out[1]));
 DFFHQNx1_ASAP7_75t_R result_register (.CLK(clk),
    .D(scan_out[1]),
    .QN(result));
 SDFHx1_ASAP7_75t_R top_first (.CLK(clk),
    .D(data),
    .SE(scan_en),
    .SI(lane_scan_out[1]),
    .QN(data_out));
endmodule
