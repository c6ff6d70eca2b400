// Step and sweep sequencing of an update, with the energy stop rule.
module nse_sweep_scheduler
  import nse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // COMMAND
  input  logic        start,
  input  logic [2:0]  cfg_shift,
  input  logic [31:0] cfg_energy_threshold,
  input  logic [15:0] cfg_eigen_threshold,
  input  logic [2:0]  cfg_max_rank,
  output logic        busy,
  output logic        done,
  output logic [3:0]  result_sweeps,
  output logic [15:0] result_steps,
  output logic        result_copy,
  output logic        result_load,      // results are loaded at the next edge
  output logic        energy_compare,   // the stop compare of a sweep
  output logic [2:0]  compare_sweep,    // that sweep, 0 to 7

  // CONFIGURATION OF THE RUNNING UPDATE
  output logic [2:0]  shift,
  output logic [31:0] energy_threshold,
  output logic [15:0] eigen_threshold,
  output logic [2:0]  max_rank,

  // PASS COMMANDS
  output logic        clear,            // first cycle of an update
  output logic        cmd_row,
  output logic        cmd_column,
  output logic        cmd_vector,
  output logic        cmd_fetch,
  output logic        cmd_scale,
  output logic [6:0]  cmd_index,
  output logic        cmd_identity,
  output logic        cmd_final,        // eigenvector pass of the last step
  output logic        cmd_source,
  output logic        cmd_parity,
  output logic        pivot_enable,     // pass 2 gives the next step's pivots
  output logic        eigen_enable,     // pass 2 delivers the eigenvalues
  output logic        energy_clear,

  // STATUS
  input  logic [3:0]  tile_solve_done,
  input  logic [3:0]  tile_solve_pair,
  input  logic        energy_below,
  input  logic        vector_idle,
  input  logic        sort_done,
  input  logic [2:0]  rank,
  output logic        projection_start,
  input  logic        projection_done
);

  localparam int ROW_END     = 32;
  localparam int COLUMN_FROM = 55;
  localparam int COLUMN_END  = COLUMN_FROM + 32;
  localparam int STEP_LAST   = 127;
  localparam int SCALE_WORDS = 128;
  localparam int SCALE_END   = SCALE_WORDS + 5;

  typedef enum logic [2:0] {
    IDLE,
    SCALE,
    FETCH,
    SOLVE,
    STEP,
    FINISH,
    PROJECT,
    COMPLETE
  } state_t;

  state_t      state;
  logic [7:0]  cycle;
  logic [5:0]  vector_count;
  logic [6:0]  step_count;
  logic [3:0]  sweep_step;
  logic [2:0]  sweep;
  logic        parity;
  logic        first_step;
  logic        last_step;
  logic [7:0]  solved;

  logic [7:0]  solved_next;
  logic        all_solved;
  logic        begin_step;
  logic        new_sweep_step_last;
  logic [3:0]  new_sweep_step;
  logic [2:0]  new_sweep;

  // SOLVE TRACKING
  always_comb begin
    solved_next = solved;
    for (int t = 0; t < TILES; t++) begin
      if (tile_solve_done[t]) begin
        solved_next[2 * t + int'(tile_solve_pair[t])] = 1'b1;
      end
    end
  end

  assign all_solved = &solved_next;

  // STEP BOUNDARY
  assign begin_step = (state == SOLVE && all_solved)
                   || (state == STEP && cycle == 8'(STEP_LAST) && !last_step && all_solved);

  always_comb begin
    new_sweep = sweep;
    new_sweep_step = sweep_step + 4'd1;
    if (first_step) begin
      new_sweep_step = 4'd0;
      new_sweep = 3'd0;
    end else if (sweep_step == 4'(STEPS_PER_SWEEP - 1)) begin
      new_sweep_step = 4'd0;
      new_sweep = sweep + 3'd1;
    end
  end

  assign new_sweep_step_last = new_sweep_step == 4'(STEPS_PER_SWEEP - 1);

  assign energy_compare = begin_step && new_sweep_step_last;
  assign compare_sweep  = new_sweep;

  // STATE MACHINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cycle <= '0;
      vector_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      clear <= 1'b0;
      energy_clear <= 1'b0;
      projection_start <= 1'b0;
      first_step <= 1'b0;
      last_step <= 1'b0;
      step_count <= '0;
      sweep_step <= '0;
      sweep <= '0;
      parity <= 1'b0;
      solved <= '0;
    end else begin
      done <= 1'b0;
      clear <= 1'b0;
      energy_clear <= 1'b0;
      projection_start <= 1'b0;
      solved <= solved_next;

      if (cmd_vector) begin
        vector_count <= vector_count + 6'd1;
      end

      if (begin_step) begin
        state <= STEP;
        cycle <= '0;
        vector_count <= '0;
        solved <= '0;
        first_step <= 1'b0;
        step_count <= first_step ? 7'd0 : step_count + 7'd1;
        parity <= first_step ? 1'b0 : !parity;
        sweep_step <= new_sweep_step;
        sweep <= new_sweep;
        last_step <= new_sweep_step_last && (energy_below || new_sweep == 3'(MAX_SWEEPS - 1));
        energy_clear <= new_sweep_step_last;
      end else begin
        case (state)
          IDLE: begin
            if (start) begin
              state <= SCALE;
              cycle <= '0;
              busy <= 1'b1;
              clear <= 1'b1;
              first_step <= 1'b1;
              last_step <= 1'b0;
              solved <= '0;
            end
          end

          // L is scaled into copy A, one word a cycle. A word is written 6 cycles after
          // its read, so the pivot reads wait for the last writes.
          SCALE: begin
            cycle <= cycle + 8'd1;
            if (cycle == 8'(SCALE_END)) begin
              state <= FETCH;
              cycle <= '0;
            end
          end

          FETCH: begin
            cycle <= cycle + 8'd1;
            if (cycle == 8'(PAIRS - 1)) begin
              state <= SOLVE;
              cycle <= '0;
            end
          end

          // begin_step leaves this state
          SOLVE: begin
          end

          STEP: begin
            if (cycle != 8'(STEP_LAST)) begin
              cycle <= cycle + 8'd1;
            end else if (last_step) begin
              state <= FINISH;
            end else begin
              state <= SOLVE;
            end
          end

          FINISH: begin
            if (vector_idle && sort_done) begin
              if (rank != 3'd0) begin
                state <= PROJECT;
                projection_start <= 1'b1;
              end else begin
                state <= COMPLETE;
              end
            end
          end

          PROJECT: begin
            if (projection_done) begin
              state <= COMPLETE;
            end
          end

          COMPLETE: begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        endcase
      end
    end
  end

  // PASS COMMANDS
  // Pass 1 reads in cycles 0-31, pass 2 in 55-86 once pass 1's last word is written,
  // and the eigenvector pass in the other 64 cycles up to 127.
  assign cmd_scale    = state == SCALE && cycle < 8'(SCALE_WORDS);
  assign cmd_fetch    = state == FETCH;
  assign cmd_row      = state == STEP && cycle < 8'(ROW_END);
  assign cmd_column   = state == STEP && cycle >= 8'(COLUMN_FROM) && cycle < 8'(COLUMN_END);
  assign cmd_vector   = state == STEP && !cmd_row && !cmd_column;
  assign cmd_identity = step_count == 7'd0;
  assign cmd_final    = last_step;
  assign cmd_source   = !parity;
  assign cmd_parity   = parity;
  assign pivot_enable = !last_step;
  assign eigen_enable = last_step;

  always_comb begin
    cmd_index = {1'b0, vector_count};
    if (cmd_row || cmd_fetch || cmd_scale) begin
      cmd_index = cycle[6:0];
    end else if (cmd_column) begin
      cmd_index = 7'(cycle - 8'(COLUMN_FROM));
    end
  end

  // CONFIGURATION
  logic config_clock;

  nse_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start && state == IDLE),
    .scan_en   (scan_en),
    .gated_clk (config_clock)
  );

  always_ff @(posedge config_clock) begin
    shift <= cfg_shift;
    energy_threshold <= cfg_energy_threshold;
    eigen_threshold <= cfg_eigen_threshold;
    max_rank <= cfg_max_rank;
  end

  // RESULTS
  logic result_clock;

  assign result_load = state == STEP && cycle == 8'(STEP_LAST) && last_step;

  nse_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (!rst_n) begin
      result_sweeps <= '0;
      result_steps <= '0;
      result_copy <= 1'b0;
    end else begin
      result_sweeps <= {1'b0, sweep} + 4'd1;
      result_steps <= {9'd0, step_count} + 16'd1;
      result_copy <= parity;
    end
  end

endmodule
