{
  "top": "majuro_adt",
  "files": [
    "rtl/adt_clock_gate.sv",
    "rtl/adt_sync.sv",
    "rtl/adt_reset_sync.sv",
    "rtl/adt_weight_ram.sv",
    "rtl/adt_west_capture.sv",
    "rtl/adt_normalizer.sv",
    "rtl/adt_sequencer.sv",
    "rtl/adt_activation.sv",
    "rtl/adt_column.sv",
    "rtl/adt_score.sv",
    "rtl/adt_ring.sv",
    "rtl/adt_config.sv",
    "rtl/majuro_adt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.891, "target_ns": 0.891},
    {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "majuro_adt_tb",
    "files": ["tb/majuro_adt_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fill",
      "+test=idle",
      "+test=ring",
      "+test=errors",
      "+test=resets",
      "+test=limits",
      "+test=stop",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/majuro_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/majuro_adt_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
