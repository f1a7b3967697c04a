// ------------------------------------------------------------------
// hje_checks_tb.sv
// Four-state reset, sensor pins and droop response
// ------------------------------------------------------------------

`timescale 1ns/1ps

module hje_checks_tb;

    import hje_sensor_stim::*;

    logic         clk = 1'b0;
    logic         rst_n;
    logic         ctl_rst_n;
    logic         failed = 1'b0;
    logic         checking = 1'b0;
    integer       checked = 0;

    logic         ctl_phase;
    logic         s_tup_tready;
    logic         m_res_tvalid;
    logic         m_res_tlast;
    logic [31:0]  m_res_tkeep;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic         s_axil_bvalid;
    logic         s_axil_arready;
    logic         s_axil_rvalid;
    logic [23:0]  scan_out;
    logic [255:0] m_res_tdata;
    logic [1:0]   s_axil_bresp;
    logic [1:0]   s_axil_rresp;
    logic [31:0]  s_axil_rdata;

    always #0.444444 clk = ~clk;

    hje_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ctl_rst_n      (ctl_rst_n),
        .test_mode      (1'b0),
        .ctl_phase      (ctl_phase),
        .scan_en        (1'b0),
        .scan_in        (24'd0),
        .scan_out       (scan_out),
        .s_tup_tdata    (128'd0),
        .s_tup_tkeep    (16'd0),
        .s_tup_tuser    (1'b0),
        .s_tup_tlast    (1'b0),
        .s_tup_tvalid   (1'b0),
        .s_tup_tready   (s_tup_tready),
        .m_res_tdata    (m_res_tdata),
        .m_res_tkeep    (m_res_tkeep),
        .m_res_tlast    (m_res_tlast),
        .m_res_tvalid   (m_res_tvalid),
        .m_res_tready   (1'b1),
        .s_axil_awaddr  (12'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (1'b1),
        .s_axil_araddr  (12'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (1'b1)
    );

    // Control outputs
    wire [12:0] control = {ctl_phase, s_tup_tready, m_res_tvalid, s_axil_awready,
                           s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
                           s_axil_rvalid, s_axil_rresp, ^scan_out};

    always @(negedge clk) begin
        if (checking) begin
            checked = checked + 1;
            if (^control === 1'bx) begin
                if (!failed) $display("FAIL at %0t ps: control outputs %b", $time, control);
                failed = 1'b1;
            end
        end
    end

    // Sensor pins
    // No AXI4-Lite request is made here, so the sensor must see sel low on
    // every edge of its clock, the first edge after power-up included. An
    // unknown sel is an error, although the sensor model skips it.
    integer sensor_edges = 0;

    always @(posedge dut.u_sensor.clk) begin
        sensor_edges = sensor_edges + 1;
        if (dut.u_sensor.sel !== 1'b0) begin
            $display("FAIL at %0t ps: sensor sel %b on control clock edge %0d, with no request",
                     $time, dut.u_sensor.sel, sensor_edges);
            failed = 1'b1;
        end
    end

    task automatic cycles(input integer count);
        repeat (count) @(posedge clk);
    endtask

    // Reset sequence
    // The pins start high, because a reset synchronizer acts on a falling
    // edge and the simulator sees none on a value held from time zero.
    task automatic both_pins_low;
        rst_n     = 1'b1;
        ctl_rst_n = 1'b1;
        #1;
        rst_n     = 1'b0;
        ctl_rst_n = 1'b0;
        cycles(16);
    endtask

    task automatic power_up;
        both_pins_low();
        rst_n     = 1'b1;
        cycles(2);
        ctl_rst_n = 1'b1;
        cycles(24);
    endtask

    // Power-up with the pins released together or the control pin first.
    // ctl_clk must stay still while both are low and first rise on the
    // fourth clk edge after the first pin rises.
    task automatic sensor_power_up;
        string  order;
        integer edges;
        if (!$value$plusargs("release=%s", order)) order = "both";
        both_pins_low();
        if (sensor_edges != 0) begin
            $display("FAIL: %0d control clock edges while both reset pins are low", sensor_edges);
            failed = 1'b1;
        end

        // release
        #0.1;
        if (order == "both") begin
            rst_n     = 1'b1;
            ctl_rst_n = 1'b1;
        end else if (order == "control") begin
            ctl_rst_n = 1'b1;
        end else begin
            $fatal(1, "unknown release order %s", order);
        end
        edges = 0;
        while (sensor_edges == 0 && edges < 8) begin
            @(posedge clk);
            edges = edges + 1;
            #0.01;
        end
        if (edges != 4) begin
            $display("FAIL: first control clock edge on clk edge %0d after the first pin rose, expected 4", edges);
            failed = 1'b1;
        end
        if (order == "control") begin
            cycles(2);
            #0.1 rst_n = 1'b1;
        end
        checking = 1'b1;
        cycles(100);

        if (failed) $fatal(1, "SENSOR FAIL, release %s, %0d control clock edges", order, sensor_edges);
        $display("SENSOR PASS, release %s, %0d control clock edges with sel low", order, sensor_edges);
    endtask

    // Four-state check of the control outputs
    task automatic four_state;
        power_up();
        checking = 1'b1;
        cycles(300);

        // Core reset alone
        #0.1 rst_n = 1'b0;
        cycles(16);
        rst_n = 1'b1;
        cycles(300);

        // Control reset alone
        #0.1 ctl_rst_n = 1'b0;
        cycles(16);
        ctl_rst_n = 1'b1;
        cycles(40);

        // Both, control released first
        #0.1 rst_n = 1'b0;
        ctl_rst_n = 1'b0;
        cycles(16);
        ctl_rst_n = 1'b1;
        cycles(3);
        rst_n = 1'b1;
        cycles(300);

        if (failed) $fatal(1, "FOUR-STATE FAIL after %0d checked cycles", checked);
        $display("FOUR-STATE PASS, %0d cycles checked", checked);
    endtask

    // Droop response at each lane's throttle register
    // The alarm rises at nine points across the clock cycle, and each lane's
    // delay is the number of clk edges up to the one that sets its register.
    localparam integer DROOP_LIMIT = 6;

    task automatic droop;
        integer offset;
        integer edges;
        integer worst [0:3];
        logic [3:0] seen;
        logic [3:0] throttled;

        for (int lane = 0; lane < 4; lane++) worst[lane] = 0;
        power_up();
        cycles(300);
        for (offset = 0; offset < 9; offset++) begin
            @(posedge clk);
            #(0.05 + 0.09 * offset) droop_in = 1'b1;
            seen  = 4'b0000;
            edges = 0;
            while (seen != 4'b1111 && edges < 20) begin
                @(posedge clk);
                edges = edges + 1;
                #0.01;
                throttled = {dut.u_lane3.throttled, dut.u_lane2.throttled,
                             dut.u_lane1.throttled, dut.u_lane0.throttled};
                for (int lane = 0; lane < 4; lane++) begin
                    if (throttled[lane] && !seen[lane]) begin
                        seen[lane] = 1'b1;
                        if (edges > worst[lane]) worst[lane] = edges;
                    end
                end
            end
            if (seen != 4'b1111) failed = 1'b1;
            droop_in = 1'b0;
            cycles(20);
        end
        for (int lane = 0; lane < 4; lane++) begin
            $display("droop lane %0d: %0d cycles, limit %0d", lane, worst[lane], DROOP_LIMIT);
            if (worst[lane] > DROOP_LIMIT) failed = 1'b1;
        end
        if (failed) $fatal(1, "DROOP FAIL");
        $display("DROOP PASS");
    endtask

    initial begin
        string check;
        if (!$value$plusargs("check=%s", check)) check = "four_state";
        if (check == "four_state") four_state();
        else if (check == "droop") droop();
        else if (check == "sensor") sensor_power_up();
        else $fatal(1, "unknown check %s", check);
        $finish;
    end

endmodule
