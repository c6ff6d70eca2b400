// Sweep energies of an update, recorded at each stop compare and published with the results.
module nse_energy_record (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // UPDATE
  input  logic        start,
  input  logic        compare,         // a sweep's stop compare
  input  logic [2:0]  compare_sweep,   // that sweep, 0 to 7
  input  logic [31:0] energy,          // its energy, units of 2^-24
  input  logic        below,           // its energy is below the threshold
  input  logic        result_load,

  // PUBLISHED
  output logic [31:0] last_energy,
  output logic [31:0] min_energy,
  output logic [3:0]  min_sweep,       // 1 to 8, 0 before the first update
  output logic        converged
);

  logic        record_clk;
  logic        publish_clk;
  logic [31:0] sweep_energy;
  logic [31:0] lowest_energy;
  logic [3:0]  lowest_sweep;
  logic        sweep_below;
  logic        new_lowest;

  // RUNNING RECORD
  // Kept beside the accumulator. The first sweep always loads the minimum,
  // and a later one only when strictly lower, so the earlier sweep wins a tie.
  nse_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (compare || start),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  assign new_lowest = (compare_sweep == 3'd0) || (energy < lowest_energy);

  always_ff @(posedge record_clk) begin
    if (start) begin
      sweep_energy  <= '0;
      sweep_below   <= 1'b0;
      lowest_energy <= '0;
      lowest_sweep  <= '0;
    end else begin
      sweep_energy <= energy;
      sweep_below  <= below;
      if (new_lowest) begin
        lowest_energy <= energy;
        lowest_sweep  <= {1'b0, compare_sweep} + 4'd1;
      end
    end
  end

  // PUBLISHED VALUES
  // Kept beside the register file's read data, and cleared by the core reset
  // through the gate's enable, as the other results are.
  nse_clock_gate u_publish_gate (
    .clk       (clk),
    .enable    (result_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (publish_clk)
  );

  always_ff @(posedge publish_clk) begin
    if (!rst_n) begin
      last_energy <= '0;
      min_energy  <= '0;
      min_sweep   <= '0;
      converged   <= 1'b0;
    end else begin
      last_energy <= sweep_energy;
      min_energy  <= lowest_energy;
      min_sweep   <= lowest_sweep;
      converged   <= sweep_below;
    end
  end

endmodule
