// Q3.17 to Q1.15: round to nearest, ties to even, then saturate to 16 bits.
module nse_round
  import nse_pkg::*;
(
  input  logic signed [CORDIC_WIDTH-1:0] value,
  output logic signed [15:0]             rounded
);

  logic signed [CORDIC_WIDTH-1:0] quotient;
  logic                           round_up;
  logic signed [CORDIC_WIDTH-1:0] sum;

  assign quotient = value >>> 2;
  assign round_up = value[1] & (value[0] | value[2]);
  assign sum      = quotient + CORDIC_WIDTH'(round_up);

  always_comb begin
    if (sum > 32767) begin
      rounded = 16'sd32767;
    end else if (sum < -32768) begin
      rounded = -16'sd32768;
    end else begin
      rounded = sum[15:0];
    end
  end

endmodule
