diff -ruN a/tb/nle_tb_access.svh b/tb/nle_tb_access.svh
--- a/tb/nle_tb_access.svh
+++ b/tb/nle_tb_access.svh
@@ -165,6 +165,16 @@
         check(parity_plausible(r + 2, int'(item.data[15:0]), 0), $sformatf("SAMPLE_ERRORS read %0d", item.data[15:0]));
         check(parity_plausible(r + 2, int'(item.data[31:16]), 1), $sformatf("ESTIMATE_ERRORS read %0d", item.data[31:16]));
       end
+      REG_MONITOR: begin
+        bit [31:0] expected;
+        expected = index ? 32'(ring_monitor_updates[slot(r + 3)]) : ring_monitor_error[slot(r + 3)];
+        if (!ring_monitor_unknown[slot(r + 3)]) begin
+          check(item.data == expected, $sformatf("%s read %0d with rvalid at edge %0d, expected %0d",
+                                                 index ? "SWEEP_UPDATES" : "SWEEP_ERROR", item.data, item.rvalid_edge,
+                                                 expected));
+          monitor_reads_checked++;
+        end
+      end
       REG_TABLE: coefficient_read(item, 1, index, 18);
       REG_WEIGHT: coefficient_read(item, 0, index, 20);
       REG_WINDOW: begin
@@ -241,6 +251,21 @@
     data = item.data;
   endtask
 
+  // A read whose rvalid edge is the given core edge, when that is on the cfg_clk phase. It is queued
+  // shortly before, since an access that waits past the access timeout fails.
+  int read_edge;
+
+  task automatic exec_read_at(bit [11:0] addr, int valid_edge, output bit [31:0] data);
+    read_item item;
+    while (cycle < valid_edge - 16) @(cycle_done);
+    item = new_read(addr);
+    item.not_before = valid_edge - 4;
+    read_queue.push_back(item);
+    wait_read(item);
+    data = item.data;
+    read_edge = item.rvalid_edge;
+  endtask
+
   task automatic exec_write_cfg(int index, int value);
     bit [11:0] addr;
     case (index)
diff -ruN a/tb/nle_tb_engine.svh b/tb/nle_tb_engine.svh
--- a/tb/nle_tb_engine.svh
+++ b/tb/nle_tb_engine.svh
@@ -22,6 +22,8 @@
   int trajectory_table [SWEEP_SYMBOLS][3];
   int trajectory_sample_prefix [SWEEP_SYMBOLS];
   int trajectory_estimate_prefix [SWEEP_SYMBOLS];
+  bit [31:0] trajectory_error_prefix [SWEEP_SYMBOLS];   // SWEEP_ERROR once symbol m is counted
+  int trajectory_update_prefix [SWEEP_SYMBOLS];         // SWEEP_UPDATES once symbol m is counted
   int start_weight [MAX_TAPS];
   int start_table [3];
   bit trajectory_known = 0;
@@ -51,6 +53,7 @@
     int last_sample_error;
     int sample_count;
     int estimate_count;
+    bit [31:0] error_sum;
     int sample_threshold [3];
     int decision_threshold [3];
     int level [4];
@@ -64,6 +67,7 @@
     last_sample_error = -FAR;
     sample_count = 0;
     estimate_count = 0;
+    error_sum = 0;
     trajectory_first_update = -1;
     trajectory_first_change = -1;
     trajectory_updates_count = 0;
@@ -132,7 +136,10 @@
         end
         if (trajectory_first_update < 0) trajectory_first_update = m;
         trajectory_updates_count++;
+        error_sum += 32'(error * error);
       end
+      trajectory_error_prefix[m] = error_sum;
+      trajectory_update_prefix[m] = trajectory_updates_count;
       if (trajectory_first_change < 0 && products_differ(m)) trajectory_first_change = m;
     end
   endfunction
@@ -322,6 +329,33 @@
     ring_status_unsure[slot(now)] = unsure;
   endfunction
 
+  // ERROR MONITOR
+  // SWEEP_ERROR and SWEEP_UPDATES during each cycle. Symbol m is counted with its update at edge
+  // T(m)+7 = S+m+9, so a configuration reset that stops the sweep at P leaves the symbols up to
+  // P-S-9, and a core reset clears both at E+8.
+  bit [31:0] monitor_error = 0;
+  int monitor_updates = 0;
+  bit monitor_unknown = 0;
+  bit [31:0] ring_monitor_error [RING];
+  int ring_monitor_updates [RING];
+  bit ring_monitor_unknown [RING] = '{default: 0};
+  int monitor_reads_checked = 0;
+
+  function automatic void monitor_clear();
+    monitor_error = 0;
+    monitor_updates = 0;
+    monitor_unknown = 0;
+  endfunction
+
+  function automatic void monitor_step(int now);
+    int index;
+    if (sweep_state != SWEEP_STARTED) return;
+    index = clip_index(now - sweep_start_high - 9);
+    monitor_unknown = !trajectory_known || sweep_start_low != sweep_start_high;
+    monitor_error = (index < 0) ? 0 : trajectory_error_prefix[index];
+    monitor_updates = (index < 0) ? 0 : trajectory_update_prefix[index];
+  endfunction
+
   // MODEL STEP
   function automatic void model_step(int now);
     int s;
@@ -336,6 +370,7 @@
       capture_done_flag = 0;
       clock_sweep_stop(now, -1);
       sweep_stop();
+      monitor_clear();
     end else begin
       apply_coef_writes(now);
       if (cfg_stop_edge(now)) begin
@@ -343,6 +378,7 @@
         sweep_cfg_drop(now);
       end
       sweep_step(now);
+      monitor_step(now);
       if (cfg_stop_edge(now)) sweep_cfg_stop(now);
       capture_step(now);
     end
@@ -353,6 +389,9 @@
       ring_sample_threshold[s][i] = cfg_value[CFG_SAMPLE + i];
       ring_decision_threshold[s][i] = cfg_value[CFG_DECISION + i];
     end
+    ring_monitor_error[s] = monitor_error;
+    ring_monitor_updates[s] = monitor_updates;
+    ring_monitor_unknown[s] = monitor_unknown;
     status_step(now);
     evaluate_reads(now);
   endfunction
diff -ruN a/tb/nle_tb_model.svh b/tb/nle_tb_model.svh
--- a/tb/nle_tb_model.svh
+++ b/tb/nle_tb_model.svh
@@ -195,6 +195,10 @@
       index = CFG_STEP;
       return REG_CONFIG;
     end
+    if (addr == ADDR_SWEEP_ERROR || addr == ADDR_SWEEP_UPDATES) begin
+      index = (addr == ADDR_SWEEP_UPDATES);
+      return REG_MONITOR;
+    end
     if (addr >= ADDR_SAMPLE_THRESHOLD && addr <= ADDR_SAMPLE_THRESHOLD + 8) begin
       index = CFG_SAMPLE + (addr - ADDR_SAMPLE_THRESHOLD) / 4;
       return REG_CONFIG;
diff -ruN a/tb/nle_tb_ops.svh b/tb/nle_tb_ops.svh
--- a/tb/nle_tb_ops.svh
+++ b/tb/nle_tb_ops.svh
@@ -27,6 +27,7 @@
         OP_LOAD_ROWS: exec_load_rows();
         OP_CONFIGURE_CASE: exec_configure_case();
         OP_READ_BACK_CAPTURE: exec_read_back_capture();
+        OP_READ_AT: exec_read_at(op_args[0][11:0], int'(op_args[1]), op_result);
         default: check(0, "unknown bench operation");
       endcase
       op_busy = 0;
@@ -129,3 +130,16 @@
   task automatic read_back_capture();
     perform(OP_READ_BACK_CAPTURE);
   endtask
+
+  task automatic read_at(bit [11:0] addr, int valid_edge, output bit [31:0] data, output int edge_number);
+    perform(OP_READ_AT, 32'(addr), 32'(valid_edge));
+    data = op_result;
+    edge_number = read_edge;
+  endtask
+
+  task automatic read_monitor(output bit [31:0] error_sum, output bit [31:0] updates);
+    perform(OP_READ, 32'(ADDR_SWEEP_ERROR));
+    error_sum = op_result;
+    perform(OP_READ, 32'(ADDR_SWEEP_UPDATES));
+    updates = op_result;
+  endtask
diff -ruN a/tb/nle_tb_pkg.sv b/tb/nle_tb_pkg.sv
--- a/tb/nle_tb_pkg.sv
+++ b/tb/nle_tb_pkg.sv
@@ -22,6 +22,8 @@
   localparam bit [11:0] ADDR_PARITY = 12'h00C;
   localparam bit [11:0] ADDR_ROW_SELECT = 12'h010;
   localparam bit [11:0] ADDR_STEP = 12'h014;
+  localparam bit [11:0] ADDR_SWEEP_ERROR = 12'h018;
+  localparam bit [11:0] ADDR_SWEEP_UPDATES = 12'h01C;
   localparam bit [11:0] ADDR_SAMPLE_THRESHOLD = 12'h020;
   localparam bit [11:0] ADDR_DECISION_THRESHOLD = 12'h030;
   localparam bit [11:0] ADDR_LEVEL = 12'h040;
@@ -58,7 +60,7 @@
   // REGISTER KINDS
   typedef enum int {
     REG_UNMAPPED, REG_INFO, REG_CTRL, REG_STATUS, REG_PARITY, REG_CONFIG, REG_TABLE, REG_TABLE3,
-    REG_WEIGHT, REG_WINDOW
+    REG_WEIGHT, REG_WINDOW, REG_MONITOR
   } reg_kind_t;
 
   // BENCH OPERATIONS
@@ -66,7 +68,7 @@
   typedef enum int {
     OP_WRITE, OP_READ, OP_WRITE_CFG, OP_READ_WINDOW, OP_READ_COEFFICIENTS, OP_READ_ALL, OP_WAIT_STATUS,
     OP_START_SWEEP, OP_CAPTURE_AND_WAIT, OP_WRITE_SHAPED, OP_READ_SHAPED, OP_WRITE_AND_READ, OP_READ_HELD, OP_LOAD_ROWS,
-    OP_CONFIGURE_CASE, OP_READ_BACK_CAPTURE
+    OP_CONFIGURE_CASE, OP_READ_BACK_CAPTURE, OP_READ_AT
   } op_t;
 
   // MACRO CLOCK PULSES
diff -ruN a/tb/nle_tb_runs_adapt.svh b/tb/nle_tb_runs_adapt.svh
--- a/tb/nle_tb_runs_adapt.svh
+++ b/tb/nle_tb_runs_adapt.svh
@@ -3,19 +3,24 @@
   logic [31:0] case_config [32];
   logic [511:0] case_rows [ROWS];
   logic [279:0] case_trajectory [SWEEP_SYMBOLS];
+  logic [43:0] case_monitor [SWEEP_SYMBOLS];   // SWEEP_UPDATES and SWEEP_ERROR once symbol m is counted
 
   task automatic load_case(string name);
     string folder;
     folder = $sformatf("tests/cases/k%0d/", num_taps);
     foreach (case_config[i]) case_config[i] = 32'hDEAD_BEEF;
     case_trajectory[SWEEP_SYMBOLS - 1] = '1;
+    case_monitor[SWEEP_SYMBOLS - 1] = '1;
     $readmemh({folder, name, "_config.mem"}, case_config);
     $readmemh({folder, name, "_rows.mem"}, case_rows);
     $readmemh({folder, name, "_trajectory.mem"}, case_trajectory);
+    $readmemh({folder, name, "_monitor.mem"}, case_monitor);
     check(case_config[0] == 32'(num_taps) && case_config[31] == 0,
           $sformatf("case file %s%s_config.mem missing or not for %0d taps", folder, name, num_taps));
     check(case_trajectory[SWEEP_SYMBOLS - 1] != '1 && !$isunknown(case_trajectory[SWEEP_SYMBOLS - 1]),
           $sformatf("case file %s%s_trajectory.mem missing or short", folder, name));
+    check(case_monitor[SWEEP_SYMBOLS - 1] != '1 && !$isunknown(case_monitor[SWEEP_SYMBOLS - 1]),
+          $sformatf("case file %s%s_monitor.mem missing or short", folder, name));
   endtask
 
   task automatic exec_load_rows();
@@ -59,6 +64,11 @@
       end
     end
     check(mismatches == 0, $sformatf("bench reference and trajectory file differ at %0d symbols", mismatches));
+    mismatches = 0;
+    for (int m = 0; m < SWEEP_SYMBOLS; m++) begin
+      if (case_monitor[m] != {12'(trajectory_update_prefix[m]), trajectory_error_prefix[m]}) mismatches++;
+    end
+    check(mismatches == 0, $sformatf("bench reference and monitor file differ at %0d symbols", mismatches));
     check(trajectory_first_update == int'(case_config[28]),
           $sformatf("first updating symbol %0d, case file says %0d", trajectory_first_update, case_config[28]));
     check(trajectory_sample_prefix[SWEEP_SYMBOLS - 1] == int'(case_config[26]) &&
@@ -68,6 +78,33 @@
              trajectory_first_update, trajectory_first_change);
   endfunction
 
+  // ERROR MONITOR AGAINST THE CASE
+  // A read with its rvalid edge V at S+m+10, or one edge later to meet the cfg_clk phase, returns
+  // the figures of symbols 0 to V-S-10 from the case file.
+  function automatic bit [31:0] case_figure(bit [11:0] addr, int last);
+    if (last < 0) return 0;
+    if (last > SWEEP_SYMBOLS - 1) last = SWEEP_SYMBOLS - 1;
+    return (addr == ADDR_SWEEP_UPDATES) ? 32'(case_monitor[last][43:32]) : case_monitor[last][31:0];
+  endfunction
+
+  task automatic case_monitor_read(bit [11:0] addr, int m);
+    bit [31:0] data;
+    int planned;
+    int valid_edge;
+    int last;
+    string name;
+    planned = sweep_start_low + m + 10;
+    if (!on_cfg_phase(planned - 4)) planned++;
+    read_at(addr, planned, data, valid_edge);
+    last = valid_edge - sweep_start_low - 10;
+    check(valid_edge == planned, $sformatf("monitor read answered at edge %0d, planned %0d", valid_edge, planned));
+    name = (addr == ADDR_SWEEP_UPDATES) ? "SWEEP_UPDATES" : "SWEEP_ERROR";
+    $display("%s reads %0d with rvalid at S+%0d: symbols 0 to %0d counted", name, data, valid_edge - sweep_start_low, last);
+    check(data == case_figure(addr, last),
+          $sformatf("%s read %0d with rvalid at S+%0d, the case gives %0d after symbol %0d", name, data,
+                    valid_edge - sweep_start_low, case_figure(addr, last), last));
+  endtask
+
   // A WEIGHT write decided at S+3208, where SWEEP_BUSY clears, still meets the sweep. One skipped
   // cfg_clk_en pulse moves the phase when the write could not be taken at S+3206.
   task automatic write_at_sweep_end(output write_item item);
@@ -87,6 +124,10 @@
   task automatic run_adapt(string name);
     write_item late_write;
     bit [31:0] data;
+    bit [31:0] error_sum;
+    bit [31:0] updates;
+    bit [31:0] written;
+    bit [1:0] resp;
     load_case(name);
     load_rows_by_window();
     configure_case();
@@ -107,7 +148,12 @@
     read_window_word(41, 9);
     wait_cycles(400);
     read_reg(ADDR_WEIGHT + 12'h8, data);
+
+    // error monitor at exact edges, the last with the phase of the write at the sweep's end
+    case_monitor_read(ADDR_SWEEP_ERROR, 1262);
+    case_monitor_read(ADDR_SWEEP_UPDATES, 2362);
     write_at_sweep_end(late_write);
+    case_monitor_read(ADDR_SWEEP_ERROR, 3198);
 
     // after the sweep
     wait_status(STATUS_SWEEP_DONE, 1, SWEEP_CYCLES + 200);
@@ -119,6 +165,21 @@
     check(data == {case_config[27][15:0], case_config[26][15:0]},
           $sformatf("PARITY reads 0x%08h, the case expects %0d sample and %0d estimate errors", data, case_config[26],
                     case_config[27]));
+    read_monitor(error_sum, updates);
+    check(error_sum == case_figure(ADDR_SWEEP_ERROR, SWEEP_SYMBOLS - 1) &&
+          updates == case_figure(ADDR_SWEEP_UPDATES, SWEEP_SYMBOLS - 1),
+          $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after the sweep, the case gives %0d and %0d", error_sum, updates,
+                    case_figure(ADDR_SWEEP_ERROR, SWEEP_SYMBOLS - 1), case_figure(ADDR_SWEEP_UPDATES, SWEEP_SYMBOLS - 1)));
+    $display("error monitor after the sweep: SWEEP_ERROR %0d, SWEEP_UPDATES %0d", error_sum, updates);
+
+    // both ignore writes and answer OKAY
+    write_reg_response(ADDR_SWEEP_ERROR, ~error_sum, resp);
+    check(resp == RESP_OKAY, $sformatf("write to SWEEP_ERROR answered %0d", resp));
+    write_reg_response(ADDR_SWEEP_UPDATES, 32'h0, resp);
+    check(resp == RESP_OKAY, $sformatf("write to SWEEP_UPDATES answered %0d", resp));
+    read_monitor(data, written);
+    check(data == error_sum && written == updates, $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after writes to both",
+                                                            data, written));
     read_coefficients();
     wait_cycles(20);
   endtask
diff -ruN a/tb/nle_tb_runs_axi.svh b/tb/nle_tb_runs_axi.svh
--- a/tb/nle_tb_runs_axi.svh
+++ b/tb/nle_tb_runs_axi.svh
@@ -7,6 +7,8 @@
     exec_read(ADDR_PARITY, data);
     exec_read(ADDR_ROW_SELECT, data);
     exec_read(ADDR_STEP, data);
+    exec_read(ADDR_SWEEP_ERROR, data);
+    exec_read(ADDR_SWEEP_UPDATES, data);
     for (int i = 0; i < 3; i++) exec_read(ADDR_SAMPLE_THRESHOLD + 12'(4 * i), data);
     for (int i = 0; i < 3; i++) exec_read(ADDR_DECISION_THRESHOLD + 12'(4 * i), data);
     for (int i = 0; i < 4; i++) exec_read(ADDR_LEVEL + 12'(4 * i), data);
@@ -114,7 +116,9 @@
   // AXI RUN
   task automatic run_axi();
     bit [31:0] data;
-    bit [11:0] unmapped [16] = '{12'h018, 12'h01C, 12'h02C, 12'h03C, 12'h050, 12'h07C, 12'h090, 12'h0FC,
+    bit [31:0] error_sum;
+    bit [31:0] updates;
+    bit [11:0] unmapped [16] = '{12'h01A, 12'h05C, 12'h02C, 12'h03C, 12'h050, 12'h07C, 12'h090, 12'h0FC,
                                  12'h1FC, 12'h204 + 12'h3C, 12'h300, 12'h800, 12'hFFC, 12'h022, 12'h101, 12'h100};
 
     // defaults
@@ -139,10 +143,14 @@
     write_reg(ADDR_STATUS, random_word());
     write_reg(ADDR_PARITY, random_word());
     write_reg(ADDR_TABLE3, random_word());
+    write_reg(ADDR_SWEEP_ERROR, random_word());
+    write_reg(ADDR_SWEEP_UPDATES, random_word());
     read_reg(ADDR_INFO, data);
     read_reg(ADDR_STATUS, data);
     read_reg(ADDR_PARITY, data);
     read_reg(ADDR_TABLE3, data);
+    read_reg(ADDR_SWEEP_ERROR, data);
+    read_reg(ADDR_SWEEP_UPDATES, data);
 
     // byte strobes
     write_reg(ADDR_STEP, 32'hFFFF_FFFF, 4'b0001);
@@ -235,6 +243,8 @@
     refused_capture(32'h1, "busy");
     write_reg(ADDR_CTRL, 32'h2);
     refused_capture(32'h3, "busy");
+    read_monitor(error_sum, updates);
+    check(updates > 0, "SWEEP_UPDATES cleared by a refused command");
     read_status(data);
     check(data[STATUS_SWEEP_BUSY] && !data[STATUS_CAPTURE_BUSY] && !data[STATUS_SWEEP_PENDING],
           $sformatf("STATUS 0x%02h after captures refused during a sweep", data));
@@ -252,6 +262,14 @@
     read_coefficients();
     read_reg(ADDR_PARITY, data);
 
+    // the figures of the finished sweep stay through writes to both, and through a sweep that
+    // waits for a capture until it starts
+    read_monitor(error_sum, updates);
+    write_reg(ADDR_SWEEP_ERROR, 32'h0);
+    write_reg(ADDR_SWEEP_UPDATES, 32'h0);
+    read_monitor(error_sum, updates);
+    check(updates > 0, "SWEEP_UPDATES zero after a sweep");
+
     // capture and sweep in one command with nothing busy; no valid input follows, so the
     // capture goes on and the sweep stays pending
     write_reg(ADDR_CTRL, 32'h3);
@@ -259,4 +277,7 @@
     read_status(data);
     check(data[STATUS_CAPTURE_BUSY] && data[STATUS_SWEEP_PENDING], "CTRL with both commands did not queue the sweep");
     write_reg(ADDR_WEIGHT, random_word());
+    read_monitor(error_sum, updates);
+    check(updates > 0, "SWEEP_UPDATES cleared by a pending sweep");
+    $display("error monitor reads checked against the reference: %0d", monitor_reads_checked);
   endtask
diff -ruN a/tb/nle_tb_runs_reset.svh b/tb/nle_tb_runs_reset.svh
--- a/tb/nle_tb_runs_reset.svh
+++ b/tb/nle_tb_runs_reset.svh
@@ -161,6 +161,8 @@
     int reopen;
     int reset_low;
     int sweep_start;
+    bit [31:0] error_sum;
+    bit [31:0] updates;
 
     // configuration that a core reset must keep, and coefficients that it must clear
     write_cfg(CFG_STEP, 32'h0305);
@@ -280,6 +282,8 @@
     wait_cycles(300);
     read_reg(ADDR_PARITY, data);
     check(data == 32'h0001_0001, $sformatf("PARITY reads 0x%08h with one planted error of each kind", data));
+    read_monitor(error_sum, updates);
+    check(updates > 0, "SWEEP_UPDATES still zero before the core reset");
 
     // the reset falls so that an engine row read is due at E+8, which still takes place
     sweep_start = sweep_start_low;
@@ -300,6 +304,9 @@
     check(read_d.data == 0, "PARITY not cleared by a core reset");
     read_status(data);
     check(data == 0, $sformatf("STATUS reads 0x%02h after a reset during a sweep", data));
+    read_monitor(error_sum, updates);
+    check(error_sum == 0 && updates == 0, $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after a core reset", error_sum,
+                                                    updates));
     read_coefficients();
     wait_cycles(40);
   endtask
@@ -331,6 +338,8 @@
 
   task automatic cfg_reset_stops_sweep();
     bit [31:0] data;
+    bit [31:0] error_sum;
+    bit [31:0] updates;
     int start;
     int reset_cycle;
     int last_update;
@@ -383,6 +392,12 @@
           $sformatf("STATUS 0x%02h after a configuration reset stopped the sweep", data));
     read_reg(ADDR_PARITY, data);
     check(data == {16'd1, 16'd2}, $sformatf("PARITY 0x%08h after the stop, expected 2 sample and 1 estimate errors", data));
+    read_monitor(error_sum, updates);
+    check(error_sum == trajectory_error_prefix[last_update] && updates == 32'(trajectory_update_prefix[last_update]) &&
+          trajectory_update_prefix[last_update + 1] != trajectory_update_prefix[last_update],
+          $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after the stop, the updates up to symbol %0d give %0d and %0d",
+                    error_sum, updates, last_update, trajectory_error_prefix[last_update],
+                    trajectory_update_prefix[last_update]));
     for (int k = 0; k < num_taps; k++) begin
       read_reg(ADDR_WEIGHT + 12'(4 * k), data);
       check(data == field_image(weight_after(last_update, k), 20),
@@ -403,6 +418,11 @@
   // A sweep pending behind a capture is dropped by a configuration reset; the capture ends as usual
   task automatic cfg_reset_drops_pending_sweep();
     bit [31:0] data;
+    bit [31:0] error_sum;
+    bit [31:0] updates;
+    bit [31:0] error_after;
+    bit [31:0] updates_after;
+    read_monitor(error_sum, updates);
     write_reg(ADDR_CTRL, 32'h3);
     read_status(data);
     check(data[STATUS_CAPTURE_BUSY] && data[STATUS_SWEEP_PENDING], $sformatf("STATUS 0x%02h after CTRL 0x3", data));
@@ -416,6 +436,10 @@
     wait_cycles(40);
     read_status(data);
     check(data == (1 << STATUS_CAPTURE_DONE), $sformatf("STATUS 0x%02h after the capture ended, the sweep was dropped", data));
+    read_monitor(error_after, updates_after);
+    check(error_after == error_sum && updates_after == updates && updates != 0,
+          $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after a dropped sweep, %0d and %0d before", error_after,
+                    updates_after, error_sum, updates));
     read_coefficients();
   endtask
 
@@ -452,6 +476,10 @@
   // coefficients in use throughout, as the reference model's run_lane does with sweep_stop.
   task automatic cfg_reset_at_pending_start(int offset);
     bit [31:0] data;
+    bit [31:0] error_before;
+    bit [31:0] updates_before;
+    bit [31:0] error_sum;
+    bit [31:0] updates;
     bit [31:0] parity_before;
     bit [31:0] expected;
     bit done_before;
@@ -462,6 +490,7 @@
     int start;
     int reset_cycle;
     read_reg(ADDR_PARITY, parity_before);
+    read_monitor(error_before, updates_before);
     read_status(data);
     done_before = data[STATUS_SWEEP_DONE];
     for (int k = 0; k < num_taps; k++) weight_before[k] = weight_now[k];
@@ -507,6 +536,10 @@
     expected = (offset <= 0) ? parity_before : 0;
     check(data == expected, $sformatf("PARITY 0x%08h after a configuration reset with P at %s, expected 0x%08h", data,
                                       stop_name(offset), expected));
+    read_monitor(error_sum, updates);
+    check((offset <= 0) ? (error_sum == error_before && updates == updates_before) : (error_sum == 0 && updates == 0),
+          $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after a configuration reset with P at %s, %0d and %0d before",
+                    error_sum, updates, stop_name(offset), error_before, updates_before));
     wait_cycles(30);
     for (int k = 0; k < num_taps; k++) begin
       read_reg(ADDR_WEIGHT + 12'(4 * k), data);
