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

    // history cleared to region 0: weights are set while ffe_valid stays low after the reset
    write_reg(ADDR_CTRL, 32'h1);
    wait_cycles(40);
    core_reset_begin();
    traffic_off();
    wait_cycles(6);
    core_reset_end();
    wait_cycles(10);
    read_status(data);
    check(data == 0, $sformatf("STATUS reads 0x%02h after a core reset", data));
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
    core_reset_pulse(6);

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
    read_coefficients();
    wait_cycles(40);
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
  endtask
