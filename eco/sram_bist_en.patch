--- a/rtl/ttm_core.sv
+++ b/rtl/ttm_core.sv
@@ -171,6 +171,7 @@
     logic              reinit;
     logic              mbist_busy;
     logic              bist_en;
+    logic              sram_bist_en;
     logic              bist_clear;
     logic              sp_access;
     logic              sp_access_low;
@@ -571,6 +572,11 @@
         .status          (mbist_status)
     );
 
+    // bist_en is a scan cell and toggles with the shifted data. The macros
+    // check no timing on their BIST select, so it is held low while
+    // test_mode is high, which covers scan shift and capture.
+    assign sram_bist_en = bist_en & ~test_mode;
+
     // ------------------------------------------------------------------------
     // Memories
     // ------------------------------------------------------------------------
@@ -585,7 +591,7 @@
         .addr         (frame_addr[0]),
         .wdata        (frame_wdata[0]),
         .rdata        (frame_rdata[0]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (sp_access),
         .bist_write   (sp_write),
@@ -607,7 +613,7 @@
         .addr         (frame_addr[1]),
         .wdata        (frame_wdata[1]),
         .rdata        (frame_rdata[1]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (sp_access),
         .bist_write   (sp_write),
@@ -629,7 +635,7 @@
         .addr         (frame_addr[2]),
         .wdata        (frame_wdata[2]),
         .rdata        (frame_rdata[2]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (sp_access),
         .bist_write   (sp_write),
@@ -651,7 +657,7 @@
         .addr         (frame_addr[3]),
         .wdata        (frame_wdata[3]),
         .rdata        (frame_rdata[3]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (sp_access),
         .bist_write   (sp_write),
@@ -673,7 +679,7 @@
         .addr         (code_addr[0]),
         .wdata        (code_wdata[0]),
         .rdata        (code_rdata[0]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (sp_access),
         .bist_write   (sp_write),
@@ -695,7 +701,7 @@
         .addr         (code_addr[1]),
         .wdata        (code_wdata[1]),
         .rdata        (code_rdata[1]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (sp_access),
         .bist_write   (sp_write),
@@ -716,7 +722,7 @@
         .wr_req       (work_wr_req[0]),
         .wr_addr      (work_wr_addr[0]),
         .wdata        (work_wdata[0]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (tp_access),
         .bist_write   (tp_write),
@@ -738,7 +744,7 @@
         .wr_req       (work_wr_req[1]),
         .wr_addr      (work_wr_addr[1]),
         .wdata        (work_wdata[1]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (tp_access),
         .bist_write   (tp_write),
@@ -760,7 +766,7 @@
         .wr_req       (work_wr_req[2]),
         .wr_addr      (work_wr_addr[2]),
         .wdata        (work_wdata[2]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (tp_access),
         .bist_write   (tp_write),
@@ -782,7 +788,7 @@
         .wr_req       (work_wr_req[3]),
         .wr_addr      (work_wr_addr[3]),
         .wdata        (work_wdata[3]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (tp_access),
         .bist_write   (tp_write),
@@ -805,7 +811,7 @@
         .addr         (twiddle_addr[0]),
         .wdata        (twiddle_wdata[0]),
         .rdata        (twiddle_rdata[0]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (sp_access_low),
         .bist_write   (sp_write),
@@ -827,7 +833,7 @@
         .addr         (twiddle_addr[1]),
         .wdata        (twiddle_wdata[1]),
         .rdata        (twiddle_rdata[1]),
-        .bist_en      (bist_en),
+        .bist_en      (sram_bist_en),
         .bist_clear   (bist_clear),
         .bist_access  (sp_access_low),
         .bist_write   (sp_write),
