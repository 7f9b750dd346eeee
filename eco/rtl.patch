diff --git a/rtl/nle.sv b/rtl/nle.sv
index 6dccb24..e8bbc3f 100644
--- a/rtl/nle.sv
+++ b/rtl/nle.sv
@@ -91,6 +91,8 @@ module nle #(
     logic                   sweep_done;
     logic [15:0]            sample_errors;
     logic [15:0]            estimate_errors;
+    logic [31:0]            sweep_error;
+    logic [11:0]            sweep_updates;
     logic                   row_read;
     logic [6:0]             row_address;
     logic [511:0]           row_data;
@@ -118,6 +120,7 @@ module nle #(
     logic                   read_error;
     logic                   read_window;
     logic [31:0]            read_data;
+    logic [31:0]            monitor_data;
 
     logic [24:0]            path_valid;
 
@@ -265,7 +268,9 @@ module nle #(
         .sweep_busy         (sweep_busy),
         .sweep_done         (sweep_done),
         .sample_errors      (sample_errors),
-        .estimate_errors    (estimate_errors)
+        .estimate_errors    (estimate_errors),
+        .sweep_error        (sweep_error),
+        .sweep_updates      (sweep_updates)
     );
 
     // SNAPSHOT BUFFER
@@ -324,7 +329,8 @@ module nle #(
         .read_address  (read_address),
         .read_error    (read_error),
         .read_window   (read_window),
-        .read_data     (read_data)
+        .read_data     (read_data),
+        .monitor_data  (monitor_data)
     );
 
     // REGISTER FILE
@@ -346,6 +352,7 @@ module nle #(
         .read_error         (read_error),
         .read_window        (read_window),
         .read_data          (read_data),
+        .monitor_data       (monitor_data),
         .sample_thresholds  (sample_thresholds),
         .decision_thresholds(decision_thresholds),
         .levels             (levels),
@@ -359,6 +366,8 @@ module nle #(
         .sweep_done         (sweep_done),
         .sample_errors      (sample_errors),
         .estimate_errors    (estimate_errors),
+        .sweep_error        (sweep_error),
+        .sweep_updates      (sweep_updates),
         .weights            (weights),
         .tables             (tables),
         .weight_write       (weight_write),
diff --git a/rtl/nle_axi_slave.sv b/rtl/nle_axi_slave.sv
index 7e4b3fb..4ad74af 100644
--- a/rtl/nle_axi_slave.sv
+++ b/rtl/nle_axi_slave.sv
@@ -33,7 +33,8 @@ module nle_axi_slave (
     output logic [11:0] read_address,
     input  logic        read_error,
     input  logic        read_window,
-    input  logic [31:0] read_data
+    input  logic [31:0] read_data,
+    input  logic [31:0] monitor_data       // error monitor words, zero at every other address
 );
 
     logic port_closed;
