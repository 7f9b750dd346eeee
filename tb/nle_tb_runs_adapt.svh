  // ADAPTATION CASES
  // Files from the reference model, in the folder of the design's tap count.
  logic [31:0] case_config [32];
  logic [511:0] case_rows [ROWS];
  logic [279:0] case_trajectory [SWEEP_SYMBOLS];
  logic [43:0] case_monitor [SWEEP_SYMBOLS];   // SWEEP_UPDATES and SWEEP_ERROR once symbol m is counted

  task automatic load_case(string name);
    string folder;
    folder = $sformatf("tests/cases/k%0d/", num_taps);
    foreach (case_config[i]) case_config[i] = 32'hDEAD_BEEF;
    case_trajectory[SWEEP_SYMBOLS - 1] = '1;
    case_monitor[SWEEP_SYMBOLS - 1] = '1;
    $readmemh({folder, name, "_config.mem"}, case_config);
    $readmemh({folder, name, "_rows.mem"}, case_rows);
    $readmemh({folder, name, "_trajectory.mem"}, case_trajectory);
    $readmemh({folder, name, "_monitor.mem"}, case_monitor);
    check(case_config[0] == 32'(num_taps) && case_config[31] == 0,
          $sformatf("case file %s%s_config.mem missing or not for %0d taps", folder, name, num_taps));
    check(case_trajectory[SWEEP_SYMBOLS - 1] != '1 && !$isunknown(case_trajectory[SWEEP_SYMBOLS - 1]),
          $sformatf("case file %s%s_trajectory.mem missing or short", folder, name));
    check(case_monitor[SWEEP_SYMBOLS - 1] != '1 && !$isunknown(case_monitor[SWEEP_SYMBOLS - 1]),
          $sformatf("case file %s%s_monitor.mem missing or short", folder, name));
  endtask

  task automatic exec_load_rows();
    for (int row = 0; row < ROWS; row++) begin
      exec_write_cfg(CFG_ROW_SELECT, row);
      for (int word = 0; word < 16; word++) exec_write(ADDR_WINDOW + 12'(4 * word), case_rows[row][32*word +: 32]);
    end
  endtask

  task automatic exec_configure_case();
    exec_write(ADDR_STEP, case_config[1]);
    for (int i = 0; i < 3; i++) exec_write(ADDR_SAMPLE_THRESHOLD + 12'(4 * i), case_config[2 + i]);
    for (int i = 0; i < 3; i++) exec_write(ADDR_DECISION_THRESHOLD + 12'(4 * i), case_config[5 + i]);
    for (int i = 0; i < 4; i++) exec_write(ADDR_LEVEL + 12'(4 * i), case_config[8 + i]);
    for (int i = 0; i < 3; i++) exec_write(ADDR_TABLE + 12'(4 * i), case_config[12 + i]);
    for (int k = 0; k < num_taps; k++) exec_write(ADDR_WEIGHT + 12'(4 * k), case_config[15 + k]);
  endtask

  // The bench's own engine reference against the model's trajectory, symbol by symbol
  function automatic void compare_trajectory();
    int mismatches;
    mismatches = 0;
    for (int m = 0; m < SWEEP_SYMBOLS; m++) begin
      bit same;
      same = 1;
      for (int i = 0; i < 3; i++) begin
        if (sign_extend(int'(case_trajectory[m][220 + 20*i +: 20]), 20) != trajectory_table[m][i]) same = 0;
      end
      for (int k = 0; k < MAX_TAPS; k++) begin
        int expected;
        expected = (k < num_taps) ? trajectory_weight[m][k] : 0;
        if (sign_extend(int'(case_trajectory[m][20*k +: 20]), 20) != expected) same = 0;
      end
      if (!same) begin
        mismatches++;
        if (mismatches <= 3) begin
          $display("  symbol %0d: trajectory file W0 %0d A0 %0d, bench reference W0 %0d A0 %0d", m,
                   sign_extend(int'(case_trajectory[m][19:0]), 20), sign_extend(int'(case_trajectory[m][239:220]), 20),
                   trajectory_weight[m][0], trajectory_table[m][0]);
        end
      end
    end
    check(mismatches == 0, $sformatf("bench reference and trajectory file differ at %0d symbols", mismatches));
    mismatches = 0;
    for (int m = 0; m < SWEEP_SYMBOLS; m++) begin
      if (case_monitor[m] != {12'(trajectory_update_prefix[m]), trajectory_error_prefix[m]}) mismatches++;
    end
    check(mismatches == 0, $sformatf("bench reference and monitor file differ at %0d symbols", mismatches));
    check(trajectory_first_update == int'(case_config[28]),
          $sformatf("first updating symbol %0d, case file says %0d", trajectory_first_update, case_config[28]));
    check(trajectory_sample_prefix[SWEEP_SYMBOLS - 1] == int'(case_config[26]) &&
          trajectory_estimate_prefix[SWEEP_SYMBOLS - 1] == int'(case_config[27]),
          "parity counts of the bench reference differ from the case file");
    $display("trajectory: %0d updates, first at symbol %0d, first product change at symbol %0d", trajectory_updates_count,
             trajectory_first_update, trajectory_first_change);
  endfunction

  // ERROR MONITOR AGAINST THE CASE
  // A read with its rvalid edge V at S+m+10, or one edge later to meet the cfg_clk phase, returns
  // the figures of symbols 0 to V-S-10 from the case file.
  function automatic bit [31:0] case_figure(bit [11:0] addr, int last);
    if (last < 0) return 0;
    if (last > SWEEP_SYMBOLS - 1) last = SWEEP_SYMBOLS - 1;
    return (addr == ADDR_SWEEP_UPDATES) ? 32'(case_monitor[last][43:32]) : case_monitor[last][31:0];
  endfunction

  task automatic case_monitor_read(bit [11:0] addr, int m);
    bit [31:0] data;
    int planned;
    int valid_edge;
    int last;
    string name;
    planned = sweep_start_low + m + 10;
    if (!on_cfg_phase(planned - 4)) planned++;
    read_at(addr, planned, data, valid_edge);
    last = valid_edge - sweep_start_low - 10;
    check(valid_edge == planned, $sformatf("monitor read answered at edge %0d, planned %0d", valid_edge, planned));
    name = (addr == ADDR_SWEEP_UPDATES) ? "SWEEP_UPDATES" : "SWEEP_ERROR";
    $display("%s reads %0d with rvalid at S+%0d: symbols 0 to %0d counted", name, data, valid_edge - sweep_start_low, last);
    check(data == case_figure(addr, last),
          $sformatf("%s read %0d with rvalid at S+%0d, the case gives %0d after symbol %0d", name, data,
                    valid_edge - sweep_start_low, case_figure(addr, last), last));
  endtask

  // A WEIGHT write decided at S+3208, where SWEEP_BUSY clears, still meets the sweep. One skipped
  // cfg_clk_en pulse moves the phase when the write could not be taken at S+3206.
  task automatic write_at_sweep_end(output write_item item);
    int handshake;
    handshake = sweep_start_low + SWEEP_CYCLES - 2;
    if (!on_cfg_phase(handshake)) begin
      cfg_skip_request = 1;
      wait_cycles(8);
    end
    wait_until_cycle(handshake - 20, "WEIGHT write at the end of a sweep");
    item = new_write(ADDR_WEIGHT + 12'h4, field_image(-1234, 20));
    item.not_before = handshake;
    write_queue.push_back(item);
  endtask

  // ADAPTATION RUN
  task automatic run_adapt(string name);
    write_item late_write;
    bit [31:0] data;
    bit [31:0] error_sum;
    bit [31:0] updates;
    bit [31:0] written;
    bit [1:0] resp;
    load_case(name);
    load_rows_by_window();
    configure_case();
    sample_noise = 16;
    estimate_noise = 64;
    traffic_random(0);
    wait_cycles(12);
    start_sweep(1);
    compare_trajectory();

    // coefficients, status and the window during the sweep
    wait_cycles(150);
    read_reg(ADDR_WEIGHT, data);
    read_reg(ADDR_TABLE + 12'h4, data);
    read_status(data);
    check(data[STATUS_SWEEP_BUSY] == 1, "SWEEP_BUSY not set during a sweep");
    read_window_word(40, 3);
    read_window_word(41, 9);
    wait_cycles(400);
    read_reg(ADDR_WEIGHT + 12'h8, data);

    // error monitor at exact edges, the last with the phase of the write at the sweep's end
    case_monitor_read(ADDR_SWEEP_ERROR, 1262);
    case_monitor_read(ADDR_SWEEP_UPDATES, 2362);
    write_at_sweep_end(late_write);
    case_monitor_read(ADDR_SWEEP_ERROR, 3198);

    // after the sweep
    wait_status(STATUS_SWEEP_DONE, 1, SWEEP_CYCLES + 200);
    wait_write(late_write);
    check(late_write.issue_edge == sweep_start_low + SWEEP_CYCLES - 2 && late_write.resp == RESP_SLVERR,
          $sformatf("WEIGHT1 write taken at edge %0d (S+%0d) answered %0d, planned S+%0d and SLVERR", late_write.issue_edge,
                    late_write.issue_edge - sweep_start_low, late_write.resp, SWEEP_CYCLES - 2));
    read_reg(ADDR_PARITY, data);
    check(data == {case_config[27][15:0], case_config[26][15:0]},
          $sformatf("PARITY reads 0x%08h, the case expects %0d sample and %0d estimate errors", data, case_config[26],
                    case_config[27]));
    read_monitor(error_sum, updates);
    check(error_sum == case_figure(ADDR_SWEEP_ERROR, SWEEP_SYMBOLS - 1) &&
          updates == case_figure(ADDR_SWEEP_UPDATES, SWEEP_SYMBOLS - 1),
          $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after the sweep, the case gives %0d and %0d", error_sum, updates,
                    case_figure(ADDR_SWEEP_ERROR, SWEEP_SYMBOLS - 1), case_figure(ADDR_SWEEP_UPDATES, SWEEP_SYMBOLS - 1)));
    $display("error monitor after the sweep: SWEEP_ERROR %0d, SWEEP_UPDATES %0d", error_sum, updates);

    // both ignore writes and answer OKAY
    write_reg_response(ADDR_SWEEP_ERROR, ~error_sum, resp);
    check(resp == RESP_OKAY, $sformatf("write to SWEEP_ERROR answered %0d", resp));
    write_reg_response(ADDR_SWEEP_UPDATES, 32'h0, resp);
    check(resp == RESP_OKAY, $sformatf("write to SWEEP_UPDATES answered %0d", resp));
    read_monitor(data, written);
    check(data == error_sum && written == updates, $sformatf("SWEEP_ERROR %0d and SWEEP_UPDATES %0d after writes to both",
                                                            data, written));
    read_coefficients();
    wait_cycles(20);
  endtask
