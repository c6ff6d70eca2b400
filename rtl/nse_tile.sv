// Rotation tile: angle solver for two pairs and the element-pair rotators.
module nse_tile
  import nse_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // PIVOTS
  input  logic        in_pivot_valid,
  input  logic        in_pivot_pair,
  input  logic        in_pivot_parity,
  input  logic [15:0] in_pivot_app,
  input  logic [15:0] in_pivot_aqq,
  input  logic [31:0] in_pivot_apq,

  // ELEMENT PAIRS
  input  logic        in_pair_valid,
  input  logic        in_pair_select,
  input  logic        in_pair_parity,
  input  logic [31:0] in_pair_xp,
  input  logic [31:0] in_pair_xq,
  output logic        out_pair_valid,
  output logic [31:0] out_pair_xp,
  output logic [31:0] out_pair_xq,
  output logic        out_solve_done,
  output logic        out_solve_pair,

  // SCAN
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // STEP COUNT
  // Elaboration stops on a module that does not exist for any other count.
  if (CORDIC_STEPS != 14 && CORDIC_STEPS != 16 && CORDIC_STEPS != 18) begin : g_steps_check
    nse_cordic_steps_must_be_14_16_or_18 u_steps_check ();
  end

  // ANGLE SOLVER
  logic                    phase_write;
  logic [1:0]              phase_entry;
  logic [CORDIC_STEPS:0]   phase_dirs;
  logic                    theta_write;
  logic [1:0]              theta_entry;
  logic [CORDIC_STEPS-1:0] theta_dirs;

  nse_angle_solver u_solver (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .pivot_valid  (in_pivot_valid),
    .pivot_pair   (in_pivot_pair),
    .pivot_parity (in_pivot_parity),
    .pivot_app    (in_pivot_app),
    .pivot_aqq    (in_pivot_aqq),
    .pivot_apq    (in_pivot_apq),
    .phase_write  (phase_write),
    .phase_entry  (phase_entry),
    .phase_dirs   (phase_dirs),
    .theta_write  (theta_write),
    .theta_entry  (theta_entry),
    .theta_dirs   (theta_dirs),
    .solve_done   (out_solve_done),
    .solve_pair   (out_solve_pair)
  );

  // DIRECTION BUFFERS
  logic [CORDIC_STAGES-1:0][1:0]                 phase_select;
  logic                                          phase_pre;
  logic [CORDIC_STAGES-1:0][MICRO_PER_STAGE-1:0] phase_stage_dirs;
  logic [CORDIC_STAGES-1:0][1:0]                 theta_select;
  logic [CORDIC_STAGES-1:0][MICRO_PER_STAGE-1:0] theta_stage_dirs;

  nse_direction_buffer u_buffer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .phase_write      (phase_write),
    .phase_entry      (phase_entry),
    .phase_dirs       (phase_dirs),
    .theta_write      (theta_write),
    .theta_entry      (theta_entry),
    .theta_dirs       (theta_dirs),
    .phase_select     (phase_select),
    .phase_pre        (phase_pre),
    .phase_stage_dirs (phase_stage_dirs),
    .theta_select     (theta_select),
    .theta_stage_dirs (theta_stage_dirs)
  );

  // ROTATOR
  nse_rotator u_rotator (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_pair_valid),
    .in_pair          (in_pair_select),
    .in_parity        (in_pair_parity),
    .in_xp            (in_pair_xp),
    .in_xq            (in_pair_xq),
    .out_valid        (out_pair_valid),
    .out_xp           (out_pair_xp),
    .out_xq           (out_pair_xq),
    .phase_select     (phase_select),
    .phase_pre        (phase_pre),
    .phase_stage_dirs (phase_stage_dirs),
    .theta_select     (theta_select),
    .theta_stage_dirs (theta_stage_dirs)
  );

  // SCAN
  // The chains are stitched after placement. test_mode is not needed here.
  assign scan_out = '0;

endmodule
