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
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
