diff --git a/rtl/nle_regs.sv b/rtl/nle_regs.sv
index 73b3bc5..fc5723e 100644
--- a/rtl/nle_regs.sv
+++ b/rtl/nle_regs.sv
@@ -74,7 +74,8 @@ module nle_regs #(
         TABLE,
         TABLE_CONSTANT,
         WEIGHT,
-        WINDOW
+        WINDOW,
+        REVISION
     } register_kind;
 
     // ADDRESS DECODE
@@ -109,11 +110,17 @@ module nle_regs #(
                 kind = WEIGHT;
             end else if (address[11:6] == 6'b001000) begin
                 kind = WINDOW;
+            end else if (address == 12'h0FC) begin
+                kind = REVISION;
             end
         end
         return kind;
     endfunction
 
+    // Release 2.1. A later release changes these by a metal patch of its own.
+    localparam logic [7:0] REVISION_MAJOR = 8'd2;
+    localparam logic [7:0] REVISION_MINOR = 8'd1;
+
     register_kind     write_kind;
     register_kind     read_kind;
     logic [3:0]       write_index;
@@ -164,7 +171,7 @@ module nle_regs #(
     always_comb begin
         case (write_kind)
             UNMAPPED:  write_error = ~write_monitor;
-            CONTROL:   write_error = capture_request & sweep_active;
+            CONTROL:   write_error = (capture_request | sweep_request) & sweep_active;
             TABLE:     write_error = sweep_active;
             WEIGHT:    write_error = sweep_active;
             WINDOW:    write_error = capture_busy | sweep_active;
@@ -338,6 +345,7 @@ module nle_regs #(
             TABLE_CONSTANT:     read_data = 32'h0001_0000;
             WEIGHT:             read_data = {12'd0, weights[20*read_index +: 20]};
             WINDOW:             read_data = window_read_data;
+            REVISION:           read_data = {16'd0, REVISION_MAJOR, REVISION_MINOR};
             default:            read_data = 32'd0;
         endcase
     end
