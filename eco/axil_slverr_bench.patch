# ------------------------------------------------------------------
# axil_slverr_bench.patch
# SLVERR for unmapped AXI4-Lite addresses, benches
# ------------------------------------------------------------------

diff -ru a/tb/hje_tb.sv b/tb/hje_tb.sv
--- a/tb/hje_tb.sv
+++ b/tb/hje_tb.sv
@@ -29,6 +29,14 @@
     localparam logic [11:0] ADDR_SENSOR       = 12'h100;
     localparam logic [11:0] ADDR_THRESH       = 12'h10C;
     localparam logic [11:0] ADDR_CTRL         = 12'h110;
+    localparam logic [11:0] ADDR_UNMAPPED     = 12'h00C;
+    localparam logic [11:0] ADDR_ABOVE_SENSOR = 12'h140;
+    localparam logic [11:0] ADDR_THRESH_ALIAS = 12'h50C;
+
+    localparam logic [1:0]  RESP_OKAY   = 2'b00;
+    localparam logic [1:0]  RESP_SLVERR = 2'b10;
+
+    localparam int MAP_MAX = 256;
 
     localparam int COUNTERS = 6;
 
@@ -189,6 +197,7 @@
     int unsigned axil_write_cycle;
     int          axil_transfers;
     int          ordered_lags [3];
+    int          slverr_answers;
 
     task automatic fail(input string text);
         errors++;
@@ -600,8 +609,9 @@
     endtask
 
     task automatic core_reset_release();
-        rst_n           = 1'b1;
-        core_rise_cycle = cycle;
+        rst_n               = 1'b1;
+        core_rise_cycle     = cycle;
+        background_unmapped = 1'b1;
     endtask
 
     // A reset master drops its valids at once
@@ -653,7 +663,7 @@
     endtask
 
     task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
-                              output bit ok);
+                              output bit ok, input logic [1:0] response = RESP_OKAY);
         bit address_done;
         bit data_done;
         ok = 1'b0;
@@ -683,7 +693,9 @@
             ctl_sample();
             if (axil_abort) return;
             if (s_axil_bvalid === 1'b1) begin
-                if (s_axil_bresp !== 2'b00) fail($sformatf("write %03h answered bresp %0d", addr, s_axil_bresp));
+                if (s_axil_bresp !== response) begin
+                    fail($sformatf("write %03h answered bresp %0d, expected %0d", addr, s_axil_bresp, response));
+                end
                 ctl_edge();
                 if (axil_abort) return;
                 s_axil_bready = 1'b0;
@@ -693,10 +705,12 @@
             if (axil_abort) return;
         end
         axil_transfers++;
+        if (response == RESP_SLVERR) slverr_answers++;
         ok = 1'b1;
     endtask
 
-    task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output bit ok);
+    task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output bit ok,
+                             input logic [1:0] response = RESP_OKAY);
         ok   = 1'b0;
         data = 'x;
         ctl_sample();
