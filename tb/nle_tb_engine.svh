  // SWEEP STATE
  // A sweep starts at core edge S: the edge after its command's decision, or L+4 for a sweep that
  // waited on a capture. sweep_start_low and sweep_start_high both hold S once it has started.
  localparam int SWEEP_IDLE = 0;
  localparam int SWEEP_WAITING = 1;   // pending behind a capture that has not ended
  localparam int SWEEP_STARTED = 2;
  int sweep_state = SWEEP_IDLE;
  int sweep_start_low = FAR;
  int sweep_start_high = FAR;
  int sweep_scheduled = FAR;
  bit sweep_done_flag = 0;
  bit sweep_done_bit = 0;      // SWEEP_DONE of the last sweep, until the next one starts
  bit sweep_done_before = 0;
  bit sweep_pending = 0;       // SWEEP_PENDING: waiting on a capture until S
  bit probe_pending_sweep = 0;   // locate the start of the next pending sweep at the ports
  int parity_previous_sample = 0;
  int parity_previous_estimate = 0;

  // TRAJECTORY
  // trajectory_*[m] is the accumulator set after the update of symbol m, written at edge T(m)+7.
  int trajectory_weight [SWEEP_SYMBOLS][MAX_TAPS];
  int trajectory_table [SWEEP_SYMBOLS][3];
  int trajectory_sample_prefix [SWEEP_SYMBOLS];
  int trajectory_estimate_prefix [SWEEP_SYMBOLS];
  bit [31:0] trajectory_error_prefix [SWEEP_SYMBOLS];   // SWEEP_ERROR once symbol m is counted
  int trajectory_update_prefix [SWEEP_SYMBOLS];         // SWEEP_UPDATES once symbol m is counted
  int start_weight [MAX_TAPS];
  int start_table [3];
  bit trajectory_known = 0;
  int trajectory_first_update = -1;
  int trajectory_first_change = -1;
  int trajectory_updates_count = 0;

  function automatic int weight_after(int m, int k);
    return (m < 0) ? start_weight[k] : trajectory_weight[m][k];
  endfunction

  function automatic int table_after(int m, int i);
    return (m < 0) ? start_table[i] : trajectory_table[m][i];
  endfunction

  function automatic bit products_differ(int m);
    for (int k = 0; k < num_taps; k++) begin
      for (int i = 0; i < 4; i++) begin
        if (product(weight_after(m, k), table_after(m, i), i) != product(weight_after(m - 1, k), table_after(m - 1, i), i)) return 1;
      end
    end
    return 0;
  endfunction

  function automatic void compute_trajectory();
    int region [SWEEP_SYMBOLS];
    int last_sample_error;
    int sample_count;
    int estimate_count;
    bit [31:0] error_sum;
    int sample_threshold [3];
    int decision_threshold [3];
    int level [4];
    trajectory_known = 1;
    foreach (snapshot_known[r]) if (snapshot_known[r] != 16'hFFFF) trajectory_known = 0;
    for (int i = 0; i < 3; i++) begin
      sample_threshold[i] = cfg_value[CFG_SAMPLE + i];
      decision_threshold[i] = cfg_value[CFG_DECISION + i];
    end
    for (int i = 0; i < 4; i++) level[i] = cfg_value[CFG_LEVEL + i];
    last_sample_error = -FAR;
    sample_count = 0;
    estimate_count = 0;
    error_sum = 0;
    trajectory_first_update = -1;
    trajectory_first_change = -1;
    trajectory_updates_count = 0;
    for (int m = 0; m < SWEEP_SYMBOLS; m++) begin
      logic [511:0] row;
      int j;
      int sample;
      int estimate;
      bit sample_error;
      bit estimate_error;
      bit updates;
      row = snapshot_rows[m / SYMBOLS];
      j = m % SYMBOLS;
      sample = sign_extend(int'(row[20*j +: 8]), 8);
      estimate = sign_extend(int'(row[20*j + 8 +: 10]), 10);
      sample_error = parity8(sample) != row[20*j + 18];
      estimate_error = parity10(estimate) != row[20*j + 19];
      region[m] = count_at_or_below(sample, sample_threshold[0], sample_threshold[1], sample_threshold[2]);
      if (sample_error) begin
        last_sample_error = m;
        if (sample_count < 65535) sample_count++;
      end
      if (estimate_error && estimate_count < 65535) estimate_count++;
      trajectory_sample_prefix[m] = sample_count;
      trajectory_estimate_prefix[m] = estimate_count;

      // skip rules
      updates = 1;
      if (m < num_taps - 1) updates = 0;
      if (row[500] && j < num_taps - 1) updates = 0;
      if (last_sample_error >= m - num_taps + 1) updates = 0;
      if (estimate_error) updates = 0;

      for (int k = 0; k < MAX_TAPS; k++) trajectory_weight[m][k] = weight_after(m - 1, k);
      for (int i = 0; i < 3; i++) trajectory_table[m][i] = table_after(m - 1, i);
      if (updates) begin
        int sum;
        int soft_level;
        int decision;
        int error;
        int weight_sum [3];
        sum = estimate;

        // soft value with the updates up to m-8
        for (int k = 0; k < num_taps; k++) begin
          sum += product(weight_after(m - 8, k), table_after(m - 8, region[m - k]), region[m - k]);
        end
        soft_level = saturate(sum, 10);
        decision = count_at_or_below(soft_level, decision_threshold[0], decision_threshold[1], decision_threshold[2]);
        error = soft_level - level[decision];

        // weight sums with the updates up to m-3
        weight_sum = '{0, 0, 0};
        for (int k = 0; k < num_taps; k++) begin
          if (region[m - k] < 3) weight_sum[region[m - k]] += weight_after(m - 3, k) >>> 8;
        end

        // weight gradients with the table up to m-2, accumulate on the update of m-1
        for (int k = 0; k < num_taps; k++) begin
          int entry;
          entry = (region[m - k] == 3) ? 256 : (table_after(m - 2, region[m - k]) >>> 8);
          trajectory_weight[m][k] = saturate(weight_after(m - 1, k) - ((error * entry) >>> mu_w()), 20);
        end
        for (int i = 0; i < 3; i++) begin
          trajectory_table[m][i] = saturate(table_after(m - 1, i) - ((error * weight_sum[i]) >>> mu_l()), 18);
        end
        if (trajectory_first_update < 0) trajectory_first_update = m;
        trajectory_updates_count++;
        error_sum += 32'(error * error);
      end
      trajectory_error_prefix[m] = error_sum;
      trajectory_update_prefix[m] = trajectory_updates_count;
      if (trajectory_first_change < 0 && products_differ(m)) trajectory_first_change = m;
    end
  endfunction

  // SWEEP CONTROL
  function automatic void sweep_begin(int low, int high);
    for (int k = 0; k < MAX_TAPS; k++) start_weight[k] = weight_now[k];
    for (int i = 0; i < 3; i++) start_table[i] = table_now[i];
    compute_trajectory();
    sweep_state = SWEEP_STARTED;
    sweep_pending = 0;
    sweep_start_low = low;
    sweep_start_high = high;
    sweep_scheduled = FAR;
    clock_sweep_begin(low);
    sweep_done_flag = 0;
    sweep_done_before = sweep_done_bit;
    sweep_done_bit = 0;
  endfunction

  // A sweep command that found nothing busy
  function automatic void sweep_command(int decision_edge);
    parity_previous_sample = parity_count_at(decision_edge, 0);
    parity_previous_estimate = parity_count_at(decision_edge, 1);
    sweep_scheduled = decision_edge + 1;
    sweep_state = SWEEP_WAITING;
  endfunction

  // A pending sweep starts at edge L+4, one after CAPTURE_BUSY clears
  function automatic void sweep_capture_ended(int last_input);
    if (sweep_state != SWEEP_WAITING || sweep_scheduled != FAR) return;
    sweep_scheduled = last_input + PENDING_START;
  endfunction

  function automatic void sweep_stop();
    sweep_state = SWEEP_IDLE;
    sweep_pending = 0;
    sweep_done_bit = 0;
    sweep_scheduled = FAR;
    sweep_done_flag = 0;
    parity_previous_sample = 0;
    parity_previous_estimate = 0;
    trajectory_known = 0;
    sweep_start_low = FAR;
    sweep_start_high = FAR;
  endfunction

  // A configuration reset stops a running sweep at its edge P: the updates written at edges up to
  // P stand, the parity counts keep the symbols counted at edges up to P (symbol m at T(m)+2), and
  // a pending sweep is dropped. sweep_step has already brought the coefficients to edge P.
  int sweep_stop_edge = -1;
  int cfg_stop_seen = -1;       // last edge P of a configuration reset
  int sweep_stop_symbol = -1;   // last symbol whose update stands

  function automatic int prefix_count(int index, bit estimate);
    if (index < 0) return 0;
    if (index > SWEEP_SYMBOLS - 1) index = SWEEP_SYMBOLS - 1;
    return estimate ? trajectory_estimate_prefix[index] : trajectory_sample_prefix[index];
  endfunction

  // A sweep not yet applied at P, pending or commanded for P itself, is dropped and leaves
  // SWEEP_DONE and the parity counts as they were.
  int sweeps_dropped = 0;

  function automatic void sweep_cfg_drop(int now);
    if (sweep_state != SWEEP_WAITING) return;
    sweep_state = SWEEP_IDLE;
    sweep_pending = 0;
    sweep_scheduled = FAR;
    sweeps_dropped++;
  endfunction

  function automatic void sweep_cfg_stop(int now);
    if (sweep_state != SWEEP_STARTED || sweep_done_flag) return;
    clock_sweep_stop(now, now);
    sweep_stop_edge = now;
    sweep_stop_symbol = now - sweep_start_high - 9;
    parity_previous_sample = prefix_count(now - sweep_start_high - 4, 0);
    parity_previous_estimate = prefix_count(now - sweep_start_high - 4, 1);
    sweep_state = SWEEP_IDLE;
    sweep_done_bit = 0;
    sweep_scheduled = FAR;
    sweep_start_low = FAR;
    sweep_start_high = FAR;
  endfunction

  function automatic int clip_index(int value);
    if (value < -1) return -1;
    if (value > SWEEP_SYMBOLS - 1) return SWEEP_SYMBOLS - 1;
    return value;
  endfunction

  // Coefficients during cycle now while a sweep has a trajectory
  function automatic void sweep_step(int now);
    int newest;
    int oldest;
    if (sweep_state == SWEEP_WAITING && now == sweep_scheduled) begin
      bit pending;
      pending = sweep_pending;
      sweep_begin(now, now);
      if (pending && probe_pending_sweep && trajectory_first_change >= 0) begin
        probe_arm(now + 2 + trajectory_first_change, trajectory_first_change);
        probe_pending_start = now;
        probe_pending_sweep = 0;
      end
    end
    if (sweep_state != SWEEP_STARTED || sweep_done_flag) return;
    newest = clip_index(now - sweep_start_low - 9);
    oldest = clip_index(now - sweep_start_high - 9);
    if (newest < 0 || newest < trajectory_first_update) return;
    if (!trajectory_known || oldest != newest) begin
      coef_unknown_now = 1;
    end else begin
      for (int k = 0; k < MAX_TAPS; k++) weight_now[k] = trajectory_weight[newest][k];
      for (int i = 0; i < 3; i++) table_now[i] = trajectory_table[newest][i];
      coef_unknown_now = 0;
    end
    if (oldest == SWEEP_SYMBOLS - 1) begin
      sweep_done_flag = 1;
      sweep_done_bit = 1;
      if (!trajectory_known) coef_unknown_now = 1;
    end
  endfunction

  // Sweep busy or pending at a decision edge: 0 no, 1 yes, 2 either. SWEEP_BUSY clears at edge
  // S+3208, and a request decided there still meets the sweep.
  function automatic int sweep_busy_state(int edge_number);
    if (sweep_state == SWEEP_WAITING) return 1;
    if (sweep_state != SWEEP_STARTED) return 0;
    if (edge_number <= sweep_start_low + SWEEP_CYCLES) return 1;
    if (edge_number <= sweep_start_high + SWEEP_CYCLES) return 2;
    return 0;
  endfunction

  // PARITY COUNTS
  // Counted near step e0 of each symbol; reads accept any count from a few cycles around.
  function automatic int parity_count_for(int cycle_number, int start, bit estimate);
    int index;
    if (sweep_state != SWEEP_STARTED || cycle_number < start) begin
      return estimate ? parity_previous_estimate : parity_previous_sample;
    end
    index = cycle_number - start - 3;
    if (index < 0) return 0;
    if (index > SWEEP_SYMBOLS - 1) index = SWEEP_SYMBOLS - 1;
    return estimate ? trajectory_estimate_prefix[index] : trajectory_sample_prefix[index];
  endfunction

  function automatic int parity_count_at(int cycle_number, bit estimate);
    return parity_count_for(cycle_number, sweep_start_high, estimate);
  endfunction

  function automatic bit parity_plausible(int read_edge, int value, bit estimate);
    for (int t = read_edge - 4; t <= read_edge + 8; t++) begin
      for (int start = sweep_start_low; start <= sweep_start_high && start < FAR; start++) begin
        if (parity_count_for(t, start, estimate) == value) return 1;
      end
      if (sweep_state != SWEEP_STARTED && parity_count_for(t, FAR, estimate) == value) return 1;
    end
    return 0;
  endfunction

  // STATUS
  function automatic void status_step(int now);
    int status;
    bit unsure;
    status = 0;
    unsure = 0;
    if (capture_busy_bit(now)) status |= 1 << STATUS_CAPTURE_BUSY;
    else if (capture_done_flag) status |= 1 << STATUS_CAPTURE_DONE;
    if (sweep_state == SWEEP_WAITING) begin
      if (sweep_pending) status |= 1 << STATUS_SWEEP_PENDING;
      if (sweep_done_bit) status |= 1 << STATUS_SWEEP_DONE;
    end
    if (sweep_state == SWEEP_IDLE && sweep_done_bit) status |= 1 << STATUS_SWEEP_DONE;
    if (sweep_state == SWEEP_STARTED) begin
      if (now < sweep_start_low) begin
        if (sweep_start_low != sweep_start_high) status |= 1 << STATUS_SWEEP_PENDING;
        if (sweep_done_before) status |= 1 << STATUS_SWEEP_DONE;
      end else if (now <= sweep_start_high && sweep_start_low != sweep_start_high) begin
        unsure = 1;
      end
      if (now >= sweep_start_high && now < sweep_start_low + SWEEP_CYCLES) status |= 1 << STATUS_SWEEP_BUSY;
      if (now >= sweep_start_low + SWEEP_CYCLES && now < sweep_start_high + SWEEP_CYCLES) unsure = 1;
      if (now >= sweep_start_high + SWEEP_CYCLES) status |= 1 << STATUS_SWEEP_DONE;
    end
    ring_status[slot(now)] = status;
    ring_status_unsure[slot(now)] = unsure;
  endfunction

  // ERROR MONITOR
  // SWEEP_ERROR and SWEEP_UPDATES during each cycle. Symbol m is counted with its update at edge
  // T(m)+7 = S+m+9, so a configuration reset that stops the sweep at P leaves the symbols up to
  // P-S-9, and a core reset clears both at E+8.
  bit [31:0] monitor_error = 0;
  int monitor_updates = 0;
  bit monitor_unknown = 0;
  bit [31:0] ring_monitor_error [RING];
  int ring_monitor_updates [RING];
  bit ring_monitor_unknown [RING] = '{default: 0};
  int monitor_reads_checked = 0;

  function automatic void monitor_clear();
    monitor_error = 0;
    monitor_updates = 0;
    monitor_unknown = 0;
  endfunction

  function automatic void monitor_step(int now);
    int index;
    if (sweep_state != SWEEP_STARTED) return;
    index = clip_index(now - sweep_start_high - 9);
    monitor_unknown = !trajectory_known || sweep_start_low != sweep_start_high;
    monitor_error = (index < 0) ? 0 : trajectory_error_prefix[index];
    monitor_updates = (index < 0) ? 0 : trajectory_update_prefix[index];
  endfunction

  // MODEL STEP
  function automatic void model_step(int now);
    int s;
    s = slot(now);
    if (ring_cfg_index[s] >= 0 && cfg_reset_edge(ring_cfg_index[s])) cfg_defaults(now);
    if (core_logic_in_reset(now)) begin
      coef_defaults();
      coef_write_edge.delete();
      coef_write_index.delete();
      coef_write_value.delete();
      capture_stop();
      capture_done_flag = 0;
      clock_sweep_stop(now, -1);
      sweep_stop();
      monitor_clear();
    end else begin
      apply_coef_writes(now);
      if (cfg_stop_edge(now)) begin
        cfg_stop_seen = now;
        sweep_cfg_drop(now);
      end
      sweep_step(now);
      monitor_step(now);
      if (cfg_stop_edge(now)) sweep_cfg_stop(now);
      capture_step(now);
    end
    for (int k = 0; k < MAX_TAPS; k++) ring_weight[s][k] = weight_now[k];
    for (int i = 0; i < 3; i++) ring_table[s][i] = table_now[i];
    ring_coef_unknown[s] = coef_unknown_now;
    for (int i = 0; i < 3; i++) begin
      ring_sample_threshold[s][i] = cfg_value[CFG_SAMPLE + i];
      ring_decision_threshold[s][i] = cfg_value[CFG_DECISION + i];
    end
    ring_monitor_error[s] = monitor_error;
    ring_monitor_updates[s] = monitor_updates;
    ring_monitor_unknown[s] = monitor_unknown;
    status_step(now);
    evaluate_reads(now);
  endfunction
