{
  "top": "trf_top",
  "files": [
    "rtl/trf_clock_gate.sv",
    "rtl/trf_lane_multiplier.sv",
    "rtl/trf_mult_24x24.sv",
    "rtl/trf_solver_scale.sv",
    "rtl/trf_reciprocal.sv",
    "rtl/trf_lane_skid.sv",
    "rtl/trf_lane_ctrl.sv",
    "rtl/trf_lane_fetch.sv",
    "rtl/trf_residual.sv",
    "rtl/trf_mac_array.sv",
    "rtl/trf_solver.sv",
    "rtl/trf_lane.sv",
    "rtl/trf_skid_buffer.sv",
    "rtl/trf_reset_sync.sv",
    "rtl/trf_sram_512x32.sv",
    "rtl/trf_sram_256x32.sv",
    "rtl/trf_input.sv",
    "rtl/trf_dispatch.sv",
    "rtl/trf_config.sv",
    "rtl/trf_bank_if.sv",
    "rtl/trf_collector.sv",
    "rtl/trf_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.316, "target_ns": 8.316}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "trf_tb",
    "files": ["tb/trf_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=random",
      "+test=workload",
      "+test=backpressure",
      "+test=lane_order",
      "+test=framing",
      "+test=stream",
      "+test=config",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=unconfigured",
      "+test=random +seed=2",
      "+test=reset_points"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trf_model.py",
  "macros": [
    {"name": "sky130_sram_2kbyte_1rw1r_32x512_8", "model": "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"},
    {"name": "sky130_sram_1kbyte_1rw1r_32x256_8", "model": "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"},
    {"name": "trf_lane", "model": null}
  ],
  "platform": "sky130hd",
  "flow": {"config": null, "sdc": ["constraints/trf_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
