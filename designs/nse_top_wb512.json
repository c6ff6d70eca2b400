{
  "top": "nse_top_wb512",
  "files": [
    "rtl/nse_pkg.sv",
    "rtl/nse_angle_micro.sv",
    "rtl/nse_angle_solver.sv",
    "rtl/nse_apb_regs.sv",
    "rtl/nse_bank_mux.sv",
    "rtl/nse_bist.sv",
    "rtl/nse_clock_gate.sv",
    "rtl/nse_cordic_angle.sv",
    "rtl/nse_cordic_phase.sv",
    "rtl/nse_core_regs.sv",
    "rtl/nse_direction_buffer.sv",
    "rtl/nse_eigen_sort.sv",
    "rtl/nse_engine.sv",
    "rtl/nse_gain_correct.sv",
    "rtl/nse_matrix_feeder.sv",
    "rtl/nse_micro_rotation.sv",
    "rtl/nse_phase_stage.sv",
    "rtl/nse_pivot_capture.sv",
    "rtl/nse_projection.sv",
    "rtl/nse_read_select.sv",
    "rtl/nse_reset_sync.sv",
    "rtl/nse_test_mux.sv",
    "rtl/nse_rotator.sv",
    "rtl/nse_round.sv",
    "rtl/nse_shift_select.sv",
    "rtl/nse_sram_256x64.sv",
    "rtl/nse_sram_64x64.sv",
    "rtl/nse_sram_512x64.sv",
    "rtl/nse_sweep_scheduler.sv",
    "rtl/nse_sync.sv",
    "rtl/nse_theta_stage.sv",
    "rtl/nse_tile.sv",
    "rtl/nse_toggle_sync.sv",
    "rtl/nse_upload.sv",
    "rtl/nse_vector_feeder.sv",
    "rtl/nse_weight_port.sv",
    "rtl/nse_energy_record.sv",
    "rtl/nse_top.sv",
    "rtl/nse_top_wb512.sv"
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
      "tb/nse_top_tb.sv"
    ],
    "inc": [],
    "defines": [
      "NSE_TOP_WB512"
    ],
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
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "nse_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/nse_top_wb512/config.mk",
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
