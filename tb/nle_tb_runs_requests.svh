  // CTRL REQUESTS
  task automatic write_ctrl(bit [31:0] command, bit [3:0] strobe, output bit [1:0] resp);
    perform(OP_WRITE, 32'(ADDR_CTRL), command, 32'(strobe));
    resp = op_result[1:0];
  endtask

  // A CTRL write that must answer as given and leave STATUS as it was
  task automatic command_unchanged(bit [31:0] command, bit [3:0] strobe, bit [1:0] expected, string when);
    bit [31:0] status_before;
    bit [31:0] status_after;
    bit [1:0] resp;
    read_status(status_before);
    write_ctrl(command, strobe, resp);
    read_status(status_after);
    check(resp == expected, $sformatf("CTRL 0x%0h with wstrb %04b while %s answered %0d, expected %0d", command, strobe,
                                      when, resp, expected));
    check(status_after == status_before, $sformatf("STATUS 0x%02h after CTRL 0x%0h with wstrb %04b while %s, 0x%02h before",
                                                   status_after, command, strobe, when, status_before));
  endtask

  // Every sweep or capture command is refused while a sweep is busy or pending; a CTRL write that
  // asks for neither is answered OKAY
  task automatic commands_refused(string when);
    command_unchanged(32'h2, 4'hF, RESP_SLVERR, when);
    command_unchanged(32'h2, 4'b0001, RESP_SLVERR, when);
    command_unchanged(32'h3, 4'hF, RESP_SLVERR, when);
    command_unchanged(32'h2, 4'b1110, RESP_OKAY, when);
    command_unchanged(32'h0, 4'hF, RESP_OKAY, when);
  endtask

  // A CTRL write decided at the given core edge. One skipped cfg_clk_en pulse moves the phase when
  // the handshake two edges before it is not a cfg_clk edge.
  task automatic ctrl_decided_at(int decision, bit [31:0] command, output write_item item);
    int handshake;
    handshake = decision - 2;
    if (!on_cfg_phase(handshake)) begin
      cfg_skip_request = 1;
      wait_cycles(8);
    end
    wait_until_cycle(handshake - 20, "CTRL write at a planned edge");
    item = new_write(ADDR_CTRL, command);
    item.not_before = handshake;
    write_queue.push_back(item);
    wait_write(item);
    check(item.issue_edge == handshake, $sformatf("CTRL write taken at edge %0d, planned %0d", item.issue_edge, handshake));
  endtask

  // FIRST ACCESS AFTER A RESET
  // A CTRL write without wstrb[0], presented while the port is closed, is taken at the first open
  // edge and gives no command.
  task automatic core_reset_first_access();
    write_item item;
    int reopen;
    core_reset_begin();
    wait_cycles(5);
    item = new_write(ADDR_CTRL, 32'h3, 4'b1110);
    write_queue.push_back(item);
    wait_cycles(2);
    core_reset_end();
    wait_write(item);
    reopen = first_cfg_edge_from(reset_released() + 8);
    check(item.issue_edge == reopen && item.resp == RESP_OKAY,
          $sformatf("CTRL write taken at edge %0d, the port opens at %0d, bresp %0d", item.issue_edge, reopen, item.resp));
  endtask

  task automatic cfg_reset_first_access();
    write_item item;
    int reset_low;
    int reset_high;
    int open_index;
    cfg_reset_begin();
    reset_low = cfg_count;
    while (cfg_count < reset_low + 4) wait_cycles(1);
    item = new_write(ADDR_CTRL, 32'h3, 4'b1110);
    write_queue.push_back(item);
    wait_cycles(5);
    cfg_reset_end();
    reset_high = cfg_count;
    wait_write(item);
    open_index = ring_cfg_index[slot(item.issue_edge)];
    check(open_index == reset_high + 3 && item.resp == RESP_OKAY,
          $sformatf("CTRL write taken at cfg_clk edge %0d, the port opens at %0d, bresp %0d", open_index, reset_high + 3,
                    item.resp));
  endtask

  // SWEEP COMMANDS
  // One pass over the CTRL cases, from an idle engine. The capture waits with no valid input while
  // a sweep is pending behind it. The pending sweep is then refused once more at the edge at which it
  // starts (L+4, first pass) or at which CAPTURE_BUSY clears (L+3), refused while busy and at its
  // last busy edge S+3208. A second sweep takes a command decided at its S+3209, which starts the
  // third at S+3210.
  task automatic sweep_refusal_pass(int pass, string reset_name);
    write_item item;
    bit [31:0] data;
    bit [31:0] parity_before;
    bit [31:0] error_before;
    bit [31:0] updates_before;
    bit [31:0] parity_after;
    bit [31:0] error_after;
    bit [31:0] updates_after;
    bit [1:0] resp;
    int decision;
    int last_input;
    int start;
    string when;

    // nothing busy
    command_unchanged(32'h3, 4'b1110, RESP_OKAY, {"idle ", reset_name});

    // only a capture busy: the sweep is made pending
    traffic_off();
    write_reg(ADDR_CTRL, 32'h1);
    read_status(data);
    check(data[STATUS_CAPTURE_BUSY] && !data[STATUS_SWEEP_PENDING] && !data[STATUS_SWEEP_BUSY],
          $sformatf("STATUS 0x%02h after CTRL.CAPTURE %s", data, reset_name));
    write_ctrl(32'h2, 4'hF, resp);
    check(resp == RESP_OKAY, $sformatf("CTRL.SWEEP while only a capture is busy %s answered %0d, expected OKAY", reset_name,
                                       resp));
    read_status(data);
    check(data[STATUS_CAPTURE_BUSY] && data[STATUS_SWEEP_PENDING] && !data[STATUS_SWEEP_BUSY],
          $sformatf("STATUS 0x%02h after CTRL.SWEEP met a capture %s", data, reset_name));

    // pending
    when = {"a sweep is pending ", reset_name};
    read_reg(ADDR_PARITY, parity_before);
    read_monitor(error_before, updates_before);
    commands_refused(when);
    read_reg(ADDR_REVISION, data);
    read_reg(ADDR_PARITY, parity_after);
    read_monitor(error_after, updates_after);
    check(parity_after == parity_before && error_after == error_before && updates_after == updates_before,
          $sformatf("PARITY 0x%08h, SWEEP_ERROR %0d and SWEEP_UPDATES %0d after refused commands while %s, %s",
                    parity_after, error_after, updates_after, when,
                    $sformatf("0x%08h, %0d and %0d before", parity_before, error_before, updates_before)));

    // at the end of the capture, with a valid input in every cycle; one idle cycle moves L onto the phase
    probe_pending_sweep = 1;
    traffic_random(0);
    while (capture_active && capture_row < ROWS - 24) wait_cycles(1);
    last_input = cycle + ROWS - capture_row;
    decision = last_input + ((pass == 0) ? PENDING_START : CAPTURE_END);
    if (!on_cfg_phase(decision - 2)) begin
      traffic_off();
      wait_cycles(1);
      traffic_random(0);
      last_input = cycle + ROWS - capture_row;
      decision = last_input + ((pass == 0) ? PENDING_START : CAPTURE_END);
    end
    item = new_write(ADDR_CTRL, 32'h2);
    item.not_before = decision - 2;
    write_queue.push_back(item);
    wait_write(item);
    check(item.bvalid_edge == decision && capture_last_input == last_input && item.resp == RESP_SLVERR,
          $sformatf("CTRL.SWEEP decided at edge %0d, planned L+%0d = %0d (L %0d), answered %0d, expected SLVERR %s",
                    item.bvalid_edge, decision - last_input, decision, capture_last_input, item.resp, reset_name));
    $display("%s: CTRL.SWEEP decided at L+%0d while a sweep is pending answered %0d", reset_name,
             item.bvalid_edge - last_input, item.resp);

    // busy
    wait_status(STATUS_SWEEP_BUSY, 1, 400);
    start = sweep_start_low;
    check(start == last_input + PENDING_START, $sformatf("pending sweep started at edge %0d, L %0d", start, last_input));
    sweep_rows = snapshot_rows;
    when = {"a sweep is busy ", reset_name};
    commands_refused(when);
    read_reg(ADDR_REVISION, data);
    read_monitor(error_after, updates_after);
    read_reg(ADDR_PARITY, data);
    read_coefficients();

    // a capture started in error would have written every row by now
    wait_cycles(ROWS + 20);
    check_rows_ahead('{40, 77, 113, 126});

    // the last busy edge
    ctrl_decided_at(start + SWEEP_CYCLES, 32'h2, item);
    check(item.resp == RESP_SLVERR, $sformatf("CTRL.SWEEP decided at S+%0d %s answered %0d, expected SLVERR",
                                              item.bvalid_edge - start, reset_name, item.resp));
    $display("%s: CTRL.SWEEP decided at S+%0d answered %0d", reset_name, item.bvalid_edge - start, item.resp);
    wait_cycles(40);
    read_status(data);
    check(data == ((1 << STATUS_CAPTURE_DONE) | (1 << STATUS_SWEEP_DONE)),
          $sformatf("STATUS 0x%02h after CTRL.SWEEP was refused at S+%0d %s", data, SWEEP_CYCLES, reset_name));
    check(!probe_pending_sweep && probe_pending_start < 0, "the pending sweep's first update never reached the outputs");
    read_monitor(error_after, updates_after);
    check(updates_after > 0, $sformatf("SWEEP_UPDATES zero after a sweep %s", reset_name));
    read_reg(ADDR_PARITY, data);

    // the first edge after the busy window
    start_sweep(0);
    start = sweep_start_low;
    ctrl_decided_at(start + SWEEP_CYCLES + 1, 32'h2, item);
    check(item.resp == RESP_OKAY, $sformatf("CTRL.SWEEP decided at S+%0d %s answered %0d, expected OKAY",
                                            item.bvalid_edge - start, reset_name, item.resp));
    $display("%s: CTRL.SWEEP decided at S+%0d answered %0d, next sweep from S+%0d", reset_name, item.bvalid_edge - start,
             item.resp, sweep_start_low - start);
    check(sweep_state == SWEEP_STARTED && sweep_start_low == start + SWEEP_CYCLES + 2,
          $sformatf("bench: the sweep commanded at S+%0d started at edge %0d, S %0d", SWEEP_CYCLES + 1, sweep_start_low,
                    start));
    check(trajectory_first_change >= 0, "bench: the sweep commanded at S+3209 changes no product");
    if (trajectory_first_change >= 0) probe_arm(sweep_start_low + 2 + trajectory_first_change, trajectory_first_change);
    read_status(data);
    check(data == ((1 << STATUS_CAPTURE_DONE) | (1 << STATUS_SWEEP_BUSY)),
          $sformatf("STATUS 0x%02h after CTRL.SWEEP was taken at S+%0d %s", data, SWEEP_CYCLES + 1, reset_name));
    read_monitor(error_after, updates_after);
    read_reg(ADDR_PARITY, data);
    while (probe_armed) wait_cycles(1);
    read_coefficients();
  endtask

  // SWEEP REFUSAL RUN
  task automatic run_sweep_refusal();
    traffic_random(0);
    capture_and_wait();
    start_sweep(0);
    wait_cycles(200);

    // a core reset stops the sweep
    core_reset_first_access();
    read_coefficients();
    sweep_refusal_pass(0, "after a core reset");

    // A configuration reset stops the sweep that the last command started. No parity error lies near
    // the stop, so an update let through after it changes the coefficients read back.
    cfg_reset_first_access();
    read_coefficients();
    sweep_refusal_pass(1, "after a configuration reset");
  endtask

  // REVISION
  // The word reads 0x0000_0301 and ignores writes. Its unaligned addresses and every address one bit
  // away from it answer SLVERR, so that a partial decode of 0x0FC shows.
  task automatic revision_cases(string when);
    bit [11:0] neighbours [13] = '{12'h0FD, 12'h0FE, 12'h0FF, 12'h0F8, 12'h0F4, 12'h0EC, 12'h0DC, 12'h0BC, 12'h07C,
                                   12'h1FC, 12'h2FC, 12'h4FC, 12'h8FC};
    bit [31:0] data;
    bit [31:0] status;
    bit [1:0] resp;
    read_reg(ADDR_REVISION, data);
    check(data == REVISION_WORD, $sformatf("REVISION reads 0x%08h %s", data, when));

    // writes
    read_status(status);
    write_reg_response(ADDR_REVISION, 32'hFFFF_FFFF, resp);
    check(resp == RESP_OKAY, $sformatf("write to REVISION %s answered %0d, expected OKAY", when, resp));
    read_reg(ADDR_REVISION, data);
    check(data == REVISION_WORD, $sformatf("REVISION reads 0x%08h after a write %s", data, when));
    write_reg(ADDR_REVISION, 32'h0000_0000, 4'b0011);
    read_reg(ADDR_REVISION, data);
    check(data == REVISION_WORD, $sformatf("REVISION reads 0x%08h after a masked write %s", data, when));
    read_status(data);
    check(data == status, $sformatf("STATUS 0x%02h after writes to REVISION %s, 0x%02h before", data, when, status));
    write_and_read(ADDR_REVISION, random_word(), 0);
    write_and_read(ADDR_REVISION, random_word(), 1);
    write_and_read(ADDR_REVISION, random_word(), -1);

    // addresses next to it
    foreach (neighbours[n]) begin
      read_reg(neighbours[n], data);
      write_reg_response(neighbours[n], 32'h0000_0201, resp);
      check(resp == RESP_SLVERR, $sformatf("write to 0x%03h %s answered %0d, expected SLVERR", neighbours[n], when, resp));
    end
    read_all_registers();
  endtask

  // REVISION RUN
  task automatic run_revision();
    read_item read_a;
    read_item read_b;
    read_item read_c;
    read_item read_d;
    write_item write_a;
    int reopen;
    int reset_low;
    int reset_high;
    int open_index;

    // a core reset in mid-traffic: a read answered before it and held by rready, a write with only
    // its address taken, and a read presented while the port is closed
    traffic_random(0);
    wait_cycles(20);
    read_a = new_read(ADDR_REVISION);
    read_a.r_hold = 1;
    write_a = new_write(ADDR_REVISION, 32'hFFFF_FFFF);
    write_a.w_hold = 1;
    read_queue.push_back(read_a);
    write_queue.push_back(write_a);
    wait_until_write(write_a, 0);
    wait_until_read(read_a, 1);
    core_reset_begin();
    read_b = new_read(ADDR_REVISION);
    read_queue.push_back(read_b);
    wait_cycles(4);
    read_a.r_hold = 0;
    wait_cycles(3);
    core_reset_end();
    write_a.w_hold = 0;
    wait_write(write_a);
    wait_read(read_a);
    wait_read(read_b);
    reopen = first_cfg_edge_from(reset_released() + 8);
    check(read_b.ar_edge == reopen && write_a.w_edge == reopen,
          $sformatf("REVISION read and write data taken at edges %0d and %0d, the port opens at %0d", read_b.ar_edge,
                    write_a.w_edge, reopen));
    check(read_a.data == REVISION_WORD && read_b.data == REVISION_WORD && write_a.resp == RESP_OKAY,
          $sformatf("REVISION reads 0x%08h and 0x%08h across a core reset, the write answered %0d", read_a.data,
                    read_b.data, write_a.resp));
    revision_cases("after a core reset");

    // a configuration reset in mid-traffic: a read in flight is dropped, and one presented while the
    // port is closed is taken at H+3
    read_c = new_read(ADDR_REVISION);
    read_c.r_hold = 1;
    read_queue.push_back(read_c);
    wait_until_read(read_c, 1);
    cfg_reset_begin();
    reset_low = cfg_count;
    while (cfg_count < reset_low + 4) wait_cycles(1);
    check(read_c.dropped, "REVISION read in flight not dropped by the configuration reset");
    read_d = new_read(ADDR_REVISION);
    read_queue.push_back(read_d);
    wait_cycles(5);
    cfg_reset_end();
    reset_high = cfg_count;
    wait_read(read_d);
    open_index = ring_cfg_index[slot(read_d.ar_edge)];
    check(open_index == reset_high + 3 && read_d.data == REVISION_WORD,
          $sformatf("REVISION read taken at cfg_clk edge %0d, the port opens at %0d, data 0x%08h", open_index,
                    reset_high + 3, read_d.data));
    revision_cases("after a configuration reset");
  endtask
