{
  "top": "nse_top",
  "files": [
    "build/eco/src/rtl/nse_pkg.sv",
    "build/eco/src/rtl/nse_angle_micro.sv",
    "build/eco/src/rtl/nse_angle_solver.sv",
    "build/eco/src/rtl/nse_apb_regs.sv",
    "build/eco/src/rtl/nse_bank_mux.sv",
    "build/eco/src/rtl/nse_bist.sv",
    "build/eco/src/rtl/nse_clock_gate.sv",
    "build/eco/src/rtl/nse_cordic_angle.sv",
    "build/eco/src/rtl/nse_cordic_phase.sv",
    "build/eco/src/rtl/nse_core_regs.sv",
    "build/eco/src/rtl/nse_direction_buffer.sv",
    "build/eco/src/rtl/nse_eigen_sort.sv",
    "build/eco/src/rtl/nse_engine.sv",
    "build/eco/src/rtl/nse_gain_correct.sv",
    "build/eco/src/rtl/nse_matrix_feeder.sv",
    "build/eco/src/rtl/nse_micro_rotation.sv",
    "build/eco/src/rtl/nse_phase_stage.sv",
    "build/eco/src/rtl/nse_pivot_capture.sv",
    "build/eco/src/rtl/nse_projection.sv",
    "build/eco/src/rtl/nse_read_select.sv",
    "build/eco/src/rtl/nse_reset_sync.sv",
    "build/eco/src/rtl/nse_test_mux.sv",
    "build/eco/src/rtl/nse_rotator.sv",
    "build/eco/src/rtl/nse_round.sv",
    "build/eco/src/rtl/nse_shift_select.sv",
    "build/eco/src/rtl/nse_sram_256x64.sv",
    "build/eco/src/rtl/nse_sram_64x64.sv",
    "build/eco/src/rtl/nse_sweep_scheduler.sv",
    "build/eco/src/rtl/nse_sync.sv",
    "build/eco/src/rtl/nse_theta_stage.sv",
    "build/eco/src/rtl/nse_tile.sv",
    "build/eco/src/rtl/nse_toggle_sync.sv",
    "build/eco/src/rtl/nse_upload.sv",
    "build/eco/src/rtl/nse_vector_feeder.sv",
    "build/eco/src/rtl/nse_weight_port.sv",
    "build/eco/src/rtl/nse_energy_record.sv",
    "build/eco/src/rtl/nse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nse_top_tb",
    "files": [
      "build/eco/src/tb/nse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=threshold +seed=1",
      "+test=rank_cap +seed=1",
      "+test=upload +seed=2",
      "+test=port +seed=3",
      "+test=windows +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=bist +seed=8",
      "+test=telemetry +seed=9",
      "+test=sweep_limit +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nse_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "nse_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nse_top/config.mk",
    "sdc": [
      "flow/constraints/nse_top.sdc"
    ]
  },
  "goal": {
    "figure": "update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
