// One micro-rotation by a fixed shift: x + s*(y >>> SHIFT), y - s*(x >>> SHIFT).
module nse_micro_rotation #(
  parameter int WIDTH = 20,
  parameter int SHIFT = 0
) (
  input  logic signed [WIDTH-1:0] x,
  input  logic signed [WIDTH-1:0] y,
  input  logic                    dir,     // 1 for s = +1
  output logic signed [WIDTH-1:0] next_x,
  output logic signed [WIDTH-1:0] next_y
);

  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;

  assign x_shifted = x >>> SHIFT;
  assign y_shifted = y >>> SHIFT;

  assign next_x = dir ? x + y_shifted : x - y_shifted;
  assign next_y = dir ? y - x_shifted : y + x_shifted;

endmodule
