  // REGISTER SWEEPS
  task automatic exec_read_all();
    bit [31:0] data;
    exec_read(ADDR_INFO, data);
    exec_read(ADDR_CTRL, data);
    exec_read(ADDR_STATUS, data);
    exec_read(ADDR_PARITY, data);
    exec_read(ADDR_ROW_SELECT, data);
    exec_read(ADDR_STEP, data);
    exec_read(ADDR_SWEEP_ERROR, data);
    exec_read(ADDR_SWEEP_UPDATES, data);
    exec_read(ADDR_REVISION, data);
    for (int i = 0; i < 3; i++) exec_read(ADDR_SAMPLE_THRESHOLD + 12'(4 * i), data);
    for (int i = 0; i < 3; i++) exec_read(ADDR_DECISION_THRESHOLD + 12'(4 * i), data);
    for (int i = 0; i < 4; i++) exec_read(ADDR_LEVEL + 12'(4 * i), data);
    exec_read_coefficients();
  endtask

  function automatic bit [11:0] register_address(int n);
    bit [11:0] addresses [20] = '{ADDR_ROW_SELECT, ADDR_STEP, ADDR_SAMPLE_THRESHOLD, ADDR_SAMPLE_THRESHOLD + 4,
                                  ADDR_SAMPLE_THRESHOLD + 8, ADDR_DECISION_THRESHOLD, ADDR_DECISION_THRESHOLD + 4,
                                  ADDR_DECISION_THRESHOLD + 8, ADDR_LEVEL, ADDR_LEVEL + 4, ADDR_LEVEL + 8,
                                  ADDR_LEVEL + 12, ADDR_TABLE, ADDR_TABLE + 4, ADDR_TABLE + 8, ADDR_WEIGHT,
                                  ADDR_WEIGHT + 4, ADDR_WEIGHT + 8, ADDR_WEIGHT + 12, ADDR_WEIGHT + 24};
    return addresses[n % 20];
  endfunction

  // One write and one read presented for the same cfg_clk edge, or the read `offset` edges later
  task automatic exec_write_and_read(bit [11:0] addr, bit [31:0] data, int offset);
    write_item write;
    read_item read;
    write = new_write(addr, data);
    read = new_read(addr);
    read.ar_delay = (offset > 0) ? offset : 0;
    write.aw_delay = (offset < 0) ? -offset : 0;
    write.w_delay = write.aw_delay;
    write_queue.push_back(write);
    read_queue.push_back(read);
    wait_write(write);
    wait_read(read);
    check(read.ar_edge - write.issue_edge == 2 * offset,
          $sformatf("read of 0x%03h at edge %0d and write at %0d are not %0d cfg_clk edges apart", addr, read.ar_edge,
                    write.issue_edge, offset));
  endtask

  // A read held by rready while a later write changes the same register keeps its data
  task automatic exec_read_held(bit [11:0] addr, bit [31:0] data);
    write_item write;
    read_item read;
    read = new_read(addr);
    read.r_delay = 6;
    write = new_write(addr, data);
    write.aw_delay = 2;
    write.w_delay = 2;
    read_queue.push_back(read);
    write_queue.push_back(write);
    wait_write(write);
    wait_read(read);
    check(write.issue_edge > read.ar_edge && read.r_edge > write.issue_edge + 2,
          $sformatf("write of 0x%03h at edge %0d does not fall inside the held read (edges %0d to %0d)", addr,
                    write.issue_edge, read.ar_edge, read.r_edge));
  endtask

  // Write with the given channel delays and back-pressure on the response
  task automatic exec_write_shaped(bit [11:0] addr, bit [31:0] data, int aw_delay, int w_delay, int b_delay);
    write_item item;
    item = new_write(addr, data);
    item.aw_delay = aw_delay;
    item.w_delay = w_delay;
    item.b_delay = b_delay;
    write_queue.push_back(item);
    wait_write(item);
    if (aw_delay != w_delay) begin
      check(item.aw_edge - item.w_edge == 2 * (aw_delay - w_delay),
            $sformatf("address and data handshakes of 0x%03h at edges %0d and %0d", addr, item.aw_edge, item.w_edge));
    end
    check(item.b_edge - item.bvalid_edge == 2 * (b_delay + 1), $sformatf("response of 0x%03h taken at edge %0d", addr,
                                                                         item.b_edge));
  endtask

  task automatic exec_read_shaped(bit [11:0] addr, int ar_delay, int r_delay);
    read_item item;
    item = new_read(addr);
    item.ar_delay = ar_delay;
    item.r_delay = r_delay;
    read_queue.push_back(item);
    wait_read(item);
  endtask

  // REFUSED CAPTURES
  // A capture command while a sweep is busy or pending answers SLVERR and changes nothing: rows
  // that the sweep has yet to read still hold the snapshot it started from.
  logic [511:0] sweep_rows [ROWS];

  task automatic refused_capture(bit [31:0] command, string when);
    bit [1:0] resp;
    write_reg_response(ADDR_CTRL, command, resp);
    check(resp == RESP_SLVERR, $sformatf("CTRL 0x%0h while a sweep is %s answered %0d, expected SLVERR", command, when, resp));
  endtask

  task automatic check_rows_ahead(int rows [4]);
    bit [31:0] data;
    int sweep_row;
    foreach (rows[n]) begin
      for (int word = 0; word < 16; word += 5) begin
        read_window_data(rows[n], word, data);
        sweep_row = (cycle - sweep_start_low) / SYMBOLS;
        check(sweep_state == SWEEP_STARTED && rows[n] > sweep_row,
              $sformatf("row %0d read back after the sweep reached row %0d", rows[n], sweep_row));
        check(data == sweep_rows[rows[n]][32*word +: 32],
              $sformatf("row %0d word %0d reads 0x%08h after a refused capture, the sweep's snapshot holds 0x%08h", rows[n],
                        word, data, sweep_rows[rows[n]][32*word +: 32]));
      end
    end
  endtask

  // AXI RUN
  task automatic run_axi();
    bit [31:0] data;
    bit [31:0] error_sum;
    bit [31:0] updates;
    bit [11:0] unmapped [16] = '{12'h01A, 12'h05C, 12'h02C, 12'h03C, 12'h050, 12'h07C, 12'h090, 12'h0FD,
                                 12'h1FC, 12'h204 + 12'h3C, 12'h300, 12'h800, 12'hFFC, 12'h022, 12'h101, 12'h100};

    // defaults
    read_all_registers();

    // unmapped addresses, the first weight beyond NUM_TAPS among them
    unmapped[15] = ADDR_WEIGHT + 12'(4 * num_taps);
    foreach (unmapped[n]) begin
      read_reg(unmapped[n], data);
      write_reg(unmapped[n], random_word());
    end

    // every writable register, with bits outside the fields set
    for (int n = 0; n < 20; n++) begin
      if (register_address(n) >= ADDR_WEIGHT + 12'(4 * num_taps)) continue;
      write_reg(register_address(n), random_word());
      read_reg(register_address(n), data);
    end

    // read-only registers ignore writes
    write_reg(ADDR_INFO, random_word());
    write_reg(ADDR_STATUS, random_word());
    write_reg(ADDR_PARITY, random_word());
    write_reg(ADDR_TABLE3, random_word());
    write_reg(ADDR_SWEEP_ERROR, random_word());
    write_reg(ADDR_SWEEP_UPDATES, random_word());
    write_reg(ADDR_REVISION, random_word());
    read_reg(ADDR_INFO, data);
    read_reg(ADDR_STATUS, data);
    read_reg(ADDR_PARITY, data);
    read_reg(ADDR_TABLE3, data);
    read_reg(ADDR_SWEEP_ERROR, data);
    read_reg(ADDR_SWEEP_UPDATES, data);
    read_reg(ADDR_REVISION, data);

    // byte strobes
    write_reg(ADDR_ROW_SELECT, 32'h0000_007F, 4'b1110);
    read_reg(ADDR_ROW_SELECT, data);
    write_reg(ADDR_STEP, 32'hFFFF_FFFF, 4'b0010);
    read_reg(ADDR_STEP, data);
    write_reg(ADDR_STEP, 32'hFFFF_FFFF, 4'b0001);
    read_reg(ADDR_STEP, data);
    write_reg(ADDR_STEP, 32'h0000_0000, 4'b0010);
    read_reg(ADDR_STEP, data);
    write_reg(ADDR_DECISION_THRESHOLD, 32'h0000_03FF, 4'b0000);
    read_reg(ADDR_DECISION_THRESHOLD, data);
    write_reg(ADDR_DECISION_THRESHOLD, 32'h0000_0155, 4'b0010);
    read_reg(ADDR_DECISION_THRESHOLD, data);
    write_reg(ADDR_WEIGHT + 12'h4, 32'h000F_0000, 4'b0100);
    read_reg(ADDR_WEIGHT + 12'h4, data);
    write_reg(ADDR_TABLE + 12'h8, 32'hFFFF_FF12, 4'b1001);
    read_reg(ADDR_TABLE + 12'h8, data);
    for (int i = 0; i < 4; i++) begin
      write_reg(ADDR_LEVEL + 12'(4 * i), 32'h0000_02AA, 4'b0001);
      write_reg(ADDR_LEVEL + 12'(4 * i), 32'h0000_0155, 4'b0010);
      read_reg(ADDR_LEVEL + 12'(4 * i), data);
    end
    write_reg(ADDR_SAMPLE_THRESHOLD + 12'h8, 32'h0000_0033, 4'b1110);
    read_reg(ADDR_SAMPLE_THRESHOLD + 12'h8, data);

    // read data holds under back-pressure while a write changes the register
    read_held(ADDR_LEVEL + 12'h4, 32'h0000_0123);
    read_held(ADDR_WEIGHT + 12'h4, 32'h0004_5678);

    // a CTRL write without wstrb[0] gives no command
    write_reg(ADDR_CTRL, 32'h3, 4'b1110);
    read_status(data);
    check(data == 0, $sformatf("STATUS 0x%02h after a CTRL write without wstrb[0]", data));

    // address and data in either order, back-pressure on every channel
    write_shaped(ADDR_LEVEL + 12'h4, random_word(), 0, 2, 0);
    write_shaped(ADDR_LEVEL + 12'h4, random_word(), 3, 0, 0);
    write_shaped(ADDR_LEVEL + 12'h8, random_word(), 1, 1, 3);
    write_shaped(ADDR_WEIGHT + 12'h8, random_word(), 2, 0, 1);
    write_shaped(ADDR_WEIGHT + 12'h8, random_word(), 0, 0, 2);
    read_shaped(ADDR_LEVEL + 12'h4, 2, 3);
    read_shaped(ADDR_WEIGHT + 12'h8, 0, 1);
    read_shaped(ADDR_STEP, 1, 4);

    // a read and a write of one register in one cycle complete write first
    for (int n = 0; n < 20; n += 3) begin
      if (register_address(n) >= ADDR_WEIGHT + 12'(4 * num_taps)) continue;
      write_and_read(register_address(n), random_word(), 0);
      write_and_read(register_address(n), random_word(), 1);
      write_and_read(register_address(n), random_word(), -1);
    end

    // the same for a window word while the snapshot is idle; the bench's snapshot reference
    // takes a write at its decision edge, so the read does not precede the write here
    write_and_read(ADDR_WINDOW + 12'h14, random_word(), 0);
    write_and_read(ADDR_WINDOW + 12'h14, random_word(), 1);

    // the AXI phase follows cfg_clk_en
    cfg_skip_request = 1;
    wait_cycles(8);
    write_and_read(ADDR_SAMPLE_THRESHOLD + 12'h4, random_word(), 0);
    write_shaped(ADDR_WEIGHT, random_word(), 1, 0, 1);
    read_shaped(ADDR_WEIGHT, 1, 1);

    // requests that meet a capture; the traffic goes on until the pending sweep has shown its
    // first update at the outputs
    traffic_random(0);
    probe_pending_sweep = 1;
    write_reg(ADDR_CTRL, 32'h1);
    wait_cycles(20);
    write_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_WINDOW + 12'h8, random_word());
    read_window_word(9, 4);
    write_reg(ADDR_CTRL, 32'h2);
    read_status(data);
    check(data[STATUS_SWEEP_PENDING] && data[STATUS_CAPTURE_BUSY], "sweep not pending behind a capture");
    refused_capture(32'h1, "pending");
    write_reg(ADDR_CTRL, 32'h2);
    refused_capture(32'h3, "pending");
    write_reg(ADDR_WEIGHT, random_word());
    write_reg(ADDR_TABLE + 12'h4, random_word());
    write_reg(ADDR_WINDOW + 12'h10, random_word());
    read_status(data);

    // the sweep reads the rows of the capture that was running
    wait_status(STATUS_SWEEP_BUSY, 1, 400);
    sweep_rows = snapshot_rows;
    check_rows_ahead('{20, 63, 101, 127});

    // requests that meet a sweep
    write_reg(ADDR_WEIGHT + 12'h4, random_word());
    write_reg(ADDR_TABLE, random_word());
    refused_capture(32'h1, "busy");
    write_reg(ADDR_CTRL, 32'h2);
    refused_capture(32'h3, "busy");
    read_monitor(error_sum, updates);
    check(updates > 0, "SWEEP_UPDATES cleared by a refused command");
    read_status(data);
    check(data[STATUS_SWEEP_BUSY] && !data[STATUS_CAPTURE_BUSY] && !data[STATUS_SWEEP_PENDING],
          $sformatf("STATUS 0x%02h after captures refused during a sweep", data));
    write_reg(ADDR_WINDOW + 12'h20, random_word());
    read_window_word(12, 7);
    read_window_word(100, 15);

    // a capture started in error would have written every row by now
    wait_cycles(ROWS + 20);
    check_rows_ahead('{40, 77, 113, 126});
    wait_status(STATUS_SWEEP_DONE, 1, SWEEP_CYCLES + 200);
    traffic_off();
    check(!probe_armed && probe_pending_start < 0 && !probe_pending_sweep,
          "the pending sweep's first update never reached the outputs");
    read_coefficients();
    read_reg(ADDR_PARITY, data);

    // the figures of the finished sweep stay through writes to both, and through a sweep that
    // waits for a capture until it starts
    read_monitor(error_sum, updates);
    write_reg(ADDR_SWEEP_ERROR, 32'h0);
    write_reg(ADDR_SWEEP_UPDATES, 32'h0);
    read_monitor(error_sum, updates);
    check(updates > 0, "SWEEP_UPDATES zero after a sweep");

    // capture and sweep in one command with nothing busy; no valid input follows, so the
    // capture goes on and the sweep stays pending
    write_reg(ADDR_CTRL, 32'h3);
    wait_cycles(6);
    read_status(data);
    check(data[STATUS_CAPTURE_BUSY] && data[STATUS_SWEEP_PENDING], "CTRL with both commands did not queue the sweep");
    write_reg(ADDR_WEIGHT, random_word());
    read_monitor(error_sum, updates);
    check(updates > 0, "SWEEP_UPDATES cleared by a pending sweep");
    $display("error monitor reads checked against the reference: %0d", monitor_reads_checked);
  endtask
