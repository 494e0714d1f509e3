{
  "top": "attr_decoder",
  "files": [
    "rtl/attr_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_ctrl.sv",
    "rtl/reg_port.sv",
    "rtl/metal_revision.sv",
    "rtl/reg_file.sv",
    "rtl/stream_skid.sv",
    "rtl/lod_builder.sv",
    "rtl/distance_lane.sv",
    "rtl/nearest_three.sv",
    "rtl/weight_unit.sv",
    "rtl/fetch_unit.sv",
    "rtl/neighbor_search.sv",
    "rtl/color_store.sv",
    "rtl/predictor.sv",
    "rtl/attr_decoder.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "attr_decoder_tb",
    "files": ["tb/attr_decoder_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=chain",
      "+test=random +seed=1",
      "+test=edge",
      "+test=backpressure +seed=2",
      "+test=params",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=shift",
      "+test=revision",
      "+test=start_error",
      "+test=start_error_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/attr_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/grade_8000.sdc", "constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
