// Pivots for the tiles from the step 0 reads and pass 2 writes, and the eigenvalues.
module nse_pivot_capture
  import nse_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // SOURCES
  input  logic                 fetch_valid,
  input  logic [2:0]           fetch_pair,
  input  logic [15:0]          fetch_app,
  input  logic [15:0]          fetch_aqq,
  input  logic [31:0]          fetch_apq,
  input  logic                 diagonal_valid,   // word k of new row 2k or 2k+1
  input  logic [3:0]           diagonal_row,
  input  logic [15:0]          diagonal_real,    // real part of column 2k
  input  logic [31:0]          diagonal_high,    // column 2k+1
  input  logic                 pivot_enable,
  input  logic                 eigen_enable,
  input  logic                 next_parity,

  // TILES
  output logic [3:0]           tile_pivot_valid,
  output logic [3:0]           tile_pivot_pair,
  output logic [3:0]           tile_pivot_parity,
  output logic [3:0][15:0]     tile_pivot_app,
  output logic [3:0][15:0]     tile_pivot_aqq,
  output logic [3:0][31:0]     tile_pivot_apq,

  // ENERGY AND EIGENVALUES
  output logic                 energy_valid,
  output logic [31:0]          energy_element,
  output logic                 eigen_valid,
  output logic [15:0]          eigen_value,
  output logic [3:0]           eigen_slot
);

  // ROW 2K HOLD
  logic        hold_clock;
  logic        hold_load;
  logic [15:0] hold_app;
  logic [31:0] hold_apq;

  assign hold_load = diagonal_valid && !diagonal_row[0] && pivot_enable;

  nse_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_app <= diagonal_real;
    hold_apq <= diagonal_high;
  end

  // PIVOT SELECT
  logic        column_pivot;
  logic        pivot_load;
  logic [2:0]  pair;
  logic [15:0] app;
  logic [15:0] aqq;
  logic [31:0] apq;
  logic        parity;

  assign column_pivot = diagonal_valid && diagonal_row[0] && pivot_enable;
  assign pivot_load = fetch_valid || column_pivot;

  always_comb begin
    if (fetch_valid) begin
      pair = fetch_pair;
      app = fetch_app;
      aqq = fetch_aqq;
      apq = fetch_apq;
      parity = 1'b0;
    end else begin
      pair = diagonal_row[3:1];
      app = hold_app;
      aqq = diagonal_high[15:0];
      apq = hold_apq;
      parity = next_parity;
    end
  end

  // PIVOT REGISTERS
  // The four tiles share one pivot data register, and only the valid is per tile.
  logic        pivot_clock;
  logic        pivot_pair;
  logic        pivot_parity;
  logic [15:0] pivot_app;
  logic [15:0] pivot_aqq;
  logic [31:0] pivot_apq;

  nse_clock_gate u_pivot_gate (
    .clk       (clk),
    .enable    (pivot_load),
    .scan_en   (scan_en),
    .gated_clk (pivot_clock)
  );

  always_ff @(posedge pivot_clock) begin
    pivot_pair <= pair[0];
    pivot_parity <= parity;
    pivot_app <= app;
    pivot_aqq <= aqq;
    pivot_apq <= apq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_pivot_valid <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        tile_pivot_valid[t] <= pivot_load && pair[2:1] == 2'(t);
      end
    end
  end

  assign tile_pivot_pair = {TILES{pivot_pair}};
  assign tile_pivot_parity = {TILES{pivot_parity}};
  assign tile_pivot_app = {TILES{pivot_app}};
  assign tile_pivot_aqq = {TILES{pivot_aqq}};
  assign tile_pivot_apq = {TILES{pivot_apq}};

  assign energy_valid = |tile_pivot_valid;
  assign energy_element = pivot_apq;

  // EIGENVALUES
  assign eigen_valid = diagonal_valid && eigen_enable;
  assign eigen_value = diagonal_row[0] ? diagonal_high[15:0] : diagonal_real;
  assign eigen_slot = diagonal_row;

endmodule
