// ------------------------------------------------------------------
// hje_tb.sv
// Self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns/1ps

module hje_tb;

    // ==============================================================
    // Constants
    // ==============================================================

    localparam int BEAT_MAX   = 16384;
    localparam int EXPECT_MAX = 16384;
    localparam int ERROR_MAX  = 30;

    localparam realtime CONTROL_DELAY = 0.05;
    localparam realtime DRIVE_DELAY   = 0.1;

    localparam logic [31:0] ID_VALUE    = 32'h484A4501;
    localparam logic [31:0] VT_ID_VALUE = 32'h00005654;

    localparam logic [11:0] ADDR_ID           = 12'h000;
    localparam logic [11:0] ADDR_STATUS       = 12'h004;
    localparam logic [11:0] ADDR_STAT_CLEAR   = 12'h008;
    localparam logic [11:0] ADDR_COUNTERS     = 12'h010;
    localparam logic [11:0] ADDR_DROOP_CYCLES = 12'h028;
    localparam logic [11:0] ADDR_SENSOR       = 12'h100;
    localparam logic [11:0] ADDR_THRESH       = 12'h10C;
    localparam logic [11:0] ADDR_CTRL         = 12'h110;
    localparam logic [11:0] ADDR_UNMAPPED     = 12'h00C;
    localparam logic [11:0] ADDR_ABOVE_SENSOR = 12'h140;
    localparam logic [11:0] ADDR_THRESH_ALIAS = 12'h50C;

    localparam logic [1:0]  RESP_OKAY   = 2'b00;
    localparam logic [1:0]  RESP_SLVERR = 2'b10;

    localparam int MAP_MAX = 256;

    localparam int COUNTERS = 6;

    localparam logic [5:0] SENSOR_WINDOW = 6'h04;
    localparam int         LATENCY_LIMIT = 29;

    // ==============================================================
    // Design under test
    // ==============================================================

    logic         clk = 1'b0;
    logic         rst_n;
    logic         ctl_rst_n;
    logic         test_mode;
    logic         scan_en;
    logic [23:0]  scan_in;
    logic [23:0]  scan_out;
    logic         ctl_phase;

    logic [127:0] s_tup_tdata;
    logic [15:0]  s_tup_tkeep;
    logic         s_tup_tuser;
    logic         s_tup_tlast;
    logic         s_tup_tvalid;
    logic         s_tup_tready;

    logic [255:0] m_res_tdata;
    logic [31:0]  m_res_tkeep;
    logic         m_res_tlast;
    logic         m_res_tvalid;
    logic         m_res_tready;

    logic [11:0]  s_axil_awaddr;
    logic         s_axil_awvalid;
    logic         s_axil_awready;
    logic [31:0]  s_axil_wdata;
    logic [3:0]   s_axil_wstrb;
    logic         s_axil_wvalid;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_bready;
    logic [11:0]  s_axil_araddr;
    logic         s_axil_arvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic         s_axil_rready;

    hje_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .ctl_rst_n      (ctl_rst_n),
        .test_mode      (test_mode),
        .ctl_phase      (ctl_phase),
        .scan_en        (scan_en),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .s_tup_tdata    (s_tup_tdata),
        .s_tup_tkeep    (s_tup_tkeep),
        .s_tup_tuser    (s_tup_tuser),
        .s_tup_tlast    (s_tup_tlast),
        .s_tup_tvalid   (s_tup_tvalid),
        .s_tup_tready   (s_tup_tready),
        .m_res_tdata    (m_res_tdata),
        .m_res_tkeep    (m_res_tkeep),
        .m_res_tlast    (m_res_tlast),
        .m_res_tvalid   (m_res_tvalid),
        .m_res_tready   (m_res_tready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_bvalid  (s_axil_bvalid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .s_axil_rvalid  (s_axil_rvalid),
        .s_axil_rready  (s_axil_rready)
    );

    // ==============================================================
    // Run state
    // ==============================================================

    string       test_name;
    int          seed;
    realtime     period_ns;
    int unsigned cycle;
    int unsigned cycle_limit;
    int          errors;

    // driver
    bit          drv_running;
    bit          drv_done;
    bit          drv_offering;
    bit          drv_idle_loaded;
    int          drv_idle_left;
    int          drv_ptr;
    int          drv_gap_pct;
    bit          drv_side_open;
    bit          drv_side_probe;
    int          drv_probe_sides;
    int unsigned probe_first_cycle;
    int unsigned probe_last_cycle;
    int          probes_accepted;
    int unsigned side_accept_cycle [int];
    bit          tlast_seen;
    int unsigned tlast_cycle;
    int unsigned accept_cycle;
    int          barrier_violations;

    // result ready
    bit          ready_random;
    int          ready_high_pct;
    int          ready_long_permil;
    int          ready_long_max;
    int          ready_after_last;
    int          ready_low_left;

    // monitor
    typedef enum int {MON_OFF, MON_CHECK, MON_LOOSE} monitor_mode_t;

    monitor_mode_t mon_mode;
    int            mon_ptr;
    bit            mon_side_loaded;
    int            mon_sides_done;
    int            mon_sides_expected;
    int            mon_pending_total;
    int            mon_pending [logic [63:0]];
    int            mon_lane [logic [63:0]];
    int            matches_received;
    int            empty_last_beats;
    int unsigned   first_result_cycle [int];
    int            expected_latency [int];
    int unsigned   quiet_from;
    int unsigned   quiet_to;
    bit            prev_res_valid;
    bit            prev_res_ready;
    logic [255:0]  prev_res_data;
    logic [31:0]   prev_res_keep;
    logic          prev_res_last;

    // resets and AXI4-Lite
    int unsigned core_fall_cycle;
    int unsigned core_rise_cycle;
    int          ctl_edges_since_fall;
    int          ctl_edges_since_rise;
    bit          phase_check_on;
    bit          prev_phase;
    bit          axil_abort;
    bit          test_mode_done;
    int unsigned axil_write_cycle;
    int          axil_transfers;
    int          ordered_lags [3];
    int          slverr_answers;

    // rates
    typedef struct {
        int unsigned cycle;
        int          side;
        int          count;
        bit          last;
    } port_cycle_t;

    bit          rate_trace_on;
    port_cycle_t port_trace [$];
    int          input_held [int];

    // sensor pins
    int unsigned sensor_faults_seen   = 0;

    task automatic fail(input string text);
        errors++;
        if (errors <= ERROR_MAX) begin
            $display("ERROR cycle %0d: %s", cycle, text);
        end
        if (errors == ERROR_MAX) begin
            $display("BENCH FAIL %0d errors, stopped", errors);
            $finish;
        end
    endtask

    task automatic tick();
        @(posedge clk);
        #(CONTROL_DELAY);
    endtask

    task automatic ticks(input int count);
        repeat (count) tick();
    endtask

    // ==============================================================
    // Case files
    // ==============================================================

    logic [159:0] beat_mem   [0:BEAT_MAX-1];
    logic [79:0]  expect_mem [0:EXPECT_MAX-1];
    logic [31:0]  count_mem  [0:7];
    string        case_name;

    bit           allowed [logic [63:0]];
    longint       expected_count [COUNTERS];

    task automatic load_case(input string name);
        case_name = name;
        $readmemh($sformatf("tests/cases/%s_beats.hex", name), beat_mem);
        $readmemh($sformatf("tests/cases/%s_expect.hex", name), expect_mem);
        $readmemh($sformatf("tests/cases/%s_count.hex", name), count_mem);
        if (count_mem[6] == 0 || count_mem[6] >= BEAT_MAX || beat_mem[count_mem[6]][151] !== 1'b1) begin
            fail($sformatf("case %s not read, run tests/generate_cases.py", name));
        end
    endtask

    // Noise cases are cut by a reset, so any match of the case is allowed
    task automatic load_allowed();
        allowed.delete();
        for (int index = 0; index < EXPECT_MAX; index++) begin
            if (expect_mem[index][79:72] == 8'hFF) break;
            if (expect_mem[index][79:72] == 8'h01) allowed[expect_mem[index][63:0]] = 1'b1;
        end
    endtask

    task automatic add_case_counts();
        for (int index = 0; index < COUNTERS; index++) begin
            expected_count[index] += longint'(count_mem[index]);
        end
    endtask

    task automatic clear_case_counts();
        for (int index = 0; index < COUNTERS; index++) begin
            expected_count[index] = 0;
        end
    endtask

    // ==============================================================
    // Tuple stream driver
    // ==============================================================

    task automatic stream_start();
        drv_running     = 1'b1;
        drv_done        = 1'b0;
        drv_offering    = 1'b0;
        drv_idle_loaded = 1'b0;
        drv_ptr         = 0;
        drv_side_open   = 1'b0;
        drv_probe_sides = 0;
        probes_accepted = 0;
        side_accept_cycle.delete();
    endtask

    task automatic stream_stop();
        drv_running  = 1'b0;
        drv_offering = 1'b0;
    endtask

    task automatic stream_accepted();
        logic [159:0] beat;
        int           present;
        beat    = {8'h00, 6'h00, s_tup_tlast, s_tup_tuser, s_tup_tkeep, s_tup_tdata};
        present = int'(&s_tup_tkeep[7:0]) + int'(&s_tup_tkeep[15:8]);
        if (beat[143:0] !== beat_mem[drv_ptr][143:0] || beat[145] !== beat_mem[drv_ptr][145]) begin
            fail("tuple driver lost its place");
        end
        // No side boundary can be crossed in fewer cycles than the end marker round trip
        if (tlast_seen && cycle <= tlast_cycle + 8) begin
            barrier_violations++;
            if (barrier_violations == 1) begin
                fail($sformatf("beat accepted %0d cycles after a tlast, before the barrier can open",
                               cycle - tlast_cycle));
            end
        end
        // A hold-off beat waits at least for every bucket access of the
        // longest build in the tlast beat before it, one access a cycle
        if (beat_mem[drv_ptr][147] && cycle - accept_cycle <= int'(beat_mem[drv_ptr][159:152])) begin
            fail($sformatf("beat accepted %0d cycles after the build side's tlast, whose longest build needs %0d bucket accesses",
                           cycle - accept_cycle, beat_mem[drv_ptr][159:152]));
        end
        accept_cycle = cycle;
        tlast_seen = 1'b0;
        if (!drv_side_open) begin
            drv_side_open  = 1'b1;
            drv_side_probe = s_tup_tuser;
            if (drv_side_probe) side_accept_cycle[drv_probe_sides] = cycle;
        end
        if (drv_side_probe) begin
            if (probes_accepted == 0 && present != 0) probe_first_cycle = cycle;
            if (present != 0) probe_last_cycle = cycle;
            probes_accepted += present;
        end
        if (s_tup_tlast) begin
            tlast_seen    = 1'b1;
            tlast_cycle   = cycle;
            drv_side_open = 1'b0;
            if (drv_side_probe) begin
                drv_probe_sides++;
                if (ready_after_last > 0) ready_low_left = ready_after_last;
            end
        end
        drv_ptr++;
        drv_offering    = 1'b0;
        drv_idle_loaded = 1'b0;
    endtask

    task automatic stream_drive();
        logic [159:0] beat;
        if (drv_offering) return;
        s_tup_tvalid = 1'b0;
        s_tup_tdata  = {$urandom, $urandom, $urandom, $urandom};
        s_tup_tkeep  = 16'($urandom);
        s_tup_tuser  = 1'($urandom);
        s_tup_tlast  = 1'($urandom);
        if (!drv_running) return;
        beat = beat_mem[drv_ptr];
        if (beat[151]) begin
            drv_running = 1'b0;
            drv_done    = 1'b1;
            return;
        end
        if (!drv_idle_loaded) begin
            drv_idle_left   = beat[147] ? 0 : int'(beat[159:152]);
            drv_idle_loaded = 1'b1;
        end
        if (drv_idle_left > 0) begin
            drv_idle_left--;
            return;
        end
        if (beat[146] && mon_sides_done < drv_probe_sides) return;
        if (drv_gap_pct > 0 && ($urandom % 100) < drv_gap_pct) return;
        s_tup_tdata  = beat[127:0];
        s_tup_tkeep  = beat[143:128];
        s_tup_tuser  = beat[144];
        s_tup_tlast  = beat[145];
        s_tup_tvalid = 1'b1;
        drv_offering = 1'b1;
    endtask

    // ==============================================================
    // Result ready pattern
    // ==============================================================

    task automatic ready_drive();
        if (ready_low_left > 0) begin
            ready_low_left--;
            m_res_tready = 1'b0;
        end else if (!ready_random) begin
            m_res_tready = 1'b1;
        end else if (($urandom % 1000) < ready_long_permil) begin
            ready_low_left = 20 + int'($urandom % ready_long_max);
            m_res_tready   = 1'b0;
        end else begin
            m_res_tready = ($urandom % 100) < ready_high_pct;
        end
    endtask

    // ==============================================================
    // Result monitor
    // ==============================================================

    task automatic monitor_start(input monitor_mode_t mode);
        mon_mode           = mode;
        mon_ptr            = 0;
        mon_side_loaded    = 1'b0;
        mon_sides_done     = 0;
        mon_sides_expected = int'(count_mem[7]);
        mon_pending.delete();
        mon_lane.delete();
        mon_pending_total  = 0;
        first_result_cycle.delete();
        expected_latency.delete();
    endtask

    task automatic monitor_load_side();
        int count;
        mon_pending.delete();
        mon_lane.delete();
        mon_pending_total = 0;
        count = 0;
        while (expect_mem[mon_ptr][79:72] == 8'h01) begin
            if (mon_pending.exists(expect_mem[mon_ptr][63:0])) begin
                mon_pending[expect_mem[mon_ptr][63:0]]++;
            end else begin
                mon_pending[expect_mem[mon_ptr][63:0]] = 1;
            end
            mon_lane[expect_mem[mon_ptr][63:0]] = int'(expect_mem[mon_ptr][71:64]);
            mon_pending_total++;
            count++;
            mon_ptr++;
        end
        if (expect_mem[mon_ptr][79:72] != 8'h02 || expect_mem[mon_ptr][63:0] != 64'(count)) begin
            fail($sformatf("expect file of %s is malformed at entry %0d", case_name, mon_ptr));
        end
        expected_latency[mon_sides_done] = int'(expect_mem[mon_ptr][71:64]);
        mon_ptr++;
        mon_side_loaded = 1'b1;
    endtask

    task automatic monitor_missing();
        int shown;
        shown = 0;
        foreach (mon_pending[value]) begin
            if (mon_pending[value] > 0 && shown < 4) begin
                $display("    missing match probe row %08h build row %08h (lane %0d)",
                         value[31:0], value[63:32], mon_lane[value]);
                shown++;
            end
        end
    endtask

    task automatic monitor_beat();
        logic [3:0]  filled;
        logic [63:0] value;
        int          last_lane;
        filled = '0;
        for (int slot = 0; slot < 4; slot++) begin
            case (m_res_tkeep[8*slot +: 8])
                8'hFF:   filled[slot] = 1'b1;
                8'h00:   filled[slot] = 1'b0;
                default: fail($sformatf("m_res_tkeep %08h splits slot %0d", m_res_tkeep, slot));
            endcase
            if (!filled[slot] && m_res_tdata[64*slot +: 64] != 64'd0) begin
                fail($sformatf("empty slot %0d carries %016h", slot, m_res_tdata[64*slot +: 64]));
            end
        end
        if (!(filled inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
            fail($sformatf("filled slots %04b not contiguous from slot 0", filled));
        end
        if (filled != 0 && cycle >= quiet_from && cycle <= quiet_to) begin
            fail("match sent while the droop alarm should hold every lane");
        end

        if (mon_mode == MON_LOOSE) begin
            for (int slot = 0; slot < 4; slot++) begin
                value = m_res_tdata[64*slot +: 64];
                if (filled[slot] && !allowed.exists(value)) begin
                    fail($sformatf("match %016h of interrupted traffic is not in %s", value, case_name));
                end
            end
            return;
        end
        if (mon_mode != MON_CHECK) return;

        if (mon_sides_done >= mon_sides_expected) begin
            fail($sformatf("result beat after all %0d probe sides (keep %08h last %0b)",
                           mon_sides_expected, m_res_tkeep, m_res_tlast));
            return;
        end
        if (!mon_side_loaded) monitor_load_side();
        if (filled != 0 && !first_result_cycle.exists(mon_sides_done)) begin
            first_result_cycle[mon_sides_done] = cycle;
        end

        last_lane = -1;
        for (int slot = 0; slot < 4; slot++) begin
            if (!filled[slot]) continue;
            value = m_res_tdata[64*slot +: 64];
            matches_received++;
            if (mon_pending.exists(value) && mon_pending[value] > 0) begin
                mon_pending[value]--;
                mon_pending_total--;
                if (mon_lane[value] <= last_lane) begin
                    fail($sformatf("slot %0d holds lane %0d after lane %0d", slot, mon_lane[value], last_lane));
                end
                last_lane = mon_lane[value];
            end else begin
                fail($sformatf("unexpected match probe row %08h build row %08h in probe side %0d of %s",
                               value[31:0], value[63:32], mon_sides_done, case_name));
            end
        end

        if (filled == 0 && !m_res_tlast) fail("result beat with no match and no tlast");
        if (m_res_tlast) begin
            if (filled == 0) empty_last_beats++;
            if (mon_pending_total != 0) begin
                fail($sformatf("tlast of probe side %0d of %s with %0d matches missing",
                               mon_sides_done, case_name, mon_pending_total));
                monitor_missing();
            end
            mon_sides_done++;
            mon_side_loaded = 1'b0;
        end
    endtask

    task automatic monitor_sample();
        if (prev_res_valid && !prev_res_ready && rst_n && cycle > core_fall_cycle + 1) begin
            if (m_res_tvalid !== 1'b1) begin
                fail("m_res_tvalid fell before the beat was taken");
            end else if (m_res_tdata !== prev_res_data || m_res_tkeep !== prev_res_keep
                         || m_res_tlast !== prev_res_last) begin
                fail("result beat changed before it was taken");
            end
        end
        if (rate_trace_on && mon_mode == MON_CHECK) rate_sample();
        if (m_res_tvalid === 1'b1 && m_res_tready) monitor_beat();
        prev_res_valid = (m_res_tvalid === 1'b1);
        prev_res_ready = m_res_tready;
        prev_res_data  = m_res_tdata;
        prev_res_keep  = m_res_tkeep;
        prev_res_last  = m_res_tlast;
    endtask

    // ==============================================================
    // Reset windows and ctl_phase
    // ==============================================================

    task automatic check_reset_windows();
        if (!rst_n && cycle > core_fall_cycle) begin
            if (s_tup_tready !== 1'b0) fail("s_tup_tready high in core reset");
            if (m_res_tvalid !== 1'b0) fail("m_res_tvalid high in core reset");
        end
        if (rst_n && cycle >= core_rise_cycle && cycle < core_rise_cycle + 4) begin
            if (s_tup_tready !== 1'b0) begin
                fail($sformatf("s_tup_tready high %0d cycles after rst_n rose", cycle - core_rise_cycle));
            end
        end

        if (control_edge()) begin
            if (!ctl_rst_n) begin
                ctl_edges_since_fall++;
                if (ctl_edges_since_fall >= 2 && cycle > 4) begin
                    if ({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid} !== 5'b0) begin
                        fail("AXI4-Lite ready or valid high in control reset");
                    end
                end
            end else begin
                ctl_edges_since_rise++;
                if (ctl_edges_since_rise <= 2) begin
                    if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready)
                        || (s_axil_arvalid && s_axil_arready) || s_axil_bvalid || s_axil_rvalid) begin
                        fail($sformatf("AXI4-Lite transfer on ctl_clk edge %0d after ctl_rst_n rose",
                                       ctl_edges_since_rise));
                    end
                end
            end
        end

        if (phase_check_on && ctl_phase === prev_phase) fail("ctl_phase did not toggle");
        prev_phase = ctl_phase;
    endtask

    // ==============================================================
    // Sensor pins
    // ==============================================================

    // The sensor model watches its pins and judges each clock edge by the
    // state of the control port that the bench gives it here
    always @(ctl_rst_n) hje_sensor_stim::control_reset_n = ctl_rst_n;
    always @(negedge ctl_rst_n) hje_sensor_stim::control_reset_falls++;

    // requests taken on the control edge after this sample
    task automatic sensor_request_sample();
        if (!control_edge()) return;
        if (s_axil_awvalid && s_axil_wvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1
            && s_axil_awaddr[11:6] == SENSOR_WINDOW) hje_sensor_stim::requests_taken++;
        if (s_axil_arvalid && s_axil_arready === 1'b1 && s_axil_araddr[11:6] == SENSOR_WINDOW) begin
            hje_sensor_stim::requests_taken++;
        end
    endtask

    task automatic sensor_fault_check();
        int unsigned count;
        count = hje_sensor_stim::faults - sensor_faults_seen;
        if (count == 0) return;
        sensor_faults_seen = hje_sensor_stim::faults;
        if (count == 1) fail($sformatf("sensor pins, %s", hje_sensor_stim::last_fault));
        else fail($sformatf("sensor pins, %0d faults, the last on %s", count, hje_sensor_stim::last_fault));
    endtask

    // ==============================================================
    // Cycle loop
    // ==============================================================

    initial begin : cycle_loop
        forever begin
            @(negedge clk);
            check_reset_windows();
            sensor_request_sample();
            sensor_fault_check();
            if (s_tup_tvalid && s_tup_tready !== 1'b1 && drv_side_open && drv_side_probe) begin
                input_held[drv_probe_sides]++;
            end
            if (s_tup_tvalid && s_tup_tready === 1'b1) stream_accepted();
            monitor_sample();
            @(posedge clk);
            cycle++;
            if (cycle >= cycle_limit) begin
                $display("ERROR cycle %0d: watchdog, test %s did not finish", cycle, test_name);
                $display("BENCH FAIL watchdog");
                $finish;
            end
            #(DRIVE_DELAY);
            stream_drive();
            ready_drive();
        end
    end

    // ==============================================================
    // Resets
    // ==============================================================

    task automatic axil_inputs_idle();
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_bready  = 1'b0;
        s_axil_rready  = 1'b0;
    endtask

    task automatic core_reset_assert();
        rst_n           = 1'b0;
        core_fall_cycle = cycle;
        tlast_seen      = 1'b0;
        clear_case_counts();
    endtask

    task automatic core_reset_release();
        rst_n               = 1'b1;
        core_rise_cycle     = cycle;
        background_unmapped = 1'b1;
    endtask

    // A reset master drops its valids at once
    task automatic ctl_reset_assert();
        ctl_rst_n            = 1'b0;
        ctl_edges_since_fall = 0;
        axil_abort           = 1'b1;
        axil_inputs_idle();
    endtask

    task automatic ctl_reset_release();
        ctl_rst_n            = 1'b1;
        ctl_edges_since_rise = 0;
        axil_abort           = 1'b0;
    endtask

    // ctl_phase stops while both pins are low
    task automatic both_reset_assert();
        phase_check_on = 1'b0;
        core_reset_assert();
        ctl_reset_assert();
    endtask

    task automatic phase_check_resume();
        fork
            begin
                ticks(5);
                phase_check_on = 1'b1;
            end
        join_none
    endtask

    // Release after both pins were low: together (order 0), core first (1)
    // or control first (2), the second pin six cycles after the first.
    // axil_abort stays set, so that a transfer cut by the reset can return
    // before the master goes on.
    task automatic both_reset_release(input int order);
        int edges_before;
        int clk_edges;
        edges_before = hje_sensor_stim::edges;
        if (order != 2) core_reset_release();
        if (order != 1) begin
            ctl_rst_n            = 1'b1;
            ctl_edges_since_rise = 0;
        end
        phase_check_resume();

        // divider restart
        clk_edges = 0;
        while (hje_sensor_stim::edges == edges_before && clk_edges < 8) begin
            tick();
            clk_edges++;
        end
        if (clk_edges != 4) begin
            fail($sformatf("first control clock edge on clk edge %0d after the first pin rose, expected 4",
                           clk_edges));
        end

        if (order == 0) return;
        ticks(2);
        if (order == 1) begin
            ctl_rst_n            = 1'b1;
            ctl_edges_since_rise = 0;
        end else begin
            core_reset_release();
        end
    endtask

    // ==============================================================
    // AXI4-Lite master, stepped by ctl_phase
    // ==============================================================

    // In test mode the control domain runs on clk, so every edge counts
    function automatic bit control_edge();
        return test_mode || ctl_phase === 1'b1;
    endfunction

    task automatic ctl_sample();
        do @(negedge clk); while (!control_edge());
    endtask

    task automatic ctl_edge();
        @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              output bit ok, input logic [1:0] response = RESP_OKAY);
        bit address_done;
        bit data_done;
        ok = 1'b0;
        ctl_sample();
        ctl_edge();
        if (axil_abort) return;
        s_axil_awaddr  = addr;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = data;
        s_axil_wstrb   = strb;
        s_axil_wvalid  = 1'b1;
        s_axil_bready  = 1'b1;
        address_done   = 1'b0;
        data_done      = 1'b0;
        while (!(address_done && data_done)) begin
            ctl_sample();
            if (axil_abort) return;
            if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1'b1;
            if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1'b1;
            if (address_done && data_done) axil_write_cycle = cycle;
            ctl_edge();
            if (axil_abort) return;
            if (address_done) s_axil_awvalid = 1'b0;
            if (data_done) s_axil_wvalid = 1'b0;
        end
        forever begin
            ctl_sample();
            if (axil_abort) return;
            if (s_axil_bvalid === 1'b1) begin
                if (s_axil_bresp !== response) begin
                    fail($sformatf("write %03h answered bresp %0d, expected %0d", addr, s_axil_bresp, response));
                end
                ctl_edge();
                if (axil_abort) return;
                s_axil_bready = 1'b0;
                break;
            end
            ctl_edge();
            if (axil_abort) return;
        end
        axil_transfers++;
        if (response == RESP_SLVERR) slverr_answers++;
        ok = 1'b1;
    endtask

    task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output bit ok,
                             input logic [1:0] response = RESP_OKAY);
        ok   = 1'b0;
        data = 'x;
        ctl_sample();
        ctl_edge();
        if (axil_abort) return;
        s_axil_araddr  = addr;
        s_axil_arvalid = 1'b1;
        s_axil_rready  = 1'b1;
        forever begin
            ctl_sample();
            if (axil_abort) return;
            if (s_axil_arready === 1'b1) begin
                ctl_edge();
                if (axil_abort) return;
                s_axil_arvalid = 1'b0;
                break;
            end
            ctl_edge();
            if (axil_abort) return;
        end
        forever begin
            ctl_sample();
            if (axil_abort) return;
            if (s_axil_rvalid === 1'b1) begin
                data = s_axil_rdata;
                if (s_axil_rresp !== response) begin
                    fail($sformatf("read %03h answered rresp %0d, expected %0d", addr, s_axil_rresp, response));
                end
                ctl_edge();
                if (axil_abort) return;
                s_axil_rready = 1'b0;
                break;
            end
            ctl_edge();
            if (axil_abort) return;
        end
        axil_transfers++;
        if (response == RESP_SLVERR) slverr_answers++;
        ok = 1'b1;
    endtask

    task automatic write_register(input logic [11:0] addr, input logic [31:0] data,
                                  input logic [3:0] strb = 4'hF, input logic [1:0] response = RESP_OKAY);
        bit ok;
        axil_write(addr, data, strb, ok, response);
        if (!ok) fail($sformatf("write %03h did not complete", addr));
    endtask

    task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what,
                                   input logic [1:0] response = RESP_OKAY);
        logic [31:0] data;
        bit          ok;
        axil_read(addr, data, ok, response);
        if (!ok) fail($sformatf("read %03h did not complete", addr));
        else if (data !== value) fail($sformatf("%s at %03h reads %08h, expected %08h", what, addr, data, value));
    endtask

    task automatic read_register(input logic [11:0] addr, output logic [31:0] data);
        bit ok;
        axil_read(addr, data, ok);
        if (!ok) fail($sformatf("read %03h did not complete", addr));
    endtask

    task automatic check_counters(input string where);
        string names [COUNTERS] = '{"BUILD_TUPLES", "PROBE_TUPLES", "MATCHES", "DROPS", "HOPS", "SIDES"};
        for (int index = 0; index < COUNTERS; index++) begin
            expect_register(ADDR_COUNTERS + 12'(4 * index), 32'(expected_count[index]),
                            $sformatf("%s %s", names[index], where));
        end
    endtask

    // Background traffic, with THRESH left uncertain by an aborted write
    bit          background_run;
    bit          background_idle = 1'b1;
    bit          background_unmapped;
    logic [31:0] thresh_value = 32'h0258;
    logic [31:0] thresh_other = 32'h0258;

    task automatic thresh_check(input logic [31:0] data, input string where);
        if (data !== thresh_value && data !== thresh_other) begin
            fail($sformatf("THRESH reads %08h %s, expected %08h", data, where, thresh_value));
        end
        thresh_value = data;
        thresh_other = data;
    endtask

    // The first round after each reset, and every fourth, starts with
    // unmapped accesses
    task automatic axil_background();
        logic [31:0] data;
        logic [31:0] value;
        bit          ok;
        int          round;
        background_idle = 1'b0;
        round           = 0;
        while (background_run) begin
            if (axil_abort) begin
                background_unmapped = 1'b1;
                tick();
                continue;
            end
            if (background_unmapped || round % 4 == 0) begin
                background_unmapped = 1'b0;
                axil_read(ADDR_UNMAPPED, data, ok, RESP_SLVERR);
                if (ok && data !== 32'h0) fail($sformatf("unmapped read %08h in background traffic", data));
                axil_write(ADDR_THRESH_ALIAS, 32'hFFFF_FFFF, 4'hF, ok, RESP_SLVERR);
            end
            round++;
            axil_read(ADDR_ID, data, ok);
            if (ok && data !== ID_VALUE) fail($sformatf("ID reads %08h in background traffic", data));
            value = 32'h0200 + 32'($urandom % 512);
            axil_write(ADDR_THRESH, value, 4'hF, ok);
            if (ok) begin
                thresh_value = value;
                thresh_other = value;
            end else begin
                thresh_other = value;
            end
            axil_read(ADDR_THRESH, data, ok);
            if (ok && data !== thresh_value && data !== thresh_other) begin
                fail($sformatf("THRESH reads %08h, expected %08h", data, thresh_value));
            end
            if (ok) begin
                thresh_value = data;
                thresh_other = data;
            end
        end
        background_idle = 1'b1;
    endtask

    task automatic background_start();
        background_run = 1'b1;
        fork
            axil_background();
        join_none
        tick();
    endtask

    task automatic background_stop();
        background_run = 1'b0;
        wait (background_idle);
    endtask

    // ==============================================================
    // Case playback
    // ==============================================================

    task automatic play_case(input string name, input bit check_counts = 1'b1);
        load_case(name);
        monitor_start(MON_CHECK);
        stream_start();
        wait_case_done();
        add_case_counts();
        if (check_counts) begin
            ticks(30);
            check_counters(name);
        end
    endtask

    task automatic wait_case_done();
        while (!(drv_done && mon_sides_done >= mon_sides_expected)) tick();
    endtask

    task automatic start_noise(input string name);
        load_case(name);
        load_allowed();
        monitor_start(MON_LOOSE);
        stream_start();
    endtask

    // ==============================================================
    // Register map walk
    // ==============================================================

    logic [63:0] map_mem [0:MAP_MAX-1];
    int          map_count;

    task automatic load_map();
        $readmemh("tests/cases/axil_map.hex", map_mem);
        map_count = 0;
        while (map_count < MAP_MAX && map_mem[map_count][63:56] !== 8'hFF) map_count++;
        if (map_count == 0 || map_count == MAP_MAX) fail("case axil_map not read, run tests/generate_cases.py");
    endtask

    function automatic bit map_write(input int index);
        return map_mem[index][56];
    endfunction

    function automatic logic [11:0] map_address(input int index);
        return map_mem[index][43:32];
    endfunction

    function automatic logic [1:0] map_response(input int index);
        return map_mem[index][53:52];
    endfunction

    function automatic int map_next(input int index, input bit write);
        int next;
        next = index;
        while (next < map_count && map_write(next) != write) next++;
        return next;
    endfunction

    task automatic map_check_data(input int index, input logic [31:0] data, input string how);
        if (map_mem[index][48] && data !== map_mem[index][31:0]) begin
            fail($sformatf("map read %03h %s reads %08h, expected %08h", map_address(index), how, data,
                           map_mem[index][31:0]));
        end
    endtask

    // One access at a time, each read with its response edge checked
    task automatic map_walk();
        logic [31:0] data;
        int          taken_lag;
        int          span;
        for (int index = 0; index < map_count; index++) begin
            if (map_write(index)) begin
                write_register(map_address(index), map_mem[index][31:0], 4'hF, map_response(index));
            end else begin
                ordered_access(-1, ADDR_ID, 32'h0, 4'h0, map_address(index), data, taken_lag, span,
                               RESP_OKAY, map_response(index));
                map_check_data(index, data, "alone");
            end
        end
    endtask

    // Back to back: the valid stays high and the next request follows on
    // the edge after each handshake. A response must belong to the oldest
    // request taken and not yet answered.
    task automatic map_burst(input bit write);
        int    offer;
        int    answer;
        int    taken;
        int    answered;
        int    quiet;
        bit    handshake;
        string kind;
        if (write) kind = "write";
        else kind = "read";
        offer    = map_next(0, write);
        answer   = offer;
        taken    = 0;
        answered = 0;
        ctl_sample();
        ctl_edge();
        if (write) begin
            s_axil_bready  = 1'b1;
            s_axil_awaddr  = map_address(offer);
            s_axil_wdata   = map_mem[offer][31:0];
            s_axil_wstrb   = 4'hF;
            s_axil_awvalid = offer < map_count;
            s_axil_wvalid  = offer < map_count;
        end else begin
            s_axil_rready  = 1'b1;
            s_axil_araddr  = map_address(offer);
            s_axil_arvalid = offer < map_count;
        end
        quiet = 0;
        while (answer < map_count && quiet < 16) begin
            ctl_sample();
            quiet++;
            if (write) handshake = s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
            else handshake = s_axil_arvalid && s_axil_arready === 1'b1;
            if (write ? s_axil_bvalid === 1'b1 : s_axil_rvalid === 1'b1) begin
                if (answered >= taken) fail($sformatf("%s burst: response without a request", kind));
                if ((write ? s_axil_bresp : s_axil_rresp) !== map_response(answer)) begin
                    fail($sformatf("%s %03h back to back answered %0d, expected %0d", kind, map_address(answer),
                                   write ? s_axil_bresp : s_axil_rresp, map_response(answer)));
                end
                if (!write) map_check_data(answer, s_axil_rdata, "back to back");
                answered++;
                axil_transfers++;
                answer = map_next(answer + 1, write);
                quiet  = 0;
            end
            ctl_edge();
            if (handshake) begin
                taken++;
                offer = map_next(offer + 1, write);
                if (write) begin
                    s_axil_awaddr  = map_address(offer);
                    s_axil_wdata   = map_mem[offer][31:0];
                    s_axil_awvalid = offer < map_count;
                    s_axil_wvalid  = offer < map_count;
                end else begin
                    s_axil_araddr  = map_address(offer);
                    s_axil_arvalid = offer < map_count;
                end
            end
        end
        if (write) begin
            s_axil_awvalid = 1'b0;
            s_axil_wvalid  = 1'b0;
            s_axil_bready  = 1'b0;
        end else begin
            s_axil_arvalid = 1'b0;
            s_axil_rready  = 1'b0;
        end
        if (answer < map_count) fail($sformatf("%s burst stopped after %0d responses", kind, answered));
    endtask

    // ==============================================================
    // Rates
    // ==============================================================

    // Each rate part keeps its own trace, from its case on
    task automatic rate_start();
        rate_trace_on = 1'b1;
        port_trace.delete();
        input_held.delete();
    endtask

    // One entry a cycle: matches in the beat taken, -1 with m_res_tvalid
    // low, -2 with the beat held by m_res_tready
    task automatic rate_sample();
        port_cycle_t entry;
        entry.cycle = cycle;
        entry.side  = mon_sides_done;
        entry.last  = 1'b0;
        if (m_res_tvalid !== 1'b1) begin
            entry.count = -1;
        end else if (!m_res_tready) begin
            entry.count = -2;
        end else begin
            entry.count = $countones(m_res_tkeep) / 8;
            entry.last  = m_res_tlast;
        end
        port_trace.push_back(entry);
    endtask

    // A probe side from its first accepted beat to its tlast beat, and the
    // idle port cycles between its first and last busy beat: a full beat,
    // or with full_only clear any beat with a match
    task automatic rate_check(input int side_index, input int limit, input bit full_only, input int idle_limit);
        int          beats;
        int          full;
        int          total;
        int          idle;
        int          idle_running;
        int          span;
        int          held;
        bit          busy_seen;
        bit          last_seen;
        int unsigned last_cycle;
        string       busy;

        beats        = 0;
        full         = 0;
        total        = 0;
        idle         = 0;
        idle_running = 0;
        busy_seen    = 1'b0;
        last_seen    = 1'b0;
        last_cycle   = 0;
        foreach (port_trace[index]) begin
            if (port_trace[index].side != side_index) continue;
            if (port_trace[index].count == -1) begin
                if (busy_seen) idle_running++;
                continue;
            end
            if (port_trace[index].count < 0) continue;
            beats++;
            total += port_trace[index].count;
            if (port_trace[index].count == 4) full++;
            if (port_trace[index].count == 4 || (!full_only && port_trace[index].count > 0)) begin
                busy_seen = 1'b1;
                idle      = idle_running;
            end
            if (port_trace[index].last) begin
                last_seen  = 1'b1;
                last_cycle = port_trace[index].cycle;
            end
        end
        if (!last_seen || !side_accept_cycle.exists(side_index)) begin
            fail($sformatf("probe side %0d of %s not timed", side_index, case_name));
            return;
        end

        span = int'(last_cycle - side_accept_cycle[side_index]);
        held = input_held.exists(side_index) ? input_held[side_index] : 0;
        busy = full_only ? "full" : "match";
        $display("probe side %0d: %0d matches in %0d beats (%0d full), tlast %0d cycles after the first beat, limit %0d",
                 side_index, total, beats, full, span, limit);
        $display("probe side %0d: %0d idle port cycles between the first and last %s beat, %0d input cycles held off",
                 side_index, idle, busy, held);
        if (span > limit) begin
            fail($sformatf("probe side %0d of %s took %0d cycles, limit %0d", side_index, case_name, span, limit));
        end
        if (idle > idle_limit) begin
            fail($sformatf("probe side %0d of %s: %0d idle port cycles between the first and last %s beat",
                           side_index, case_name, idle, busy));
        end
    endtask

    // ==============================================================
    // Tests
    // ==============================================================

    task automatic test_workload();
        int rate;
        play_case($sformatf("workload_seed%0d", seed));
        rate = (1000 * probes_accepted) / int'(probe_last_cycle - probe_first_cycle + 1);
        $display("probes %0d accepted in cycles %0d to %0d", probes_accepted, probe_first_cycle, probe_last_cycle);
        $display("FIGURE probe_rate_milli %0d", rate);
        if (rate < 2000) $display("NOTE probe rate below the specified 2000");
    endtask

    // The first four probe sides hold one single-hit probe per lane and
    // give the figure. Every side with an expected latency must meet it to
    // the cycle, because a false hit or a late hop changes nothing else.
    task automatic test_latency();
        int latency;
        int worst;
        ticks(300);
        play_case("latency");
        worst = 0;
        for (int side_index = 0; side_index < int'(count_mem[7]); side_index++) begin
            if (!first_result_cycle.exists(side_index) || !side_accept_cycle.exists(side_index)) begin
                fail($sformatf("no latency measured for probe side %0d", side_index));
                continue;
            end
            latency = int'(first_result_cycle[side_index] - side_accept_cycle[side_index]);
            $display("probe side %0d: first match after %0d cycles, expected %0d", side_index, latency,
                     expected_latency[side_index]);
            if (expected_latency[side_index] != 0 && latency != expected_latency[side_index]) begin
                fail($sformatf("probe side %0d: first match after %0d cycles instead of %0d",
                               side_index, latency, expected_latency[side_index]));
            end
            if (side_index < 4 && latency > worst) worst = latency;
        end
        $display("FIGURE single_hit_latency_cycles %0d", worst);
        if (worst > 29) $display("NOTE single-hit latency above the specified 29 cycles");
    endtask

    task automatic test_partitions();
        drv_gap_pct = 5;
        play_case("partitions");
        if (empty_last_beats == 0) fail("no empty tlast beat seen");
    endtask

    task automatic test_hazards();
        play_case("hazards");
    endtask

    task automatic test_full_lane();
        play_case("full_lane");
    endtask

    task automatic test_backpressure();
        ready_random      = 1'b1;
        ready_high_pct    = 50;
        ready_long_permil = 4;
        ready_long_max    = 300;
        ready_after_last  = 60;
        drv_gap_pct       = 20;
        play_case("backpressure");
        if (empty_last_beats == 0) fail("no empty tlast beat seen");
    endtask

    // Core reset at several offsets into noise traffic
    task automatic test_core_reset();
        int offsets [5] = '{2, 41, 470, 1010, 1330};
        int transfers;
        background_start();
        foreach (offsets[index]) begin
            start_noise("reset_noise");
            ticks(offsets[index]);
            core_reset_assert();
            transfers = axil_transfers;
            ticks(16);
            if (axil_transfers == transfers) fail("no AXI4-Lite transfer completed during the core reset");
            core_reset_release();
            transfers = slverr_answers;
            load_case("reset_after");
            monitor_start(MON_CHECK);
            stream_start();
            wait_case_done();
            add_case_counts();
            ticks(30);
            background_stop();
            if (slverr_answers == transfers) fail($sformatf("no unmapped access answered after core reset %0d", index));
            check_counters($sformatf("after core reset %0d", index));
            background_start();
        end
        background_stop();
    endtask

    // Control reset at each clk cycle of a transfer, core traffic running.
    // The transfers cut are a write and a read of THRESH, then a write and
    // a read of an unmapped address.
    task automatic test_ctl_reset();
        logic [31:0] data;
        logic [31:0] value;
        bit          ok;
        bit          written;
        bit          unmapped;
        load_case("control_traffic");
        monitor_start(MON_CHECK);
        stream_start();
        for (int offset = 0; offset < 32; offset++) begin
            unmapped = offset >= 16;
            value    = 32'h0300 + 32'(offset);
            written  = 1'b0;
            fork
                begin
                    case (offset / 8)
                        0: begin
                            axil_write(ADDR_THRESH, value, 4'hF, ok);
                            written = ok;
                        end
                        1: begin
                            axil_read(ADDR_THRESH, data, ok);
                            if (ok && data !== thresh_value) fail($sformatf("THRESH reads %08h before reset", data));
                        end
                        2: axil_write(ADDR_ABOVE_SENSOR, value, 4'hF, ok, RESP_SLVERR);
                        default: begin
                            axil_read(ADDR_ABOVE_SENSOR, data, ok, RESP_SLVERR);
                            if (ok && data !== 32'h0) fail($sformatf("unmapped read %08h before reset", data));
                        end
                    endcase
                end
                begin
                    ctl_sample();
                    tick();
                    ticks(offset % 8);
                    ctl_reset_assert();
                end
            join
            if (offset < 8) begin
                thresh_other = value;
                if (written) thresh_value = value;
            end
            ticks(16);

            // access raised in reset, or in the first cycle allowed
            case (offset % 4)
                1: begin
                    if (unmapped) begin
                        offer_through_reset(1'b0, ADDR_UNMAPPED, 32'h0, RESP_SLVERR, data, ok);
                        if (ok && data !== 32'h0) fail($sformatf("unmapped read %08h after control reset", data));
                    end else begin
                        offer_through_reset(1'b0, ADDR_THRESH, 32'h0, RESP_OKAY, data, ok);
                        if (ok) thresh_check(data, "after control reset");
                    end
                end
                2: begin
                    ctl_reset_release();
                    if (unmapped) begin
                        axil_write(ADDR_THRESH_ALIAS, 32'hFFFF_FFFF, 4'hF, ok, RESP_SLVERR);
                    end else begin
                        axil_read(ADDR_UNMAPPED, data, ok, RESP_SLVERR);
                        if (ok && data !== 32'h0) fail($sformatf("unmapped read %08h after control reset", data));
                    end
                end
                3: begin
                    value = 32'h0380 + 32'(offset);
                    if (unmapped) begin
                        offer_through_reset(1'b1, ADDR_THRESH_ALIAS, value, RESP_SLVERR, data, ok);
                    end else begin
                        offer_through_reset(1'b1, ADDR_THRESH, value, RESP_OKAY, data, ok);
                        if (ok) begin
                            thresh_value = value;
                            thresh_other = value;
                        end
                    end
                end
                default: begin
                    ctl_reset_release();
                    axil_read(ADDR_THRESH, data, ok);
                    if (ok) thresh_check(data, "after control reset");
                end
            endcase
            if (!ok) fail("access after control reset did not complete");
            read_register(ADDR_THRESH, data);
            thresh_check(data, "after control reset");
            expect_register(ADDR_ID, ID_VALUE, "ID after control reset");
        end
        wait_case_done();
        add_case_counts();
        ticks(30);
        check_counters("after control resets");
    endtask

    // A master on a reset of its own can hold a request through ctl_rst_n,
    // and the slave must take it on exactly the third ctl_clk edge after
    // release. The request is raised two edges before release.
    task automatic offer_through_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
                                       input logic [1:0] response, output logic [31:0] data, output bit ok);
        int    edge_count;
        bit    taken;
        string kind;
        ok   = 1'b0;
        data = 'x;
        if (write) kind = "write";
        else kind = "read";
        ctl_sample();
        ctl_edge();
        if (write) begin
            s_axil_awaddr  = address;
            s_axil_wdata   = value;
            s_axil_wstrb   = 4'hF;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid  = 1'b1;
            s_axil_bready  = 1'b1;
        end else begin
            s_axil_araddr  = address;
            s_axil_arvalid = 1'b1;
            s_axil_rready  = 1'b1;
        end
        ctl_sample();
        ctl_edge();
        ctl_reset_release();

        // request
        edge_count = 0;
        taken      = 1'b0;
        while (!taken && edge_count < 8) begin
            ctl_sample();
            edge_count++;
            if (write) taken = s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
            else taken = s_axil_arready === 1'b1;
            ctl_edge();
        end
        s_axil_awvalid = 1'b0;
        s_axil_wvalid  = 1'b0;
        s_axil_arvalid = 1'b0;
        if (!taken) begin
            fail($sformatf("%s held through control reset never taken", kind));
            axil_inputs_idle();
            return;
        end
        if (edge_count != 3) begin
            fail($sformatf("%s held through control reset taken on ctl_clk edge %0d after release, expected 3",
                           kind, edge_count));
        end

        // response
        repeat (8) begin
            ctl_sample();
            if (write ? s_axil_bvalid === 1'b1 : s_axil_rvalid === 1'b1) begin
                if ((write ? s_axil_bresp : s_axil_rresp) !== response) begin
                    fail($sformatf("%s %03h held through control reset answered %0d, expected %0d", kind, address,
                                   write ? s_axil_bresp : s_axil_rresp, response));
                end
                data = s_axil_rdata;
                ok   = 1'b1;
                ctl_edge();
                break;
            end
            ctl_edge();
        end
        axil_inputs_idle();
        if (ok) axil_transfers++;
        if (ok && response == RESP_SLVERR) slverr_answers++;
    endtask

    // Both resets from mid-traffic, released in each order
    task automatic test_both_resets();
        int offsets [3] = '{260, 900, 1200};
        int errors_before;
        for (int order = 0; order < 3; order++) begin
            background_start();
            start_noise("reset_noise");
            ticks(offsets[order]);
            both_reset_assert();
            ticks(16);
            errors_before = slverr_answers;
            case (order)
                0: begin
                    core_reset_release();
                    phase_check_resume();
                    load_case("reset_after");
                    monitor_start(MON_CHECK);
                    stream_start();
                    ticks(6);
                    ctl_reset_release();
                end
                1: begin
                    ctl_reset_release();
                    phase_check_resume();
                    ticks(6);
                    core_reset_release();
                    load_case("reset_after");
                    monitor_start(MON_CHECK);
                    stream_start();
                end
                default: begin
                    core_reset_release();
                    ctl_reset_release();
                    phase_check_resume();
                    load_case("reset_after");
                    monitor_start(MON_CHECK);
                    stream_start();
                end
            endcase
            wait_case_done();
            add_case_counts();
            ticks(30);
            background_stop();
            if (slverr_answers == errors_before) begin
                fail($sformatf("no unmapped access answered after both resets, order %0d", order));
            end
            check_counters($sformatf("after both resets, order %0d", order));
            expect_register(ADDR_ID, ID_VALUE, "ID after both resets");
        end
    endtask

    // Registers, sensor window and droop alarm
    task automatic test_axil();
        logic [31:0] data;
        int unsigned droop_start;
        int unsigned first_write;
        int          expected_droop;

        load_map();
        hje_sensor_stim::voltage_code = 16'd700;
        hje_sensor_stim::temp_code    = 16'd520;
        ticks(20);

        // first access after power-up, on both channels at once
        expect_ordered(0, ADDR_UNMAPPED, 32'hFFFF_FFFF, 4'hF, ADDR_ABOVE_SENSOR, 32'h0,
                       "unmapped read after power-up", RESP_SLVERR, RESP_SLVERR);

        // identity and status
        expect_register(ADDR_SENSOR + 12'h00C, 32'h0258, "THRESH after power-up");
        expect_register(ADDR_ID, ID_VALUE, "ID");
        expect_register(ADDR_ID + 12'h003, ID_VALUE, "ID with address bits [1:0] set");
        write_register(ADDR_ID, 32'hFFFF_FFFF);
        expect_register(ADDR_ID, ID_VALUE, "ID after a write");
        ticks(300);
        expect_register(ADDR_STATUS, 32'h2, "STATUS of an idle engine");

        // map edges alone, then back to back on each channel and on both
        map_walk();
        map_burst(1'b1);
        map_burst(1'b0);
        fork
            map_burst(1'b1);
            map_burst(1'b0);
        join

        // sensor window
        expect_register(ADDR_SENSOR, VT_ID_VALUE, "VT_ID");
        expect_register(ADDR_SENSOR + 12'h002, VT_ID_VALUE, "VT_ID with address bits [1:0] set");
        expect_register(ADDR_SENSOR + 12'h004, 32'd700, "VOLTAGE");
        expect_register(ADDR_SENSOR + 12'h008, 32'd520, "TEMP");
        hje_sensor_stim::voltage_code = 16'd655;
        hje_sensor_stim::temp_code    = 16'h0123;
        expect_register(ADDR_SENSOR + 12'h004, 32'd655, "VOLTAGE after a change");
        expect_register(ADDR_SENSOR + 12'h008, 32'h0123, "TEMP after a change");
        write_register(ADDR_THRESH, 32'hABCD_0271, 4'h0);
        expect_register(ADDR_THRESH, 32'h0271, "THRESH written with wstrb 0");
        write_register(ADDR_SENSOR, 32'h0000_1111);
        expect_register(ADDR_SENSOR, VT_ID_VALUE, "VT_ID after a write");
        write_register(ADDR_CTRL, 32'h0000_0000);
        expect_register(ADDR_CTRL, 32'h0, "CTRL");
        for (int index = 5; index < 16; index++) begin
            expect_register(ADDR_SENSOR + 12'(4 * index), 32'h0, $sformatf("SENSOR[%0d]", index));
        end

        // unmapped addresses
        write_register(ADDR_THRESH_ALIAS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
        expect_register(ADDR_THRESH_ALIAS, 32'h0, "unmapped address", RESP_SLVERR);
        expect_register(ADDR_THRESH, 32'h0271, "THRESH after unmapped writes");
        expect_register(ADDR_ID, ID_VALUE, "ID after unmapped writes");

        // counters, writes to them ignored, STAT_CLEAR and its wstrb
        play_case("reset_after");
        write_register(ADDR_COUNTERS, 32'h0);
        write_register(ADDR_COUNTERS + 12'h008, 32'h5555_5555);
        check_counters("after writes to counters");
        write_register(ADDR_STAT_CLEAR, 32'h0000_0001, 4'b1110);
        write_register(ADDR_STAT_CLEAR, 32'hFFFF_FFFE, 4'hF);
        check_counters("after STAT_CLEAR writes that do not clear");
        if (expected_count[0] == 0) fail("reset_after left BUILD_TUPLES at zero");
        expect_ordered(0, ADDR_STAT_CLEAR, 32'h0000_0001, 4'b0001, ADDR_COUNTERS, 32'h0,
                       "BUILD_TUPLES after STAT_CLEAR");
        clear_case_counts();
        check_counters("after STAT_CLEAR");
        expect_register(ADDR_DROOP_CYCLES, 32'h0, "DROOP_CYCLES after STAT_CLEAR");

        // single reads
        expect_ordered(-1, ADDR_ID, 32'h0, 4'h0, ADDR_ID, ID_VALUE, "ID read alone");
        expect_ordered(-1, ADDR_ID, 32'h0, 4'h0, ADDR_SENSOR, VT_ID_VALUE, "VT_ID read alone");

        // read against a write on the same and the next two edges
        expect_ordered(0, ADDR_THRESH, 32'h0233, 4'hF, ADDR_THRESH, 32'h0233, "THRESH after its write");
        expect_ordered(1, ADDR_THRESH, 32'h0244, 4'hF, ADDR_THRESH, 32'h0244, "THRESH after its write");
        expect_ordered(2, ADDR_THRESH, 32'h0255, 4'hF, ADDR_THRESH, 32'h0255, "THRESH after its write");
        expect_ordered(0, ADDR_CTRL, 32'h0, 4'hF, ADDR_ID, ID_VALUE, "ID after a CTRL write");
        expect_ordered(1, ADDR_CTRL, 32'h0, 4'hF, ADDR_ID, ID_VALUE, "ID after a CTRL write");
        expect_ordered(0, ADDR_ID, 32'h0, 4'hF, ADDR_THRESH, 32'h0255, "THRESH after an ID write");

        // unmapped against mapped on the same and the next two edges
        for (int lag = 0; lag < 3; lag++) begin
            expect_ordered(lag, ADDR_THRESH_ALIAS, 32'hFFFF_FFFF, 4'hF, ADDR_THRESH, 32'h0255,
                           "THRESH after a write to its unmapped alias", RESP_SLVERR, RESP_OKAY);
            expect_ordered(lag, ADDR_THRESH, 32'h0255, 4'hF, ADDR_THRESH_ALIAS, 32'h0,
                           "unmapped alias after a THRESH write", RESP_OKAY, RESP_SLVERR);
            expect_ordered(lag, ADDR_UNMAPPED, 32'hFFFF_FFFF, 4'hF, ADDR_UNMAPPED, 32'h0,
                           "unmapped address after its write", RESP_SLVERR, RESP_SLVERR);
            expect_ordered(lag, ADDR_ABOVE_SENSOR, 32'hFFFF_FFFF, 4'hF, ADDR_SENSOR + 12'h03C, 32'h0,
                           "SENSOR[15] after a write above it", RESP_SLVERR, RESP_OKAY);
            expect_ordered(lag, ADDR_STAT_CLEAR, 32'h0, 4'hF, ADDR_ABOVE_SENSOR, 32'h0,
                           "unmapped read after a STAT_CLEAR write", RESP_OKAY, RESP_SLVERR);
        end

        // droop from the sensor pin
        tick();
        hje_sensor_stim::droop_in = 1'b1;
        droop_start = cycle;
        ticks(20);
        expect_register(ADDR_STATUS, 32'h3, "STATUS with the droop alarm");
        while (cycle < droop_start + 100) tick();
        hje_sensor_stim::droop_in = 1'b0;
        ticks(20);
        expect_register(ADDR_STATUS, 32'h2, "STATUS after the droop alarm");
        expect_register(ADDR_DROOP_CYCLES, 32'd100, "DROOP_CYCLES after 100 cycles of alarm");

        // counter reads against STAT_CLEAR, idle and while counting
        expect_ordered(1, ADDR_STAT_CLEAR, 32'h1, 4'hF, ADDR_DROOP_CYCLES, 32'h0,
                       "DROOP_CYCLES after STAT_CLEAR");
        hje_sensor_stim::droop_in = 1'b1;
        for (int lag = 0; lag < 3; lag++) begin
            ticks(60);
            read_register(ADDR_DROOP_CYCLES, data);
            if (data < 32'd40) fail($sformatf("DROOP_CYCLES %0d after 60 cycles of alarm", data));
            counting_clear(lag);
        end
        hje_sensor_stim::droop_in = 1'b0;
        ticks(20);
        for (int lag = 0; lag < 3; lag++) begin
            if (ordered_lags[lag] == 0) fail($sformatf("no read taken %0d edges after a write", lag));
        end

        // droop forced through CTRL bit 0
        write_register(ADDR_STAT_CLEAR, 32'h1);
        clear_case_counts();
        write_register(ADDR_CTRL, 32'h1);
        first_write = axil_write_cycle;
        expect_register(ADDR_CTRL, 32'h1, "CTRL");
        expect_register(ADDR_STATUS, 32'h3, "STATUS with CTRL bit 0 set");
        ticks(40);
        write_register(ADDR_CTRL, 32'h0);
        expected_droop = int'(axil_write_cycle - first_write);
        ticks(20);
        expect_register(ADDR_STATUS, 32'h2, "STATUS after CTRL bit 0 cleared");
        read_register(ADDR_DROOP_CYCLES, data);
        if (int'(data) < expected_droop - 6 || int'(data) > expected_droop + 6) begin
            fail($sformatf("DROOP_CYCLES %0d after CTRL held the alarm for %0d cycles", data, expected_droop));
        end

        // engine correct after throttling
        write_register(ADDR_STAT_CLEAR, 32'h1);
        clear_case_counts();
        load_case("droop_traffic");
        monitor_start(MON_CHECK);
        stream_start();
        wait (probes_accepted > 0);
        ticks(100);
        hje_sensor_stim::droop_in = 1'b1;
        quiet_from = cycle + 150;
        quiet_to   = cycle + 600;
        ticks(600);
        hje_sensor_stim::droop_in = 1'b0;
        if (mon_sides_done >= mon_sides_expected) fail("droop traffic ended before the alarm fell");
        wait_case_done();
        add_case_counts();
        ticks(30);
        check_counters("after droop traffic");
        expect_register(ADDR_DROOP_CYCLES, 32'd600, "DROOP_CYCLES after droop traffic");

        // test mode, set while both pins are low; the master now steps on
        // every clk edge and a slave still on ctl_clk would drop its requests
        both_reset_assert();
        ticks(4);
        test_mode = 1'b1;
        ticks(12);
        core_reset_release();
        ctl_reset_release();
        fork
            begin
                ticks(200);
                if (!test_mode_done) begin
                    fail("AXI4-Lite transfers in test mode did not finish in 200 cycles");
                    axil_abort = 1'b1;
                end
            end
        join_none
        expect_register(ADDR_ID, ID_VALUE, "ID in test mode");
        write_register(ADDR_THRESH, 32'h0207);
        expect_register(ADDR_THRESH, 32'h0207, "THRESH in test mode");
        expect_register(ADDR_SENSOR, VT_ID_VALUE, "VT_ID in test mode");
        test_mode_done = 1'b1;
    endtask

    // A write and a read, the read offered lag edges after the write, or a
    // read alone for lag -1. The response table is applied to the edges on
    // which the slave took the two, because the slave may raise its ready
    // some edges after the valid. A response first seen at sample n was
    // raised on edge n - 1.
    task automatic ordered_access(input int lag, input logic [11:0] write_addr, input logic [31:0] write_data,
                                  input logic [3:0] write_strb, input logic [11:0] read_addr,
                                  output logic [31:0] data, output int taken_lag, output int span,
                                  input logic [1:0] bresp_expected = RESP_OKAY,
                                  input logic [1:0] rresp_expected = RESP_OKAY);
        int edge_count;
        int write_edge;
        int read_edge;
        int write_response;
        int read_response;
        int expected;
        string placed;

        data           = 'x;
        taken_lag      = -1;
        span           = 0;
        write_edge     = -1;
        read_edge      = -1;
        write_response = (lag < 0) ? 0 : -1;
        read_response  = -1;
        ctl_sample();
        ctl_edge();
        if (lag >= 0) begin
            s_axil_awaddr  = write_addr;
            s_axil_wdata   = write_data;
            s_axil_wstrb   = write_strb;
            s_axil_awvalid = 1'b1;
            s_axil_wvalid  = 1'b1;
            s_axil_bready  = 1'b1;
        end
        s_axil_araddr  = read_addr;
        s_axil_arvalid = (lag <= 0);
        s_axil_rready  = 1'b1;

        edge_count = 0;
        while (read_response < 0 || write_response < 0) begin
            ctl_sample();
            edge_count++;
            if (edge_count > 16) break;
            if (s_axil_awvalid && s_axil_wvalid && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1)) begin
                if (s_axil_awready !== s_axil_wready) fail("awready and wready raised apart");
                write_edge = edge_count;
            end
            if (s_axil_arvalid && s_axil_arready === 1'b1) read_edge = edge_count;
            if (s_axil_bready && s_axil_bvalid === 1'b1) begin
                write_response = edge_count - 1;
                if (s_axil_bresp !== bresp_expected) begin
                    fail($sformatf("write %03h answered bresp %0d, expected %0d", write_addr, s_axil_bresp,
                                   bresp_expected));
                end
            end
            if (s_axil_rready && s_axil_rvalid === 1'b1) begin
                read_response = edge_count - 1;
                data          = s_axil_rdata;
                if (s_axil_rresp !== rresp_expected) begin
                    fail($sformatf("read %03h answered rresp %0d, expected %0d", read_addr, s_axil_rresp,
                                   rresp_expected));
                end
            end
            ctl_edge();
            if (write_edge >= 0) s_axil_awvalid = 1'b0;
            if (write_edge >= 0) s_axil_wvalid = 1'b0;
            if (read_edge >= 0) s_axil_arvalid = 1'b0;
            if (write_response >= 0) s_axil_bready = 1'b0;
            if (read_response >= 0) s_axil_rready = 1'b0;
            if (lag > 0 && edge_count == lag) s_axil_arvalid = 1'b1;
        end
        axil_inputs_idle();
        if (read_response < 0 || write_response < 0) begin
            fail($sformatf("write %03h and read %03h did not complete in 16 edges", write_addr, read_addr));
            return;
        end

        // response edges
        expected = (read_addr[11:6] == ADDR_SENSOR[11:6]) ? 3 : 1;
        placed   = "alone";
        if (lag >= 0) begin
            axil_transfers += 2;
            taken_lag = read_edge - write_edge;
            span      = read_response - write_edge;
            placed    = $sformatf("%0d edges after a write", taken_lag);
            if (taken_lag < 0) begin
                fail($sformatf("read %03h taken %0d edges before the write offered with it", read_addr, -taken_lag));
                return;
            end
            if (taken_lag == 0) expected += 2;
            if (taken_lag == 1) expected += 1;
            ordered_lags[(taken_lag > 2) ? 2 : taken_lag]++;
            if (write_response != write_edge + 1) begin
                fail($sformatf("write %03h answered on edge %0d after it was taken, expected 1",
                               write_addr, write_response - write_edge));
            end
        end else begin
            axil_transfers++;
        end
        if (read_response != read_edge + expected) begin
            fail($sformatf("read %03h taken %s answered on edge %0d after it, expected %0d",
                           read_addr, placed, read_response - read_edge, expected));
        end
    endtask

    task automatic expect_ordered(input int lag, input logic [11:0] write_addr, input logic [31:0] write_data,
                                  input logic [3:0] write_strb, input logic [11:0] read_addr,
                                  input logic [31:0] value, input string what,
                                  input logic [1:0] bresp_expected = RESP_OKAY,
                                  input logic [1:0] rresp_expected = RESP_OKAY);
        logic [31:0] data;
        int          taken_lag;
        int          span;
        ordered_access(lag, write_addr, write_data, write_strb, read_addr, data, taken_lag, span,
                       bresp_expected, rresp_expected);
        if (data !== value) begin
            fail($sformatf("%s, taken %0d edges after the write, reads %08h, expected %08h",
                           what, taken_lag, data, value));
        end
    endtask

    // With the alarm held, DROOP_CYCLES counts every clk cycle. The clear
    // cannot act before the clk edge after the one that took the write, and
    // the value read is at most one clk cycle older than the edge that
    // raises rvalid, so the read is at most 2 * span - 2.
    task automatic counting_clear(input int lag);
        logic [31:0] data;
        int          taken_lag;
        int          span;
        ordered_access(lag, ADDR_STAT_CLEAR, 32'h1, 4'hF, ADDR_DROOP_CYCLES, data, taken_lag, span);
        if (span == 0) return;
        if ($isunknown(data) || data > 32'(2 * span - 2)) begin
            fail($sformatf("DROOP_CYCLES taken %0d edges after STAT_CLEAR reads %0d, at most %0d after the clear",
                           taken_lag, data, 2 * span - 2));
        end
    endtask

    // Mixed traffic with gaps, back-pressure and short droop pulses
    task automatic test_random();
        int droop_total;
        int length;
        drv_gap_pct       = 10;
        ready_random      = 1'b1;
        ready_high_pct    = 70;
        ready_long_permil = 2;
        ready_long_max    = 100;
        write_register(ADDR_STAT_CLEAR, 32'h1);
        clear_case_counts();
        load_case("random");
        monitor_start(MON_CHECK);
        stream_start();
        droop_total = 0;
        while (!(drv_done && mon_sides_done >= mon_sides_expected)) begin
            ticks(50 + int'($urandom % 200));
            length = 1 + int'($urandom % 40);
            hje_sensor_stim::droop_in = 1'b1;
            ticks(length);
            hje_sensor_stim::droop_in = 1'b0;
            droop_total += length;
        end
        add_case_counts();
        ticks(30);
        check_counters("after random traffic");
        expect_register(ADDR_DROOP_CYCLES, 32'(droop_total), "DROOP_CYCLES after random droop pulses");
    endtask

    // Power-up values read before any write. Then both pins cut a THRESH
    // write, a THRESH read or a CTRL read at each clk cycle of it and rise
    // in each order, so that the control clock stops with a sensor access
    // in flight. The sensor keeps its registers through these resets, and a
    // cut write may or may not take effect.
    task automatic test_sensor_power_up();
        logic [31:0] data;
        logic [31:0] value;
        bit          ok;
        bit          done;
        int          cut;
        if (!$test$plusargs("verilator+rand+reset+2")) begin
            $display("NOTE power-up from the simulator's initial state, without +verilator+rand+reset+2");
        end
        if (hje_sensor_stim::early_accesses == 0) begin
            expect_register(ADDR_THRESH, 32'h0258, "THRESH after power-up");
            expect_register(ADDR_CTRL, 32'h0, "CTRL after power-up");
        end else begin
            $display("NOTE sensor access on an edge of the initial values, power-up values not checked");
            read_register(ADDR_THRESH, thresh_value);
            thresh_other = thresh_value;
            write_register(ADDR_CTRL, 32'h0);
        end

        cut = 0;
        for (int round = 0; round < 36; round++) begin
            value = 32'h0200 + 32'(round);
            done  = 1'b0;
            if (round < 12) thresh_other = value;
            fork
                begin
                    case (round / 12)
                        0: begin
                            axil_write(ADDR_THRESH, value, 4'hF, ok);
                            if (ok) thresh_value = value;
                        end
                        1:       axil_read(ADDR_THRESH, data, ok);
                        default: axil_read(ADDR_CTRL, data, ok);
                    endcase
                    done = 1'b1;
                end
            join_none
            ctl_sample();
            tick();
            ticks(round % 12);
            if (hje_sensor_stim::select_pin === 1'b1) cut++;
            both_reset_assert();
            ticks(16);
            both_reset_release(round % 3);
            wait (done);
            axil_abort = 1'b0;
            ticks(8);
            read_register(ADDR_THRESH, data);
            thresh_check(data, "after both resets");
            expect_register(ADDR_CTRL, 32'h0, "CTRL after both resets");
        end
        if (cut == 0) fail("no sensor access in flight when both pins fell");
        $display("sensor: %0d control clock edges, %0d in reset, %0d accesses, %0d cut by both pins",
                 hje_sensor_stim::edges, hje_sensor_stim::edges_in_reset, hje_sensor_stim::accesses, cut);
    endtask

    // Each lane holds 64 probes of four hits, 256 key reads at one a cycle
    // (Specification, section 2.1). The case gives every lane a probe in the
    // first two beats and never lets one run dry, so the last match reaches
    // the port at most 1 + 255 + 29 cycles after the side's first beat
    // (latency limit, section 2.3), and the tlast beat at most two cycles
    // later, behind the lane's end marker. Four credits cover the loop from
    // the packer (section 4), so the port must carry a beat in every cycle
    // between the first and the last full beat.
    task automatic test_result_rate();
        // past the clear
        ticks(300);
        rate_start();
        play_case("result_rate");
        rate_check(0, 1 + 255 + LATENCY_LIMIT + 2, 1'b1, 0);
    endtask

    // A lane serves one single-hit probe a cycle, one bucket read and one
    // key read (section 2.4), and takes a request in every cycle, end lanes
    // included (section 4). 600 matches thus leave it in 600 cycles, the
    // first within the latency limit, and the tlast beat follows the last
    // within two cycles. The port must carry a beat in every cycle from the
    // first match to the last.
    task automatic test_lane_rate();
        // past the clear
        ticks(300);
        rate_start();
        play_case("lane_rate");
        for (int lane = 0; lane < 4; lane++) begin
            rate_check(lane, 599 + LATENCY_LIMIT + 2, 1'b0, 0);
        end
    endtask

    // With no match to send, a probe side over all lanes costs each lane one
    // bucket read a tuple, and the input is never held off during a probe
    // side (section 2.4)
    task automatic test_input_rate();
        int held;

        // past the clear
        ticks(300);
        rate_start();
        play_case("input_rate");
        held = input_held.exists(0) ? input_held[0] : 0;
        $display("probe side 0: %0d beats accepted in %0d cycles, %0d cycles held off",
                 count_mem[6], probe_last_cycle - probe_first_cycle + 1, held);
        if (held != 0) fail($sformatf("tuple input held off for %0d cycles during the probe side", held));
    endtask

    // ==============================================================
    // Main
    // ==============================================================

    initial begin : main
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888889;
        void'($urandom(seed));

        cycle             = 0;
        cycle_limit       = 60000;
        errors            = 0;
        drv_running       = 1'b0;
        drv_gap_pct       = 0;
        ready_random      = 1'b0;
        ready_after_last  = 0;
        ready_low_left    = 0;
        mon_mode          = MON_OFF;
        quiet_from        = '1;
        quiet_to          = '0;
        matches_received  = 0;
        tlast_seen        = 1'b0;
        barrier_violations = 0;
        empty_last_beats  = 0;
        phase_check_on    = 1'b0;
        axil_abort        = 1'b1;
        test_mode_done    = 1'b0;
        axil_transfers    = 0;
        slverr_answers    = 0;
        core_fall_cycle   = 2;
        core_rise_cycle   = '1;
        ctl_edges_since_fall = 0;
        ctl_edges_since_rise = 0;
        prev_phase        = 1'b0;
        prev_res_valid    = 1'b0;
        prev_res_ready    = 1'b0;
        rate_trace_on     = 1'b0;
        clear_case_counts();

        // Both pins start high and fall a moment later, because the
        // reset synchronizers act on a falling edge and a netlist may start
        // from any state. test_mode is static, so it is set first.
        rst_n        = 1'b1;
        ctl_rst_n    = 1'b1;
        test_mode    = 1'b0;
        #0.05;
        rst_n        = 1'b0;
        ctl_rst_n    = 1'b0;
        hje_sensor_stim::watch_on = 1'b1;
        scan_en      = 1'b0;
        scan_in      = '0;
        s_tup_tvalid = 1'b0;
        m_res_tready = 1'b1;
        axil_inputs_idle();
        s_axil_awaddr = '0;
        s_axil_wdata  = '0;
        s_axil_wstrb  = '0;
        s_axil_araddr = '0;
        hje_sensor_stim::droop_in     = 1'b0;
        hje_sensor_stim::voltage_code = 16'd700;
        hje_sensor_stim::temp_code    = 16'd520;

        case (test_name)
            "workload", "partitions", "full_lane", "ctl_reset": cycle_limit = 40000;
            default:                                             cycle_limit = 25000;
        endcase

        fork
            forever begin
                #(period_ns / 2.0) clk = ~clk;
            end
        join_none

        // power-up reset, both pins together. The sensor power-up test
        // checks the first control clock edge, and alone it takes the
        // release order from its seed.
        ticks(20);
        if (test_name == "sensor_power_up") begin
            both_reset_release(seed % 3);
            axil_abort = 1'b0;
        end else if (test_name == "both_resets") begin
            both_reset_release(0);
            axil_abort = 1'b0;
        end else begin
            core_reset_release();
            ctl_reset_release();
            phase_check_resume();
        end
        ticks(8);

        case (test_name)
            "workload":        test_workload();
            "latency": begin
                test_latency();
                test_result_rate();
                test_lane_rate();
                test_input_rate();
            end
            "partitions":      test_partitions();
            "hazards":         test_hazards();
            "full_lane":       test_full_lane();
            "backpressure":    test_backpressure();
            "core_reset":      test_core_reset();
            "ctl_reset":       test_ctl_reset();
            "both_resets": begin
                test_sensor_power_up();
                test_both_resets();
            end
            "axil":            test_axil();
            "random":          test_random();
            "sensor_power_up": test_sensor_power_up();
            "result_rate":     test_result_rate();
            "lane_rate":       test_lane_rate();
            "input_rate":      test_input_rate();
            default:           fail($sformatf("unknown test %s", test_name));
        endcase

        ticks(20);
        sensor_fault_check();
        $display("test %s: %0d cycles, %0d matches received, %0d AXI4-Lite transfers",
                 test_name, cycle, matches_received, axil_transfers);
        if (barrier_violations > 0) begin
            $display("%0d beats accepted right after a tlast", barrier_violations);
        end
        if (errors == 0) $display("BENCH PASS");
        else $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
