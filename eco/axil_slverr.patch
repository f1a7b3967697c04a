# ------------------------------------------------------------------
# axil_slverr.patch
# SLVERR for unmapped AXI4-Lite addresses, RTL
# ------------------------------------------------------------------

diff -ru a/rtl/hje_axil_slave.sv b/rtl/hje_axil_slave.sv
--- a/rtl/hje_axil_slave.sv
+++ b/rtl/hje_axil_slave.sv
@@ -38,7 +38,9 @@
     output logic        read_enable,
     output logic [9:0]  read_address,
     input  logic        read_done,
-    input  logic [31:0] read_data
+    input  logic [31:0] read_data,
+    input  logic        write_unmapped,
+    input  logic        read_unmapped
 );
 
     logic       write_ready;
@@ -57,10 +59,15 @@
     assign s_axil_awready = write_ready & rst_n;
     assign s_axil_wready  = write_ready & rst_n;
     assign s_axil_bvalid  = write_response & rst_n;
-    assign s_axil_bresp   = 2'b00;
     assign s_axil_arready = read_ready & rst_n;
     assign s_axil_rvalid  = read_response & rst_n;
-    assign s_axil_rresp   = 2'b00;
+
+    // Error responses
+    // No new request is accepted while a response waits, so the address
+    // registers still hold the address of the answered transfer and the
+    // code is decoded from them. SLVERR is 2'b10.
+    assign s_axil_bresp = {s_axil_bvalid & write_unmapped, 1'b0};
+    assign s_axil_rresp = {s_axil_rvalid & read_unmapped, 1'b0};
 
     assign write_accept = s_axil_awvalid & s_axil_wvalid & s_axil_awready;
     assign read_accept  = s_axil_arvalid & s_axil_arready;
diff -ru a/rtl/hje_csr.sv b/rtl/hje_csr.sv
--- a/rtl/hje_csr.sv
+++ b/rtl/hje_csr.sv
@@ -16,6 +16,8 @@
     input  logic [9:0]  read_address,
     output logic        read_done,
     output logic [31:0] read_data,
+    output logic        write_unmapped,
+    output logic        read_unmapped,
 
     // Counters and status on the core clock
     input  logic [31:0] build_tuple_count,
@@ -59,7 +61,20 @@
     logic        sensor_done;
     logic [31:0] register_data;
 
+    // Mapped words
+    function automatic logic mapped(input logic [9:0] address);
+        case (address)
+            ADDRESS_ID, ADDRESS_STATUS, ADDRESS_STAT_CLEAR: return 1'b1;
+            ADDRESS_BUILD_TUPLES, ADDRESS_PROBE_TUPLES:     return 1'b1;
+            ADDRESS_MATCHES, ADDRESS_DROPS, ADDRESS_HOPS:   return 1'b1;
+            ADDRESS_SIDES, ADDRESS_DROOP_CYCLES:            return 1'b1;
+            default:                                        return address[9:4] == ADDRESS_SENSOR;
+        endcase
+    endfunction
+
     // Address decode
+    assign write_unmapped = !mapped(write_address);
+    assign read_unmapped  = !mapped(read_address);
     assign write_sensor = write_enable && write_address[9:4] == ADDRESS_SENSOR;
     assign read_sensor  = read_enable && read_address[9:4] == ADDRESS_SENSOR;
 
diff -ru a/rtl/hje_top.sv b/rtl/hje_top.sv
--- a/rtl/hje_top.sv
+++ b/rtl/hje_top.sv
@@ -483,6 +483,8 @@
     logic [9:0]  read_address;
     logic        read_done;
     logic [31:0] read_data;
+    logic        write_unmapped;
+    logic        read_unmapped;
 
     hje_axil_slave u_axil_slave (
         .clk               (control_clk),
@@ -511,7 +513,9 @@
         .read_enable       (read_enable),
         .read_address      (read_address),
         .read_done         (read_done),
-        .read_data         (read_data)
+        .read_data         (read_data),
+        .write_unmapped    (write_unmapped),
+        .read_unmapped     (read_unmapped)
     );
 
     hje_csr u_csr (
@@ -525,6 +529,8 @@
         .read_address      (read_address),
         .read_done         (read_done),
         .read_data         (read_data),
+        .write_unmapped    (write_unmapped),
+        .read_unmapped     (read_unmapped),
         .build_tuple_count (build_tuple_count),
         .probe_tuple_count (probe_tuple_count),
         .match_count       (match_count),
