{
  "top": "cck_demod",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/sync_2ff.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/sram_64x64.sv",
    "build/eco/rtl/run_enable.sv",
    "build/eco/rtl/cdc_handshake.sv",
    "build/eco/rtl/cdc_abort.sv",
    "build/eco/rtl/apb_regs.sv",
    "build/eco/rtl/template_builder.sv",
    "build/eco/rtl/template_memory.sv",
    "build/eco/rtl/chip_window.sv",
    "build/eco/rtl/correlator_cell.sv",
    "build/eco/rtl/correlator_array.sv",
    "build/eco/rtl/metric_unit.sv",
    "build/eco/rtl/best_select.sv",
    "build/eco/rtl/survivor_store.sv",
    "build/eco/rtl/decision_unit.sv",
    "build/eco/rtl/sequencer.sv",
    "build/eco/rtl/cck_demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.993,
      "target_ns": 6.993
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cck_demod_tb",
    "files": [
      "build/eco/tb/cck_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cck_demod.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
