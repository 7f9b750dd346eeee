  // WRITE DECISIONS
  // Called in the cycle in which bvalid rises, which is the decision edge N = X+1, or at that edge
  // with no response when cfg_rst_n fell after X. From release 2.1 a sweep command that meets a busy
  // or pending sweep is refused like a capture command.
  function automatic void decide_ctrl(write_item item, int n, output bit [1:0] expected);
    bit capture_request;
    bit sweep_request;
    int capture;
    int sweep;
    capture_request = item.strobe[0] && item.data[0];
    sweep_request = item.strobe[0] && item.data[1];
    capture = capture_busy_state(n);
    sweep = sweep_busy_state(n);
    expected = RESP_OKAY;
    if ((capture_request || sweep_request) && sweep != 0) begin
      expected = RESP_SLVERR;
      return;
    end
    if (capture_request && capture == 0) capture_start(n);
    if (sweep_request && sweep == 0) begin
      if (capture != 0 || capture_request) begin
        parity_previous_sample = parity_count_at(n, 0);
        parity_previous_estimate = parity_count_at(n, 1);
        sweep_state = SWEEP_WAITING;
        sweep_pending = 1;
        sweep_scheduled = FAR;

        // a capture that has taken its last row is still busy up to L+3, and the sweep starts at L+4
        if (!capture_active) sweep_capture_ended(capture_last_input);
      end else begin
        sweep_command(n);
      end
    end
  endfunction

  function automatic void decide_write(write_item item, int n);
    reg_kind_t kind;
    int index;
    int capture;
    int sweep;
    bit [1:0] expected;
    bit either;
    bit apply;
    bit [31:0] image;
    item.decision_edge = n;
    kind = decode(item.addr, index);
    capture = capture_busy_state(n);
    sweep = sweep_busy_state(n);
    expected = RESP_OKAY;
    either = 0;
    case (kind)
      REG_UNMAPPED: expected = RESP_SLVERR;
      REG_CTRL: decide_ctrl(item, n, expected);
      REG_TABLE, REG_WEIGHT: begin
        if (sweep == 1) expected = RESP_SLVERR;
        either = (sweep == 2);
      end
      REG_WINDOW: begin
        if (capture == 1 || sweep == 1) expected = RESP_SLVERR;
        either = (sweep == 2) && expected == RESP_OKAY;
      end
      default: expected = RESP_OKAY;
    endcase
    if (item.check_response) begin
      if (either) check(item.resp == RESP_OKAY || item.resp == RESP_SLVERR, $sformatf("bresp %0d for 0x%03h", item.resp, item.addr));
      else check(item.resp == expected, $sformatf("bresp %0d for a write to 0x%03h at edge %0d, expected %0d",
                                                 item.resp, item.addr, n, expected));
    end
    // Without a response the bench cannot tell an open outcome, so it fails rather than guess.
    if (either && item.bvalid_edge < 0) check(0, $sformatf("write to 0x%03h lost its response with an open outcome", item.addr));
    apply = either ? (item.resp == RESP_OKAY) : (expected == RESP_OKAY);
    if (!apply) return;

    // effects
    case (kind)
      REG_CONFIG: begin
        image = merge_word(cfg_image(index, cfg_value[index]), item.data, item.strobe);
        cfg_set(index, cfg_field(index, image), item.issue_edge, n);
      end
      REG_WEIGHT: begin
        image = merge_word(field_image(weight_now[index], 20), item.data, item.strobe);
        coef_write_edge.push_back(n + 1);
        coef_write_index.push_back(index);
        coef_write_value.push_back(sign_extend(int'(image & field_mask(20)), 20));
      end
      REG_TABLE: begin
        image = merge_word(field_image(table_now[index], 18), item.data, item.strobe);
        coef_write_edge.push_back(n + 1);
        coef_write_index.push_back(16 + index);
        coef_write_value.push_back(sign_extend(int'(image & field_mask(18)), 18));
      end
      REG_WINDOW: begin
        int row;
        row = cfg_value[CFG_ROW_SELECT];
        snapshot_rows[row][32*index +: 32] = merge_word(snapshot_rows[row][32*index +: 32], item.data, item.strobe);
        mark_window_write(n, index);
        if (item.strobe == 4'hF) snapshot_known[row][index] = 1;
      end
      default: ;
    endcase
  endfunction

  // READ EXPECTATIONS
  // Evaluated once the cycle records reach four cycles past the read handshake R. A coefficient
  // read takes the accumulator during cycle R+3: a write issued at R changes it at edge R+3, and
  // rdata is registered at edge R+4. A core reset that clears it at R+4 comes too late.
  function automatic void coefficient_read(read_item item, bit is_table, int index, int bits);
    int r;
    bit engine_moving;
    bit matched;
    r = item.ar_edge;
    engine_moving = 0;
    for (int t = r - 1; t <= r + 4; t++) begin
      if (ring_coef_unknown[slot(t)]) return;
      if (ring_status[slot(t)][STATUS_SWEEP_BUSY] || ring_status_unsure[slot(t)]) engine_moving = 1;
    end
    matched = 0;
    for (int t = engine_moving ? r - 1 : r + 3; t <= (engine_moving ? r + 4 : r + 3); t++) begin
      int value;
      value = is_table ? ring_table[slot(t)][index] : ring_weight[slot(t)][index];
      if (item.data == field_image(value, bits)) matched = 1;
    end
    check(matched, $sformatf("%s%0d read 0x%08h at edge %0d, expected 0x%08h", is_table ? "TABLE" : "WEIGHT", index,
                             item.data, r,
                             field_image(is_table ? ring_table[slot(r + 3)][index] : ring_weight[slot(r + 3)][index], bits)));
  endfunction

  function automatic void evaluate_read(read_item item);
    reg_kind_t kind;
    int index;
    int r;
    int expected_edge;
    bit [1:0] expected_resp;
    kind = decode(item.addr, index);
    r = item.ar_edge;
    expected_resp = RESP_OKAY;
    if (kind == REG_UNMAPPED) expected_resp = RESP_SLVERR;
    if (kind == REG_WINDOW && capture_busy_state(r + 2) == 1) expected_resp = RESP_SLVERR;
    // a refused window read answers as early as a register read
    expected_edge = r + ((kind == REG_WINDOW && expected_resp == RESP_OKAY) ? 6 : 4);
    check(item.rvalid_edge == expected_edge, $sformatf("rvalid for 0x%03h rose at edge %0d, expected %0d", item.addr,
                                                      item.rvalid_edge, expected_edge));
    check(item.resp == expected_resp, $sformatf("rresp %0d for 0x%03h at edge %0d, expected %0d", item.resp, item.addr, r,
                                                expected_resp));
    if (expected_resp == RESP_SLVERR) begin
      check(item.data == 0, $sformatf("SLVERR read of 0x%03h returned 0x%08h", item.addr, item.data));
      return;
    end
    if (!item.check_data) return;
    case (kind)
      REG_INFO: check(item.data == (INFO_ID | 32'(num_taps)), $sformatf("INFO reads 0x%08h", item.data));
      REG_CTRL: check(item.data == 0, $sformatf("CTRL reads 0x%08h", item.data));
      REG_TABLE3: check(item.data == 32'h10000, $sformatf("TABLE3 reads 0x%08h", item.data));
      REG_REVISION: check(item.data == REVISION_WORD, $sformatf("REVISION reads 0x%08h, expected 0x%08h", item.data,
                                                        REVISION_WORD));
      REG_CONFIG: begin
        bit [31:0] expected;
        expected = cfg_image(index, cfg_read_value(index, r));
        check(item.data == expected, $sformatf("register 0x%03h read 0x%08h at edge %0d, expected 0x%08h", item.addr,
                                               item.data, r, expected));
      end
      REG_STATUS: begin
        bit stable;
        stable = 1;
        for (int t = r; t <= r + 4; t++) begin
          if (ring_status_unsure[slot(t)] || ring_status[slot(t)] != ring_status[slot(r)]) stable = 0;
        end
        if (stable) check(item.data == 32'(ring_status[slot(r + 2)]),
                          $sformatf("STATUS read 0x%02h at edge %0d, expected 0x%02h", item.data, r, ring_status[slot(r + 2)]));
      end
      REG_PARITY: begin
        check(parity_plausible(r + 2, int'(item.data[15:0]), 0), $sformatf("SAMPLE_ERRORS read %0d", item.data[15:0]));
        check(parity_plausible(r + 2, int'(item.data[31:16]), 1), $sformatf("ESTIMATE_ERRORS read %0d", item.data[31:16]));
      end
      REG_MONITOR: begin
        bit [31:0] expected;
        expected = index ? 32'(ring_monitor_updates[slot(r + 3)]) : ring_monitor_error[slot(r + 3)];
        if (!ring_monitor_unknown[slot(r + 3)]) begin
          check(item.data == expected, $sformatf("%s read %0d with rvalid at edge %0d, expected %0d",
                                                 index ? "SWEEP_UPDATES" : "SWEEP_ERROR", item.data, item.rvalid_edge,
                                                 expected));
          monitor_reads_checked++;
        end
      end
      REG_TABLE: coefficient_read(item, 1, index, 18);
      REG_WEIGHT: coefficient_read(item, 0, index, 20);
      REG_WINDOW: begin
        int row;
        row = cfg_read_value(CFG_ROW_SELECT, r);
        if (snapshot_known[row][index]) begin
          check(item.data == snapshot_rows[row][32*index +: 32],
                $sformatf("WINDOW%0d of row %0d read 0x%08h, expected 0x%08h", index, row, item.data,
                          snapshot_rows[row][32*index +: 32]));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void evaluate_reads(int now);
    read_item waiting [$];
    foreach (reads_to_evaluate[i]) begin
      if (now >= reads_to_evaluate[i].ar_edge + 4) begin
        evaluate_read(reads_to_evaluate[i]);
        reads_to_evaluate[i].evaluated = 1;
      end else begin
        waiting.push_back(reads_to_evaluate[i]);
      end
    end
    reads_to_evaluate = waiting;
  endfunction

  // ACCESS TASKS
  task automatic wait_write(write_item item);
    while (!item.done) @(cycle_done);
  endtask

  task automatic wait_read(read_item item);
    while (!item.done || (!item.dropped && !item.evaluated)) @(cycle_done);
  endtask

  function automatic write_item new_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    write_item item;
    item = new();
    item.addr = addr;
    item.data = data;
    item.strobe = strobe;
    return item;
  endfunction

  function automatic read_item new_read(bit [11:0] addr);
    read_item item;
    item = new();
    item.addr = addr;
    return item;
  endfunction

  task automatic exec_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    write_item item;
    item = new_write(addr, data, strobe);
    write_queue.push_back(item);
    wait_write(item);
  endtask

  task automatic exec_write_response(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe, output bit [31:0] resp);
    write_item item;
    item = new_write(addr, data, strobe);
    write_queue.push_back(item);
    wait_write(item);
    resp = 32'(item.resp);
  endtask

  task automatic exec_read(bit [11:0] addr, output bit [31:0] data);
    read_item item;
    item = new_read(addr);
    read_queue.push_back(item);
    wait_read(item);
    data = item.data;
  endtask

  // A read whose rvalid edge is the given core edge, when that is on the cfg_clk phase. It is queued
  // shortly before, since an access that waits past the access timeout fails.
  int read_edge;

  task automatic exec_read_at(bit [11:0] addr, int valid_edge, output bit [31:0] data);
    read_item item;
    while (cycle < valid_edge - 16) @(cycle_done);
    item = new_read(addr);
    item.not_before = valid_edge - 4;
    read_queue.push_back(item);
    wait_read(item);
    data = item.data;
    read_edge = item.rvalid_edge;
  endtask

  task automatic exec_write_cfg(int index, int value);
    bit [11:0] addr;
    case (index)
      CFG_ROW_SELECT: addr = ADDR_ROW_SELECT;
      CFG_STEP: addr = ADDR_STEP;
      default: begin
        if (index < CFG_DECISION) addr = ADDR_SAMPLE_THRESHOLD + 12'(4 * (index - CFG_SAMPLE));
        else if (index < CFG_LEVEL) addr = ADDR_DECISION_THRESHOLD + 12'(4 * (index - CFG_DECISION));
        else addr = ADDR_LEVEL + 12'(4 * (index - CFG_LEVEL));
      end
    endcase
    exec_write(addr, cfg_image(index, value));
  endtask

  // Read every coefficient; the reference checks each value
  task automatic exec_read_coefficients();
    bit [31:0] data;
    for (int k = 0; k < num_taps; k++) exec_read(ADDR_WEIGHT + 12'(4 * k), data);
    for (int i = 0; i < 3; i++) exec_read(ADDR_TABLE + 12'(4 * i), data);
    exec_read(ADDR_TABLE3, data);
  endtask

  // Poll STATUS until the given bit reads as wanted
  task automatic exec_wait_status(int bit_index, bit wanted, int limit_cycles);
    bit [31:0] status;
    int start;
    start = cycle;
    forever begin
      exec_read(ADDR_STATUS, status);
      if (status[bit_index] == wanted) return;
      if (cycle - start > limit_cycles) begin
        check(0, $sformatf("STATUS bit %0d did not become %0b", bit_index, wanted));
        return;
      end
      wait_cycles(16);
    end
  endtask
