// Memory derivative of the top: weight sets in two 512-word banks each.
module nse_top_wb512 (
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

  nse_top #(
    .WB_DEPTH (512)
  ) u_core (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .up_valid     (up_valid),
    .up_data      (up_data),
    .up_ready     (up_ready),
    .bf_req_valid (bf_req_valid),
    .bf_req_beam  (bf_req_beam),
    .bf_wt_valid  (bf_wt_valid),
    .bf_wt_data   (bf_wt_data),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
