// CORDIC B: vectors with double-angle micro-rotations to find theta, two a cycle.
module nse_cordic_angle
  import nse_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           start,
  input  logic [CORDIC_WIDTH-2:0]        start_x,    // after micro-rotation 0
  input  logic signed [CORDIC_WIDTH-1:0] start_y,
  input  logic                           start_dir,  // f[0]
  output logic                           last,
  output logic [CORDIC_STEPS-1:0]        dirs        // f[N-1:0], while last
);

  // Cycle k < N/2-1 performs micro-rotations 2k+1 and 2k+2. The last cycle
  // only reads f[N-1] from the sign of y.
  localparam int CYCLES = CORDIC_STEPS / 2;
  localparam int W      = CORDIC_WIDTH;

  // CYCLE
  logic [CYCLES-1:0] step;  // one-hot shift select
  logic              iterate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= CYCLES'(1);
    end else begin
      step <= step << 1;
    end
  end

  assign iterate = |step[CYCLES-2:0];
  assign last    = step[CYCLES-1];

  // STATE
  // x starts at m and never turns negative, so it is held without a sign.
  logic                    state_clk;
  logic [W-2:0]            x;
  logic signed [W-1:0]     y;
  logic [CORDIC_STEPS-2:0] collected;

  // FIRST MICRO-ROTATION
  logic                dir_first;
  logic [W-2:0]        y_magnitude;
  logic [W-2:0]        x_shift_first;
  logic [W-2:0]        x_double_first;
  logic [W-2:0]        y_shift_first;
  logic signed [W-1:0] y_double_first;
  logic [W-2:0]        x_first;
  logic signed [W-1:0] y_first;

  assign dir_first   = ~y[W-1];
  assign y_magnitude = (W-1)'(y ^ {W{y[W-1]}});

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES-1), .FIRST(1), .STRIDE(2), .ARITHMETIC(0)) u_shift_x_first (
    .value   (x),
    .select  (step[CYCLES-2:0]),
    .shifted (x_shift_first)
  );

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES-1), .FIRST(2), .STRIDE(4), .ARITHMETIC(0)) u_double_x_first (
    .value   (x),
    .select  (step[CYCLES-2:0]),
    .shifted (x_double_first)
  );

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES-1), .FIRST(1), .STRIDE(2), .ARITHMETIC(0)) u_shift_y_first (
    .value   (y_magnitude),
    .select  (step[CYCLES-2:0]),
    .shifted (y_shift_first)
  );

  nse_shift_select #(.WIDTH(W), .COUNT(CYCLES-1), .FIRST(2), .STRIDE(4)) u_double_y_first (
    .value   (y),
    .select  (step[CYCLES-2:0]),
    .shifted (y_double_first)
  );

  nse_angle_micro #(.WIDTH(W)) u_micro_first (
    .x                   (x),
    .y                   (y),
    .x_shifted           (x_shift_first),
    .x_double_shifted    (x_double_first),
    .y_magnitude_shifted (y_shift_first),
    .y_double_shifted    (y_double_first),
    .next_x              (x_first),
    .next_y              (y_first)
  );

  // SECOND MICRO-ROTATION
  logic                dir_second;
  logic [W-2:0]        y_first_magnitude;
  logic [W-2:0]        x_shift_second;
  logic [W-2:0]        x_double_second;
  logic [W-2:0]        y_shift_second;
  logic signed [W-1:0] y_double_second;
  logic [W-2:0]        x_second;
  logic signed [W-1:0] y_second;

  assign dir_second        = ~y_first[W-1];
  assign y_first_magnitude = (W-1)'(y_first ^ {W{y_first[W-1]}});

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES-1), .FIRST(2), .STRIDE(2), .ARITHMETIC(0)) u_shift_x_second (
    .value   (x_first),
    .select  (step[CYCLES-2:0]),
    .shifted (x_shift_second)
  );

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES-1), .FIRST(4), .STRIDE(4), .ARITHMETIC(0)) u_double_x_second (
    .value   (x_first),
    .select  (step[CYCLES-2:0]),
    .shifted (x_double_second)
  );

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES-1), .FIRST(2), .STRIDE(2), .ARITHMETIC(0)) u_shift_y_second (
    .value   (y_first_magnitude),
    .select  (step[CYCLES-2:0]),
    .shifted (y_shift_second)
  );

  nse_shift_select #(.WIDTH(W), .COUNT(CYCLES-1), .FIRST(4), .STRIDE(4)) u_double_y_second (
    .value   (y_first),
    .select  (step[CYCLES-2:0]),
    .shifted (y_double_second)
  );

  nse_angle_micro #(.WIDTH(W)) u_micro_second (
    .x                   (x_first),
    .y                   (y_first),
    .x_shifted           (x_shift_second),
    .x_double_shifted    (x_double_second),
    .y_magnitude_shifted (y_shift_second),
    .y_double_shifted    (y_double_second),
    .next_x              (x_second),
    .next_y              (y_second)
  );

  // STATE REGISTERS
  nse_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (start | iterate),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (start) begin
      x <= start_x;
      y <= start_y;
      collected[CORDIC_STEPS-2] <= start_dir;
    end else begin
      x <= x_second;
      y <= y_second;
      collected[CORDIC_STEPS-2] <= dir_second;
    end
    collected[CORDIC_STEPS-3] <= dir_first;
    collected[CORDIC_STEPS-4:0] <= collected[CORDIC_STEPS-2:2];
  end

  // RESULT
  assign dirs = {~y[W-1], collected};

endmodule
