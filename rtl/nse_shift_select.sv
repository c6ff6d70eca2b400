// Right shift by one of a few fixed amounts, picked by a one-hot select.
module nse_shift_select #(
  parameter int WIDTH      = 20,
  parameter int COUNT      = 8,
  parameter int FIRST      = 1,  // shift of select bit 0
  parameter int STRIDE     = 2,  // added for each further select bit
  parameter bit ARITHMETIC = 1   // 0 fills with zeros
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic [COUNT-1:0]        select,
  output logic signed [WIDTH-1:0] shifted
);

  // AND-OR, two gate levels
  logic signed [WIDTH-1:0] candidate [COUNT];

  always_comb begin
    shifted = '0;
    for (int k = 0; k < COUNT; k++) begin
      if (ARITHMETIC) begin
        candidate[k] = value >>> (FIRST + k * STRIDE);
      end else begin
        candidate[k] = value >> (FIRST + k * STRIDE);
      end
      shifted = shifted | (candidate[k] & {WIDTH{select[k]}});
    end
  end

endmodule