@@ -722,7 +736,9 @@
             if (axil_abort) return;
             if (s_axil_rvalid === 1'b1) begin
                 data = s_axil_rdata;
-                if (s_axil_rresp !== 2'b00) fail($sformatf("read %03h answered rresp %0d", addr, s_axil_rresp));
+                if (s_axil_rresp !== response) begin
+                    fail($sformatf("read %03h answered rresp %0d, expected %0d", addr, s_axil_rresp, response));
+                end
                 ctl_edge();
                 if (axil_abort) return;
                 s_axil_rready = 1'b0;
@@ -732,20 +748,22 @@
             if (axil_abort) return;
         end
         axil_transfers++;
+        if (response == RESP_SLVERR) slverr_answers++;
         ok = 1'b1;
     endtask
 
     task automatic write_register(input logic [11:0] addr, input logic [31:0] data,
-                                  input logic [3:0] strb = 4'hF);
+                                  input logic [3:0] strb = 4'hF, input logic [1:0] response = RESP_OKAY);
         bit ok;
-        axil_write(addr, data, strb, ok);
+        axil_write(addr, data, strb, ok, response);
         if (!ok) fail($sformatf("write %03h did not complete", addr));
     endtask
 
-    task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what);
+    task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string what,
+                                   input logic [1:0] response = RESP_OKAY);
         logic [31:0] data;
         bit          ok;
-        axil_read(addr, data, ok);
+        axil_read(addr, data, ok, response);
         if (!ok) fail($sformatf("read %03h did not complete", addr));
         else if (data !== value) fail($sformatf("%s at %03h reads %08h, expected %08h", what, addr, data, value));
     endtask
@@ -767,19 +785,40 @@
     // Background traffic, with THRESH left uncertain by an aborted write
     bit          background_run;
     bit          background_idle = 1'b1;
+    bit          background_unmapped;
     logic [31:0] thresh_value = 32'h0258;
     logic [31:0] thresh_other = 32'h0258;
 
+    task automatic thresh_check(input logic [31:0] data, input string where);
+        if (data !== thresh_value && data !== thresh_other) begin
+            fail($sformatf("THRESH reads %08h %s, expected %08h", data, where, thresh_value));
+        end
+        thresh_value = data;
+        thresh_other = data;
+    endtask
+
+    // The first round after each reset, and every fourth, starts with
+    // unmapped accesses
     task automatic axil_background();
         logic [31:0] data;
         logic [31:0] value;
         bit          ok;
+        int          round;
         background_idle = 1'b0;
+        round           = 0;
         while (background_run) begin
             if (axil_abort) begin
+                background_unmapped = 1'b1;
                 tick();
                 continue;
             end
+            if (background_unmapped || round % 4 == 0) begin
+                background_unmapped = 1'b0;
+                axil_read(ADDR_UNMAPPED, data, ok, RESP_SLVERR);
+                if (ok && data !== 32'h0) fail($sformatf("unmapped read %08h in background traffic", data));
+                axil_write(ADDR_THRESH_ALIAS, 32'hFFFF_FFFF, 4'hF, ok, RESP_SLVERR);
+            end
+            round++;
             axil_read(ADDR_ID, data, ok);
             if (ok && data !== ID_VALUE) fail($sformatf("ID reads %08h in background traffic", data));
             value = 32'h0200 + 32'($urandom % 512);
@@ -843,6 +882,137 @@
     endtask
 
     // ==============================================================
+    // Register map walk
+    // ==============================================================
+
+    logic [63:0] map_mem [0:MAP_MAX-1];
+    int          map_count;
+
+    task automatic load_map();
+        $readmemh("tests/cases/axil_map.hex", map_mem);
+        map_count = 0;
+        while (map_count < MAP_MAX && map_mem[map_count][63:56] !== 8'hFF) map_count++;
+        if (map_count == 0 || map_count == MAP_MAX) fail("case axil_map not read, run tests/generate_cases.py");
+    endtask
+
+    function automatic bit map_write(input int index);
+        return map_mem[index][56];
+    endfunction
+
+    function automatic logic [11:0] map_address(input int index);
+        return map_mem[index][43:32];
+    endfunction
+
+    function automatic logic [1:0] map_response(input int index);
+        return map_mem[index][53:52];
+    endfunction
+
+    function automatic int map_next(input int index, input bit write);
+        int next;
+        next = index;
+        while (next < map_count && map_write(next) != write) next++;
+        return next;
+    endfunction
+
+    task automatic map_check_data(input int index, input logic [31:0] data, input string how);
+        if (map_mem[index][48] && data !== map_mem[index][31:0]) begin
+            fail($sformatf("map read %03h %s reads %08h, expected %08h", map_address(index), how, data,
+                           map_mem[index][31:0]));
+        end
+    endtask
+
+    // One access at a time, each read with its response edge checked
+    task automatic map_walk();
+        logic [31:0] data;
+        int          taken_lag;
+        int          span;
+        for (int index = 0; index < map_count; index++) begin
+            if (map_write(index)) begin
+                write_register(map_address(index), map_mem[index][31:0], 4'hF, map_response(index));
+            end else begin
+                ordered_access(-1, ADDR_ID, 32'h0, 4'h0, map_address(index), data, taken_lag, span,
+                               RESP_OKAY, map_response(index));
+                map_check_data(index, data, "alone");
+            end
+        end
+    endtask
+
+    // Back to back: the valid stays high and the next request follows on
+    // the edge after each handshake. A response must belong to the oldest
+    // request taken and not yet answered.
+    task automatic map_burst(input bit write);
+        int    offer;
+        int    answer;
+        int    taken;
+        int    answered;
+        int    quiet;
+        bit    handshake;
+        string kind;
+        if (write) kind = "write";
+        else kind = "read";
+        offer    = map_next(0, write);
+        answer   = offer;
+        taken    = 0;
+        answered = 0;
+        ctl_sample();
+        ctl_edge();
+        if (write) begin
+            s_axil_bready  = 1'b1;
+            s_axil_awaddr  = map_address(offer);
+            s_axil_wdata   = map_mem[offer][31:0];
+            s_axil_wstrb   = 4'hF;
+            s_axil_awvalid = offer < map_count;
+            s_axil_wvalid  = offer < map_count;
+        end else begin
+            s_axil_rready  = 1'b1;
+            s_axil_araddr  = map_address(offer);
+            s_axil_arvalid = offer < map_count;
+        end
+        quiet = 0;
+        while (answer < map_count && quiet < 16) begin
+            ctl_sample();
+            quiet++;
+            if (write) handshake = s_axil_awvalid && s_axil_awready === 1'b1 && s_axil_wready === 1'b1;
+            else handshake = s_axil_arvalid && s_axil_arready === 1'b1;
+            if (write ? s_axil_bvalid === 1'b1 : s_axil_rvalid === 1'b1) begin
+                if (answered >= taken) fail($sformatf("%s burst: response without a request", kind));
+                if ((write ? s_axil_bresp : s_axil_rresp) !== map_response(answer)) begin
+                    fail($sformatf("%s %03h back to back answered %0d, expected %0d", kind, map_address(answer),
+                                   write ? s_axil_bresp : s_axil_rresp, map_response(answer)));
+                end
+                if (!write) map_check_data(answer, s_axil_rdata, "back to back");
+                answered++;
+                axil_transfers++;
+                answer = map_next(answer + 1, write);
+                quiet  = 0;
+            end
+            ctl_edge();
+            if (handshake) begin
+                taken++;
+                offer = map_next(offer + 1, write);
+                if (write) begin
+                    s_axil_awaddr  = map_address(offer);
+                    s_axil_wdata   = map_mem[offer][31:0];
+                    s_axil_awvalid = offer < map_count;
+                    s_axil_wvalid  = offer < map_count;
+                end else begin
+                    s_axil_araddr  = map_address(offer);
+                    s_axil_arvalid = offer < map_count;
+                end
+            end
+        end
+        if (write) begin
+            s_axil_awvalid = 1'b0;
+            s_axil_wvalid  = 1'b0;
+            s_axil_bready  = 1'b0;
+        end else begin
+            s_axil_arvalid = 1'b0;
+            s_axil_rready  = 1'b0;
+        end
+        if (answer < map_count) fail($sformatf("%s burst stopped after %0d responses", kind, answered));
+    endtask
+
+    // ==============================================================
     // Tests
     // ==============================================================
 
@@ -920,6 +1090,7 @@
             ticks(16);
             if (axil_transfers == transfers) fail("no AXI4-Lite transfer completed during the core reset");
             core_reset_release();
+            transfers = slverr_answers;
             load_case("reset_after");
             monitor_start(MON_CHECK);
             stream_start();
@@ -927,33 +1098,46 @@
             add_case_counts();
             ticks(30);
             background_stop();
+            if (slverr_answers == transfers) fail($sformatf("no unmapped access answered after core reset %0d", index));
             check_counters($sformatf("after core reset %0d", index));
             background_start();
         end
         background_stop();
     endtask
 
-    // Control reset at each clk cycle of a transfer, core traffic running
+    // Control reset at each clk cycle of a transfer, core traffic running.
+    // The transfers cut are a write and a read of THRESH, then a write and
+    // a read of an unmapped address.
     task automatic test_ctl_reset();
         logic [31:0] data;
         logic [31:0] value;
         bit          ok;
         bit          written;
+        bit          unmapped;
         load_case("control_traffic");
         monitor_start(MON_CHECK);
         stream_start();
-        for (int offset = 0; offset < 16; offset++) begin
-            value   = 32'h0300 + 32'(offset);
-            written = 1'b0;
+        for (int offset = 0; offset < 32; offset++) begin
+            unmapped = offset >= 16;
+            value    = 32'h0300 + 32'(offset);
+            written  = 1'b0;
             fork
                 begin
-                    if (offset < 8) begin
-                        axil_write(ADDR_THRESH, value, 4'hF, ok);
-                        written = ok;
-                    end else begin
-                        axil_read(ADDR_THRESH, data, ok);
-                        if (ok && data !== thresh_value) fail($sformatf("THRESH reads %08h before reset", data));
-                    end
+                    case (offset / 8)
+                        0: begin
+                            axil_write(ADDR_THRESH, value, 4'hF, ok);
+                            written = ok;
+                        end
+                        1: begin
+                            axil_read(ADDR_THRESH, data, ok);
+                            if (ok && data !== thresh_value) fail($sformatf("THRESH reads %08h before reset", data));
+                        end
+                        2: axil_write(ADDR_ABOVE_SENSOR, value, 4'hF, ok, RESP_SLVERR);
+                        default: begin
+                            axil_read(ADDR_ABOVE_SENSOR, data, ok, RESP_SLVERR);
+                            if (ok && data !== 32'h0) fail($sformatf("unmapped read %08h before reset", data));
+                        end
+                    endcase
                 end
                 begin
                     ctl_sample();
@@ -970,24 +1154,45 @@
 
             // access raised in reset, or in the first cycle allowed
             case (offset % 4)
-                1: offer_through_reset(1'b0, 32'h0, data, ok);
+                1: begin
+                    if (unmapped) begin
+                        offer_through_reset(1'b0, ADDR_UNMAPPED, 32'h0, RESP_SLVERR, data, ok);
+                        if (ok && data !== 32'h0) fail($sformatf("unmapped read %08h after control reset", data));
+                    end else begin
+                        offer_through_reset(1'b0, ADDR_THRESH, 32'h0, RESP_OKAY, data, ok);
+                        if (ok) thresh_check(data, "after control reset");
+                    end
+                end
+                2: begin
+                    ctl_reset_release();
+                    if (unmapped) begin
+                        axil_write(ADDR_THRESH_ALIAS, 32'hFFFF_FFFF, 4'hF, ok, RESP_SLVERR);
+                    end else begin
+                        axil_read(ADDR_UNMAPPED, data, ok, RESP_SLVERR);
+                        if (ok && data !== 32'h0) fail($sformatf("unmapped read %08h after control reset", data));
+                    end
+                end
                 3: begin
                     value = 32'h0380 + 32'(offset);
-                    offer_through_reset(1'b1, value, data, ok);
-                    if (ok) data = value;
+                    if (unmapped) begin
+                        offer_through_reset(1'b1, ADDR_THRESH_ALIAS, value, RESP_SLVERR, data, ok);
+                    end else begin
+                        offer_through_reset(1'b1, ADDR_THRESH, value, RESP_OKAY, data, ok);
+                        if (ok) begin
+                            thresh_value = value;
+                            thresh_other = value;
+                        end
+                    end
                 end
                 default: begin
                     ctl_reset_release();
                     axil_read(ADDR_THRESH, data, ok);
+                    if (ok) thresh_check(data, "after control reset");
                 end
             endcase
             if (!ok) fail("access after control reset did not complete");
-            else if (offset % 4 != 3 && data !== thresh_value && data !== thresh_other) begin
-                fail($sformatf("THRESH reads %08h after control reset, expected %08h", data, thresh_value));
-            end
-            thresh_value = data;
-            thresh_other = data;
-            expect_register(ADDR_THRESH, thresh_value, "THRESH after control reset");
+            read_register(ADDR_THRESH, data);
+            thresh_check(data, "after control reset");
             expect_register(ADDR_ID, ID_VALUE, "ID after control reset");
         end
         wait_case_done();
@@ -999,8 +1204,8 @@
     // A master on a reset of its own can hold a request through ctl_rst_n,
     // and the slave must take it on exactly the third ctl_clk edge after
     // release. The request is raised two edges before release.
-    task automatic offer_through_reset(input bit write, input logic [31:0] value,
-                                       output logic [31:0] data, output bit ok);
+    task automatic offer_through_reset(input bit write, input logic [11:0] address, input logic [31:0] value,
+                                       input logic [1:0] response, output logic [31:0] data, output bit ok);
         int    edge_count;
         bit    taken;
         string kind;
@@ -1011,14 +1216,14 @@
         ctl_sample();
         ctl_edge();
         if (write) begin
-            s_axil_awaddr  = ADDR_THRESH;
+            s_axil_awaddr  = address;
             s_axil_wdata   = value;
             s_axil_wstrb   = 4'hF;
             s_axil_awvalid = 1'b1;
             s_axil_wvalid  = 1'b1;
             s_axil_bready  = 1'b1;
         end else begin
-            s_axil_araddr  = ADDR_THRESH;
+            s_axil_araddr  = address;
             s_axil_arvalid = 1'b1;
             s_axil_rready  = 1'b1;
         end
@@ -1053,6 +1258,10 @@
         repeat (8) begin
             ctl_sample();
             if (write ? s_axil_bvalid === 1'b1 : s_axil_rvalid === 1'b1) begin
+                if ((write ? s_axil_bresp : s_axil_rresp) !== response) begin
+                    fail($sformatf("%s %03h held through control reset answered %0d, expected %0d", kind, address,
+                                   write ? s_axil_bresp : s_axil_rresp, response));
+                end
                 data = s_axil_rdata;
                 ok   = 1'b1;
                 ctl_edge();
@@ -1062,17 +1271,20 @@
         end
         axil_inputs_idle();
         if (ok) axil_transfers++;
+        if (ok && response == RESP_SLVERR) slverr_answers++;
     endtask
 
     // Both resets from mid-traffic, released in each order
     task automatic test_both_resets();
         int offsets [3] = '{260, 900, 1200};
+        int errors_before;
         for (int order = 0; order < 3; order++) begin
             background_start();
             start_noise("reset_noise");
             ticks(offsets[order]);
             both_reset_assert();
             ticks(16);
+            errors_before = slverr_answers;
             case (order)
                 0: begin
                     core_reset_release();
@@ -1105,6 +1317,9 @@
             add_case_counts();
             ticks(30);
             background_stop();
+            if (slverr_answers == errors_before) begin
+                fail($sformatf("no unmapped access answered after both resets, order %0d", order));
+            end
             check_counters($sformatf("after both resets, order %0d", order));
             expect_register(ADDR_ID, ID_VALUE, "ID after both resets");
         end
@@ -1116,13 +1331,16 @@
         int unsigned droop_start;
         int unsigned first_write;
         int          expected_droop;
-        logic [11:0] unmapped [10] = '{12'h00C, 12'h02C, 12'h030, 12'h0FC, 12'h140,
-                                       12'h1FC, 12'h200, 12'h404, 12'h800, 12'hFFC};
 
+        load_map();
         hje_sensor_stim::voltage_code = 16'd700;
         hje_sensor_stim::temp_code    = 16'd520;
         ticks(20);
 
+        // first access after power-up, on both channels at once
+        expect_ordered(0, ADDR_UNMAPPED, 32'hFFFF_FFFF, 4'hF, ADDR_ABOVE_SENSOR, 32'h0,
+                       "unmapped read after power-up", RESP_SLVERR, RESP_SLVERR);
+
         // identity and status
         expect_register(ADDR_SENSOR + 12'h00C, 32'h0258, "THRESH after power-up");
         expect_register(ADDR_ID, ID_VALUE, "ID");
@@ -1132,6 +1350,15 @@
         ticks(300);
         expect_register(ADDR_STATUS, 32'h2, "STATUS of an idle engine");
 
+        // map edges alone, then back to back on each channel and on both
+        map_walk();
+        map_burst(1'b1);
+        map_burst(1'b0);
+        fork
+            map_burst(1'b1);
+            map_burst(1'b0);
+        join
+
         // sensor window
         expect_register(ADDR_SENSOR, VT_ID_VALUE, "VT_ID");
         expect_register(ADDR_SENSOR + 12'h002, VT_ID_VALUE, "VT_ID with address bits [1:0] set");
@@ -1152,10 +1379,8 @@
         end
 
         // unmapped addresses
-        foreach (unmapped[index]) begin
-            write_register(unmapped[index], 32'hFFFF_FFFF);
-            expect_register(unmapped[index], 32'h0, "unmapped address");
-        end
+        write_register(ADDR_THRESH_ALIAS, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
+        expect_register(ADDR_THRESH_ALIAS, 32'h0, "unmapped address", RESP_SLVERR);
         expect_register(ADDR_THRESH, 32'h0271, "THRESH after unmapped writes");
         expect_register(ADDR_ID, ID_VALUE, "ID after unmapped writes");
 
@@ -1186,6 +1411,20 @@
         expect_ordered(1, ADDR_CTRL, 32'h0, 4'hF, ADDR_ID, ID_VALUE, "ID after a CTRL write");
         expect_ordered(0, ADDR_ID, 32'h0, 4'hF, ADDR_THRESH, 32'h0255, "THRESH after an ID write");
 
+        // unmapped against mapped on the same and the next two edges
+        for (int lag = 0; lag < 3; lag++) begin
+            expect_ordered(lag, ADDR_THRESH_ALIAS, 32'hFFFF_FFFF, 4'hF, ADDR_THRESH, 32'h0255,
+                           "THRESH after a write to its unmapped alias", RESP_SLVERR, RESP_OKAY);
+            expect_ordered(lag, ADDR_THRESH, 32'h0255, 4'hF, ADDR_THRESH_ALIAS, 32'h0,
+                           "unmapped alias after a THRESH write", RESP_OKAY, RESP_SLVERR);
+            expect_ordered(lag, ADDR_UNMAPPED, 32'hFFFF_FFFF, 4'hF, ADDR_UNMAPPED, 32'h0,
+                           "unmapped address after its write", RESP_SLVERR, RESP_SLVERR);
+            expect_ordered(lag, ADDR_ABOVE_SENSOR, 32'hFFFF_FFFF, 4'hF, ADDR_SENSOR + 12'h03C, 32'h0,
+                           "SENSOR[15] after a write above it", RESP_SLVERR, RESP_OKAY);
+            expect_ordered(lag, ADDR_STAT_CLEAR, 32'h0, 4'hF, ADDR_ABOVE_SENSOR, 32'h0,
+                           "unmapped read after a STAT_CLEAR write", RESP_OKAY, RESP_SLVERR);
+        end
+
         // droop from the sensor pin
         tick();
         hje_sensor_stim::droop_in = 1'b1;
@@ -1282,7 +1521,9 @@
     // raised on edge n - 1.
     task automatic ordered_access(input int lag, input logic [11:0] write_addr, input logic [31:0] write_data,
                                   input logic [3:0] write_strb, input logic [11:0] read_addr,
-                                  output logic [31:0] data, output int taken_lag, output int span);
+                                  output logic [31:0] data, output int taken_lag, output int span,
+                                  input logic [1:0] bresp_expected = RESP_OKAY,
+                                  input logic [1:0] rresp_expected = RESP_OKAY);
         int edge_count;
         int write_edge;
         int read_edge;
@@ -1324,12 +1565,18 @@
             if (s_axil_arvalid && s_axil_arready === 1'b1) read_edge = edge_count;
             if (s_axil_bready && s_axil_bvalid === 1'b1) begin
                 write_response = edge_count - 1;
-                if (s_axil_bresp !== 2'b00) fail($sformatf("write %03h answered bresp %0d", write_addr, s_axil_bresp));
+                if (s_axil_bresp !== bresp_expected) begin
+                    fail($sformatf("write %03h answered bresp %0d, expected %0d", write_addr, s_axil_bresp,
+                                   bresp_expected));
+                end
             end
             if (s_axil_rready && s_axil_rvalid === 1'b1) begin
                 read_response = edge_count - 1;
                 data          = s_axil_rdata;
-                if (s_axil_rresp !== 2'b00) fail($sformatf("read %03h answered rresp %0d", read_addr, s_axil_rresp));
+                if (s_axil_rresp !== rresp_expected) begin
+                    fail($sformatf("read %03h answered rresp %0d, expected %0d", read_addr, s_axil_rresp,
+                                   rresp_expected));
+                end
             end
             ctl_edge();
             if (write_edge >= 0) s_axil_awvalid = 1'b0;
@@ -1375,11 +1622,14 @@
 
     task automatic expect_ordered(input int lag, input logic [11:0] write_addr, input logic [31:0] write_data,
                                   input logic [3:0] write_strb, input logic [11:0] read_addr,
-                                  input logic [31:0] value, input string what);
+                                  input logic [31:0] value, input string what,
+                                  input logic [1:0] bresp_expected = RESP_OKAY,
+                                  input logic [1:0] rresp_expected = RESP_OKAY);
         logic [31:0] data;
         int          taken_lag;
         int          span;
-        ordered_access(lag, write_addr, write_data, write_strb, read_addr, data, taken_lag, span);
+        ordered_access(lag, write_addr, write_data, write_strb, read_addr, data, taken_lag, span,
+                       bresp_expected, rresp_expected);
         if (data !== value) begin
             fail($sformatf("%s, taken %0d edges after the write, reads %08h, expected %08h",
                            what, taken_lag, data, value));
@@ -1460,6 +1710,7 @@
         axil_abort        = 1'b1;
         test_mode_done    = 1'b0;
         axil_transfers    = 0;
+        slverr_answers    = 0;
         core_fall_cycle   = 2;
         core_rise_cycle   = '1;
         ctl_edges_since_fall = 0;
diff -ru a/tests/sim/hje_checks_tb.sv b/tests/sim/hje_checks_tb.sv
--- a/tests/sim/hje_checks_tb.sv
+++ b/tests/sim/hje_checks_tb.sv
@@ -74,9 +74,9 @@
     );
 
     // Control outputs
-    wire [8:0] control = {ctl_phase, s_tup_tready, m_res_tvalid, s_axil_awready,
-                          s_axil_wready, s_axil_bvalid, s_axil_arready,
-                          s_axil_rvalid, ^scan_out};
+    wire [12:0] control = {ctl_phase, s_tup_tready, m_res_tvalid, s_axil_awready,
+                           s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready,
+                           s_axil_rvalid, s_axil_rresp, ^scan_out};
 
     always @(negedge clk) begin
         if (checking) begin
