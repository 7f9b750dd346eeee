  // DESIGN SIZE
  int num_taps = 9;

  // Ports are judged from this cycle, once the initial reset has acted
  int checks_from = 1 << 30;

  // CYCLE RECORDS
  // Each record holds what was presented, seen and in force during one core cycle.
  bit ring_valid [RING] = '{default: 0};
  bit ring_killed [RING] = '{default: 0};
  logic [199:0] ring_sample [RING];
  logic [249:0] ring_estimate [RING];
  logic [49:0] ring_level [RING];
  bit ring_out_valid [RING] = '{default: 0};
  logic [249:0] ring_out_soft [RING];
  logic [49:0] ring_out_decision [RING];
  int ring_weight [RING][MAX_TAPS];
  int ring_table [RING][3];
  bit ring_coef_unknown [RING] = '{default: 0};
  int ring_sample_threshold [RING][3];
  int ring_decision_threshold [RING][3];
  bit ring_cfg_en [RING] = '{default: 0};
  int ring_cfg_index [RING] = '{default: 0};
  int ring_status [RING] = '{default: 0};
  bit ring_status_unsure [RING] = '{default: 0};

  function automatic int slot(int value);
    return value & (RING - 1);
  endfunction

  // CFG_CLK PHASE
  // cfg_clk rises at edge c+2 when cfg_clk_en is high in cycle c.
  int cfg_count = 0;
  bit cfg_en_last = 0;
  bit cfg_skip_request = 0;

  function automatic bit is_cfg_edge(int edge_number);
    if (edge_number < 2) return 0;
    return ring_cfg_en[slot(edge_number - 2)];
  endfunction

  function automatic void cfg_edge_step(int now);
    bit enable;
    ring_cfg_index[slot(now)] = -1;
    if (is_cfg_edge(now)) begin
      cfg_count++;
      ring_cfg_index[slot(now)] = cfg_count;
    end
    enable = !cfg_en_last;
    if (enable && cfg_skip_request) begin
      enable = 0;
      cfg_skip_request = 0;
    end
    cfg_clk_en = enable;
    cfg_en_last = enable;
    ring_cfg_en[slot(now)] = enable;
  endfunction

  // RESET WINDOWS
  // Core resets in core cycles (E, F) and configuration resets in cfg_clk edges (G, H), as the
  // specification's reset tables count them. An open window ends at a far cycle.
  localparam int FAR = 1 << 30;
  int core_reset_low [$];
  int core_reset_high [$];
  int cfg_reset_low [$];
  int cfg_reset_high [$];

  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_reset_low.push_back(cycle);
    core_reset_high.push_back(FAR);
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_reset_high[core_reset_high.size() - 1] = cycle;
  endtask

  task automatic cfg_reset_begin();
    cfg_rst_n = 1'b0;
    cfg_reset_low.push_back(cfg_count);
    cfg_reset_high.push_back(FAR);
  endtask

  task automatic cfg_reset_end();
    cfg_rst_n = 1'b1;
    cfg_reset_high[cfg_reset_high.size() - 1] = cfg_count;
  endtask

  function automatic bit core_logic_in_reset(int edge_number);
    foreach (core_reset_low[i]) begin
      if (edge_number >= core_reset_low[i] + 8 && edge_number <= core_reset_high[i] + 3) return 1;
    end
    return 0;
  endfunction

  function automatic bit input_killed(int cycle_number);
    foreach (core_reset_low[i]) begin
      if (cycle_number >= core_reset_low[i] + 2 && cycle_number <= core_reset_high[i] + 2) return 1;
    end
    return 0;
  endfunction

  // E of the core reset that kills an input
  function automatic int killing_reset(int cycle_number);
    foreach (core_reset_low[i]) begin
      if (cycle_number >= core_reset_low[i] + 2 && cycle_number <= core_reset_high[i] + 2) return core_reset_low[i];
    end
    return -FAR;
  endfunction

  // Port state at a cfg_clk edge, given as core edge and cfg_clk edge index: 0 closed, 1 open.
  // After a core reset the last handshake falls on E+3 or E+4, whichever is a cfg_clk edge. The
  // cfg_rst_n pin closes the port from edge G+1, and its synchronized reset keeps it closed to H+2.
  function automatic int port_open(int edge_number, int cfg_index);
    foreach (core_reset_low[i]) begin
      if (edge_number > core_reset_low[i] + 4 && edge_number < core_reset_high[i] + 8) return 0;
    end
    foreach (cfg_reset_low[i]) begin
      if (cfg_index >= cfg_reset_low[i] + 1 && cfg_index <= cfg_reset_high[i] + 2) return 0;
    end
    return 1;
  endfunction

  // Last cfg_clk edge that takes a handshake after rst_n falls in cycle E
  function automatic bit last_open_edge(int reset_low, int edge_number);
    if (edge_number < reset_low + 3 || edge_number > reset_low + 4) return 0;
    return is_cfg_edge(edge_number);
  endfunction

  // P of a configuration reset: the core edge that follows its cfg_clk edge G+2
  function automatic bit cfg_stop_edge(int edge_number);
    int index;
    if (edge_number < 1) return 0;
    index = ring_cfg_index[slot(edge_number - 1)];
    if (index < 0) return 0;
    foreach (cfg_reset_low[i]) begin
      if (index == cfg_reset_low[i] + 2) return 1;
    end
    return 0;
  endfunction

  function automatic bit cfg_reset_edge(int cfg_index);
    foreach (cfg_reset_low[i]) begin
      if (cfg_index == cfg_reset_low[i] + 3) return 1;
    end
    return 0;
  endfunction

  // CONFIGURATION REGISTERS
  // Current and previous value of each, with the issue edge of the change, so that a read
  // includes every write issued at or before its own handshake.
  int cfg_value [CFG_COUNT];
  int cfg_prev [CFG_COUNT];
  int cfg_change_edge [CFG_COUNT];
  int sample_change_edges [$];
  int decision_change_edges [$];

  function automatic void cfg_set(int index, int value, int issue_edge, int effect_edge);
    cfg_prev[index] = cfg_value[index];
    cfg_value[index] = value;
    cfg_change_edge[index] = issue_edge;
    if (index >= CFG_SAMPLE && index < CFG_SAMPLE + 3) sample_change_edges.push_back(effect_edge);
    if (index >= CFG_DECISION && index < CFG_DECISION + 3) decision_change_edges.push_back(effect_edge);
  endfunction

  function automatic void cfg_defaults(int edge_number);
    for (int i = 0; i < CFG_COUNT; i++) cfg_set(i, CFG_DEFAULT[i], edge_number, edge_number);
  endfunction

  function automatic int cfg_read_value(int index, int read_edge);
    return (read_edge >= cfg_change_edge[index]) ? cfg_value[index] : cfg_prev[index];
  endfunction

  function automatic int mu_w();
    return cfg_value[CFG_STEP] & 31;
  endfunction

  function automatic int mu_l();
    return (cfg_value[CFG_STEP] >> 8) & 31;
  endfunction

  // ADDRESS DECODE
  function automatic reg_kind_t decode(bit [11:0] addr, output int index);
    index = 0;
    if (addr[1:0] != 2'b00) return REG_UNMAPPED;
    if (addr == ADDR_INFO) return REG_INFO;
    if (addr == ADDR_CTRL) return REG_CTRL;
    if (addr == ADDR_STATUS) return REG_STATUS;
    if (addr == ADDR_PARITY) return REG_PARITY;
    if (addr == ADDR_ROW_SELECT) begin
      index = CFG_ROW_SELECT;
      return REG_CONFIG;
    end
    if (addr == ADDR_STEP) begin
      index = CFG_STEP;
      return REG_CONFIG;
    end
    if (addr == ADDR_SWEEP_ERROR || addr == ADDR_SWEEP_UPDATES) begin
      index = (addr == ADDR_SWEEP_UPDATES);
      return REG_MONITOR;
    end
    if (addr >= ADDR_SAMPLE_THRESHOLD && addr <= ADDR_SAMPLE_THRESHOLD + 8) begin
      index = CFG_SAMPLE + (addr - ADDR_SAMPLE_THRESHOLD) / 4;
      return REG_CONFIG;
    end
    if (addr >= ADDR_DECISION_THRESHOLD && addr <= ADDR_DECISION_THRESHOLD + 8) begin
      index = CFG_DECISION + (addr - ADDR_DECISION_THRESHOLD) / 4;
      return REG_CONFIG;
    end
    if (addr >= ADDR_LEVEL && addr <= ADDR_LEVEL + 12) begin
      index = CFG_LEVEL + (addr - ADDR_LEVEL) / 4;
      return REG_CONFIG;
    end
    if (addr >= ADDR_TABLE && addr <= ADDR_TABLE + 8) begin
      index = (addr - ADDR_TABLE) / 4;
      return REG_TABLE;
    end
    if (addr == ADDR_TABLE3) return REG_TABLE3;
    if (addr == ADDR_REVISION) return REG_REVISION;
    if (addr >= ADDR_WEIGHT && addr < ADDR_WEIGHT + 4 * num_taps) begin
      index = (addr - ADDR_WEIGHT) / 4;
      return REG_WEIGHT;
    end
    if (addr >= ADDR_WINDOW && addr <= ADDR_WINDOW + 60) begin
      index = (addr - ADDR_WINDOW) / 4;
      return REG_WINDOW;
    end
    return REG_UNMAPPED;
  endfunction

  // Register image of a configuration value
  function automatic bit [31:0] cfg_image(int index, int value);
    return field_image(value, CFG_BITS[index]);
  endfunction

  function automatic int cfg_field(int index, bit [31:0] image);
    bit [31:0] masked;
    masked = image & field_mask(CFG_BITS[index]);
    if (index == CFG_ROW_SELECT) return int'(masked);
    if (index == CFG_STEP) return int'(masked & 32'h1F1F);
    return sign_extend(int'(masked), CFG_BITS[index]);
  endfunction

  // COEFFICIENTS
  // Accumulators during the current cycle; writes wait in a list until their core edge.
  int weight_now [MAX_TAPS];
  int table_now [3];
  bit coef_unknown_now = 0;
  int coef_write_edge [$];
  int coef_write_index [$];   // weights 0 .. 10, tables 16 .. 18
  int coef_write_value [$];

  function automatic void coef_defaults();
    foreach (weight_now[k]) weight_now[k] = 0;
    foreach (table_now[i]) table_now[i] = TABLE_DEFAULT[i];
    coef_unknown_now = 0;
  endfunction

  function automatic void apply_coef_writes(int now);
    int remaining_edge [$];
    int remaining_index [$];
    int remaining_value [$];
    foreach (coef_write_edge[i]) begin
      if (coef_write_edge[i] <= now) begin
        if (coef_write_index[i] >= 16) table_now[coef_write_index[i] - 16] = coef_write_value[i];
        else weight_now[coef_write_index[i]] = coef_write_value[i];
      end else begin
        remaining_edge.push_back(coef_write_edge[i]);
        remaining_index.push_back(coef_write_index[i]);
        remaining_value.push_back(coef_write_value[i]);
      end
    end
    coef_write_edge = remaining_edge;
    coef_write_index = remaining_index;
    coef_write_value = remaining_value;
  endfunction

  // SNAPSHOT
  logic [511:0] snapshot_rows [ROWS];
  bit [15:0] snapshot_known [ROWS] = '{default: 0};   // words whose content the bench knows

  function automatic logic [511:0] make_row(int cycle_number);
    logic [511:0] row;
    int sample;
    int estimate;
    row = '0;
    for (int j = 0; j < SYMBOLS; j++) begin
      sample = int'(ring_sample[slot(cycle_number)][8*j +: 8]);
      estimate = int'(ring_estimate[slot(cycle_number)][10*j +: 10]);
      row[20*j +: 8] = sample[7:0];
      row[20*j + 8 +: 10] = estimate[9:0];
      row[20*j + 18] = parity8(sample);
      row[20*j + 19] = parity10(estimate);
    end
    row[500] = !ring_valid[slot(cycle_number - 1)];
    return row;
  endfunction

  // CAPTURE
  bit capture_active = 0;
  int capture_first_input = 0;
  int capture_busy_from = FAR;
  int capture_row = 0;
  int capture_last_input = -FAR;
  int capture_row_cycle [ROWS];
  bit capture_done_flag = 0;

  function automatic void capture_start(int decision_edge);
    capture_active = 1;
    capture_first_input = decision_edge;
    capture_busy_from = decision_edge + 1;
    capture_row = 0;
    capture_done_flag = 0;
  endfunction

  // 0 idle, 1 busy. CAPTURE_BUSY clears at edge L+3, and a request decided at that edge still meets
  // the capture, because the decision reads the busy bit of the cycle that ends there.
  function automatic int capture_busy_state(int edge_number);
    if (capture_active && edge_number >= capture_busy_from) return 1;
    if (edge_number > capture_last_input && edge_number <= capture_last_input + CAPTURE_END) return 1;
    return 0;
  endfunction

  // CAPTURE_BUSY during a cycle
  function automatic bit capture_busy_bit(int cycle_number);
    if (capture_active && cycle_number >= capture_busy_from) return 1;
    return cycle_number > capture_last_input && cycle_number < capture_last_input + CAPTURE_END;
  endfunction

  function automatic void capture_step(int now);
    if (!capture_active || now < capture_first_input) return;
    if (!ring_valid[slot(now)]) return;

    // The datapath drops inputs from cycle E+2 on, but the capture still writes every row due at
    // edge E+8 or earlier, that is the inputs of cycles up to E+5.
    if (ring_killed[slot(now)] && now + CAPTURE_END > killing_reset(now) + 8) return;
    mark_capture_write(now + CAPTURE_END, 1, capture_row);
    snapshot_rows[capture_row] = make_row(now);
    snapshot_known[capture_row] = 16'hFFFF;
    capture_row_cycle[capture_row] = now;
    capture_row++;
    if (capture_row == ROWS) begin
      capture_active = 0;
      capture_last_input = now;
      capture_done_flag = 1;
      capture_busy_from = FAR;
      sweep_capture_ended(now);
    end
  endfunction

  // A core reset stops a capture at edge E+8; later rows keep what they held.
  function automatic void capture_stop();
    capture_active = 0;
    capture_busy_from = FAR;
  endfunction
