// ------------------------------------------------------------------
// hje_bus_station.sv
// Register stage between the dispatch and an end lane
// ------------------------------------------------------------------

module hje_bus_station (
    input  logic        clk,
    input  logic        rst_n,

    // Request bus, dispatch side
    input  logic        dispatch_req_valid,
    input  logic [1:0]  dispatch_req_op,
    input  logic [31:0] dispatch_req_key,
    input  logic [31:0] dispatch_req_row,
    input  logic [7:0]  dispatch_req_bucket,
    input  logic [7:0]  dispatch_req_fp,
    output logic        dispatch_req_credit,

    // Request bus, lane side
    output logic        lane_req_valid,
    output logic [1:0]  lane_req_op,
    output logic [31:0] lane_req_key,
    output logic [31:0] lane_req_row,
    output logic [7:0]  lane_req_bucket,
    output logic [7:0]  lane_req_fp,
    input  logic        lane_req_credit,

    // Result bus, lane side
    input  logic        lane_res_valid,
    input  logic        lane_res_end,
    input  logic [31:0] lane_res_probe_row,
    input  logic [31:0] lane_res_build_row,
    output logic        lane_res_credit,

    // Result bus, dispatch side
    output logic        dispatch_res_valid,
    output logic        dispatch_res_end,
    output logic [31:0] dispatch_res_probe_row,
    output logic [31:0] dispatch_res_build_row,
    input  logic        dispatch_res_credit,

    // Droop throttle and lane events
    input  logic        throttle_in,
    output logic        throttle_out,
    input  logic        lane_stat_drop,
    input  logic        lane_stat_hop,
    output logic        stat_drop,
    output logic        stat_hop
);

    // Valids, credits and events
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            lane_req_valid      <= 1'b0;
            dispatch_req_credit <= 1'b0;
            dispatch_res_valid  <= 1'b0;
            lane_res_credit     <= 1'b0;
            throttle_out        <= 1'b0;
            stat_drop           <= 1'b0;
            stat_hop            <= 1'b0;
        end else begin
            lane_req_valid      <= dispatch_req_valid;
            dispatch_req_credit <= lane_req_credit;
            dispatch_res_valid  <= lane_res_valid;
            lane_res_credit     <= dispatch_res_credit;
            throttle_out        <= throttle_in;
            stat_drop           <= lane_stat_drop;
            stat_hop            <= lane_stat_hop;
        end
    end

    // Request payload
    always_ff @(posedge clk) begin
        lane_req_op     <= dispatch_req_op;
        lane_req_key    <= dispatch_req_key;
        lane_req_row    <= dispatch_req_row;
        lane_req_bucket <= dispatch_req_bucket;
        lane_req_fp     <= dispatch_req_fp;
    end

    // Result payload
    always_ff @(posedge clk) begin
        dispatch_res_end       <= lane_res_end;
        dispatch_res_probe_row <= lane_res_probe_row;
        dispatch_res_build_row <= lane_res_build_row;
    end

endmodule
