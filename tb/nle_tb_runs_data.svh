  // START-UP
  // Both resets are low from time 0; the INFO register gives the tap count of the design.
  task automatic start_up();
    read_item info;
    int seed;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1D87_2A55;
    cfg_defaults(0);
    coef_defaults();
    core_reset_low.push_back(0);
    core_reset_high.push_back(FAR);
    cfg_reset_low.push_back(0);
    cfg_reset_high.push_back(FAR);
    checks_from = 12;
    wait_cycles(14);
    core_reset_end();
    wait_cycles(3);
    cfg_reset_end();
    wait_cycles(12);
    info = new_read(ADDR_INFO);
    info.check_data = 0;
    read_queue.push_back(info);
    wait_read(info);
    check(info.data[31:8] == INFO_ID[31:8], $sformatf("INFO reads 0x%08h", info.data));
    num_taps = int'(info.data[7:0]);
    check(num_taps >= 7 && num_taps <= MAX_TAPS, $sformatf("NUM_TAPS %0d outside 7 to 11", num_taps));
    if (num_taps < 7 || num_taps > MAX_TAPS) num_taps = 9;
  endtask

  // SWEEP STEPS
  // Start a sweep with nothing busy; S follows the decision edge, and the probe then waits
  // for the first update that changes a product.
  task automatic exec_start_sweep(bit probe);
    write_item item;
    item = new_write(ADDR_CTRL, 32'h2);
    write_queue.push_back(item);
    wait_write(item);
    check(sweep_state == SWEEP_STARTED && sweep_start_low == item.bvalid_edge + 1,
          "sweep did not start at the edge after the command's decision");
    if (probe && trajectory_first_change >= 0) probe_arm(sweep_start_low + 2 + trajectory_first_change, trajectory_first_change);
  endtask

  task automatic exec_capture_and_wait();
    exec_write(ADDR_CTRL, 32'h1);
    exec_wait_status(STATUS_CAPTURE_DONE, 1, 3000);
  endtask

  // WORKLOAD
  // The AXI inputs hold between cfg_clk edges here, so that the activity for power is the
  // block's own.
  task automatic run_workload();
    print_symbols_per_cycle = 1;
    axi_junk = 0;
    sample_noise = 20;
    estimate_noise = 90;
    traffic_random(0);
    wait_cycles(20);
    for (int k = 0; k < num_taps; k++) write_weight(k, random_range(-40 * 256, 40 * 256));
    for (int i = 0; i < 3; i++) write_table(i, TABLE_DEFAULT[i] + random_range(-4000, 4000));
    capture_and_wait();
    start_sweep(1);
    wait_status(STATUS_SWEEP_DONE, 1, SWEEP_CYCLES + 200);
    read_coefficients();
    wait_cycles(20);
  endtask

  // SLICER VECTORS
  // The estimate is chosen so that the soft value lands on a target, from the coefficients and
  // thresholds in force and the regions of the previous vector.
  int vector_history [10] = '{default: 0};

  function automatic void push_vector(int samples [SYMBOLS], int targets [SYMBOLS]);
    int regions [35];
    logic [199:0] sample;
    logic [249:0] estimate;
    for (int i = 0; i < 10; i++) regions[i] = vector_history[i];
    for (int j = 0; j < SYMBOLS; j++) begin
      regions[10 + j] = count_at_or_below(samples[j], cfg_value[CFG_SAMPLE], cfg_value[CFG_SAMPLE + 1],
                                          cfg_value[CFG_SAMPLE + 2]);
      sample[8*j +: 8] = samples[j][7:0];
    end
    for (int j = 0; j < SYMBOLS; j++) begin
      int sum;
      int lin;
      sum = 0;
      for (int k = 0; k < num_taps; k++) begin
        int region;
        region = regions[10 + j - k];
        sum += product(weight_now[k], (region == 3) ? 0 : table_now[region], region);
      end
      lin = saturate(targets[j] - sum, 10);
      estimate[10*j +: 10] = lin[9:0];
    end
    for (int i = 0; i < 10; i++) vector_history[i] = regions[25 + i];
    queue_sample.push_back(sample);
    queue_estimate.push_back(estimate);
  endfunction

  // Boundary vectors around every threshold, then random ones over the whole range
  function automatic void push_slicer_vectors(int random_count);
    int samples [SYMBOLS];
    int targets [SYMBOLS];
    int sample_points [$];
    int target_points [$];
    for (int i = 0; i < 3; i++) begin
      for (int delta = -1; delta <= 1; delta++) begin
        sample_points.push_back(saturate(cfg_value[CFG_SAMPLE + i] + delta, 8));
        target_points.push_back(saturate(cfg_value[CFG_DECISION + i] + delta, 10));
      end
    end
    sample_points.push_back(-128);
    sample_points.push_back(127);
    target_points.push_back(-512);
    target_points.push_back(511);
    for (int n = 0; n < 3 + random_count; n++) begin
      for (int j = 0; j < SYMBOLS; j++) begin
        if (n < 3) begin
          samples[j] = sample_points[(j + 7 * n) % sample_points.size()];
          targets[j] = target_points[(j + 5 * n) % target_points.size()];
        end else begin
          samples[j] = random_range(-128, 127);
          targets[j] = random_range(-640, 640);
        end
      end
      push_vector(samples, targets);
    end
  endfunction

  // Send the queued vectors, then leave the inputs idle long enough for a threshold write
  task automatic send_vectors();
    traffic_mode = TRAFFIC_QUEUE;
    while (queue_sample.size() > 0) wait_cycles(1);
    wait_cycles(10);
  endtask

  task automatic set_thresholds(int values [6]);
    for (int i = 0; i < 3; i++) write_cfg(CFG_SAMPLE + i, values[i]);
    for (int i = 0; i < 3; i++) write_cfg(CFG_DECISION + i, values[3 + i]);
    wait_cycles(6);
  endtask

  // SLICER
  task automatic run_slicer();
    int threshold_sets [7][6] = '{
      '{-64, 0, 64, -256, 0, 256},
      '{50, -50, 0, 200, -300, 0},
      '{10, 10, 10, 0, 0, 0},
      '{-128, -128, 127, -512, 511, -512},
      '{127, 127, 127, 511, 511, 511},
      '{-128, -128, -128, -512, -512, -512},
      '{0, -1, 1, 1, -1, 0}
    };

    // Phase 0 has every weight zero, so the estimates reach both ends unchanged. Phases 1 to 7
    // give every tap and region a distinct term under each threshold set, and phases 8 and 9
    // saturate the products and the sums at both ends.
    for (int phase = 0; phase < 10; phase++) begin
      if (phase == 1) begin
        for (int k = 0; k < num_taps; k++) write_weight(k, ((k % 2) ? -1 : 1) * (k + 2) * 7 * 256 + k * 37);
      end
      if (phase >= 1 && phase <= 8) set_thresholds(threshold_sets[(phase == 8) ? 0 : phase - 1]);
      if (phase >= 8) begin
        for (int k = 0; k < num_taps; k++) write_weight(k, (phase == 9) ? -524288 : 524287);
        write_table(0, (phase == 9) ? 131071 : -131072);
        write_table(1, (phase == 9) ? -131072 : 131071);
        write_table(2, (phase == 9) ? 131071 : -131072);
      end
      wait_cycles(6);
      push_slicer_vectors((phase == 0) ? 2 : ((phase >= 8) ? 6 : 4));
      send_vectors();
    end
  endtask

  // SNAPSHOT READ-BACK
  task automatic exec_read_window(int row, int word, output bit [31:0] data);
    if (cfg_value[CFG_ROW_SELECT] != row) exec_write_cfg(CFG_ROW_SELECT, row);
    exec_read(ADDR_WINDOW + 12'(4 * word), data);
  endtask

  task automatic exec_read_back_capture();
    bit [31:0] data;
    for (int row = 0; row < ROWS; row++) begin
      for (int word = 0; word < 16; word++) exec_read_window(row, word, data);
    end
  endtask

  // REQUESTS AT THE END OF A CAPTURE
  // CAPTURE_BUSY clears at edge L+3, and a request decided there still meets the capture. With a
  // valid input in every cycle, L follows from the rows still to come, and one idle cycle moves it
  // onto the cfg_clk phase. A request taken at L+1 is decided at L+3.
  task automatic capture_to_last_row(output int handshake);
    int last_input;
    traffic_random(0);
    write_reg(ADDR_CTRL, 32'h1);
    while (capture_active && capture_row < ROWS - 24) wait_cycles(1);
    last_input = cycle + ROWS - capture_row;
    if (!on_cfg_phase(last_input + 1)) begin
      traffic_off();
      wait_cycles(1);
      traffic_random(0);
      last_input = cycle + ROWS - capture_row;
    end
    handshake = last_input + 1;
  endtask

  task automatic requests_at_capture_end();
    write_item write;
    read_item read;
    bit [31:0] data;
    int handshake;

    // window write and read, both refused
    write_cfg(CFG_ROW_SELECT, 77);
    capture_to_last_row(handshake);
    write = new_write(ADDR_WINDOW + 12'h18, random_word());
    write.not_before = handshake;
    read = new_read(ADDR_WINDOW + 12'h2C);
    read.not_before = handshake;
    write_queue.push_back(write);
    read_queue.push_back(read);
    wait_write(write);
    wait_read(read);
    check(write.issue_edge == handshake && read.ar_edge == handshake && capture_last_input == handshake - 1,
          $sformatf("window write and read taken at edges %0d and %0d, planned %0d = L+1 (L %0d)", write.issue_edge,
                    read.ar_edge, handshake, capture_last_input));
    check(write.resp == RESP_SLVERR && read.resp == RESP_SLVERR && read.data == 0,
          $sformatf("window write and read decided at L+3 answered %0d and %0d, expected SLVERR", write.resp, read.resp));
    read_window_word(77, 6);
    read_window_word(77, 11);

    // capture command, ignored as the running capture's
    capture_to_last_row(handshake);
    write = new_write(ADDR_CTRL, 32'h1);
    write.not_before = handshake;
    write_queue.push_back(write);
    wait_write(write);
    check(write.issue_edge == handshake && capture_last_input == handshake - 1 && write.resp == RESP_OKAY,
          $sformatf("CTRL.CAPTURE taken at edge %0d, planned %0d = L+1 (L %0d), bresp %0d", write.issue_edge, handshake,
                    capture_last_input, write.resp));
    wait_cycles(8);
    read_status(data);
    check(data == (1 << STATUS_CAPTURE_DONE), $sformatf("STATUS 0x%02h after CTRL.CAPTURE decided at L+3", data));
    traffic_off();
    read_window_word(0, 0);
    read_window_word(127, 15);
  endtask

  // SNAPSHOT
  task automatic run_snapshot();
    bit [31:0] data;
    write_item item;

    // window writes and masked writes while idle
    write_cfg(CFG_ROW_SELECT, 5);
    for (int word = 0; word < 16; word++) write_reg(ADDR_WINDOW + 12'(4 * word), random_word());
    write_reg(ADDR_WINDOW + 12'h04, 32'hA5A5_A5A5, 4'b0101);
    write_reg(ADDR_WINDOW + 12'h3C, 32'h5A5A_5A5A, 4'b1000);
    write_reg(ADDR_ROW_SELECT, 32'hFFFF_FF86);
    for (int word = 0; word < 16; word++) write_reg(ADDR_WINDOW + 12'(4 * word), random_word());
    for (int row = 5; row <= 6; row++) begin
      for (int word = 0; word < 16; word++) read_window_word(row, word);
    end

    // first capture, with gaps in ffe_valid and inputs over the whole range
    full_range = 1;
    traffic_random(4);
    capture_and_wait();
    traffic_off();
    read_back_capture();

    // second capture over the same rows replaces the first
    traffic_random(0);
    write_reg(ADDR_CTRL, 32'h1);
    wait_cycles(30);
    read_status(data);
    check(data[STATUS_CAPTURE_BUSY] == 1, "CAPTURE_BUSY not set during a capture");
    item = new_write(ADDR_WINDOW, 32'h1234_5678);
    write_queue.push_back(item);
    wait_write(item);
    read_window_word(3, 2);
    wait_status(STATUS_CAPTURE_DONE, 1, 1000);
    traffic_off();
    read_back_capture();
    full_range = 0;
    requests_at_capture_end();
  endtask
