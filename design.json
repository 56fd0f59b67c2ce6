{
  "top": "rdoq",
  "files": [
    "rtl/rdoq_frac_bits_pkg.sv",
    "rtl/rdoq_sync.sv",
    "rtl/rdoq_reset_sync.sv",
    "rtl/rdoq_clock_gate.sv",
    "rtl/rdoq_regfile_64x64.sv",
    "rtl/rdoq_sram_256x64.sv",
    "rtl/rdoq_front_end.sv",
    "rtl/rdoq_rate_select.sv",
    "rtl/rdoq_state_unit.sv",
    "rtl/rdoq_trellis.sv",
    "rtl/rdoq_traceback.sv",
    "rtl/rdoq_lane.sv",
    "rtl/rdoq_context_store.sv",
    "rtl/rdoq_rate_table.sv",
    "rtl/rdoq_sequencer.sv",
    "rtl/rdoq_apb_slave.sv",
    "rtl/rdoq_apb_core.sv",
    "rtl/rdoq_apb_regs.sv",
    "rtl/rdoq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rdoq_tb",
    "files": ["tb/rdoq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=sequences",
      "+test=directed +seed=3",
      "+test=credit",
      "+test=ctu",
      "+test=apb",
      "+test=apb +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_traffic +seed=4",
      "+test=reset_cross",
      "+test=reset_power +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rdoq_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_coef_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
