{
  "top": "nle",
  "files": [
    "rtl/nle_reset_sync.sv",
    "rtl/nle_async_reset_sync.sv",
    "rtl/nle_clock_gate.sv",
    "rtl/nle_sram_128x64.sv",
    "rtl/nle_level_slicer.sv",
    "rtl/nle_symbol_path.sv",
    "rtl/nle_coef_bank.sv",
    "rtl/nle_lms_engine.sv",
    "rtl/nle_snapshot.sv",
    "rtl/nle_axi_slave.sv",
    "rtl/nle_revision_bit.sv",
    "rtl/nle_regs.sv",
    "rtl/nle.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "nle_tb",
    "files": ["tb/nle_tb_pkg.sv", "tb/nle_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/k*/*.mem"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=adapt",
      "+test=adapt_max_step",
      "+test=adapt_parity",
      "+test=slicer",
      "+test=axi",
      "+test=snapshot",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=cfg_reset_response",
      "+test=sweep_refusal",
      "+test=revision"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nle_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/nle_clocks.sdc", "constraints/nle_func.sdc", "constraints/nle_ports.sdc"]
  },
  "goal": {"figure": "symbols_per_cycle", "claimed": 25},
  "lineage": {"kind": "own", "documents": ["Low-complexity nonlinear equalizer for DML-based IM/DD systems"]}
}
