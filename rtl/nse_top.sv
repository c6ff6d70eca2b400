// Null-steering engine: four rotation tiles, 20 SRAMs, control and projection.
module nse_top
  import nse_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // UPLOAD
  input  logic        up_valid,
  input  logic [63:0] up_data,
  output logic        up_ready,

  // WEIGHT PORT
  input  logic        bf_req_valid,
  input  logic [6:0]  bf_req_beam,
  output logic        bf_wt_valid,
  output logic [63:0] bf_wt_data,

  // BIST
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

endmodule
