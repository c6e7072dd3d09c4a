--- a/rtl/ttm_core.sv
+++ b/rtl/ttm_core.sv
@@ -172,6 +172,7 @@
     logic              mbist_busy;
     logic              bist_en;
     logic              sram_bist_en;
+    logic              sram_enable_hold;
     logic              bist_clear;
     logic              sp_access;
     logic              sp_access_low;
@@ -579,6 +580,11 @@
     // test_mode is high, which covers scan shift and capture.
     assign sram_bist_en = bist_en & ~test_mode;
 
+    // No macro reads or writes at a shift edge, where the request flops hold
+    // shifted data. A same-word read and write would leave a read output
+    // undefined, and the random accesses would cost the workload's power.
+    assign sram_enable_hold = test_mode & scan_en;
+
     // ------------------------------------------------------------------------
     // Memories
     // ------------------------------------------------------------------------
@@ -589,6 +595,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .req             (frame_req[0]),
         .we              (frame_we[0]),
         .addr            (frame_addr[0]),
@@ -612,6 +619,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .req             (frame_req[1]),
         .we              (frame_we[1]),
         .addr            (frame_addr[1]),
@@ -635,6 +643,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .req             (frame_req[2]),
         .we              (frame_we[2]),
         .addr            (frame_addr[2]),
@@ -658,6 +667,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .req             (frame_req[3]),
         .we              (frame_we[3]),
         .addr            (frame_addr[3]),
@@ -681,6 +691,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .req             (code_req[0]),
         .we              (code_we[0]),
         .addr            (code_addr[0]),
@@ -704,6 +715,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .req             (code_req[1]),
         .we              (code_we[1]),
         .addr            (code_addr[1]),
@@ -725,6 +737,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .rd_req          (work_rd_req[0]),
         .rd_addr         (work_rd_addr[0]),
         .rdata           (work_rdata[0]),
@@ -748,6 +761,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .rd_req          (work_rd_req[1]),
         .rd_addr         (work_rd_addr[1]),
         .rdata           (work_rdata[1]),
@@ -771,6 +785,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .rd_req          (work_rd_req[2]),
         .rd_addr         (work_rd_addr[2]),
         .rdata           (work_rdata[2]),
@@ -794,6 +809,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .rd_req          (work_rd_req[3]),
         .rd_addr         (work_rd_addr[3]),
         .rdata           (work_rdata[3]),
@@ -819,6 +835,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .req             (twiddle_req[0]),
         .we              (twiddle_we[0]),
         .addr            (twiddle_addr[0]),
@@ -842,6 +859,7 @@
         .clk             (core_clk),
         .rst_n           (core_rst_n),
         .clock_gate_test (clock_gate_test),
+        .enable_hold     (sram_enable_hold),
         .req             (twiddle_req[1]),
         .we              (twiddle_we[1]),
         .addr            (twiddle_addr[1]),
--- a/rtl/ttm_sram_1p.sv
+++ b/rtl/ttm_sram_1p.sv
@@ -8,6 +8,7 @@
     input  logic                 clk,
     input  logic                 rst_n,
     input  logic                 clock_gate_test,
+    input  logic                 enable_hold,
 
     input  logic                 req,
     input  logic                 we,
@@ -38,7 +39,7 @@
     if (ADDR_BITS == 9) begin : g_macro
         RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
             .A_CLK       (clk),
-            .A_MEN       (req),
+            .A_MEN       (req & ~enable_hold),
             .A_WEN       (we),
             .A_REN       (~we),
             .A_ADDR      (addr),
@@ -58,7 +59,7 @@
     end else begin : g_macro
         RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
             .A_CLK       (clk),
-            .A_MEN       (req),
+            .A_MEN       (req & ~enable_hold),
             .A_WEN       (we),
             .A_REN       (~we),
             .A_ADDR      (addr),
--- a/rtl/ttm_sram_2p.sv
+++ b/rtl/ttm_sram_2p.sv
@@ -6,6 +6,7 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic        clock_gate_test,
+    input  logic        enable_hold,
 
     input  logic        rd_req,
     input  logic [7:0]  rd_addr,
@@ -39,7 +40,7 @@
 
     RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
         .A_CLK       (clk),
-        .A_MEN       (rd_req),
+        .A_MEN       (rd_req & ~enable_hold),
         .A_WEN       (1'b0),
         .A_REN       (1'b1),
         .A_ADDR      (rd_addr),
@@ -56,7 +57,7 @@
         .A_BIST_DIN  ({32{bist_data}}),
         .A_BIST_BM   ({32{1'b1}}),
         .B_CLK       (clk),
-        .B_MEN       (wr_req),
+        .B_MEN       (wr_req & ~enable_hold),
         .B_WEN       (1'b1),
         .B_REN       (1'b0),
         .B_ADDR      (wr_addr),
