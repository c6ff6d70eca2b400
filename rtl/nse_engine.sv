// Jacobi engine: sweep scheduler, feeders, crossbar, sort and projection.
module nse_engine
  import nse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // COMMAND
  input  logic                 start,            // pulse; accepted by the register block
  input  logic [2:0]           cfg_shift,
  input  logic [31:0]          cfg_energy_threshold,
  input  logic [15:0]          cfg_eigen_threshold,
  input  logic [2:0]           cfg_max_rank,
  input  logic                 staging_set,      // weight set to project
  output logic                 busy,
  output logic                 done,             // pulse in the swap cycle
  output logic [2:0]           result_rank,
  output logic [3:0]           result_sweeps,
  output logic [15:0]          result_steps,
  output logic [15:0][15:0]    result_eigenvalue, // sorted, entry 0 largest
  output logic [15:0][3:0]     result_slot,
  output logic                 result_copy,      // V copy that holds the result (0 = X)

  // TILES
  output logic [3:0]           tile_pivot_valid,
  output logic [3:0]           tile_pivot_pair,
  output logic [3:0]           tile_pivot_parity,
  output logic [3:0][15:0]     tile_pivot_app,
  output logic [3:0][15:0]     tile_pivot_aqq,
  output logic [3:0][31:0]     tile_pivot_apq,
  output logic [3:0]           tile_pair_valid,
  output logic [3:0]           tile_pair_select,
  output logic [3:0]           tile_pair_parity,
  output logic [3:0][31:0]     tile_pair_xp,
  output logic [3:0][31:0]     tile_pair_xq,
  input  logic [3:0]           tile_out_valid,
  input  logic [3:0][31:0]     tile_out_xp,
  input  logic [3:0][31:0]     tile_out_xq,
  input  logic [3:0]           tile_solve_done,
  input  logic [3:0]           tile_solve_pair,

  // MATRIX BANKS MB0-MB7
  output logic [7:0]           mb_req,
  output logic [7:0]           mb_write,
  output logic [7:0][5:0]      mb_addr,
  output logic [7:0][63:0]     mb_wdata,
  input  logic [7:0][63:0]     mb_rdata,         // three cycles after the request

  // EIGENVECTOR BANKS EB0-EB3
  output logic [3:0]           eb_req,
  output logic [3:0]           eb_write,
  output logic [3:0][5:0]      eb_addr,
  output logic [3:0][63:0]     eb_wdata,
  input  logic [3:0][63:0]     eb_rdata,

  // STAGING WEIGHT SET, BANKS 0-3 OF THE SET
  output logic [3:0]           wb_req,
  output logic [3:0]           wb_write,
  output logic [3:0][7:0]      wb_addr,
  output logic [3:0][63:0]     wb_wdata,
  input  logic [3:0][63:0]     wb_rdata
);

endmodule