@@ -157,7 +158,7 @@ module nle_axi_slave (
             read_decided_window <= read_window;
         end
         if (read_data_load) begin
-            s_axi_rdata <= read_decided_error ? 32'd0 : read_data;
+            s_axi_rdata <= (read_decided_error ? 32'd0 : read_data) | monitor_data;
         end
     end
 
diff --git a/rtl/nle_lms_engine.sv b/rtl/nle_lms_engine.sv
index 7dc2d77..35f961b 100644
--- a/rtl/nle_lms_engine.sv
+++ b/rtl/nle_lms_engine.sv
@@ -21,7 +21,9 @@ module nle_lms_engine #(
     output logic                      sweep_busy,
     output logic                      sweep_done,
     output logic [15:0]               sample_errors,
-    output logic [15:0]               estimate_errors
+    output logic [15:0]               estimate_errors,
+    output logic [31:0]               sweep_error,        // sum of e(m)^2 over the symbols that update
+    output logic [11:0]               sweep_updates       // number of those symbols
 );
 
     // SIZES
@@ -446,4 +448,46 @@ module nle_lms_engine #(
         end
     end
 
+    // ERROR MONITOR
+    // The monitor copies e(m) and the update enable into registers of its own beside e5 (edge T+5), so
+    // that it adds no load to the gradient multipliers' inputs. The square is registered at T+6 and
+    // summed at T+7, the edge at which the symbol's update reaches the coefficients; the valid bits
+    // follow the update enable, so exactly the symbols that update are counted. e(m)^2 <= 2^20 and a
+    // sweep updates at most 3,200 symbols, so neither figure can overflow.
+    logic signed [10:0] monitor_error;
+    logic               monitor_update;
+    logic [20:0]        monitor_square;
+    logic               monitor_square_valid;
+    logic signed [21:0] monitor_product;
+
+    always_ff @(posedge clk) begin
+        monitor_error <= errors_by_level[decision];
+    end
+
+    assign monitor_product = monitor_error * monitor_error;
+
+    always_ff @(posedge clk) begin
+        monitor_square <= monitor_product[20:0];
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst || sweep_stop) begin
+            monitor_update <= 1'b0;
+            monitor_square_valid <= 1'b0;
+        end else begin
+            monitor_update <= stage4_update;
+            monitor_square_valid <= monitor_update;
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (rst || sweep_start) begin
+            sweep_error <= '0;
+            sweep_updates <= '0;
+        end else if (monitor_square_valid) begin
+            sweep_error <= sweep_error + 32'(monitor_square);
+            sweep_updates <= sweep_updates + 12'd1;
+        end
+    end
+
 endmodule
diff --git a/rtl/nle_regs.sv b/rtl/nle_regs.sv
index c67186e..73b3bc5 100644
--- a/rtl/nle_regs.sv
+++ b/rtl/nle_regs.sv
@@ -19,6 +19,7 @@ module nle_regs #(
     output logic                   read_error,
     output logic                   read_window,
     output logic [31:0]            read_data,
+    output logic [31:0]            monitor_data,        // ORed into the read data registers' inputs
 
     // SETTINGS
     output logic [23:0]            sample_thresholds,
@@ -36,6 +37,8 @@ module nle_regs #(
     input  logic                   sweep_done,
     input  logic [15:0]            sample_errors,
     input  logic [15:0]            estimate_errors,
+    input  logic [31:0]            sweep_error,
+    input  logic [11:0]            sweep_updates,
 
     // COEFFICIENTS
     input  logic [NUM_TAPS*20-1:0] weights,
@@ -150,9 +153,17 @@ module nle_regs #(
     assign capture_request = write_strobe[0] & write_data[0];
     assign sweep_request = write_strobe[0] & write_data[1];
 
+    // The error monitor's two read-only words (release 1.1) lie outside the decode above, so that the
+    // read multiplexer gives zero there; only the decode that answers SLVERR knows them.
+    logic write_monitor;
+    logic read_monitor;
+
+    assign write_monitor = (write_address == 12'h018) | (write_address == 12'h01C);
+    assign read_monitor = (read_address == 12'h018) | (read_address == 12'h01C);
+
     always_comb begin
         case (write_kind)
-            UNMAPPED:  write_error = 1'b1;
+            UNMAPPED:  write_error = ~write_monitor;
             CONTROL:   write_error = capture_request & sweep_active;
             TABLE:     write_error = sweep_active;
             WEIGHT:    write_error = sweep_active;
@@ -310,7 +321,7 @@ module nle_regs #(
     assign window_read_word = read_index;
 
     // READ DECISION AND DATA
-    assign read_error = (read_kind == UNMAPPED) | ((read_kind == WINDOW) & capture_busy);
+    assign read_error = ((read_kind == UNMAPPED) & ~read_monitor) | ((read_kind == WINDOW) & capture_busy);
     assign read_window = (read_kind == WINDOW) & ~capture_busy;
 
     always_comb begin
@@ -331,4 +342,10 @@ module nle_regs #(
         endcase
     end
 
+    // ERROR MONITOR WORDS
+    // SWEEP_ERROR and SWEEP_UPDATES are core registers, read across to the configuration clock within
+    // one core period as every other register is.
+    assign monitor_data = ({32{read_address == 12'h018}} & sweep_error)
+                        | ({32{read_address == 12'h01C}} & {20'd0, sweep_updates});
+
 endmodule
