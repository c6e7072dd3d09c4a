--- a/rtl/capture.sv
+++ b/rtl/capture.sv
@@ -13,6 +13,7 @@
     input  logic [31:0] nco_freq,
     input  logic        acq_accepting,
     input  logic        acq_enabled,
+    input  logic        acq_busy,
     input  logic        mbist_hold,
     output logic        sample_valid,
     output logic [15:0] sample_i,
@@ -242,6 +243,7 @@
         .datapath_alive    (datapath_alive),
         .acq_accepting     (acq_accepting),
         .acq_enabled       (acq_enabled),
+        .acq_busy          (acq_busy),
         .mbist_hold        (mbist_hold),
         .frame_wr_en       (frame_wr_en),
         .frame_wr_buffer   (frame_wr_buffer),
--- a/rtl/frame_writer.sv
+++ b/rtl/frame_writer.sv
@@ -10,6 +10,7 @@
     input  logic        datapath_alive,
     input  logic        acq_accepting,
     input  logic        acq_enabled,
+    input  logic        acq_busy,
     input  logic        mbist_hold,
     output logic        frame_wr_en,
     output logic        frame_wr_buffer,
@@ -44,7 +45,7 @@
             mbist_dropped <= 1'b0;
             if (mbist_hold || !datapath_alive) begin
                 writing       <= 1'b0;
-                mbist_dropped <= writing & mbist_hold;
+                mbist_dropped <= mbist_hold & ((writing & acq_enabled) | acq_busy);
             end else begin
                 if (next_at_boundary) begin
                     writing <= 1'b1;
--- a/rtl/ttm_core.sv
+++ b/rtl/ttm_core.sv
@@ -316,6 +316,7 @@
         .nco_freq          (capture_nco),
         .acq_accepting     (acq_accepting),
         .acq_enabled       (acq_enable),
+        .acq_busy          (acq_busy),
         .mbist_hold        (quiesce_req),
         .sample_valid      (sample_valid),
         .sample_i          (sample_i),
