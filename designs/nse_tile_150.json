{
  "top": "nse_tile",
  "files": [
    "rtl/nse_pkg.sv",
    "rtl/nse_angle_micro.sv",
    "rtl/nse_angle_solver.sv",
    "rtl/nse_clock_gate.sv",
    "rtl/nse_cordic_angle.sv",
    "rtl/nse_cordic_phase.sv",
    "rtl/nse_direction_buffer.sv",
    "rtl/nse_gain_correct.sv",
    "rtl/nse_micro_rotation.sv",
    "rtl/nse_phase_stage.sv",
    "rtl/nse_rotator.sv",
    "rtl/nse_round.sv",
    "rtl/nse_shift_select.sv",
    "rtl/nse_theta_stage.sv",
    "rtl/nse_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.667,
      "target_ns": 6.667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "nse_tile_tb",
    "files": [
      "tb/nse_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile_rotation.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=vectors",
      "+test=latency",
      "+test=stream +seed=1",
      "+test=buffers +seed=2",
      "+test=reset +seed=3",
      "+test=reset +seed=4",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nse_model.py",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nse_tile/config.mk",
    "sdc": [
      "flow/constraints/nse_tile.sdc"
    ]
  },
  "goal": {
    "figure": "angle_latency_scaled",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
