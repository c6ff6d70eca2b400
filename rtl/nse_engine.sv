// Jacobi engine: sweep scheduler, feeders, crossbar, sort and projection.
module nse_engine
  import nse_pkg::*;
#(
  parameter  int WB_DEPTH  = 256,
  localparam int SET_BANKS = 1 << (10 - $clog2(WB_DEPTH)),
  localparam int WB_ADDR   = $clog2(WB_DEPTH)
) (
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
  output logic [31:0]          result_last_energy,
  output logic [31:0]          result_min_energy,
  output logic [3:0]           result_min_sweep,
  output logic                 result_converged,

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

  // STAGING WEIGHT SET
  output logic [SET_BANKS-1:0]              wb_req,
  output logic [SET_BANKS-1:0]              wb_write,
  output logic [SET_BANKS-1:0][WB_ADDR-1:0] wb_addr,
  output logic [SET_BANKS-1:0][63:0]        wb_wdata,
  input  logic [SET_BANKS-1:0][63:0]        wb_rdata
);

  // UNIT WIRING
  logic                clear;
  logic [2:0]          shift;
  logic [31:0]         energy_threshold;
  logic [15:0]         eigen_threshold;
  logic [2:0]          max_rank;
  logic                cmd_row;
  logic                cmd_column;
  logic                cmd_vector;
  logic                cmd_fetch;
  logic                cmd_scale;
  logic [6:0]          cmd_index;
  logic                cmd_identity;
  logic                cmd_final;
  logic                cmd_source;
  logic                cmd_parity;
  logic                pivot_enable;
  logic                eigen_enable;
  logic                energy_clear;
  logic                energy_below;
  logic [31:0]         energy_sum;
  logic                energy_compare;
  logic [2:0]          compare_sweep;
  logic                result_load;
  logic                vector_idle;
  logic                sort_done;
  logic                projection_start;
  logic                projection_done;
  logic                out_vector;
  logic [3:0][31:0]    out_xp;
  logic [3:0][31:0]    out_xq;
  logic                fetch_valid;
  logic [2:0]          fetch_pair;
  logic [15:0]         fetch_app;
  logic [15:0]         fetch_aqq;
  logic [31:0]         fetch_apq;
  logic                diagonal_valid;
  logic [3:0]          diagonal_row;
  logic [15:0]         diagonal_real;
  logic [31:0]         diagonal_high;
  logic                energy_valid;
  logic [31:0]         energy_element;
  logic                eigen_valid;
  logic [15:0]         eigen_value;
  logic [3:0]          eigen_slot;
  logic [3:0]          vector_req;
  logic [3:0]          vector_write;
  logic [3:0][5:0]     vector_addr;
  logic                projection_read;
  logic [1:0]          projection_bank;
  logic [5:0]          projection_addr;
  logic                projecting;

  // SCHEDULER
  nse_sweep_scheduler u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .start                (start),
    .cfg_shift            (cfg_shift),
    .cfg_energy_threshold (cfg_energy_threshold),
    .cfg_eigen_threshold  (cfg_eigen_threshold),
    .cfg_max_rank         (cfg_max_rank),
    .busy                 (busy),
    .done                 (done),
    .result_sweeps        (result_sweeps),
    .result_steps         (result_steps),
    .result_copy          (result_copy),
    .result_load          (result_load),
    .energy_compare       (energy_compare),
    .compare_sweep        (compare_sweep),
    .shift                (shift),
    .energy_threshold     (energy_threshold),
    .eigen_threshold      (eigen_threshold),
    .max_rank             (max_rank),
    .clear                (clear),
    .cmd_row              (cmd_row),
    .cmd_column           (cmd_column),
    .cmd_vector           (cmd_vector),
    .cmd_fetch            (cmd_fetch),
    .cmd_scale            (cmd_scale),
    .cmd_index            (cmd_index),
    .cmd_identity         (cmd_identity),
    .cmd_final            (cmd_final),
    .cmd_source           (cmd_source),
    .cmd_parity           (cmd_parity),
    .pivot_enable         (pivot_enable),
    .eigen_enable         (eigen_enable),
    .energy_clear         (energy_clear),
    .tile_solve_done      (tile_solve_done),
    .tile_solve_pair      (tile_solve_pair),
    .energy_below         (energy_below),
    .vector_idle          (vector_idle),
    .sort_done            (sort_done),
    .rank                 (result_rank),
    .projection_start     (projection_start),
    .projection_done      (projection_done)
  );

  // SWEEP ENERGY RECORD
  nse_energy_record u_energy_record (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .compare       (energy_compare),
    .compare_sweep (compare_sweep),
    .energy        (energy_sum),
    .below         (energy_below),
    .result_load   (result_load),
    .last_energy   (result_last_energy),
    .min_energy    (result_min_energy),
    .min_sweep     (result_min_sweep),
    .converged     (result_converged)
  );

  // MATRIX FEEDER
  nse_matrix_feeder u_matrix_feeder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cmd_row          (cmd_row),
    .cmd_column       (cmd_column),
    .cmd_vector       (cmd_vector),
    .cmd_fetch        (cmd_fetch),
    .cmd_scale        (cmd_scale),
    .cmd_index        (cmd_index),
    .cmd_identity     (cmd_identity),
    .cmd_source       (cmd_source),
    .cmd_final        (cmd_final),
    .cmd_parity       (cmd_parity),
    .shift            (shift),
    .tile_pair_valid  (tile_pair_valid),
    .tile_pair_select (tile_pair_select),
    .tile_pair_parity (tile_pair_parity),
    .tile_pair_xp     (tile_pair_xp),
    .tile_pair_xq     (tile_pair_xq),
    .tile_out_valid   (tile_out_valid),
    .tile_out_xp      (tile_out_xp),
    .tile_out_xq      (tile_out_xq),
    .mb_req           (mb_req),
    .mb_write         (mb_write),
    .mb_addr          (mb_addr),
    .mb_wdata         (mb_wdata),
    .mb_rdata         (mb_rdata),
    .eb_rdata         (eb_rdata),
    .out_vector       (out_vector),
    .out_xp           (out_xp),
    .out_xq           (out_xq),
    .fetch_valid      (fetch_valid),
    .fetch_pair       (fetch_pair),
    .fetch_app        (fetch_app),
    .fetch_aqq        (fetch_aqq),
    .fetch_apq        (fetch_apq),
    .diagonal_valid   (diagonal_valid),
    .diagonal_row     (diagonal_row),
    .diagonal_real    (diagonal_real),
    .diagonal_high    (diagonal_high)
  );

  // VECTOR FEEDER
  nse_vector_feeder u_vector_feeder (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .clear        (clear),
    .cmd_vector   (cmd_vector),
    .cmd_index    (cmd_index[5:0]),
    .cmd_identity (cmd_identity),
    .cmd_source   (cmd_source),
    .out_vector   (out_vector),
    .out_xp       (out_xp),
    .out_xq       (out_xq),
    .eb_req       (vector_req),
    .eb_write     (vector_write),
    .eb_addr      (vector_addr),
    .eb_wdata     (eb_wdata),
    .idle         (vector_idle)
  );

  // PIVOT CAPTURE
  nse_pivot_capture u_pivot_capture (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .fetch_valid       (fetch_valid),
    .fetch_pair        (fetch_pair),
    .fetch_app         (fetch_app),
    .fetch_aqq         (fetch_aqq),
    .fetch_apq         (fetch_apq),
    .diagonal_valid    (diagonal_valid),
    .diagonal_row      (diagonal_row),
    .diagonal_real     (diagonal_real),
    .diagonal_high     (diagonal_high),
    .pivot_enable      (pivot_enable),
    .eigen_enable      (eigen_enable),
    .next_parity       (!cmd_parity),
    .tile_pivot_valid  (tile_pivot_valid),
    .tile_pivot_pair   (tile_pivot_pair),
    .tile_pivot_parity (tile_pivot_parity),
    .tile_pivot_app    (tile_pivot_app),
    .tile_pivot_aqq    (tile_pivot_aqq),
    .tile_pivot_apq    (tile_pivot_apq),
    .energy_valid      (energy_valid),
    .energy_element    (energy_element),
    .eigen_valid       (eigen_valid),
    .eigen_value       (eigen_value),
    .eigen_slot        (eigen_slot)
  );

  // SORT AND RANK
  nse_eigen_sort u_eigen_sort (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (clear),
    .value_valid (eigen_valid),
    .value       (eigen_value),
    .slot        (eigen_slot),
    .threshold   (eigen_threshold),
    .max_rank    (max_rank),
    .result_load (result_load),
    .sorted      (sort_done),
    .rank        (result_rank),
    .eigenvalue  (result_eigenvalue),
    .eigen_slot  (result_slot)
  );

  // PROJECTION
  nse_projection #(
    .WB_DEPTH (WB_DEPTH)
  ) u_projection (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (projection_start),
    .rank             (result_rank),
    .slot             (result_slot[3:0]),
    .copy             (result_copy),
    .done             (projection_done),
    .energy_clear     (energy_clear || clear),
    .energy_valid     (energy_valid),
    .energy_element   (energy_element),
    .energy_threshold (energy_threshold),
    .energy_below     (energy_below),
    .energy_sum       (energy_sum),
    .eb_read          (projection_read),
    .eb_bank          (projection_bank),
    .eb_addr          (projection_addr),
    .eb_rdata         (eb_rdata),
    .wb_req           (wb_req),
    .wb_write         (wb_write),
    .wb_addr          (wb_addr),
    .wb_wdata         (wb_wdata),
    .wb_rdata         (wb_rdata)
  );

  // EIGENVECTOR BANK PORTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      projecting <= 1'b0;
    end else if (projection_start) begin
      projecting <= 1'b1;
    end else if (projection_done) begin
      projecting <= 1'b0;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      eb_req[b] = vector_req[b] || (projection_read && projection_bank == 2'(b));
      eb_write[b] = vector_write[b];
      eb_addr[b] = projecting ? projection_addr : vector_addr[b];
    end
  end

`ifndef SYNTHESIS
  // Every bank has one port here, so two requests can only meet where the eigenvector
  // pass and the projection share EB0-EB3.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(projection_read && vector_req[projection_bank]))
        else $error("engine: two requests to eigenvector bank %0d in one cycle", projection_bank);
      assert (!busy || $stable(staging_set))
        else $error("engine: the staging set changed during an update");
    end
  end
`endif

endmodule
