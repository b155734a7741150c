diff -ru a/rtl/cck_demod.sv b/rtl/cck_demod.sv
--- a/rtl/cck_demod.sv
+++ b/rtl/cck_demod.sv
@@ -85,6 +85,7 @@
   logic [15:0] packet_count;
   logic [15:0] symbol_count;
   logic [15:0] error_count;
+  logic        error_flag;
   logic        tpl_req;
   logic [8:0]  tpl_addr;
   logic        tpl_done;
@@ -110,7 +111,7 @@
     .ctrl_valid    (ctrl_valid),
     .abort_pending (abort_pending),
     .abort_taken   (abort_taken),
-    .status        ({28'd0, run[3], state_code}),
+    .status        ({27'd0, error_flag, run[3], state_code}),
     .packet_count  (packet_count),
     .symbol_count  (symbol_count),
     .error_count   (error_count),
@@ -416,7 +417,8 @@
     .core_idle       (core_idle),
     .packet_count    (packet_count),
     .symbol_count    (symbol_count),
-    .error_count     (error_count)
+    .error_count     (error_count),
+    .error_flag      (error_flag)
   );
 
   // Scan chains are stitched after placement.
diff -ru a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -52,7 +52,8 @@
   output logic        core_idle,
   output logic [15:0] packet_count,
   output logic [15:0] symbol_count,
-  output logic [15:0] error_count
+  output logic [15:0] error_count,
+  output logic        error_flag      // an error since the last normal end
 );
 
   typedef enum logic [2:0] {
@@ -248,6 +249,24 @@
     end
   end
 
+  // ERROR FLAG
+  // Set by every event that error_count counts, cleared at the enabled edge
+  // at which the packet's last decision leaves after its flush (its normal
+  // end). It holds through an abort and with run low; rst_n clears it.
+  logic normal_end;
+
+  assign normal_end = emit && search_cycle == CYCLE_LAST && last_symbol;
+
+  always_ff @(posedge unit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      error_flag <= 1'b0;
+    end else if (packet_error) begin
+      error_flag <= 1'b1;
+    end else if (normal_end) begin
+      error_flag <= 1'b0;
+    end
+  end
+
   assign state_code = state;
   assign core_idle  = state == IDLE;
 
