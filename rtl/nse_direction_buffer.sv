// Direction buffers of both parities and both local pairs, read by every rotator stage.
module nse_direction_buffer
  import nse_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // WRITES FROM THE SOLVER
  input  logic                                          phase_write,
  input  logic [1:0]                                    phase_entry,  // parity, pair
  input  logic [CORDIC_STEPS:0]                         phase_dirs,   // d[N-1:0], dpre
  input  logic                                          theta_write,
  input  logic [1:0]                                    theta_entry,
  input  logic [CORDIC_STEPS-1:0]                       theta_dirs,   // f[N-1:0]

  // READS BY THE ROTATOR STAGES
  input  logic [CORDIC_STAGES-1:0][1:0]                 phase_select,
  output logic                                          phase_pre,    // dpre of stage 0
  output logic [CORDIC_STAGES-1:0][MICRO_PER_STAGE-1:0] phase_stage_dirs,
  input  logic [CORDIC_STAGES-1:0][1:0]                 theta_select,
  output logic [CORDIC_STAGES-1:0][MICRO_PER_STAGE-1:0] theta_stage_dirs
);

  localparam int ENTRIES = 4;

  // STORAGE
  logic [CORDIC_STEPS:0]   phase_bank [ENTRIES];
  logic [CORDIC_STEPS-1:0] theta_bank [ENTRIES];
  logic [ENTRIES-1:0]      phase_clk;
  logic [ENTRIES-1:0]      theta_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    nse_clock_gate u_phase_gate (
      .clk       (clk),
      .enable    (phase_write && phase_entry == e[1:0]),
      .scan_en   (scan_en),
      .gated_clk (phase_clk[e])
    );

    nse_clock_gate u_theta_gate (
      .clk       (clk),
      .enable    (theta_write && theta_entry == e[1:0]),
      .scan_en   (scan_en),
      .gated_clk (theta_clk[e])
    );

    logic [CORDIC_STEPS:0]   phase_bits;
    logic [CORDIC_STEPS-1:0] theta_bits;

    always_ff @(posedge phase_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        phase_bits <= '0;
      end else begin
        phase_bits <= phase_dirs;
      end
    end

    always_ff @(posedge theta_clk[e] or negedge rst_n) begin
      if (!rst_n) begin
        theta_bits <= '0;
      end else begin
        theta_bits <= theta_dirs;
      end
    end

    assign phase_bank[e] = phase_bits;
    assign theta_bank[e] = theta_bits;
  end

  // STAGE READS
  // Stage s takes micro-rotations 3s to 3s+2; those past N-1 read 0.
  assign phase_pre = phase_bank[phase_select[0]][0];

  for (genvar s = 0; s < CORDIC_STAGES; s++) begin : g_stage
    for (genvar t = 0; t < MICRO_PER_STAGE; t++) begin : g_micro
      localparam int STEP = s * MICRO_PER_STAGE + t;

      if (STEP < CORDIC_STEPS) begin : g_used
        assign phase_stage_dirs[s][t] = phase_bank[phase_select[s]][STEP+1];
        assign theta_stage_dirs[s][t] = theta_bank[theta_select[s]][STEP];
      end else begin : g_unused
        assign phase_stage_dirs[s][t] = 1'b0;
        assign theta_stage_dirs[s][t] = 1'b0;
      end
    end
  end

endmodule
