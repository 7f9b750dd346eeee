  // RESET STEPS
  task automatic wait_until_write(write_item item, int phase);
    int start;
    start = cycle;
    while (!((phase == 0 && item.aw_done) || (phase == 1 && item.w_done) || (phase == 2 && item.issue_edge >= 0))) begin
      if (cycle - start > 200) begin
        check(0, $sformatf("write to 0x%03h never reached phase %0d", item.addr, phase));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_until_read(read_item item, int phase);
    int start;
    start = cycle;
    while (!((phase == 0 && item.ar_done) || (phase == 1 && item.rvalid_edge >= 0))) begin
      if (cycle - start > 200) begin
        check(0, $sformatf("read of 0x%03h never reached phase %0d", item.addr, phase));
        return;
      end
      wait_cycles(1);
    end
  endtask

  // First cfg_clk edge at or after a core edge
  function automatic int first_cfg_edge_from(int edge_number);
    int e;
    e = edge_number;
    while (!is_cfg_edge(e)) e++;
    return e;
  endfunction

  task automatic core_reset_pulse(int length);
    core_reset_begin();
    wait_cycles(length);
    core_reset_end();
  endtask

  function automatic int reset_released();
    return core_reset_high[core_reset_high.size() - 1];
  endfunction

  task automatic wait_until_cycle(int target, string what);
    if (target <= cycle) begin
      check(0, $sformatf("%s: cycle %0d already passed at cycle %0d", what, target, cycle));
      return;
    end
    wait_cycles(target - cycle);
  endtask

  // LAST OPEN EDGE
  // Accesses whose handshake falls on the last cfg_clk edge that a core reset leaves open (E+3 or
  // E+4), in both phases of cfg_clk against the reset. Each planned handshake is an alignment;
  // one that lands elsewhere is a failed check.
  int alignments_planned = 0;
  int alignments_hit = 0;

  function automatic string parity_name(int edge_number);
    if (edge_number % 2) return "odd";
    return "even";
  endfunction

  function automatic void alignment(bit hit, string what);
    alignments_planned++;
    if (hit) alignments_hit++;
    check(hit, {"alignment not reached: ", what});
  endfunction

  // A window read taken at the last open edge R asks for the macros in cycle R+2, after its
  // decision edge, so that they read at edge R+3. The engine reads row r in cycle S+25r; with
  // S+25r = R+2 the engine goes first and the window read waits one cycle. A LEVEL write is taken
  // at the same edge.
  task automatic last_edge_window_read(int phase, int row, int word, int level_index, int level_value);
    read_item read;
    write_item write;
    int start;
    int sweep_row;
    int last;
    int reset_low;
    bit running;
    bit [31:0] expected;
    write_cfg(CFG_ROW_SELECT, row);
    start_sweep(0);
    start = sweep_start_low;
    sweep_row = 1;
    while (start + 25 * sweep_row - 6 < cycle + 12) sweep_row += 2;
    last = start + 25 * sweep_row - 2;
    reset_low = last - 3 - phase;
    read = new_read(ADDR_WINDOW + 12'(4 * word));
    read.not_before = last;
    write = new_write(ADDR_LEVEL + 12'(4 * level_index), field_image(level_value, 10));
    write.not_before = last;
    read_queue.push_back(read);
    write_queue.push_back(write);
    expected = snapshot_rows[row][32*word +: 32];
    wait_until_cycle(reset_low, "core reset for a window read at the last open edge");
    running = (sweep_state == SWEEP_STARTED) && sweep_start_low == start && !sweep_done_flag;
    core_reset_pulse(6);
    wait_read(read);
    wait_write(write);
    $display("core reset after edge %0d (%s), last open edge %0d: window read taken at %0d, engine reads row %0d in cycle %0d",
             reset_low, parity_name(reset_low), last, read.ar_edge, sweep_row, start + 25 * sweep_row);
    alignment(read.ar_edge == last && last_open_edge(reset_low, last) && running && start + 25 * sweep_row == last + 2,
              $sformatf("window read at the last open edge %0d with the engine first (phase %0d)", last, phase));
    alignment(write.aw_edge == last && write.w_edge == last && last_open_edge(reset_low, last),
              $sformatf("LEVEL write at the last open edge %0d (phase %0d)", last, phase));
    check(snapshot_known[row][word], $sformatf("row %0d of the snapshot is not known to the bench", row));
    check(read.rvalid_edge == last + 6 && read.resp == RESP_OKAY && read.data == expected,
          $sformatf("window read at the last open edge: rvalid at %0d (expected %0d), rresp %0d, data 0x%08h (expected 0x%08h)",
                    read.rvalid_edge, last + 6, read.resp, read.data, expected));
    check(write.bvalid_edge == last + 2 && write.resp == RESP_OKAY,
          $sformatf("LEVEL write at the last open edge: bvalid at %0d (expected %0d), bresp %0d", write.bvalid_edge, last + 2,
                    write.resp));
  endtask

  // A WEIGHT read and a write of the same WEIGHT at the last open edge: the read returns the
  // written value, which reaches the core before the core logic is reset.
  task automatic last_edge_weight(int phase, int k, int value);
    read_item read;
    write_item write;
    int last;
    int reset_low;
    last = first_cfg_edge_from(cycle) + 16;
    reset_low = last - 3 - phase;
    read = new_read(ADDR_WEIGHT + 12'(4 * k));
    read.not_before = last;
    write = new_write(ADDR_WEIGHT + 12'(4 * k), field_image(value, 20));
    write.not_before = last;
    read_queue.push_back(read);
    write_queue.push_back(write);
    wait_until_cycle(reset_low, "core reset for a weight access at the last open edge");
    core_reset_pulse(6);
    wait_read(read);
    wait_write(write);
    $display("core reset after edge %0d (%s), last open edge %0d: WEIGHT%0d read taken at %0d, write at %0d", reset_low,
             parity_name(reset_low), last, k, read.ar_edge, write.issue_edge);
    alignment(read.ar_edge == last && last_open_edge(reset_low, last),
              $sformatf("WEIGHT read at the last open edge %0d (phase %0d)", last, phase));
    alignment(write.aw_edge == last && write.w_edge == last && last_open_edge(reset_low, last),
              $sformatf("WEIGHT write at the last open edge %0d (phase %0d)", last, phase));
    check(read.rvalid_edge == last + 4 && read.resp == RESP_OKAY && read.data == field_image(value, 20),
          $sformatf("WEIGHT%0d read at the last open edge: rvalid at %0d (expected %0d), rresp %0d, data 0x%08h (expected 0x%08h)",
                    k, read.rvalid_edge, last + 4, read.resp, read.data, field_image(value, 20)));
    check(write.bvalid_edge == last + 2 && write.resp == RESP_OKAY,
          $sformatf("WEIGHT%0d write at the last open edge: bvalid at %0d (expected %0d), bresp %0d", k, write.bvalid_edge,
                    last + 2, write.resp));
  endtask

  // CORE RESET
  task automatic run_core_reset();
    write_item write_a;
    write_item write_b;
    write_item write_c;
    read_item read_a;
    read_item read_b;
    read_item read_c;
    read_item read_d;
    bit [31:0] data;
    logic [511:0] row;
    int reopen;
    int reset_low;
    int sweep_start;
    bit [31:0] error_sum;
    bit [31:0] updates;

    // configuration that a core reset must keep, and coefficients that it must clear
    write_cfg(CFG_STEP, 32'h0305);
    write_cfg(CFG_ROW_SELECT, 17);
    write_cfg(CFG_SAMPLE, -60);
    write_cfg(CFG_SAMPLE + 2, 70);
    write_cfg(CFG_DECISION + 1, 6);
    write_cfg(CFG_LEVEL + 3, 380);
    for (int k = 0; k < num_taps; k++) write_weight(k, random_range(-30 * 256, 30 * 256));
    write_table(1, -20000);
    traffic_random(0);
    wait_cycles(20);

    // a write with only its address taken, a read whose data waits on rready
    write_a = new_write(ADDR_WEIGHT + 12'h8, field_image(5000, 20));
    write_a.w_hold = 1;
    read_a = new_read(ADDR_STEP);
    read_a.r_hold = 1;
    write_queue.push_back(write_a);
    read_queue.push_back(read_a);
    wait_until_write(write_a, 0);
    wait_until_read(read_a, 1);
    core_reset_begin();
    wait_cycles(4);
    read_a.r_hold = 0;
    wait_cycles(3);
    core_reset_end();
    write_a.w_hold = 0;
    wait_write(write_a);
    wait_read(read_a);
    reopen = first_cfg_edge_from(reset_released() + 8);
    check(write_a.w_edge == reopen, $sformatf("held data taken at edge %0d, the port opens at %0d", write_a.w_edge, reopen));
    read_coefficients();
    read_reg(ADDR_STEP, data);
    read_reg(ADDR_ROW_SELECT, data);
    read_reg(ADDR_SAMPLE_THRESHOLD, data);
    read_reg(ADDR_DECISION_THRESHOLD + 12'h4, data);
    read_reg(ADDR_LEVEL + 12'hC, data);

    // a write with only its data taken, and a read presented while the port is closed
    write_b = new_write(ADDR_LEVEL + 12'h4, field_image(-150, 10));
    write_b.aw_hold = 1;
    write_queue.push_back(write_b);
    wait_until_write(write_b, 1);
    core_reset_begin();
    wait_cycles(3);
    read_b = new_read(ADDR_LEVEL + 12'h4);
    read_queue.push_back(read_b);
    wait_cycles(4);
    core_reset_end();
    write_b.aw_hold = 0;
    wait_write(write_b);
    wait_read(read_b);
    reopen = first_cfg_edge_from(reset_released() + 8);
    check(write_b.aw_edge == reopen && read_b.ar_edge == reopen,
          $sformatf("address and read taken at edges %0d and %0d, the port opens at %0d", write_b.aw_edge, read_b.ar_edge,
                    reopen));

    // a write issued just before the port closes, with its response and a read waiting across the reset
    write_c = new_write(ADDR_WEIGHT + 12'h10, field_image(-7000, 20));
    write_c.b_hold = 1;
    read_c = new_read(ADDR_WEIGHT + 12'h10);
    read_c.r_hold = 1;
    write_queue.push_back(write_c);
    read_queue.push_back(read_c);
    wait_until_write(write_c, 2);
    core_reset_pulse(6);
    write_c.b_hold = 0;
    read_c.r_hold = 0;
    wait_write(write_c);
    wait_read(read_c);
    read_reg(ADDR_WEIGHT + 12'h10, data);

    // accesses at the last open edge, rst_n falling after an even and after an odd core edge
    capture_and_wait();
    for (int phase = 0; phase < 2; phase++) begin
      last_edge_window_read(phase, 90 + 7 * phase, 5 + 6 * phase, 2 * phase, 100 + 50 * phase);
      read_reg(ADDR_LEVEL + 12'(8 * phase), data);
      check(data == field_image(100 + 50 * phase, 10), $sformatf("LEVEL%0d reads 0x%08h after the core reset", 2 * phase, data));
      write_weight(3 + phase, 1000 + phase);
      last_edge_weight(phase, 3 + phase, -2345 - 1000 * phase);
      read_coefficients();
    end
    $display("core reset alignments reached: %0d of %0d", alignments_hit, alignments_planned);
    check(alignments_planned == 8, $sformatf("%0d core reset alignments planned, 8 expected", alignments_planned));

    // A capture meets the reset with a valid input in every cycle up to E+6. The row of cycle E+5 is
    // written at E+8, the reset edge, and the next row keeps its old content. The history is then
    // cleared to region 0: weights are set while ffe_valid stays low after the reset.
    write_reg(ADDR_CTRL, 32'h1);
    wait_cycles(40);
    core_reset_begin();
    wait_cycles(6);
    traffic_off();
    core_reset_end();
    wait_cycles(10);
    read_status(data);
    check(data == 0, $sformatf("STATUS reads 0x%02h after a core reset", data));
    check(capture_row > 2 && capture_row_cycle[capture_row - 1] == core_reset_low[core_reset_low.size() - 1] + 5,
          $sformatf("last row written by the stopped capture came from cycle %0d, expected E+5 = %0d",
                    capture_row_cycle[capture_row - 1], core_reset_low[core_reset_low.size() - 1] + 5));
    for (int r = capture_row - 2; r <= capture_row + 1; r++) begin
      read_window_word(r, 0);
      read_window_word(r, 15);
    end
    for (int k = 0; k < num_taps; k++) write_weight(k, (k + 1) * 9 * 256);
    wait_cycles(6);
    traffic_random(0);
    wait_cycles(12);

    // a reset during a sweep stops the engine and clears the parity counts
    capture_and_wait();
    row = snapshot_rows[3];
    write_cfg(CFG_ROW_SELECT, 3);
    write_reg(ADDR_WINDOW, row[31:0] ^ 32'h1000_0001);
    start_sweep(0);
    wait_cycles(300);
    read_reg(ADDR_PARITY, data);
    check(data == 32'h0001_0001, $sformatf("PARITY reads 0x%08h with one planted error of each kind", data));
    read_monitor(error_sum, updates);
    check(updates > 0, "SWEEP_UPDATES still zero before the core reset");

    // the reset falls so that an engine row read is due at E+8, which still takes place
    sweep_start = sweep_start_low;
    reset_low = sweep_start + 25 * ((cycle - sweep_start) / 25 + 2) - 7;
    wait_until_cycle(reset_low, "core reset at an engine row read");
    core_reset_pulse(6);
    check(core_reset_low[core_reset_low.size() - 1] == reset_low && (reset_low + 7 - sweep_start) % 25 == 0,
          $sformatf("core reset from cycle %0d: edge E+8 is no engine row read of the sweep from %0d",
                    core_reset_low[core_reset_low.size() - 1], sweep_start));

    // an access presented in the first open cycle is taken at once
    reopen = first_cfg_edge_from(reset_released() + 8);
    read_d = new_read(ADDR_PARITY);
    read_d.not_before = reopen;
    read_queue.push_back(read_d);
    wait_read(read_d);
    check(read_d.ar_edge == reopen, $sformatf("first read taken at edge %0d, the port opens at %0d", read_d.ar_edge, reopen));
    check(read_d.data == 0, "PARITY not cleared by a core reset");
    read_status(data);
    check(data == 0, $sformatf("STATUS reads 0x%02h after a reset during a sweep", data));
    read_monitor(error_sum, updates);
    check(error_sum == 0 && updates == 0, $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after a core reset", error_sum,
                                                    updates));
    read_coefficients();
    wait_cycles(40);
  endtask

  // PARITY ERRORS BY WINDOW WRITES
  task automatic plant_parity_error(int m, bit estimate);
    int row;
    int position;
    int word;
    logic [511:0] bits;
    row = m / SYMBOLS;
    position = 20 * (m % SYMBOLS) + (estimate ? 19 : 18);
    word = position / 32;
    bits = snapshot_rows[row];
    write_cfg(CFG_ROW_SELECT, row);
    write_reg(ADDR_WINDOW + 12'(4 * word), bits[32*word +: 32] ^ (32'h1 << (position % 32)));
  endtask

  function automatic bit update_changes(int m);
    for (int k = 0; k < num_taps; k++) if (weight_after(m, k) != weight_after(m - 1, k)) return 1;
    for (int i = 0; i < 3; i++) if (table_after(m, i) != table_after(m - 1, i)) return 1;
    return 0;
  endfunction

  // A configuration reset stops a running sweep at edge P = S + STOP_OFFSET. The last update that
  // stands is that of symbol STOP_OFFSET-9 and the last symbol counted is STOP_OFFSET-4, so parity
  // errors are planted on both sides of that symbol.
  localparam int STOP_OFFSET = 1004;

  task automatic cfg_reset_stops_sweep();
    bit [31:0] data;
    bit [31:0] error_sum;
    bit [31:0] updates;
    int start;
    int reset_cycle;
    int last_update;
    level_check_from = FAR;
    write_cfg(CFG_STEP, 32'h0507);
    write_cfg(CFG_SAMPLE, -70);
    write_cfg(CFG_SAMPLE + 1, 4);
    write_cfg(CFG_SAMPLE + 2, 60);
    write_cfg(CFG_DECISION, -250);
    write_cfg(CFG_DECISION + 1, 10);
    write_cfg(CFG_DECISION + 2, 240);
    write_cfg(CFG_LEVEL, -380);
    write_cfg(CFG_LEVEL + 1, -130);
    write_cfg(CFG_LEVEL + 2, 125);
    write_cfg(CFG_LEVEL + 3, 390);
    capture_and_wait();

    // counted: sample errors at 900 and 1000, estimate error at 960
    plant_parity_error(900, 0);
    plant_parity_error(960, 1);
    plant_parity_error(STOP_OFFSET - 4, 0);
    plant_parity_error(STOP_OFFSET - 3, 1);
    plant_parity_error(STOP_OFFSET + 26, 0);
    plant_parity_error(STOP_OFFSET + 46, 1);

    start_sweep(0);
    start = sweep_start_low;
    last_update = STOP_OFFSET - 9;
    check(update_changes(last_update) && update_changes(last_update + 1),
          $sformatf("updates %0d and %0d do not both change the accumulators, so the stop edge is not tested", last_update,
                    last_update + 1));
    wait_cycles(200);
    read_status(data);
    check(data[STATUS_SWEEP_BUSY] == 1, "SWEEP_BUSY not set before the configuration reset");

    // cfg_rst_n falls after cfg_clk edge G, so P = that core edge + 5
    reset_cycle = start + STOP_OFFSET - 5;
    wait_until_cycle(reset_cycle, "configuration reset during a sweep");
    check(is_cfg_edge(reset_cycle), $sformatf("core edge %0d is not a cfg_clk edge", reset_cycle));
    cfg_reset_begin();
    wait_cycles(8);
    cfg_reset_end();
    check(sweep_stop_edge == start + STOP_OFFSET && sweep_stop_symbol == last_update,
          $sformatf("reference stopped the sweep at edge %0d after symbol %0d, planned %0d and %0d", sweep_stop_edge,
                    sweep_stop_symbol, start + STOP_OFFSET, last_update));

    // status, parity counts and frozen coefficients
    read_status(data);
    check(data[STATUS_SWEEP_BUSY] == 0 && data[STATUS_SWEEP_PENDING] == 0 && data[STATUS_SWEEP_DONE] == 0,
          $sformatf("STATUS 0x%02h after a configuration reset stopped the sweep", data));
    read_reg(ADDR_PARITY, data);
    check(data == {16'd1, 16'd2}, $sformatf("PARITY 0x%08h after the stop, expected 2 sample and 1 estimate errors", data));
    read_monitor(error_sum, updates);
    check(error_sum == trajectory_error_prefix[last_update] && updates == 32'(trajectory_update_prefix[last_update]) &&
          trajectory_update_prefix[last_update + 1] != trajectory_update_prefix[last_update],
          $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after the stop, the updates up to symbol %0d give %0d and %0d",
                    error_sum, updates, last_update, trajectory_error_prefix[last_update],
                    trajectory_update_prefix[last_update]));
    for (int k = 0; k < num_taps; k++) begin
      read_reg(ADDR_WEIGHT + 12'(4 * k), data);
      check(data == field_image(weight_after(last_update, k), 20),
            $sformatf("WEIGHT%0d 0x%08h after the stop, the update of symbol %0d left 0x%08h", k, data, last_update,
                      field_image(weight_after(last_update, k), 20)));
    end
    for (int i = 0; i < 3; i++) begin
      read_reg(ADDR_TABLE + 12'(4 * i), data);
      check(data == field_image(table_after(last_update, i), 18),
            $sformatf("TABLE%0d 0x%08h after the stop, the update of symbol %0d left 0x%08h", i, data, last_update,
                      field_image(table_after(last_update, i), 18)));
    end
    wait_cycles(100);
    read_status(data);
    check(data[STATUS_SWEEP_BUSY] == 0 && data[STATUS_SWEEP_DONE] == 0, $sformatf("STATUS 0x%02h later after the stop", data));
  endtask

  // A sweep pending behind a capture is dropped by a configuration reset; the capture ends as usual
  task automatic cfg_reset_drops_pending_sweep();
    bit [31:0] data;
    bit [31:0] error_sum;
    bit [31:0] updates;
    bit [31:0] error_after;
    bit [31:0] updates_after;
    read_monitor(error_sum, updates);
    write_reg(ADDR_CTRL, 32'h3);
    read_status(data);
    check(data[STATUS_CAPTURE_BUSY] && data[STATUS_SWEEP_PENDING], $sformatf("STATUS 0x%02h after CTRL 0x3", data));
    cfg_reset_begin();
    wait_cycles(8);
    cfg_reset_end();
    read_status(data);
    check(data[STATUS_CAPTURE_BUSY] && !data[STATUS_SWEEP_PENDING] && !data[STATUS_SWEEP_BUSY],
          $sformatf("STATUS 0x%02h after a configuration reset met a pending sweep", data));
    wait_status(STATUS_CAPTURE_DONE, 1, 400);
    wait_cycles(40);
    read_status(data);
    check(data == (1 << STATUS_CAPTURE_DONE), $sformatf("STATUS 0x%02h after the capture ended, the sweep was dropped", data));
    read_monitor(error_after, updates_after);
    check(error_after == error_sum && updates_after == updates && updates != 0,
          $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after a dropped sweep, %0d and %0d before", error_after,
                    updates_after, error_sum, updates));
    read_coefficients();
  endtask

  // A sweep after the configuration reset, with the default settings; its parity counts stay for
  // the cases that follow
  task automatic sweep_after_cfg_reset();
    bit [31:0] data;
    check(cfg_value[CFG_STEP] == CFG_DEFAULT[CFG_STEP], "bench: STEP is not at its default before the sweep");
    plant_parity_error(500, 0);
    plant_parity_error(1500, 1);
    start_sweep(0);
    wait_status(STATUS_SWEEP_DONE, 1, SWEEP_CYCLES + 200);
    read_coefficients();
    read_reg(ADDR_PARITY, data);
    check(data == {16'd1, 16'd1}, $sformatf("PARITY 0x%08h after a sweep with one planted error of each kind", data));
  endtask

  // cfg_clk edges alternate with the other core edges while no phase change is asked for
  function automatic bit on_cfg_phase(int edge_number);
    int known;
    known = is_cfg_edge(cycle) ? cycle : cycle - 1;
    return ((edge_number - known) % 2) == 0;
  endfunction

  function automatic string stop_name(int offset);
    if (offset == 0) return "S";
    return $sformatf("S%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // CONFIGURATION RESET AT THE START OF A PENDING SWEEP
  // A sweep pending behind a capture starts at S = L+4. With the stop edge P at S-1 or S it is
  // dropped and leaves SWEEP_DONE and PARITY as they were. With P at S+1 it has started at P-1, so it
  // clears both, reads row 0 at P and writes no update. The scoreboard follows the outputs and the
  // coefficients in use throughout, as the reference model's run_lane does with sweep_stop.
  task automatic cfg_reset_at_pending_start(int offset);
    bit [31:0] data;
    bit [31:0] error_before;
    bit [31:0] updates_before;
    bit [31:0] error_sum;
    bit [31:0] updates;
    bit [31:0] parity_before;
    bit [31:0] expected;
    bit done_before;
    int weight_before [MAX_TAPS];
    int table_before [3];
    int dropped_before;
    int last_input;
    int start;
    int reset_cycle;
    read_reg(ADDR_PARITY, parity_before);
    read_monitor(error_before, updates_before);
    read_status(data);
    done_before = data[STATUS_SWEEP_DONE];
    for (int k = 0; k < num_taps; k++) weight_before[k] = weight_now[k];
    for (int i = 0; i < 3; i++) table_before[i] = table_now[i];
    dropped_before = sweeps_dropped;

    write_reg(ADDR_CTRL, 32'h3);
    read_status(data);
    check(data[STATUS_CAPTURE_BUSY] && data[STATUS_SWEEP_PENDING], $sformatf("STATUS 0x%02h after CTRL 0x3", data));
    while (capture_active && capture_row < ROWS - 24) wait_cycles(1);

    // L with a valid input in every cycle from here on; one idle cycle moves it so that cfg_rst_n
    // can fall after a cfg_clk edge five edges before P
    last_input = cycle + ROWS - capture_row;
    reset_cycle = last_input + PENDING_START + offset - 5;
    if (!on_cfg_phase(reset_cycle)) begin
      traffic_off();
      wait_cycles(1);
      traffic_random(0);
      last_input = cycle + ROWS - capture_row;
      reset_cycle = last_input + PENDING_START + offset - 5;
    end
    start = last_input + PENDING_START;
    wait_until_cycle(reset_cycle, "configuration reset at the start of a pending sweep");
    check(is_cfg_edge(reset_cycle), $sformatf("core edge %0d is not a cfg_clk edge", reset_cycle));
    cfg_reset_begin();
    wait_cycles(8);
    cfg_reset_end();
    check(capture_last_input == last_input && cfg_stop_seen == start + offset,
          $sformatf("row 127 came from cycle %0d and P is edge %0d, planned %0d and %s = %0d", capture_last_input,
                    cfg_stop_seen, last_input, stop_name(offset), start + offset));
    check((sweeps_dropped > dropped_before) == (offset <= 0),
          $sformatf("reference %s the sweep with P at %s", (sweeps_dropped > dropped_before) ? "dropped" : "kept", stop_name(offset)));
    $display("configuration reset with P at %s: L %0d, S %0d, P %0d", stop_name(offset), last_input, start, cfg_stop_seen);

    // status, parity counts and coefficients after the port opens again
    read_status(data);
    expected = 1 << STATUS_CAPTURE_DONE;
    if (offset <= 0 && done_before) expected |= 1 << STATUS_SWEEP_DONE;
    check(data == expected, $sformatf("STATUS 0x%02h after a configuration reset with P at %s, expected 0x%02h", data,
                                      stop_name(offset), expected));
    read_reg(ADDR_PARITY, data);
    expected = (offset <= 0) ? parity_before : 0;
    check(data == expected, $sformatf("PARITY 0x%08h after a configuration reset with P at %s, expected 0x%08h", data,
                                      stop_name(offset), expected));
    read_monitor(error_sum, updates);
    check((offset <= 0) ? (error_sum == error_before && updates == updates_before) : (error_sum == 0 && updates == 0),
          $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after a configuration reset with P at %s, %0d and %0d before",
                    error_sum, updates, stop_name(offset), error_before, updates_before));
    wait_cycles(30);
    for (int k = 0; k < num_taps; k++) begin
      read_reg(ADDR_WEIGHT + 12'(4 * k), data);
      check(data == field_image(weight_before[k], 20),
            $sformatf("WEIGHT%0d 0x%08h after a configuration reset with P at %s, 0x%08h before", k, data, stop_name(offset),
                      field_image(weight_before[k], 20)));
    end
    for (int i = 0; i < 3; i++) begin
      read_reg(ADDR_TABLE + 12'(4 * i), data);
      check(data == field_image(table_before[i], 18),
            $sformatf("TABLE%0d 0x%08h after a configuration reset with P at %s, 0x%08h before", i, data, stop_name(offset),
                      field_image(table_before[i], 18)));
    end
    read_status(data);
    check(!data[STATUS_SWEEP_BUSY] && !data[STATUS_SWEEP_PENDING], $sformatf("STATUS 0x%02h later, with P at %s", data,
                                                                              stop_name(offset)));
  endtask

  // CONFIGURATION RESET
  task automatic run_cfg_reset();
    write_item write_a;
    write_item write_b;
    read_item read_a;
    bit [31:0] data;
    int reset_low;
    int reset_high;
    int open_index;

    // thresholds on the PAM4 levels, the case that misreads noisy symbols, and small weights
    write_cfg(CFG_SAMPLE, -32);
    write_cfg(CFG_SAMPLE + 1, 32);
    write_cfg(CFG_SAMPLE + 2, 96);
    write_cfg(CFG_DECISION, -128);
    write_cfg(CFG_DECISION + 1, 128);
    write_cfg(CFG_DECISION + 2, 384);
    write_cfg(CFG_STEP, 32'h0A0B);
    write_cfg(CFG_ROW_SELECT, 99);
    write_cfg(CFG_LEVEL + 1, -100);
    for (int k = 0; k < num_taps; k++) write_weight(k, random_range(-4 * 256, 4 * 256));
    sample_noise = 20;
    estimate_noise = 70;
    traffic_random(0);
    wait_cycles(30);

    // accesses in flight are dropped
    write_a = new_write(ADDR_LEVEL, field_image(-300, 10));
    write_a.w_hold = 1;
    read_a = new_read(ADDR_LEVEL + 12'h8);
    read_a.r_hold = 1;
    write_queue.push_back(write_a);
    read_queue.push_back(read_a);
    wait_until_write(write_a, 0);
    wait_until_read(read_a, 1);
    cfg_reset_begin();
    reset_low = cfg_count;
    while (cfg_count < reset_low + 4) wait_cycles(1);
    check(write_a.dropped && read_a.dropped, "accesses in flight not dropped by the configuration reset");
    check(s_axi_bvalid === 1'b0 && s_axi_rvalid === 1'b0, "a response survived the configuration reset");

    // an access presented while the port is closed is taken at the first open edge
    write_b = new_write(ADDR_ROW_SELECT, 32'd33);
    write_queue.push_back(write_b);
    wait_cycles(5);
    cfg_reset_end();
    reset_high = cfg_count;
    wait_write(write_b);
    open_index = ring_cfg_index[slot(write_b.issue_edge)];
    check(open_index == reset_high + 3, $sformatf("first write taken at cfg_clk edge %0d, the port opens at %0d", open_index,
                                                  reset_high + 3));

    // registers at their defaults, coefficients kept, decisions right on noisy symbols
    level_check_from = cycle;
    read_all_registers();
    wait_cycles(60);

    // the engine against a configuration reset
    cfg_reset_stops_sweep();
    cfg_reset_drops_pending_sweep();
    sweep_after_cfg_reset();
    for (int offset = -1; offset <= 1; offset++) cfg_reset_at_pending_start(offset);
  endtask

  // CONFIGURATION RESET AT THE AXI PORT
  // cfg_rst_n falls just after cfg_clk edge G, in the core cycle that G starts (phase 0) or in the
  // next one (phase 1), and rises in the same phase three cfg_clk edges later, at H = G+3
  // (+cfg_low_edges=N sets another count). The master drops its valids with the pin and presents
  // none while it is low.
  localparam int PORT_WRITE_LEVEL = 0;
  localparam int PORT_WRITE_TABLE = 1;
  localparam int PORT_WRITE_WEIGHT = 2;
  localparam int PORT_READ_WAITING = 3;

  int port_low_edges = 3;
  int port_rounds = 0;

  task automatic cfg_reset_fall();
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    cfg_reset_begin();

    // the cycle of the fall, which the bench sampled before it
    #1ps;
    pin_low_check(cycle);
  endtask

  // The rise comes after the cycle's sample, so the outputs are looked at once more here.
  task automatic cfg_reset_rise();
    cfg_reset_end();
    #1ps;
    check({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} === 5'b0,
          $sformatf("awready %b, wready %b, arready %b, bvalid %b, rvalid %b just after cfg_rst_n rose in cycle %0d",
                    s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, cycle));
  endtask

  function automatic int away_from_default(int index);
    int value;
    do begin
      if (index == CFG_ROW_SELECT) value = random_range(0, ROWS - 1);
      else if (index == CFG_STEP) value = random_range(0, 31) | (random_range(0, 31) << 8);
      else value = random_range(-(1 << (CFG_BITS[index] - 1)), (1 << (CFG_BITS[index] - 1)) - 1);
    end while (value == CFG_DEFAULT[index]);
    return value;
  endfunction

  task automatic port_reset_round(int kind, int phase, bit read_at_g);
    write_item write;
    read_item read;
    write_item first_write;
    read_item first_read;
    int weight_before [MAX_TAPS];
    int table_before [3];
    int index;
    int value;
    int edge_g;
    int reset_low;
    int reset_high;
    int open_index;
    int row;
    bit [31:0] data;
    bit [31:0] expected;
    string round_name;

    // settings away from their defaults
    for (int i = 0; i < CFG_COUNT; i++) write_cfg(i, away_from_default(i));
    for (int k = 0; k < num_taps; k++) weight_before[k] = weight_now[k];
    for (int i = 0; i < 3; i++) table_before[i] = table_now[i];
    wait_cycles(8);

    // accesses in flight when the pin falls
    edge_g = first_cfg_edge_from(cycle) + 16;
    index = 0;
    value = 0;
    case (kind)
      PORT_WRITE_LEVEL: begin
        value = away_from_default(CFG_LEVEL + 1);
        write = new_write(ADDR_LEVEL + 12'h4, cfg_image(CFG_LEVEL + 1, value));
      end
      PORT_WRITE_TABLE: begin
        index = random_range(0, 2);
        value = table_now[index] + ((random_range(0, 1) == 1) ? 3000 : -3000);
        write = new_write(ADDR_TABLE + 12'(4 * index), field_image(value, 18));
      end
      PORT_WRITE_WEIGHT: begin
        index = random_range(0, num_taps - 1);
        value = weight_now[index] + ((random_range(0, 1) == 1) ? 2500 : -2500);
        write = new_write(ADDR_WEIGHT + 12'(4 * index), field_image(value, 20));
      end
      default: begin
        index = random_range(0, num_taps - 1);
        value = weight_now[index] + 4000;
        write = new_write(ADDR_WEIGHT + 12'(4 * index), field_image(value, 20));
      end
    endcase
    if (kind == PORT_READ_WAITING) begin

      // a STEP read answered and held by rready, and a WEIGHT write with one half taken
      read = new_read(ADDR_STEP);
      read.r_hold = 1;
      read_queue.push_back(read);
      wait_until_read(read, 1);
      if (phase == 0) write.w_hold = 1;
      else write.aw_hold = 1;
      write_queue.push_back(write);
      wait_until_write(write, phase);
      edge_g = first_cfg_edge_from(cycle + 1);
    end else begin

      // both halves of the write taken at G, and a STEP read beside it
      write.not_before = edge_g;
      write_queue.push_back(write);
      if (read_at_g) begin
        read = new_read(ADDR_STEP);
        read.not_before = edge_g;
        read_queue.push_back(read);
      end
    end
    wait_until_cycle(edge_g + phase, "configuration reset after edge G");
    cfg_reset_fall();
    reset_low = cfg_count;
    wait_until_cycle(edge_g + phase + 2 * port_low_edges, "configuration reset release");
    cfg_reset_rise();
    reset_high = cfg_count;

    // first accesses, presented as soon as the pin has risen
    row = random_range(0, ROWS - 1);
    first_write = new_write(ADDR_ROW_SELECT, 32'(row));
    first_read = new_read(ADDR_LEVEL + 12'h4);
    write_queue.push_back(first_write);
    read_queue.push_back(first_read);
    wait_write(first_write);
    wait_read(first_read);
    if (read != null) wait_read(read);
    wait_write(write);
    port_rounds++;
    round_name = $sformatf("round %0d (phase %0d, G = cfg_clk edge %0d at core edge %0d)", port_rounds, phase, reset_low,
                           edge_g);
    $display("configuration reset %s: rises after cfg_clk edge %0d, write to 0x%03h taken at %0d and %0d, port opens at %0d",
             round_name, reset_high, write.addr, write.aw_edge, write.w_edge, first_write.aw_edge);

    // the plan
    check(reset_low == ring_cfg_index[slot(edge_g)] && reset_high == reset_low + port_low_edges,
          $sformatf("%s: cfg_rst_n low from cfg_clk edge %0d to %0d", round_name, reset_low, reset_high));

    // what was in flight
    if (kind == PORT_READ_WAITING) begin
      check(read.rvalid_edge >= 0 && read.rvalid_edge <= edge_g && read.r_edge < 0 && read.dropped,
            $sformatf("%s: STEP read answered at edge %0d and taken at %0d, expected to wait and be dropped", round_name,
                      read.rvalid_edge, read.r_edge));
      check(write.dropped && write.decision_edge < 0 && write.bvalid_edge < 0 && (phase ? write.w_edge : write.aw_edge) <= edge_g,
            $sformatf("%s: WEIGHT write with its %s alone taken was not dropped", round_name, phase ? "data" : "address"));
    end else begin
      check(write.aw_edge == edge_g && write.w_edge == edge_g,
            $sformatf("%s: write to 0x%03h taken at edges %0d and %0d, planned at G", round_name, write.addr, write.aw_edge,
                      write.w_edge));
      check(write.decision_edge == edge_g + 2 && write.bvalid_edge < 0 && write.b_edge < 0 && write.dropped,
            $sformatf("%s: write to 0x%03h decided at %0d, bvalid at %0d, taken at %0d; expected a decision at %0d and no response",
                      round_name, write.addr, write.decision_edge, write.bvalid_edge, write.b_edge, edge_g + 2));
      if (read_at_g) begin
        check(read.ar_edge == edge_g && read.rvalid_edge < 0 && read.dropped,
              $sformatf("%s: STEP read taken at %0d, rvalid at %0d; expected at G with no response", round_name, read.ar_edge,
                        read.rvalid_edge));
      end
    end

    // the port opens at H+3
    open_index = ring_cfg_index[slot(first_write.issue_edge)];
    check(open_index == reset_high + 3 && first_write.aw_edge == first_write.w_edge && first_write.resp == RESP_OKAY,
          $sformatf("%s: first write taken at cfg_clk edge %0d, the port opens at %0d", round_name, open_index, reset_high + 3));
    open_index = ring_cfg_index[slot(first_read.ar_edge)];
    check(open_index == reset_high + 3 && first_read.data == cfg_image(CFG_LEVEL + 1, CFG_DEFAULT[CFG_LEVEL + 1]),
          $sformatf("%s: first read taken at cfg_clk edge %0d, data 0x%08h", round_name, open_index, first_read.data));

    // registers at their defaults but the row written after the reset
    for (int i = 0; i < CFG_COUNT; i++) begin
      read_reg(register_address(i), data);
      expected = cfg_image(i, (i == CFG_ROW_SELECT) ? row : CFG_DEFAULT[i]);
      check(data == expected, $sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", round_name,
                                        register_address(i), data, expected));
    end

    // coefficients: the write taken at G in effect, the others as they were
    for (int k = 0; k < num_taps; k++) begin
      read_reg(ADDR_WEIGHT + 12'(4 * k), data);
      expected = field_image((kind == PORT_WRITE_WEIGHT && k == index) ? value : weight_before[k], 20);
      check(data == expected, $sformatf("%s: WEIGHT%0d reads 0x%08h, expected 0x%08h", round_name, k, data, expected));
    end
    for (int i = 0; i < 3; i++) begin
      read_reg(ADDR_TABLE + 12'(4 * i), data);
      expected = field_image((kind == PORT_WRITE_TABLE && i == index) ? value : table_before[i], 18);
      check(data == expected, $sformatf("%s: TABLE%0d reads 0x%08h, expected 0x%08h", round_name, i, data, expected));
    end
  endtask

  task automatic run_cfg_reset_response();
    if ($value$plusargs("cfg_low_edges=%d", port_low_edges)) begin
      if (port_low_edges < 1) port_low_edges = 3;
    end
    axi_junk = 0;
    quiet_in_cfg_reset = 1;
    for (int k = 0; k < num_taps; k++) write_weight(k, random_range(-30 * 256, 30 * 256));
    for (int i = 0; i < 3; i++) write_table(i, TABLE_DEFAULT[i] + random_range(-4000, 4000));
    traffic_random(0);
    wait_cycles(20);

    for (int phase = 0; phase < 2; phase++) begin
      port_reset_round(PORT_WRITE_LEVEL, phase, 0);
      port_reset_round(PORT_WRITE_TABLE, phase, phase == 0);
      port_reset_round(PORT_WRITE_WEIGHT, phase, phase == 1);
      port_reset_round(PORT_READ_WAITING, phase, 0);
    end
    check(port_rounds == 8, $sformatf("%0d configuration reset rounds at the port, 8 planned", port_rounds));
    check(pin_low_cycles >= 8 * 2 * port_low_edges, $sformatf("cfg_rst_n low in %0d core cycles only", pin_low_cycles));
    read_all_registers();
    wait_cycles(40);
  endtask
