// ------------------------------------------------------------------
// hje_dispatch.sv
// Dispatch partition of the hash-join engine
// ------------------------------------------------------------------

module hje_dispatch (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         tup_valid,
    input  logic [127:0] tup_data,
    input  logic [1:0]   tup_present,
    input  logic         tup_probe,
    input  logic         tup_last,
    output logic         tup_credit,

    output logic [3:0]   lane_req_valid,
    output logic [7:0]   lane_req_op,
    output logic [127:0] lane_req_key,
    output logic [127:0] lane_req_row,
    output logic [31:0]  lane_req_bucket,
    output logic [31:0]  lane_req_fp,
    input  logic [3:0]   lane_req_credit,

    input  logic [3:0]   lane_res_valid,
    input  logic [3:0]   lane_res_end,
    input  logic [127:0] lane_res_probe_row,
    input  logic [127:0] lane_res_build_row,
    output logic [3:0]   lane_res_credit,

    output logic         out_valid,
    output logic [255:0] out_data,
    output logic [3:0]   out_keep,
    output logic         out_last,
    input  logic         out_credit,

    output logic [1:0]   stat_build_tuples,
    output logic [1:0]   stat_probe_tuples,
    output logic [2:0]   stat_matches,
    output logic         stat_side,

    input  logic         scan_en,
    // Chains are stitched after synthesis, so scan_in has no load here.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [3:0]   scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [3:0]   scan_out
);

    logic         reset_n;

    logic         head_valid;
    logic [127:0] head_data;
    logic [1:0]   head_present;
    logic         head_probe;
    logic         head_last;
    logic         pop;
    logic [3:0]   target0;
    logic [3:0]   target1;
    logic [3:0]   push0;
    logic [3:0]   push1;
    logic [3:0]   room;

    logic         side_open;
    logic         side_probe;
    logic         beat_probe;
    logic         side_end;
    logic         drain;
    logic         release_last;
    logic         last_sent;
    logic         last_out;

    logic [3:0]   lane_end;
    logic [3:0]   take;
    logic [3:0]   head_match_valid;
    logic [255:0] head_match;
    logic [3:0]   pending;

    assign scan_out = '0;

    // ------------------------------------------------------------------
    // Reset capture
    // ------------------------------------------------------------------
    always_ff @(posedge clk) begin
        reset_n <= rst_n;
    end

    // ------------------------------------------------------------------
    // Input buffer and steering
    // ------------------------------------------------------------------
    hje_dispatch_inbuf u_inbuf (
        .clk          (clk),
        .rst_n        (reset_n),
        .scan_en      (scan_en),
        .tup_valid    (tup_valid),
        .tup_data     (tup_data),
        .tup_present  (tup_present),
        .tup_probe    (tup_probe),
        .tup_last     (tup_last),
        .tup_credit   (tup_credit),
        .pop          (pop),
        .release_last (release_last),
        .head_valid   (head_valid),
        .head_data    (head_data),
        .head_present (head_present),
        .head_probe   (head_probe),
        .head_last    (head_last),
        .head_target0 (target0),
        .head_target1 (target1)
    );

    hje_dispatch_steer u_steer (
        .clk               (clk),
        .rst_n             (reset_n),
        .head_valid        (head_valid),
        .target0           (target0),
        .target1           (target1),
        .head_present      (head_present),
        .beat_probe        (beat_probe),
        .side_open         (side_open),
        .room              (room),
        .pop               (pop),
        .push0             (push0),
        .push1             (push1),
        .stat_build_tuples (stat_build_tuples),
        .stat_probe_tuples (stat_probe_tuples)
    );

    hje_dispatch_barrier u_barrier (
        .clk          (clk),
        .rst_n        (reset_n),
        .pop          (pop),
        .head_probe   (head_probe),
        .head_last    (head_last),
        .lane_end     (lane_end),
        .last_sent    (last_sent),
        .last_out     (last_out),
        .side_open    (side_open),
        .side_probe   (side_probe),
        .beat_probe   (beat_probe),
        .side_end     (side_end),
        .drain        (drain),
        .release_last (release_last)
    );

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------
    for (genvar k = 0; k < 4; k++) begin : g_lane
        hje_dispatch_queue u_queue (
            .clk        (clk),
            .rst_n      (reset_n),
            .target0    (target0[k]),
            .push0      (push0[k]),
            .push1      (push1[k]),
            .tuple0     (head_data[63:0]),
            .tuple1     (head_data[127:64]),
            .side_end   (side_end),
            .side_probe (side_probe),
            .room       (room[k]),
            .req_valid  (lane_req_valid[k]),
            .req_op     (lane_req_op[2*k +: 2]),
            .req_key    (lane_req_key[32*k +: 32]),
            .req_row    (lane_req_row[32*k +: 32]),
            .req_bucket (lane_req_bucket[8*k +: 8]),
            .req_fp     (lane_req_fp[8*k +: 8]),
            .req_credit (lane_req_credit[k])
        );

        hje_dispatch_fifo u_fifo (
            .clk           (clk),
            .rst_n         (reset_n),
            .res_valid     (lane_res_valid[k]),
            .res_end       (lane_res_end[k]),
            .res_probe_row (lane_res_probe_row[32*k +: 32]),
            .res_build_row (lane_res_build_row[32*k +: 32]),
            .res_credit    (lane_res_credit[k]),
            .lane_end      (lane_end[k]),
            .take          (take[k]),
            .head_valid    (head_match_valid[k]),
            .head_match    (head_match[64*k +: 64]),
            .pending       (pending[k])
        );
    end

    // ------------------------------------------------------------------
    // Result packer
    // ------------------------------------------------------------------
    hje_dispatch_packer u_packer (
        .clk          (clk),
        .rst_n        (reset_n),
        .head_valid   (head_match_valid),
        .head_match   (head_match),
        .pending      (pending),
        .drain        (drain),
        .take         (take),
        .last_sent    (last_sent),
        .last_out     (last_out),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_keep     (out_keep),
        .out_last     (out_last),
        .out_credit   (out_credit),
        .stat_matches (stat_matches),
        .stat_side    (stat_side)
    );

endmodule
