// Double-angle micro-rotation of CORDIC B, built so that the direction comes late.
module nse_angle_micro #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-2:0]        x,                     // never negative
  input  logic signed [WIDTH-1:0] y,
  input  logic [WIDTH-2:0]        x_shifted,             // x >> i
  input  logic [WIDTH-2:0]        x_double_shifted,      // x >> 2i
  input  logic [WIDTH-2:0]        y_magnitude_shifted,   // (y ^ sign) >> i
  input  logic signed [WIDTH-1:0] y_double_shifted,      // y >>> 2i
  output logic [WIDTH-2:0]        next_x,
  output logic signed [WIDTH-1:0] next_y
);

  logic sign;
  logic dir;  // 1 for s = +1

  assign sign = y[WIDTH-1];
  assign dir  = ~sign;

  // X
  // x + 2s(y >>> i) - (x >>> 2i) = x + ~(x >> 2i) + 2((y ^ sign) >> i) + 2 sign + 1.
  // The sign is applied before the shift, so it needs no XOR here.
  logic [WIDTH-2:0] x_term;
  logic [WIDTH-2:0] x_sum;
  logic [WIDTH-2:0] x_carry;

  assign x_term  = (y_magnitude_shifted << 1) | (WIDTH-1)'(sign);
  assign x_sum   = x ^ ~x_double_shifted ^ x_term;
  assign x_carry = (x & ~x_double_shifted) | (x & x_term) | (~x_double_shifted & x_term);
  assign next_x  = x_sum + ((x_carry << 1) | (WIDTH-1)'(1)) + (WIDTH-1)'(sign);

  // Y
  // y - 2s(x >> i) - (y >>> 2i) = y + ~(y >>> 2i) + t + 1 + dir, where t is
  // 2(x >> i) inverted for s = +1. The two early words are compressed first,
  // so the direction passes one XOR (sum) or one multiplexer (carry).
  logic [WIDTH-1:0] y_half_sum;
  logic [WIDTH-1:0] y_half_carry;
  logic [WIDTH-1:0] y_term;
  logic [WIDTH-1:0] y_pre_sum;
  logic [WIDTH-1:0] y_carry_plain;
  logic [WIDTH-1:0] y_carry_inverted;
  logic [WIDTH-1:0] y_sum;
  logic [WIDTH-1:0] y_carry;

  assign y_term           = {x_shifted, 1'b0};
  assign y_half_sum       = y ^ ~y_double_shifted;
  assign y_half_carry     = y & ~y_double_shifted;
  assign y_pre_sum        = y_half_sum ^ y_term;
  assign y_carry_plain    = y_half_carry | (y_half_sum & y_term);
  assign y_carry_inverted = y_half_carry | (y_half_sum & ~y_term);

  assign y_sum   = y_pre_sum ^ {WIDTH{dir}};
  assign y_carry = dir ? y_carry_inverted : y_carry_plain;
  assign next_y  = y_sum + ((y_carry << 1) | WIDTH'(dir)) + 1'b1;

endmodule
