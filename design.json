{
  "top": "cck_demod",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_64x64.sv",
    "rtl/run_enable.sv",
    "rtl/cdc_handshake.sv",
    "rtl/cdc_abort.sv",
    "rtl/apb_regs.sv",
    "rtl/template_builder.sv",
    "rtl/template_memory.sv",
    "rtl/chip_window.sv",
    "rtl/correlator_cell.sv",
    "rtl/correlator_array.sv",
    "rtl/metric_unit.sv",
    "rtl/best_select.sv",
    "rtl/survivor_store.sv",
    "rtl/decision_unit.sv",
    "rtl/sequencer.sv",
    "rtl/cck_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.993, "target_ns": 6.993},
    {"port": "pclk", "period_ns": 25.0, "target_ns": 25.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "cck_demod_tb",
    "files": ["tb/cck_demod_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=run_enable +seed=1",
      "+test=run_enable +seed=2",
      "+test=run_enable_stages",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=reset_sweep +seed=4",
      "+test=apb +seed=5",
      "+test=packets +seed=6",
      "+test=errors +seed=7",
      "+test=abort +seed=8",
      "+test=status_flag +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/cck_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/cck_demod.sdc"]},
  "goal": {"figure": "bench_symbol_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
