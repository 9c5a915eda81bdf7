Release 1.1's RTL of the modules that release 1.2 changes, as a reverse patch on rtl/.
make applies it to a copy of rtl/ under build/base, from which both levels' base layouts
are built. Written by: git diff -R rtl/ on the release 1.2 RTL change.

diff --git b/rtl/slice/hacc_slice.sv a/rtl/slice/hacc_slice.sv
index 8c42760..6decb20 100644
--- b/rtl/slice/hacc_slice.sv
+++ a/rtl/slice/hacc_slice.sv
@@ -508,7 +508,6 @@ module hacc_slice #(
   logic [15:0]          depth;
   logic [7:0]           confidence;
   logic [3:0]           record_confidence;
-  logic                 peak_present;
 
   hacc_slice_peak_final #(
     .WIDTH (BIN_WIDTH)
@@ -519,15 +518,12 @@ module hacc_slice #(
     .count   (peak_count)
   );
 
-  assign peak_present = |peak_count;
-
   hacc_slice_record u_record (
     .window             (peak_window),
     .peak_index         (peak_index),
     .target             (peak_target),
     .confidence_allowed (peak_confidence_allowed),
     .confidence_up      (peak_confidence_up),
-    .peak_present       (peak_present),
     .depth              (depth),
     .confidence         (confidence),
     .record_confidence  (record_confidence)
diff --git b/rtl/slice/hacc_slice_record.sv a/rtl/slice/hacc_slice_record.sv
index dbeee85..0fcef2e 100644
--- b/rtl/slice/hacc_slice_record.sv
+++ a/rtl/slice/hacc_slice_record.sv
@@ -6,7 +6,6 @@ module hacc_slice_record (
   input  logic [4:0]  target,
   input  logic        confidence_allowed,
   input  logic [7:0]  confidence_up,
-  input  logic        peak_present,
   output logic [15:0] depth,
   output logic [7:0]  confidence,
   output logic [3:0]  record_confidence
@@ -20,9 +19,7 @@ module hacc_slice_record (
   assign distance = {1'b0, peak_index} - {1'b0, target};
   assign near = (distance == 6'd0) | (distance == 6'd1) | (distance == 6'h3f);
 
-  // A pixel with no count in any bin has its peak at bin 0 with count 0, which
-  // looks on track at a shift of 0 or +1, so confidence grows only on a real peak.
-  assign confidence = (confidence_allowed & near & peak_present) ? confidence_up : 8'd0;
+  assign confidence = (confidence_allowed & near) ? confidence_up : 8'd0;
   assign record_confidence = (|confidence[7:4]) ? 4'hf : confidence[3:0];
 
 endmodule
diff --git b/rtl/top/hacc_ahb_regs.sv a/rtl/top/hacc_ahb_regs.sv
index 5621a8e..bc7da90 100644
--- b/rtl/top/hacc_ahb_regs.sv
+++ a/rtl/top/hacc_ahb_regs.sv
@@ -42,7 +42,7 @@ module hacc_ahb_regs (
   input  logic        noshift_set
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4841_4302;
+  localparam logic [31:0] ID_VALUE = 32'h4841_4301;
 
   localparam logic [2:0] REG_ID = 3'd0;
   localparam logic [2:0] REG_CTRL = 3'd1;
