diff -ru a/rtl/cve_apb_regs.v b/rtl/cve_apb_regs.v
--- a/rtl/cve_apb_regs.v	2026-12-23 19:21:21.435008188 +0000
+++ b/rtl/cve_apb_regs.v	2026-12-23 19:21:30.876904201 +0000
@@ -26,7 +26,10 @@
     input  wire         acknowledge,
     input  wire [255:0] counters,
     input  wire         config_needed,
-    output wire [311:0] config_data
+    output wire [311:0] config_data,
+
+    // status of the cascades, from clk
+    input  wire [3:0]   cascade_busy
 );
 
     localparam integer SAMPLES = `CVE_SAMPLES;
@@ -81,6 +84,22 @@
         .sync_out (needed_sync)
     );
 
+    // Each cascade's busy level has a synchronizer of its own, held by the core reset
+    // alone like the configuration request, so that the bits run through an APB reset.
+    wire [3:0] cascade_busy_sync;
+
+    genvar cascade;
+    generate
+        for (cascade = 0; cascade < 4; cascade = cascade + 1) begin : g_busy_sync
+            cve_sync u_busy_sync (
+                .clk      (pclk),
+                .rst_n    (core_rst_n),
+                .async_in (cascade_busy[cascade]),
+                .sync_out (cascade_busy_sync[cascade])
+            );
+        end
+    endgenerate
+
     // address decode
     wire       access      = apb_sel & apb_enable;
     wire       at_ctrl     = (apb_addr == 12'h000);
@@ -105,7 +124,7 @@
     always @(*) begin
         read_value = 32'd0;
         if (at_status)
-            read_value = {30'd0, needed_sync | !core_rst_n, busy};
+            read_value = {24'd0, cascade_busy_sync, 2'd0, needed_sync | !core_rst_n, busy};
         if (at_clear)
             read_value = {8'd0, stage_clear_depth};
         if (at_samples)
diff -ru a/rtl/cve_top.v b/rtl/cve_top.v
--- a/rtl/cve_top.v	2026-12-23 19:21:21.436045853 +0000
+++ b/rtl/cve_top.v	2026-12-23 19:21:30.876611753 +0000
@@ -240,6 +240,7 @@
     wire         acknowledge;
     wire [255:0] counters;
     wire [3:0]   stat_eval;
+    wire [3:0]   stat_busy;
     wire         apb_ready_q;
 
     cve_apb_regs u_apb_regs (
@@ -259,7 +260,8 @@
         .acknowledge    (acknowledge),
         .counters       (counters),
         .config_needed  (config_needed),
-        .config_data    (config_data)
+        .config_data    (config_data),
+        .cascade_busy   (stat_busy)
     );
 
     cve_apb_regs_core u_apb_regs_core (
@@ -305,7 +307,7 @@
         .cfg_origin_y    (cfg_origin_y[15:0]),
         .cfg_clear_depth (cfg_clear_depth[23:0]),
         .stat_eval       (stat_eval[0]),
-        .stat_busy       (),
+        .stat_busy       (stat_busy[0]),
         .scan_en         (scan_en),
         .scan_in         (scan_in[7:0]),
         .scan_out        (scan_out[7:0])
@@ -333,7 +335,7 @@
         .cfg_origin_y    (cfg_origin_y[31:16]),
         .cfg_clear_depth (cfg_clear_depth[47:24]),
         .stat_eval       (stat_eval[1]),
-        .stat_busy       (),
+        .stat_busy       (stat_busy[1]),
         .scan_en         (scan_en),
         .scan_in         (scan_in[15:8]),
         .scan_out        (scan_out[15:8])
@@ -361,7 +363,7 @@
         .cfg_origin_y    (cfg_origin_y[47:32]),
         .cfg_clear_depth (cfg_clear_depth[71:48]),
         .stat_eval       (stat_eval[2]),
-        .stat_busy       (),
+        .stat_busy       (stat_busy[2]),
         .scan_en         (scan_en),
         .scan_in         (scan_in[23:16]),
         .scan_out        (scan_out[23:16])
@@ -389,7 +391,7 @@
         .cfg_origin_y    (cfg_origin_y[63:48]),
         .cfg_clear_depth (cfg_clear_depth[95:72]),
         .stat_eval       (stat_eval[3]),
-        .stat_busy       (),
+        .stat_busy       (stat_busy[3]),
         .scan_en         (scan_en),
         .scan_in         (scan_in[31:24]),
         .scan_out        (scan_out[31:24])
