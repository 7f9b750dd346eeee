  // AXI DRIVER
  // One write and one read are active at a time, as the slave allows. Inputs change at the
  // falling edge before each cfg_clk edge; in the other cycles they carry random values, which
  // the slave must not see because it samples only at cfg_clk edges.
  write_item write_queue [$];
  write_item write_active;
  int write_active_cycle = 0;
  read_item read_queue [$];
  read_item read_active;
  int read_active_cycle = 0;
  read_item reads_to_evaluate [$];
  bit axi_junk = 1;
  bit quiet_in_cfg_reset = 0;   // no valid while cfg_rst_n is low, as AXI asks of a master in reset
  int access_timeout = 600;
  logic [40:0] axi_outputs_previous;
  bit axi_outputs_sampled = 0;
  bit bvalid_previous = 0;
  bit rvalid_previous = 0;
  int b_handshake_edge = -1;
  int r_handshake_edge = -1;
  bit cfg_pin_previous = 0;

  // Readies and response valids within the sampled outputs
  localparam logic [40:0] AXI_CONTROL_BITS = {3'b111, 2'b00, 2'b11, 2'b00, 32'h0};

  function automatic void drive_axi_junk();
    s_axi_awvalid = random_word() % 2;
    s_axi_awaddr = random_word();
    s_axi_awprot = random_word();
    s_axi_wvalid = random_word() % 2;
    s_axi_wdata = random_word();
    s_axi_wstrb = random_word();
    s_axi_bready = random_word() % 2;
    s_axi_arvalid = random_word() % 2;
    s_axi_araddr = random_word();
    s_axi_arprot = random_word();
    s_axi_rready = random_word() % 2;
  endfunction

  function automatic void drop_active_accesses();
    if (write_active != null) begin
      write_active.dropped = 1;
      write_active.done = 1;
      write_active = null;
    end
    if (read_active != null) begin
      read_active.dropped = 1;
      read_active.done = 1;
      read_active = null;
    end
  endfunction

  function automatic void quiet_valids();
    if (!quiet_in_cfg_reset || cfg_rst_n !== 1'b0) return;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
  endfunction

  function automatic void axi_drive(int now);
    int upcoming;
    upcoming = now + 1;
    if (!is_cfg_edge(upcoming)) begin
      if (axi_junk) drive_axi_junk();
      quiet_valids();
      return;
    end

    // a configuration reset at the coming edge drops every access in flight
    if (cfg_reset_edge(cfg_count + 1)) drop_active_accesses();

    // activation
    if (write_active == null && write_queue.size() > 0) begin
      write_active = write_queue.pop_front();
      write_active.active_count = cfg_count;
      write_active_cycle = now;
    end
    if (read_active == null && read_queue.size() > 0) begin
      read_active = read_queue.pop_front();
      read_active.active_count = cfg_count;
      read_active_cycle = now;
    end

    // timeouts
    if (write_active != null && now - write_active_cycle > access_timeout) begin
      check(0, $sformatf("write to 0x%03h did not complete", write_active.addr));
      write_active.dropped = 1;
      write_active.done = 1;
      write_active = null;
    end
    if (read_active != null && now - read_active_cycle > access_timeout) begin
      check(0, $sformatf("read of 0x%03h did not complete", read_active.addr));
      read_active.dropped = 1;
      read_active.done = 1;
      read_active = null;
    end

    // write channels
    s_axi_awvalid = 0;
    s_axi_awaddr = random_word();
    s_axi_awprot = random_word();
    s_axi_wvalid = 0;
    s_axi_wdata = random_word();
    s_axi_wstrb = random_word();
    s_axi_bready = 0;
    if (write_active != null) begin
      int waited;
      waited = cfg_count - write_active.active_count;
      if (!write_active.aw_done && !write_active.aw_hold && waited >= write_active.aw_delay &&
          upcoming >= write_active.not_before) begin
        s_axi_awvalid = 1;
        s_axi_awaddr = write_active.addr;
      end
      if (!write_active.w_done && !write_active.w_hold && waited >= write_active.w_delay &&
          upcoming >= write_active.not_before) begin
        s_axi_wvalid = 1;
        s_axi_wdata = write_active.data;
        s_axi_wstrb = write_active.strobe;
      end
      if (write_active.aw_done && write_active.w_done && !write_active.b_hold) begin
        if (write_active.b_delay == 0) s_axi_bready = 1;
        else if (write_active.bvalid_count >= 0 && cfg_count - write_active.bvalid_count >= write_active.b_delay) s_axi_bready = 1;
      end
    end

    // read channels
    s_axi_arvalid = 0;
    s_axi_araddr = random_word();
    s_axi_arprot = random_word();
    s_axi_rready = 0;
    if (read_active != null) begin
      int waited;
      waited = cfg_count - read_active.active_count;
      if (!read_active.ar_done && !read_active.ar_hold && waited >= read_active.ar_delay &&
          upcoming >= read_active.not_before) begin
        s_axi_arvalid = 1;
        s_axi_araddr = read_active.addr;
      end
      if (read_active.ar_done && !read_active.r_hold) begin
        if (read_active.r_delay == 0) s_axi_rready = 1;
        else if (read_active.rvalid_count >= 0 && cfg_count - read_active.rvalid_count >= read_active.r_delay) s_axi_rready = 1;
      end
    end
    quiet_valids();
  endfunction

  // PORT WHILE cfg_rst_n IS LOW
  // The pin itself holds every ready and response valid low, so each core cycle in which it is low
  // is counted, with the cycles in which each of them was not low.
  string pin_low_names [5] = '{"awready", "wready", "arready", "bvalid", "rvalid"};
  int pin_low_cycles = 0;
  int pin_low_high [5] = '{default: 0};
  int pin_low_reports = 0;

  function automatic void pin_low_check(int now);
    logic levels [5];
    levels = '{s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid};
    pin_low_cycles++;
    for (int i = 0; i < 5; i++) begin
      if (levels[i] === 1'b0) continue;
      pin_low_high[i]++;
      if (pin_low_reports < 16) $display("cycle %0d: %s %b while cfg_rst_n is low", now, pin_low_names[i], levels[i]);
      pin_low_reports++;
    end
  endfunction

  function automatic void report_pin_low();
    if (pin_low_cycles == 0) return;
    $display("cfg_rst_n low in %0d core cycles, not low in them: awready %0d, wready %0d, arready %0d, bvalid %0d, rvalid %0d",
             pin_low_cycles, pin_low_high[0], pin_low_high[1], pin_low_high[2], pin_low_high[3], pin_low_high[4]);
    for (int i = 0; i < 5; i++) begin
      check(pin_low_high[i] == 0, $sformatf("%s not low in %0d core cycles with cfg_rst_n low", pin_low_names[i],
                                            pin_low_high[i]));
    end
  endfunction

  // PORT MONITOR AND HANDSHAKES
  function automatic void axi_sample(int now);
    logic [40:0] outputs;
    int upcoming;
    int open;
    bit pin_low;
    bit pin_fell;
    outputs = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
               s_axi_rresp, s_axi_rdata};
    pin_low = (cfg_rst_n === 1'b0);
    pin_fell = pin_low && cfg_pin_previous;
    cfg_pin_previous = !pin_low;

    // every AXI output is on cfg_clk: it changes at cfg_clk edges alone, or falls with cfg_rst_n
    if (now >= checks_from) begin
      check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}),
            $sformatf("AXI control output unknown in cycle %0d", now));
      if (s_axi_bvalid === 1'b1) check(!$isunknown(s_axi_bresp), $sformatf("bresp unknown in cycle %0d", now));
      if (s_axi_rvalid === 1'b1) check(!$isunknown({s_axi_rresp, s_axi_rdata}), $sformatf("rdata unknown in cycle %0d", now));
      if (axi_outputs_sampled && outputs !== axi_outputs_previous && !is_cfg_edge(now) &&
          !(pin_fell && outputs === (axi_outputs_previous & ~AXI_CONTROL_BITS))) begin
        check(0, $sformatf("AXI outputs changed at core edge %0d, which is not a cfg_clk edge", now));
      end
      axi_outputs_sampled = 1;
      if (pin_low) pin_low_check(now);

      // a response valid stays high until its handshake, unless cfg_rst_n is low
      if (bvalid_previous && s_axi_bvalid !== 1'b1) begin
        check(b_handshake_edge == now || pin_low, $sformatf("bvalid fell at edge %0d with no handshake", now));
      end
      if (rvalid_previous && s_axi_rvalid !== 1'b1) begin
        check(r_handshake_edge == now || pin_low, $sformatf("rvalid fell at edge %0d with no handshake", now));
      end
    end
    axi_outputs_previous = outputs;

    // responses appear
    if (s_axi_bvalid === 1'b1 && !bvalid_previous && now >= checks_from) begin
      if (write_active != null && write_active.issue_edge >= 0 && write_active.bvalid_edge < 0) begin
        write_active.bvalid_edge = now;
        write_active.bvalid_count = cfg_count;
        write_active.resp = s_axi_bresp;
        check(now == write_active.issue_edge + 2,
              $sformatf("bvalid for 0x%03h rose at edge %0d, the write issued at %0d", write_active.addr, now,
                        write_active.issue_edge));
        decide_write(write_active, now);
      end else begin
        check(0, $sformatf("bvalid rose at edge %0d with no write issued", now));
      end
    end
    bvalid_previous = (s_axi_bvalid === 1'b1);

    // a write issued at the last edge before cfg_rst_n fell is performed at its decision edge, with no response
    if (write_active != null && pin_low && is_cfg_edge(now)) begin
      if (write_active.issue_edge >= 0 && write_active.issue_edge < now && write_active.decision_edge < 0) begin
        write_active.check_response = 0;
        decide_write(write_active, now);
      end
    end
    if (s_axi_rvalid === 1'b1 && !rvalid_previous && now >= checks_from) begin
      if (read_active != null && read_active.ar_done && read_active.rvalid_edge < 0) begin
        read_active.rvalid_edge = now;
        read_active.rvalid_count = cfg_count;
        read_active.data = s_axi_rdata;
        read_active.resp = s_axi_rresp;
        reads_to_evaluate.push_back(read_active);
      end else begin
        check(0, $sformatf("rvalid rose at edge %0d with no read accepted", now));
      end
    end
    rvalid_previous = (s_axi_rvalid === 1'b1);

    upcoming = now + 1;
    if (!is_cfg_edge(upcoming)) return;

    // ready levels at the coming cfg_clk edge
    open = port_open(upcoming, cfg_count + 1);
    if (now >= checks_from) begin
      bit aw_expected;
      bit w_expected;
      bit ar_expected;
      aw_expected = (open != 0) && !(write_active != null && write_active.aw_done);
      w_expected = (open != 0) && !(write_active != null && write_active.w_done);
      ar_expected = (open != 0) && !(read_active != null && read_active.ar_done);
      check(s_axi_awready === aw_expected, $sformatf("awready %0b at edge %0d, expected %0b", s_axi_awready, upcoming, aw_expected));
      check(s_axi_wready === w_expected, $sformatf("wready %0b at edge %0d, expected %0b", s_axi_wready, upcoming, w_expected));
      check(s_axi_arready === ar_expected, $sformatf("arready %0b at edge %0d, expected %0b", s_axi_arready, upcoming, ar_expected));
    end

    // handshakes at the coming edge
    if (write_active != null) begin
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        write_active.aw_done = 1;
        write_active.aw_edge = upcoming;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        write_active.w_done = 1;
        write_active.w_edge = upcoming;
      end
      if (write_active.aw_done && write_active.w_done && write_active.issue_edge < 0) write_active.issue_edge = upcoming;
      if (s_axi_bready && s_axi_bvalid === 1'b1 && write_active.bvalid_edge >= 0) begin
        check(s_axi_bresp === write_active.resp, "bresp changed while bvalid was high");
        b_handshake_edge = upcoming;
        write_active.b_edge = upcoming;
        write_active.done = 1;
        write_active = null;
      end
    end
    if (read_active != null) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_active.ar_done = 1;
        read_active.ar_edge = upcoming;
        note_window_read(read_active);
      end
      if (s_axi_rready && s_axi_rvalid === 1'b1 && read_active.rvalid_edge >= 0) begin
        check(s_axi_rdata === read_active.data && s_axi_rresp === read_active.resp,
              "rdata or rresp changed while rvalid was high");
        r_handshake_edge = upcoming;
        read_active.r_edge = upcoming;
        read_active.done = 1;
        read_active = null;
      end
    end
  endfunction
