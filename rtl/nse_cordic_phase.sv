// CORDIC A: vectors the pivot to find its phase, two micro-rotations a cycle.
module nse_cordic_phase
  import nse_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           start,
  input  logic [CORDIC_WIDTH-2:0]        start_x,     // after pre-rotation and micro-rotation 0
  input  logic signed [CORDIC_WIDTH-1:0] start_y,
  input  logic [1:0]                     start_dirs,  // d[0], dpre
  output logic                           busy,
  output logic                           first,
  output logic                           last,
  output logic [CORDIC_WIDTH-2:0]        magnitude,   // m, while last
  output logic [CORDIC_STEPS:0]          dirs         // d[N-1:0], dpre, while last
);

  // Cycle k performs micro-rotations 2k+1 and 2k+2. The last cycle needs only
  // the first of them, which gives m and d[N-1].
  localparam int CYCLES = CORDIC_STEPS / 2;
  localparam int W      = CORDIC_WIDTH;

  // CYCLE
  logic [CYCLES-1:0] step;  // one-hot shift select

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (start) begin
      step <= CYCLES'(1);
    end else begin
      step <= step << 1;
    end
  end

  assign busy  = |step;
  assign first = step[0];
  assign last  = step[CYCLES-1];

  // STATE
  // x starts at 4(|ar| + |ai|) and only grows, so it is held without a sign.
  // It grows by s(y >>> i), which is (y ^ sign) >> i plus the sign.
  logic                    state_clk;
  logic [W-2:0]            x;
  logic signed [W-1:0]     y;
  logic [CORDIC_STEPS-1:0] collected;

  // FIRST MICRO-ROTATION
  logic                y_sign;
  logic                dir_first;
  logic [W-2:0]        y_magnitude;
  logic [W-2:0]        x_shift_first;
  logic [W-2:0]        y_shift_first;
  logic [W-2:0]        x_first;
  logic signed [W-1:0] x_step_first;
  logic signed [W-1:0] y_first;

  assign y_sign      = y[W-1];
  assign dir_first   = ~y_sign;
  assign y_magnitude = (W-1)'(y ^ {W{y_sign}});

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES), .FIRST(1), .STRIDE(2), .ARITHMETIC(0)) u_shift_x_first (
    .value   (x),
    .select  (step),
    .shifted (x_shift_first)
  );

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES), .FIRST(1), .STRIDE(2), .ARITHMETIC(0)) u_shift_y_first (
    .value   (y_magnitude),
    .select  (step),
    .shifted (y_shift_first)
  );

  assign x_first      = x + y_shift_first + (W-1)'(y_sign);
  assign x_step_first = {1'b0, x_shift_first};
  assign y_first      = dir_first ? y - x_step_first : y + x_step_first;

  // SECOND MICRO-ROTATION
  logic                y_first_sign;
  logic                dir_second;
  logic [W-2:0]        y_first_magnitude;
  logic [W-2:0]        x_shift_second;
  logic [W-2:0]        y_shift_second;
  logic [W-2:0]        x_second;
  logic signed [W-1:0] x_step_second;
  logic signed [W-1:0] y_second;

  assign y_first_sign      = y_first[W-1];
  assign dir_second        = ~y_first_sign;
  assign y_first_magnitude = (W-1)'(y_first ^ {W{y_first_sign}});

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES-1), .FIRST(2), .STRIDE(2), .ARITHMETIC(0)) u_shift_x_second (
    .value   (x_first),
    .select  (step[CYCLES-2:0]),
    .shifted (x_shift_second)
  );

  nse_shift_select #(.WIDTH(W-1), .COUNT(CYCLES-1), .FIRST(2), .STRIDE(2), .ARITHMETIC(0)) u_shift_y_second (
    .value   (y_first_magnitude),
    .select  (step[CYCLES-2:0]),
    .shifted (y_shift_second)
  );

  assign x_second      = x_first + y_shift_second + (W-1)'(y_first_sign);
  assign x_step_second = {1'b0, x_shift_second};
  assign y_second      = dir_second ? y_first - x_step_second : y_first + x_step_second;

  // STATE REGISTERS
  nse_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (start | (busy & ~last)),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (start) begin
      x <= start_x;
      y <= start_y;
      collected[CORDIC_STEPS-1:CORDIC_STEPS-2] <= start_dirs;
    end else begin
      x <= x_second;
      y <= y_second;
      collected[CORDIC_STEPS-1:CORDIC_STEPS-2] <= {dir_second, dir_first};
    end
    collected[CORDIC_STEPS-3:0] <= collected[CORDIC_STEPS-1:2];
  end

  // RESULT
  assign magnitude = x_first;
  assign dirs      = {dir_first, collected};

endmodule
