// Read data of one bank for the windows and the BIST check.
module nse_read_select #(
  parameter int BANKS = 20
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [BANKS-1:0][63:0] bank_rdata,
  input  logic              window_reading,
  input  logic [4:0]        window_bank,
  input  logic              window_half,
  input  logic [4:0]        bist_bank,
  output logic [31:0]       element,
  output logic              all_zero,      // a cycle after the data
  output logic              all_one
);

  logic [BANKS-1:0] select;
  logic [63:0] word;

  // The select is registered: both readers hold their bank for several cycles
  // before the data arrive, and the decode stays off the path from the banks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      for (int i = 0; i < BANKS; i++) begin
        select[i] <= window_reading ? (window_bank == 5'(i)) : (bist_bank == 5'(i));
      end
    end
  end

  always_comb begin
    word = 64'd0;
    for (int i = 0; i < BANKS; i++) begin
      word = word | ({64{select[i]}} & bank_rdata[i]);
    end
  end

  assign element = window_half ? word[63:32] : word[31:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_zero <= 1'b0;
      all_one  <= 1'b0;
    end else begin
      all_zero <= ~|word;
      all_one  <= &word;
    end
  end

endmodule
