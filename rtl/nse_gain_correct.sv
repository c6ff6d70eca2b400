// CORDIC gain correction of a Q3.17 value, (v * GAIN_INVERSE) >>> 17.
module nse_gain_correct
  import nse_pkg::*;
(
  input  logic signed [CORDIC_WIDTH-1:0] value,
  output logic signed [CORDIC_WIDTH-1:0] corrected
);

  localparam int PRODUCT_WIDTH = CORDIC_WIDTH + 18;

  logic signed [PRODUCT_WIDTH-1:0] product;

  assign product   = PRODUCT_WIDTH'(value) * PRODUCT_WIDTH'(GAIN_INVERSE);
  assign corrected = CORDIC_WIDTH'(product >>> 17);

endmodule
