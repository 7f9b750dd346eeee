`timescale 1ns / 1ps

module nle_tb;

  import nle_tb_pkg::*;

  // PORTS OF THE DESIGN
  logic clk = 1'b0;
  logic cfg_clk_en = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic ffe_valid = 1'b0;
  logic [199:0] ffe_sample = '0;
  logic [249:0] ffe_estimate = '0;
  logic fec_valid;
  logic [249:0] fec_soft;
  logic [49:0] fec_decision;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  nle dut (
    .clk(clk),
    .cfg_clk_en(cfg_clk_en),
    .rst_n(rst_n),
    .cfg_rst_n(cfg_rst_n),
    .ffe_valid(ffe_valid),
    .ffe_sample(ffe_sample),
    .ffe_estimate(ffe_estimate),
    .fec_valid(fec_valid),
    .fec_soft(fec_soft),
    .fec_decision(fec_decision),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  real period_ns = 0.941;
  int watchdog_cycles = 100000;
  int unsigned random_state = 32'h1D87_2A55;

  // CYCLE COUNT
  // Cycle c runs from rising edge c to edge c+1; the bench works at the falling edge inside it.
  int cycle = 0;
  event cycle_done;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  // CHECK COUNTS
  int checks_passed = 0;
  int checks_failed = 0;
  string first_failure = "";

  function automatic void check(bit condition, string what);
    if (condition) begin
      checks_passed++;
      return;
    end
    checks_failed++;
    if (checks_failed <= 40) $display("FAIL cycle %0d: %s", cycle, what);
    if (first_failure == "") first_failure = what;
  endfunction

  function automatic int unsigned random_word();
    return xorshift(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // BENCH PARTS
  `include "nle_tb_model.svh"
  `include "nle_tb_engine.svh"
  `include "nle_tb_score.svh"
  `include "nle_tb_axi.svh"
  `include "nle_tb_access.svh"
  `include "nle_tb_ops.svh"
  `include "nle_tb_clocks.svh"
  `include "nle_tb_runs_data.svh"
  `include "nle_tb_runs_adapt.svh"
  `include "nle_tb_runs_axi.svh"
  `include "nle_tb_runs_reset.svh"
  `include "nle_tb_runs_requests.svh"

  // CLOCK
  initial begin : clock_generator
    int period_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns <= 0.0) period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // CYCLE LOOP
  // Inputs change at the falling edge, outputs are sampled just after it, and the reference
  // then steps once, so nothing races the rising edge.
  initial begin : cycle_loop
    int now;
    forever begin
      @(negedge clk);
      now = cycle;
      cfg_edge_step(now);
      drive_traffic(now);
      axi_drive(now);
      #1ps;
      sample_ports(now);
      axi_sample(now);
      model_step(now);
      score_step(now);
      clock_step(now);
      if (now > watchdog_cycles) finish_run($sformatf("watchdog at cycle %0d", now));
      ->cycle_done;
    end
  end

  // TIME WATCHDOG
  // A stopped clock would stall the cycle watchdog, so a time limit stands behind it.
  initial begin : time_watchdog
    #(200ms);
    finish_run("time watchdog");
  end

  // END OF RUN
  bit finishing = 0;

  task automatic finish_run(string forced_failure = "");
    if (finishing) return;
    finishing = 1;
    if (forced_failure != "") check(0, forced_failure);
    report_figures();
    report_pin_low();
    report_macro_clocks(cycle);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      if (first_failure == "") first_failure = "no check ran";
      $display("BENCH FAIL %s", first_failure);
      $error("bench failed");
    end
    $finish;
  endtask

  // RUNS
  initial begin : dispatcher
    void'($value$plusargs("test=%s", test_name));
    $display("run %s", test_name);
    clock_start();
    start_up();
    case (test_name)
      "workload": run_workload();
      "adapt", "adapt_max_step", "adapt_parity": run_adapt((test_name == "adapt") ? "adapt_default" : test_name);
      "slicer": run_slicer();
      "axi": run_axi();
      "snapshot": run_snapshot();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "cfg_reset_response": run_cfg_reset_response();
      "sweep_refusal": run_sweep_refusal();
      "revision": run_revision();
      default: check(0, $sformatf("unknown test %s", test_name));
    endcase
    traffic_off();
    wait_cycles(LATENCY + CHECK_DELAY + 4);
    finish_run();
  end

endmodule
