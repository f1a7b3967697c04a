// ------------------------------------------------------------------
// hje_top.sv
// Hash-join probe engine top level
// ------------------------------------------------------------------

module hje_top (
    // Clock, reset and test
    input  logic         clk,
    input  logic         rst_n,
    input  logic         ctl_rst_n,
    input  logic         test_mode,
    output logic         ctl_phase,
    input  logic         scan_en,
    // Only the lane and dispatch chains are connected in RTL. The top's own
    // chains on bits [23:20] are stitched after synthesis.
    // verilator lint_off UNUSEDSIGNAL
    input  logic [23:0]  scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [23:0]  scan_out,

    // Tuple input
    input  logic [127:0] s_tup_tdata,
    input  logic [15:0]  s_tup_tkeep,
    input  logic         s_tup_tuser,
    input  logic         s_tup_tlast,
    input  logic         s_tup_tvalid,
    output logic         s_tup_tready,

    // Result output
    output logic [255:0] m_res_tdata,
    output logic [31:0]  m_res_tkeep,
    output logic         m_res_tlast,
    output logic         m_res_tvalid,
    input  logic         m_res_tready,

    // AXI4-Lite control port
    input  logic [11:0]  s_axil_awaddr,
    input  logic         s_axil_awvalid,
    output logic         s_axil_awready,
    input  logic [31:0]  s_axil_wdata,
    input  logic [3:0]   s_axil_wstrb,
    input  logic         s_axil_wvalid,
    output logic         s_axil_wready,
    output logic [1:0]   s_axil_bresp,
    output logic         s_axil_bvalid,
    input  logic         s_axil_bready,
    input  logic [11:0]  s_axil_araddr,
    input  logic         s_axil_arvalid,
    output logic         s_axil_arready,
    output logic [31:0]  s_axil_rdata,
    output logic [1:0]   s_axil_rresp,
    output logic         s_axil_rvalid,
    input  logic         s_axil_rready
);

    // ------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------
    logic ctl_clk;
    logic ctl_falling;
    logic control_clk;

    hje_clock_divider u_divider (
        .clk         (clk),
        .rst_n       (rst_n),
        .ctl_rst_n   (ctl_rst_n),
        .ctl_clk     (ctl_clk),
        .ctl_phase   (ctl_phase),
        .ctl_falling (ctl_falling)
    );

    hje_clock_mux u_clock_mux (
        .ctl_clk     (ctl_clk),
        .clk         (clk),
        .test_mode   (test_mode),
        .control_clk (control_clk)
    );

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------
    logic core_sync_n;
    logic core_rst_n;
    logic control_rst_n;

    hje_reset_sync u_core_reset_sync (
        .clk    (clk),
        .arst_n (rst_n),
        .rst_n  (core_sync_n)
    );

    hje_reset_sync u_control_reset_sync (
        .clk    (control_clk),
        .arst_n (ctl_rst_n),
        .rst_n  (control_rst_n)
    );

    // One register for every core destination, so the dispatch, the bus
    // stations and all lanes leave reset on the same edge.
    always_ff @(posedge clk) begin
        core_rst_n <= core_sync_n;
    end

    // ------------------------------------------------------------------
    // Tuple input and result output
    // ------------------------------------------------------------------
    logic         tup_valid;
    logic [127:0] tup_data;
    logic [1:0]   tup_present;
    logic         tup_probe;
    logic         tup_last;
    logic         tup_credit;

    logic         out_valid;
    logic [255:0] out_data;
    logic [3:0]   out_keep;
    logic         out_last;
    logic         out_credit;

    hje_input_stage u_input_stage (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .port_enable  (core_sync_n),
        .s_tup_tdata  (s_tup_tdata),
        .s_tup_tkeep  (s_tup_tkeep),
        .s_tup_tuser  (s_tup_tuser),
        .s_tup_tlast  (s_tup_tlast),
        .s_tup_tvalid (s_tup_tvalid),
        .s_tup_tready (s_tup_tready),
        .tup_valid    (tup_valid),
        .tup_data     (tup_data),
        .tup_present  (tup_present),
        .tup_probe    (tup_probe),
        .tup_last     (tup_last),
        .tup_credit   (tup_credit)
    );

    hje_output_stage u_output_stage (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .port_enable  (core_sync_n),
        .out_valid    (out_valid),
        .out_data     (out_data),
        .out_keep     (out_keep),
        .out_last     (out_last),
        .out_credit   (out_credit),
        .m_res_tdata  (m_res_tdata),
        .m_res_tkeep  (m_res_tkeep),
        .m_res_tlast  (m_res_tlast),
        .m_res_tvalid (m_res_tvalid),
        .m_res_tready (m_res_tready)
    );

    // ------------------------------------------------------------------
    // Partition scan chains
    // ------------------------------------------------------------------
    // Every partition chain takes one register at each end, because its
    // ends lie up to 650 um from the west scan pins, too far for one clk
    // cycle within the port budgets. These registers join no chain.
    logic [19:0] partition_scan_in;
    logic [19:0] partition_scan_out;

    hje_scan_stage #(.WIDTH(20)) u_scan_in_stage (
        .clk (clk),
        .d   (scan_in[19:0]),
        .q   (partition_scan_in)
    );

    hje_scan_stage #(.WIDTH(20)) u_scan_out_stage (
        .clk (clk),
        .d   (partition_scan_out),
        .q   (scan_out[19:0])
    );

    // ------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------
    logic [3:0]   dispatch_req_valid;
    logic [7:0]   dispatch_req_op;
    logic [127:0] dispatch_req_key;
    logic [127:0] dispatch_req_row;
    logic [31:0]  dispatch_req_bucket;
    logic [31:0]  dispatch_req_fp;
    logic [3:0]   dispatch_req_credit;
    logic [3:0]   dispatch_res_valid;
    logic [3:0]   dispatch_res_end;
    logic [127:0] dispatch_res_probe_row;
    logic [127:0] dispatch_res_build_row;
    logic [3:0]   dispatch_res_credit;

    logic [1:0]   stat_build_tuples;
    logic [1:0]   stat_probe_tuples;
    logic [2:0]   stat_matches;
    logic         stat_side;

    hje_dispatch u_dispatch (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .tup_valid          (tup_valid),
        .tup_data           (tup_data),
        .tup_present        (tup_present),
        .tup_probe          (tup_probe),
        .tup_last           (tup_last),
        .tup_credit         (tup_credit),
        .lane_req_valid     (dispatch_req_valid),
        .lane_req_op        (dispatch_req_op),
        .lane_req_key       (dispatch_req_key),
        .lane_req_row       (dispatch_req_row),
        .lane_req_bucket    (dispatch_req_bucket),
        .lane_req_fp        (dispatch_req_fp),
        .lane_req_credit    (dispatch_req_credit),
        .lane_res_valid     (dispatch_res_valid),
        .lane_res_end       (dispatch_res_end),
        .lane_res_probe_row (dispatch_res_probe_row),
        .lane_res_build_row (dispatch_res_build_row),
        .lane_res_credit    (dispatch_res_credit),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_keep           (out_keep),
        .out_last           (out_last),
        .out_credit         (out_credit),
        .stat_build_tuples  (stat_build_tuples),
        .stat_probe_tuples  (stat_probe_tuples),
        .stat_matches       (stat_matches),
        .stat_side          (stat_side),
        .scan_en            (scan_en),
        .scan_in            (partition_scan_in[19:16]),
        .scan_out           (partition_scan_out[19:16])
    );

    // ------------------------------------------------------------------
    // Lane buses
    // ------------------------------------------------------------------
    // Lane-side nets, lane k in slice k. Lanes 1 and 2 connect straight to
    // the dispatch, lanes 0 and 3 through a bus station.
    logic [3:0]   lane_req_valid;
    logic [7:0]   lane_req_op;
    logic [127:0] lane_req_key;
    logic [127:0] lane_req_row;
    logic [31:0]  lane_req_bucket;
    logic [31:0]  lane_req_fp;
    logic [3:0]   lane_req_credit;
    logic [3:0]   lane_res_valid;
    logic [3:0]   lane_res_end;
    logic [127:0] lane_res_probe_row;
    logic [127:0] lane_res_build_row;
    logic [3:0]   lane_res_credit;
    logic [3:0]   lane_throttle;
    logic [3:0]   lane_stat_drop;
    logic [3:0]   lane_stat_hop;
    logic [3:0]   stat_drop;
    logic [3:0]   stat_hop;
    logic         alarm;

    // Inner lanes
    for (genvar lane = 1; lane <= 2; lane++) begin : g_inner
        assign lane_req_valid[lane]                  = dispatch_req_valid[lane];
        assign lane_req_op[2*lane +: 2]              = dispatch_req_op[2*lane +: 2];
        assign lane_req_key[32*lane +: 32]           = dispatch_req_key[32*lane +: 32];
        assign lane_req_row[32*lane +: 32]           = dispatch_req_row[32*lane +: 32];
        assign lane_req_bucket[8*lane +: 8]          = dispatch_req_bucket[8*lane +: 8];
        assign lane_req_fp[8*lane +: 8]              = dispatch_req_fp[8*lane +: 8];
        assign dispatch_req_credit[lane]             = lane_req_credit[lane];
        assign dispatch_res_valid[lane]              = lane_res_valid[lane];
        assign dispatch_res_end[lane]                = lane_res_end[lane];
        assign dispatch_res_probe_row[32*lane +: 32] = lane_res_probe_row[32*lane +: 32];
        assign dispatch_res_build_row[32*lane +: 32] = lane_res_build_row[32*lane +: 32];
        assign lane_res_credit[lane]                 = dispatch_res_credit[lane];
        assign lane_throttle[lane]                   = alarm;
        assign stat_drop[lane]                       = lane_stat_drop[lane];
        assign stat_hop[lane]                        = lane_stat_hop[lane];
    end

    // End lanes
    for (genvar lane = 0; lane <= 3; lane += 3) begin : g_end
        hje_bus_station u_station (
            .clk                    (clk),
            .rst_n                  (core_rst_n),
            .dispatch_req_valid     (dispatch_req_valid[lane]),
            .dispatch_req_op        (dispatch_req_op[2*lane +: 2]),
            .dispatch_req_key       (dispatch_req_key[32*lane +: 32]),
            .dispatch_req_row       (dispatch_req_row[32*lane +: 32]),
            .dispatch_req_bucket    (dispatch_req_bucket[8*lane +: 8]),
            .dispatch_req_fp        (dispatch_req_fp[8*lane +: 8]),
            .dispatch_req_credit    (dispatch_req_credit[lane]),
            .lane_req_valid         (lane_req_valid[lane]),
            .lane_req_op            (lane_req_op[2*lane +: 2]),
            .lane_req_key           (lane_req_key[32*lane +: 32]),
            .lane_req_row           (lane_req_row[32*lane +: 32]),
            .lane_req_bucket        (lane_req_bucket[8*lane +: 8]),
            .lane_req_fp            (lane_req_fp[8*lane +: 8]),
            .lane_req_credit        (lane_req_credit[lane]),
            .lane_res_valid         (lane_res_valid[lane]),
            .lane_res_end           (lane_res_end[lane]),
            .lane_res_probe_row     (lane_res_probe_row[32*lane +: 32]),
            .lane_res_build_row     (lane_res_build_row[32*lane +: 32]),
            .lane_res_credit        (lane_res_credit[lane]),
            .dispatch_res_valid     (dispatch_res_valid[lane]),
            .dispatch_res_end       (dispatch_res_end[lane]),
            .dispatch_res_probe_row (dispatch_res_probe_row[32*lane +: 32]),
            .dispatch_res_build_row (dispatch_res_build_row[32*lane +: 32]),
            .dispatch_res_credit    (dispatch_res_credit[lane]),
            .throttle_in            (alarm),
            .throttle_out           (lane_throttle[lane]),
            .lane_stat_drop         (lane_stat_drop[lane]),
            .lane_stat_hop          (lane_stat_hop[lane]),
            .stat_drop              (stat_drop[lane]),
            .stat_hop               (stat_hop[lane])
        );
    end

    // ------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------
    hje_lane u_lane0 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .req_valid     (lane_req_valid[0]),
        .req_op        (lane_req_op[1:0]),
        .req_key       (lane_req_key[31:0]),
        .req_row       (lane_req_row[31:0]),
        .req_bucket    (lane_req_bucket[7:0]),
        .req_fp        (lane_req_fp[7:0]),
        .req_credit    (lane_req_credit[0]),
        .res_valid     (lane_res_valid[0]),
        .res_end       (lane_res_end[0]),
        .res_probe_row (lane_res_probe_row[31:0]),
        .res_build_row (lane_res_build_row[31:0]),
        .res_credit    (lane_res_credit[0]),
        .throttle      (lane_throttle[0]),
        .stat_drop     (lane_stat_drop[0]),
        .stat_hop      (lane_stat_hop[0]),
        .scan_en       (scan_en),
        .scan_in       (partition_scan_in[3:0]),
        .scan_out      (partition_scan_out[3:0])
    );

    hje_lane u_lane1 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .req_valid     (lane_req_valid[1]),
        .req_op        (lane_req_op[3:2]),
        .req_key       (lane_req_key[63:32]),
        .req_row       (lane_req_row[63:32]),
        .req_bucket    (lane_req_bucket[15:8]),
        .req_fp        (lane_req_fp[15:8]),
        .req_credit    (lane_req_credit[1]),
        .res_valid     (lane_res_valid[1]),
        .res_end       (lane_res_end[1]),
        .res_probe_row (lane_res_probe_row[63:32]),
        .res_build_row (lane_res_build_row[63:32]),
        .res_credit    (lane_res_credit[1]),
        .throttle      (lane_throttle[1]),
        .stat_drop     (lane_stat_drop[1]),
        .stat_hop      (lane_stat_hop[1]),
        .scan_en       (scan_en),
        .scan_in       (partition_scan_in[7:4]),
        .scan_out      (partition_scan_out[7:4])
    );

    hje_lane u_lane2 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .req_valid     (lane_req_valid[2]),
        .req_op        (lane_req_op[5:4]),
        .req_key       (lane_req_key[95:64]),
        .req_row       (lane_req_row[95:64]),
        .req_bucket    (lane_req_bucket[23:16]),
        .req_fp        (lane_req_fp[23:16]),
        .req_credit    (lane_req_credit[2]),
        .res_valid     (lane_res_valid[2]),
        .res_end       (lane_res_end[2]),
        .res_probe_row (lane_res_probe_row[95:64]),
        .res_build_row (lane_res_build_row[95:64]),
        .res_credit    (lane_res_credit[2]),
        .throttle      (lane_throttle[2]),
        .stat_drop     (lane_stat_drop[2]),
        .stat_hop      (lane_stat_hop[2]),
        .scan_en       (scan_en),
        .scan_in       (partition_scan_in[11:8]),
        .scan_out      (partition_scan_out[11:8])
    );

    hje_lane u_lane3 (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .req_valid     (lane_req_valid[3]),
        .req_op        (lane_req_op[7:6]),
        .req_key       (lane_req_key[127:96]),
        .req_row       (lane_req_row[127:96]),
        .req_bucket    (lane_req_bucket[31:24]),
        .req_fp        (lane_req_fp[31:24]),
        .req_credit    (lane_req_credit[3]),
        .res_valid     (lane_res_valid[3]),
        .res_end       (lane_res_end[3]),
        .res_probe_row (lane_res_probe_row[127:96]),
        .res_build_row (lane_res_build_row[127:96]),
        .res_credit    (lane_res_credit[3]),
        .throttle      (lane_throttle[3]),
        .stat_drop     (lane_stat_drop[3]),
        .stat_hop      (lane_stat_hop[3]),
        .scan_en       (scan_en),
        .scan_in       (partition_scan_in[15:12]),
        .scan_out      (partition_scan_out[15:12])
    );

    // Top chains, stitched after synthesis
    assign scan_out[23:20] = 4'd0;

    // ------------------------------------------------------------------
    // Sensor and droop path
    // ------------------------------------------------------------------
    logic        sensor_sel;
    logic        sensor_we;
    logic [3:0]  sensor_addr;
    logic [15:0] sensor_wdata;
    logic [15:0] sensor_rdata;
    logic        droop;

    vt_sensor u_sensor (
        .clk   (control_clk),
        .sel   (sensor_sel),
        .we    (sensor_we),
        .addr  (sensor_addr),
        .wdata (sensor_wdata),
        .rdata (sensor_rdata),
        .droop (droop)
    );

    hje_droop_path u_droop_path (
        .clk   (clk),
        .rst_n (core_rst_n),
        .droop (droop),
        .alarm (alarm)
    );

    // ------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------
    logic        stat_clear;
    logic [31:0] build_tuple_count;
    logic [31:0] probe_tuple_count;
    logic [31:0] match_count;
    logic [31:0] drop_count;
    logic [31:0] hop_count;
    logic [31:0] side_count;
    logic [31:0] droop_cycle_count;
    logic        status_alarm;
    logic        status_ready;

    hje_counters u_counters (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .update            (ctl_falling),
        .stat_build_tuples (stat_build_tuples),
        .stat_probe_tuples (stat_probe_tuples),
        .stat_matches      (stat_matches),
        .stat_side         (stat_side),
        .stat_drop         (stat_drop),
        .stat_hop          (stat_hop),
        .alarm             (alarm),
        .tuple_ready       (s_tup_tready),
        .stat_clear        (stat_clear),
        .build_tuple_count (build_tuple_count),
        .probe_tuple_count (probe_tuple_count),
        .match_count       (match_count),
        .drop_count        (drop_count),
        .hop_count         (hop_count),
        .side_count        (side_count),
        .droop_cycle_count (droop_cycle_count),
        .status_alarm      (status_alarm),
        .status_ready      (status_ready)
    );

    // ------------------------------------------------------------------
    // Control port and registers
    // ------------------------------------------------------------------
    logic        write_enable;
    logic [9:0]  write_address;
    logic [15:0] write_data;
    logic        write_byte_enable;
    logic        read_enable;
    logic [9:0]  read_address;
    logic        read_done;
    logic [31:0] read_data;
    logic        write_unmapped;
    logic        read_unmapped;

    hje_axil_slave u_axil_slave (
        .clk               (control_clk),
        .rst_n             (control_rst_n),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .write_data        (write_data),
        .write_byte_enable (write_byte_enable),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_done         (read_done),
        .read_data         (read_data),
        .write_unmapped    (write_unmapped),
        .read_unmapped     (read_unmapped)
    );

    hje_csr u_csr (
        .clk               (control_clk),
        .rst_n             (control_rst_n),
        .write_enable      (write_enable),
        .write_address     (write_address),
        .write_data        (write_data),
        .write_byte_enable (write_byte_enable),
        .read_enable       (read_enable),
        .read_address      (read_address),
        .read_done         (read_done),
        .read_data         (read_data),
        .write_unmapped    (write_unmapped),
        .read_unmapped     (read_unmapped),
        .build_tuple_count (build_tuple_count),
        .probe_tuple_count (probe_tuple_count),
        .match_count       (match_count),
        .drop_count        (drop_count),
        .hop_count         (hop_count),
        .side_count        (side_count),
        .droop_cycle_count (droop_cycle_count),
        .status_alarm      (status_alarm),
        .status_ready      (status_ready),
        .stat_clear        (stat_clear),
        .sensor_sel        (sensor_sel),
        .sensor_we         (sensor_we),
        .sensor_addr       (sensor_addr),
        .sensor_wdata      (sensor_wdata),
        .sensor_rdata      (sensor_rdata)
    );

endmodule
