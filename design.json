{
  "top": "pyxis_bt",
  "files": [
    "rtl/pyx_pkg.sv",
    "rtl/pyx_clock_gate.sv",
    "rtl/pyx_sync.sv",
    "rtl/pyx_reset_sync.sv",
    "rtl/pyx_sram_256x64.sv",
    "rtl/pyx_sram_256x128.sv",
    "rtl/pyx_recip_table.sv",
    "rtl/pyx_multiplier.sv",
    "rtl/pyx_ingest.sv",
    "rtl/pyx_meas_buffers.sv",
    "rtl/pyx_combiner.sv",
    "rtl/pyx_engine_sequencer.sv",
    "rtl/pyx_engine_loop.sv",
    "rtl/pyx_engine.sv",
    "rtl/pyx_report.sv",
    "rtl/pyxis_bt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "sched_clk", "period_ns": 1.876, "target_ns": 1.876}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "sched_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pyxis_bt_tb",
    "files": ["tb/pyxis_bt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=config +seed=1",
      "+test=malformed +seed=2",
      "+test=short +seed=3",
      "+test=extremes +seed=4",
      "+test=stall",
      "+test=core_reset",
      "+test=sched_reset",
      "+test=reset_min +seed=6",
      "+test=beam_edge",
      "+test=repairs",
      "+test=alternating"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pyxis_bt_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]},
  "goal": {"figure": "bench_sweep_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
