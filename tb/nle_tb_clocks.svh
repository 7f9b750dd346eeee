  // MACRO CLOCKS
  // The gated write and read clocks of the snapshot macros are invisible at the ports. The macro
  // clock runs add tb/nle_tb_probe.sv and +macro_clocks: the probe is bound into every macro model
  // and counts the rising edges of its wclk and rclk pins, so these runs look inside the design.
  // Each edge is judged CLOCK_DELAY cycles late, once the response of a window read that may use it
  // is known. Without the probe the runs say that the macro clocks went unchecked.
  localparam int CLOCK_RING = 128;
  localparam int CLOCK_DELAY = 8;
  localparam int NEED_NONE = 0;
  localparam int NEED_PULSE = 1;
  localparam int NEED_EITHER = 2;   // an edge that the specification leaves open

  int write_need [CLOCK_RING][MACROS];
  int write_cause [CLOCK_RING][MACROS];   // capture row, or -1-i for a WINDOWi write
  int write_seen [CLOCK_RING][MACROS];
  int read_seen [CLOCK_RING][MACROS];
  bit clock_check_on = 0;
  bit clock_check_asked = 0;
  int clock_judged_to = -1;
  int clock_edges_judged = 0;
  int clock_failures = 0;
  int write_expected_count [MACROS] = '{default: 0};
  int read_expected_count [MACROS] = '{default: 0};
  int write_either_count [MACROS] = '{default: 0};
  int read_either_count [MACROS] = '{default: 0};
  int write_seen_count [MACROS] = '{default: 0};
  int read_seen_count [MACROS] = '{default: 0};

  // Engine sweeps: start edge S, last edge at which a row read must happen, and one edge that may read
  typedef struct {
    int start;
    int last;
    int open_edge;
  } sweep_reads_t;
  sweep_reads_t clock_sweeps [$];
  read_item clock_window_reads [$];

  function automatic int clock_slot(int edge_number);
    return edge_number & (CLOCK_RING - 1);
  endfunction

  function automatic void clock_clear_slot(int edge_number);
    int s;
    s = clock_slot(edge_number);
    for (int q = 0; q < MACROS; q++) begin
      write_need[s][q] = NEED_NONE;
      write_cause[s][q] = 0;
      write_seen[s][q] = 0;
      read_seen[s][q] = 0;
    end
  endfunction

  // EXPECTED WRITES
  function automatic void mark_write(int edge_number, int q, int need, int cause);
    int s;
    s = clock_slot(edge_number);
    if (need == NEED_PULSE || write_need[s][q] == NEED_NONE) begin
      write_need[s][q] = need;
      write_cause[s][q] = cause;
    end
  endfunction

  function automatic void mark_capture_write(int edge_number, int need, int row);
    for (int q = 0; q < MACROS; q++) mark_write(edge_number, q, need, row);
  endfunction

  // A WINDOWi write reaches macro i div 2 at its decision edge
  function automatic void mark_window_write(int decision_edge, int word);
    mark_write(decision_edge, word / 2, NEED_PULSE, -1 - word);
  endfunction

  // EXPECTED READS
  function automatic void clock_sweep_begin(int start);
    sweep_reads_t sweep;
    sweep.start = start;
    sweep.last = FAR;
    sweep.open_edge = -1;
    clock_sweeps.push_back(sweep);
    if (clock_sweeps.size() > 4) void'(clock_sweeps.pop_front());
  endfunction

  // A stop lets the row reads at edges up to last happen as scheduled
  function automatic void clock_sweep_stop(int last, int open_edge);
    int n;
    n = clock_sweeps.size();
    if (n == 0 || clock_sweeps[n - 1].last != FAR) return;
    clock_sweeps[n - 1].last = last;
    clock_sweeps[n - 1].open_edge = open_edge;
  endfunction

  // Row r is asked for in cycle S+25r and read at the edge that ends it
  function automatic int engine_read_need(int edge_number, output int row);
    row = -1;
    foreach (clock_sweeps[i]) begin
      int offset;
      offset = edge_number - clock_sweeps[i].start - 1;
      if (offset < 0 || offset % SYMBOLS != 0 || offset / SYMBOLS >= ROWS) continue;
      row = offset / SYMBOLS;
      if (edge_number <= clock_sweeps[i].last) return NEED_PULSE;
      if (edge_number == clock_sweeps[i].open_edge) return NEED_EITHER;
    end
    return NEED_NONE;
  endfunction

  function automatic void note_window_read(read_item item);
    int index;
    if (decode(item.addr, index) == REG_WINDOW) clock_window_reads.push_back(item);
  endfunction

  // A window read decided at edge D reads at D+1, or at D+2 when the engine reads at D+1
  function automatic int window_read_need(int edge_number, output string cause);
    int need;
    read_item kept [$];
    need = NEED_NONE;
    cause = "";
    foreach (clock_window_reads[i]) begin
      read_item item;
      int decision;
      int engine;
      int row;
      item = clock_window_reads[i];
      decision = item.ar_edge + 1;
      while (!is_cfg_edge(decision)) decision++;
      if (decision + 2 < edge_number) continue;
      kept.push_back(item);
      if (edge_number != decision + 1 && edge_number != decision + 2) continue;
      engine = engine_read_need(decision + 1, row);
      if (item.dropped) begin
        if (need == NEED_NONE) need = NEED_EITHER;
      end else if (item.rvalid_edge < 0) begin
        check(0, $sformatf("window read taken at edge %0d has no response when its macro read is judged", item.ar_edge));
      end else if (item.resp == RESP_OKAY) begin
        cause = $sformatf("window read taken at edge %0d", item.ar_edge);
        if (edge_number == decision + 1 && engine != NEED_PULSE) need = NEED_PULSE;
        if (edge_number == decision + 2 && engine == NEED_PULSE) need = NEED_PULSE;
        if (edge_number == decision + 2 && engine == NEED_EITHER && need == NEED_NONE) need = NEED_EITHER;
      end
    end
    clock_window_reads = kept;
    return need;
  endfunction

  // JUDGING ONE EDGE
  function automatic void clock_fail(int q, string clock_name, int edge_number, int seen, int need, string cause);
    clock_failures++;
    if (need == NEED_PULSE) begin
      check(0, $sformatf("macro %0d %s clock: %0d pulses at edge %0d, expected one for the %s", q, clock_name, seen,
                         edge_number, cause));
    end else begin
      check(0, $sformatf("macro %0d %s clock: unexpected pulse at edge %0d", q, clock_name, edge_number));
    end
  endfunction

  function automatic void judge_clock_edge(int edge_number);
    int s;
    int engine;
    int window;
    int read_need;
    int row;
    string window_cause;
    string read_cause;
    s = clock_slot(edge_number);
    engine = engine_read_need(edge_number, row);
    window = window_read_need(edge_number, window_cause);
    read_need = (engine == NEED_PULSE || window == NEED_PULSE) ? NEED_PULSE :
                ((engine == NEED_EITHER || window == NEED_EITHER) ? NEED_EITHER : NEED_NONE);
    for (int q = 0; q < MACROS; q++) begin
      int need;
      need = write_need[s][q];
      write_seen_count[q] += write_seen[s][q];
      if (need == NEED_PULSE) write_expected_count[q]++;
      if (need == NEED_EITHER) write_either_count[q]++;
      if ((need == NEED_PULSE && write_seen[s][q] != 1) || (need == NEED_NONE && write_seen[s][q] != 0) ||
          write_seen[s][q] > 1) begin
        clock_fail(q, "write", edge_number, write_seen[s][q], need,
                   (write_cause[s][q] >= 0) ? $sformatf("capture row %0d", write_cause[s][q]) :
                                              $sformatf("WINDOW%0d write", -1 - write_cause[s][q]));
      end
      read_seen_count[q] += read_seen[s][q];
      if (read_need == NEED_PULSE) read_expected_count[q]++;
      if (read_need == NEED_EITHER) read_either_count[q]++;
      if ((read_need == NEED_PULSE && read_seen[s][q] != 1) || (read_need == NEED_NONE && read_seen[s][q] != 0) ||
          read_seen[s][q] > 1) begin
        read_cause = (engine == NEED_PULSE) ? $sformatf("engine read of row %0d", row) : window_cause;
        clock_fail(q, "read", edge_number, read_seen[s][q], read_need, read_cause);
      end
    end
    clock_edges_judged++;
  endfunction

  // CYCLE STEP
  // The pulses counted since the last step belong to edge now.
  function automatic void clock_step(int now);
    int s;
    clock_check_on = macro_probes_found != '0 || macro_probes_lost != 0;
    if (!clock_check_on) return;
    s = clock_slot(now);
    for (int q = 0; q < MACROS; q++) begin
      write_seen[s][q] = macro_write_pulses[q];
      read_seen[s][q] = macro_read_pulses[q];
      macro_write_pulses[q] = 0;
      macro_read_pulses[q] = 0;
    end
    if (now - CLOCK_DELAY >= checks_from) begin
      judge_clock_edge(now - CLOCK_DELAY);
      clock_judged_to = now - CLOCK_DELAY;
    end
    clock_clear_slot(now - CLOCK_DELAY);
  endfunction

  function automatic void clock_start();
    clock_check_asked = $test$plusargs("macro_clocks");
    for (int t = 0; t < CLOCK_RING; t++) clock_clear_slot(t);
  endfunction

  // The last edges are judged at the end of the run, when every access has completed
  function automatic void report_macro_clocks(int now);
    string line;
    if (!clock_check_on && !clock_check_asked) begin
      $display("macro clocks not checked: no macro probe in this build");
      return;
    end
    for (int t = clock_judged_to + 1; t <= now; t++) if (t >= checks_from) judge_clock_edge(t);
    check(macro_probes_found == '1 && macro_probes_lost == 0,
          $sformatf("macro clock probes found for macros %08b, %0d without a macro number", macro_probes_found,
                    macro_probes_lost));
    check(clock_edges_judged > 0, "no macro clock edge was judged");
    line = "macro clocks, pulses seen/expected (write; read):";
    for (int q = 0; q < MACROS; q++) begin
      line = {line, $sformatf(" %0d %0d/%0d; %0d/%0d", q, write_seen_count[q], write_expected_count[q], read_seen_count[q],
                              read_expected_count[q])};
      if (write_either_count[q] + read_either_count[q] > 0) begin
        line = {line, $sformatf(" (open edges %0d; %0d)", write_either_count[q], read_either_count[q])};
      end
    end
    $display("%s", line);
    $display("macro clock edges judged %0d, failures %0d", clock_edges_judged, clock_failures);
  endfunction
