// Shared sizes and constants of the null-steering engine.
package nse_pkg;

  // CORDIC
  localparam int CORDIC_STEPS    = 14;  // micro-rotations of every CORDIC, 14, 16 or 18
  localparam int CORDIC_WIDTH    = 20;
  localparam int MICRO_PER_STAGE = 3;   // rotator micro-rotations per pipeline stage
  localparam int CORDIC_STAGES   = (CORDIC_STEPS + MICRO_PER_STAGE - 1) / MICRO_PER_STAGE;

  // input register, phase stages, phase gain, theta stages, theta gain, rounding
  localparam int ROTATE_LATENCY  = 2 * CORDIC_STAGES + 4;

  // input register, CORDIC A, CORDIC B, direction write
  localparam int ANGLE_LATENCY   = CORDIC_STEPS + 2;

  localparam int GAIN_INVERSE    = 79594;   // round(2^17 / K)
  localparam int GAIN            = 107922;  // round(2^16 * K)

  // Matrix and weights
  localparam int ORDER           = 16;
  localparam int PAIRS           = 8;
  localparam int TILES           = 4;
  localparam int STEPS_PER_SWEEP = 15;
  localparam int MAX_SWEEPS      = 8;
  localparam int MAX_RANK        = 4;
  localparam int BEAMS           = 128;
  localparam int WORDS_PER_BEAM  = 8;

  // Reset values of the configuration
  localparam int SHIFT_RESET     = 5;

endpackage
