  // TRAFFIC
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_QUEUE = 2;
  int traffic_mode = TRAFFIC_OFF;
  int gap_period = 0;           // with n > 0, ffe_valid is low in about one cycle of n
  int sample_noise = 12;
  int estimate_noise = 48;
  bit full_range = 0;           // uniform over the whole input range instead of PAM4 levels
  logic [199:0] queue_sample [$];
  logic [249:0] queue_estimate [$];

  localparam int SAMPLE_LEVEL [4] = '{-96, -32, 32, 96};
  localparam int ESTIMATE_LEVEL [4] = '{-384, -128, 128, 384};

  task automatic traffic_off();
    traffic_mode = TRAFFIC_OFF;
  endtask

  task automatic traffic_random(int gaps = 0);
    gap_period = gaps;
    traffic_mode = TRAFFIC_RANDOM;
  endtask

  function automatic void random_symbols(output logic [199:0] sample, output logic [249:0] estimate,
                                         output logic [49:0] level);
    for (int j = 0; j < SYMBOLS; j++) begin
      int symbol;
      int x;
      int lin;
      symbol = random_range(0, 3);
      if (full_range) begin
        x = random_range(-128, 127);
        lin = random_range(-512, 511);
      end else begin
        x = saturate(SAMPLE_LEVEL[symbol] + random_range(-sample_noise, sample_noise), 8);
        lin = saturate(ESTIMATE_LEVEL[symbol] + random_range(-estimate_noise, estimate_noise), 10);
      end
      sample[8*j +: 8] = x[7:0];
      estimate[10*j +: 10] = lin[9:0];
      level[2*j +: 2] = symbol[1:0];
    end
  endfunction

  function automatic void drive_traffic(int now);
    bit valid;
    logic [199:0] sample;
    logic [249:0] estimate;
    logic [49:0] level;
    int s;
    random_symbols(sample, estimate, level);
    valid = 0;
    if (traffic_mode == TRAFFIC_RANDOM) begin
      valid = (gap_period == 0) || (random_range(1, gap_period) != 1);
    end
    if (traffic_mode == TRAFFIC_QUEUE && queue_sample.size() > 0) begin
      valid = 1;
      sample = queue_sample.pop_front();
      estimate = queue_estimate.pop_front();
    end
    ffe_valid = valid;
    ffe_sample = sample;
    ffe_estimate = estimate;
    s = slot(now);
    ring_valid[s] = valid;
    ring_killed[s] = input_killed(now);
    ring_sample[s] = sample;
    ring_estimate[s] = estimate;
    ring_level[s] = level;
  endfunction

  // PORT SAMPLES AND FIGURES
  int first_output_cycle = -1;
  int last_output_cycle = -1;
  int output_cycles = 0;
  int idle_inputs = 0;
  int latency_start = -1;
  int latency_figures [$];
  bit previous_out_valid = 0;
  int update_latency_figures [$];
  bit print_symbols_per_cycle = 0;

  function automatic void sample_ports(int now);
    int s;
    s = slot(now);
    ring_out_valid[s] = (fec_valid === 1'b1);
    ring_out_soft[s] = fec_soft;
    ring_out_decision[s] = fec_decision;
    if (now < checks_from) return;
    check(!$isunknown(fec_valid), $sformatf("fec_valid unknown in cycle %0d", now));
    if (fec_valid === 1'b1) check(!$isunknown({fec_soft, fec_decision}), $sformatf("fec outputs unknown in cycle %0d", now));
    if (fec_valid === 1'b1) begin
      if (first_output_cycle < 0) first_output_cycle = now;
      last_output_cycle = now;
      output_cycles++;
    end

    // latency from an input that follows a quiet stretch to the first output after it
    if (ring_valid[s] && !ring_killed[s]) begin
      if (idle_inputs >= LATENCY + 2 && latency_start < 0) latency_start = now;
      idle_inputs = 0;
    end else begin
      idle_inputs++;
    end
    if (fec_valid === 1'b1 && !previous_out_valid && latency_start >= 0) begin
      latency_figures.push_back(now - latency_start);
      latency_start = -1;
    end
    previous_out_valid = (fec_valid === 1'b1);
  endfunction

  function automatic void report_figures();
    $display("output cycles compared %0d, skipped while a threshold or coefficient was open %0d", data_checks,
             data_skipped);
    if (latency_figures.size() > 0) begin
      foreach (latency_figures[i]) begin
        if (latency_figures[i] != latency_figures[0]) check(0, "latency differs between measurements");
      end
      $display("FIGURE latency_cycles %0d", latency_figures[0]);
    end
    if (print_symbols_per_cycle && output_cycles > 0) begin
      int window;
      window = last_output_cycle - first_output_cycle + 1;
      if (output_cycles == window) begin
        $display("FIGURE symbols_per_cycle %0d", SYMBOLS);
      end else begin
        $display("FIGURE symbols_per_cycle %0.3f", real'(SYMBOLS * output_cycles) / real'(window));
      end
    end
    if (update_latency_figures.size() > 0) begin
      int largest;
      largest = 0;
      foreach (update_latency_figures[i]) if (update_latency_figures[i] > largest) largest = update_latency_figures[i];
      $display("FIGURE update_latency_cycles %0d", largest);
    end
  endfunction

  // SCOREBOARD
  // Output cycle o = input cycle c + 6, compared in cycle o + 3 so that a threshold change at
  // edge c + 8 is already known.
  int history [10] = '{default: 0};
  bit history_unsure = 0;
  int data_checks = 0;
  int level_check_from = FAR;   // from this input cycle, decisions must equal the symbols sent
  int data_skipped = 0;
  int mismatch_reports = 0;

  // Update latency probe: the first lookup whose output shows the first product change
  bit probe_armed = 0;
  int probe_step_e0 = 0;
  int probe_pending_start = -1;   // S = L+4 of a pending sweep, located by its first update
  int probe_weight [MAX_TAPS];
  int probe_table [3];

  function automatic bit near_change(ref int edges [$], input int c);
    foreach (edges[i]) if (edges[i] >= c - 4 && edges[i] <= c + 8) return 1;
    return 0;
  endfunction

  function automatic int soft_value(int c, int j, ref int regions [35], ref int weight [MAX_TAPS],
                                    ref int table_acc [3]);
    int sum;
    sum = sign_extend(int'(ring_estimate[slot(c)][10*j +: 10]), 10);
    for (int k = 0; k < num_taps; k++) begin
      int region;
      region = regions[10 + j - k];
      sum += product(weight[k], (region == 3) ? 0 : table_acc[region], region);
    end
    return saturate(sum, 10);
  endfunction

  function automatic void score_step(int now);
    int o;
    int c;
    int regions [35];
    int weight [MAX_TAPS];
    int table_acc [3];
    int sample_threshold [3];
    int decision_threshold [3];
    bit sample_unsure;
    bit regions_unsure;
    bit decision_unsure;
    bit soft_ok;
    bit decision_ok;
    o = now - CHECK_DELAY;
    c = o - LATENCY;
    if (c < 2) return;

    // idle or killed input: nothing but zeros
    if (!ring_valid[slot(c)] || ring_killed[slot(c)]) begin
      if (ring_killed[slot(c)]) begin
        foreach (history[i]) history[i] = 0;
        history_unsure = 0;
      end
      check(!ring_out_valid[slot(o)] && ring_out_soft[slot(o)] === '0 && ring_out_decision[slot(o)] === '0,
            $sformatf("output of cycle %0d is not idle and zero (fec_valid %0b)", o, ring_out_valid[slot(o)]));
      return;
    end

    // regions, with the sample thresholds read in cycle c+1
    for (int i = 0; i < 3; i++) sample_threshold[i] = ring_sample_threshold[slot(c + 1)][i];
    for (int i = 0; i < 3; i++) decision_threshold[i] = ring_decision_threshold[slot(c + 5)][i];
    for (int i = 0; i < 10; i++) regions[i] = history[i];
    for (int j = 0; j < SYMBOLS; j++) begin
      int x;
      x = sign_extend(int'(ring_sample[slot(c)][8*j +: 8]), 8);
      regions[10 + j] = count_at_or_below(x, sample_threshold[0], sample_threshold[1], sample_threshold[2]);
    end
    for (int k = 0; k < MAX_TAPS; k++) weight[k] = ring_weight[slot(c - 1)][k];
    for (int i = 0; i < 3; i++) table_acc[i] = ring_table[slot(c - 1)][i];
    regions_unsure = near_change(sample_change_edges, c);
    sample_unsure = regions_unsure || history_unsure;
    decision_unsure = near_change(decision_change_edges, c);

    check(ring_out_valid[slot(o)], $sformatf("fec_valid low in cycle %0d for the input of cycle %0d", o, c));
    if (ring_coef_unknown[slot(c - 1)] || sample_unsure) begin
      data_skipped++;
    end else begin
      soft_ok = 1;
      decision_ok = 1;
      for (int j = 0; j < SYMBOLS; j++) begin
        int expected_soft;
        int decision;
        int got_soft;
        int got_decision;
        expected_soft = soft_value(c, j, regions, weight, table_acc);
        decision = count_at_or_below(expected_soft, decision_threshold[0], decision_threshold[1], decision_threshold[2]);
        got_soft = sign_extend(int'(ring_out_soft[slot(o)][10*j +: 10]), 10);
        got_decision = int'(ring_out_decision[slot(o)][2*j +: 2]);
        if (got_soft != expected_soft) soft_ok = 0;
        if (!decision_unsure && got_decision != decision) decision_ok = 0;
        if ((got_soft != expected_soft || (!decision_unsure && got_decision != decision)) && mismatch_reports < 12) begin
          mismatch_reports++;
          $display("  cycle %0d symbol %0d: soft %0d expected %0d, decision %0d expected %0d",
                   o, j, got_soft, expected_soft, got_decision, decision);
        end
      end
      check(soft_ok, $sformatf("fec_soft of cycle %0d differs from the reference", o));
      if (c >= level_check_from) begin
        check(ring_out_decision[slot(o)] === ring_level[slot(c)],
              $sformatf("decisions of cycle %0d differ from the PAM4 symbols sent", o));
      end
      if (!decision_unsure) check(decision_ok, $sformatf("fec_decision of cycle %0d differs from the reference", o));
      data_checks++;
    end
    probe_update(c, o, regions);
    for (int i = 0; i < 10; i++) history[i] = regions[25 + i];
    history_unsure = regions_unsure;
  endfunction

  function automatic void probe_arm(int step_e0, int symbol);
    probe_armed = 1;
    probe_step_e0 = step_e0;
    for (int k = 0; k < MAX_TAPS; k++) probe_weight[k] = weight_after(symbol - 1, k);
    for (int i = 0; i < 3; i++) probe_table[i] = table_after(symbol - 1, i);
  endfunction

  function automatic void probe_update(int c, int o, ref int regions [35]);
    int lookup;
    int start;
    if (!probe_armed) return;
    lookup = c + 2;
    if (lookup <= probe_step_e0) return;
    for (int j = 0; j < SYMBOLS; j++) begin
      if (sign_extend(int'(ring_out_soft[slot(o)][10*j +: 10]), 10) != soft_value(c, j, regions, probe_weight, probe_table)) begin
        probe_armed = 0;
        if (probe_pending_start < 0) begin
          update_latency_figures.push_back(lookup - probe_step_e0);
          return;
        end

        // with the update latency of 10 cycles, the offset gives the start edge S
        start = probe_pending_start + (lookup - probe_step_e0) - 10;
        check(start == probe_pending_start,
              $sformatf("pending sweep started at edge %0d, expected L+4 = %0d", start, probe_pending_start));
        $display("pending sweep started at edge %0d, %0d edges after the input cycle L of row 127", start,
                 start - capture_last_input);
        probe_pending_start = -1;
        return;
      end
    end
    if (lookup > probe_step_e0 + 40) begin
      check(0, "no output showed the first coefficient update");
      probe_armed = 0;
    end
  endfunction
