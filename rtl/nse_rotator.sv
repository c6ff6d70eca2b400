// Element-pair rotator: phase CORDIC, gain, two theta CORDICs, gain and rounding.
module nse_rotator
  import nse_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // PAIRS
  input  logic                                          in_valid,
  input  logic                                          in_pair,
  input  logic                                          in_parity,
  input  logic [31:0]                                   in_xp,
  input  logic [31:0]                                   in_xq,
  output logic                                          out_valid,
  output logic [31:0]                                   out_xp,
  output logic [31:0]                                   out_xq,

  // DIRECTIONS
  output logic [CORDIC_STAGES-1:0][1:0]                 phase_select,
  input  logic                                          phase_pre,
  input  logic [CORDIC_STAGES-1:0][MICRO_PER_STAGE-1:0] phase_stage_dirs,
  output logic [CORDIC_STAGES-1:0][1:0]                 theta_select,
  input  logic [CORDIC_STAGES-1:0][MICRO_PER_STAGE-1:0] theta_stage_dirs
);

  localparam int W = CORDIC_WIDTH;
  localparam int S = CORDIC_STAGES;

  // INPUT REGISTER
  logic        input_clk;
  logic        input_valid;
  logic [1:0]  input_select;
  logic [31:0] input_xp;
  logic [31:0] input_xq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  nse_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_select <= {in_parity, in_pair};
    input_xp     <= in_xp;
    input_xq     <= in_xq;
  end

  // PHASE CORDIC
  // Stage 0 reads its directions in its own cycle. Every later stage has them
  // read a cycle ahead and registered with its data.
  logic [S:0]                          phase_valid;
  logic [S:0][1:0]                     phase_entry;
  logic [S:0][31:0]                    phase_xp;
  logic signed [W-1:0]                 phase_u [S+1];
  logic signed [W-1:0]                 phase_v [S+1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [S:0][MICRO_PER_STAGE-1:0]     phase_dirs;     // the last is not read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [S-1:0][MICRO_PER_STAGE-1:0]   phase_next_dirs;

  assign phase_valid[0] = input_valid;
  assign phase_entry[0] = input_select;
  assign phase_xp[0]    = input_xp;
  assign phase_u[0]     = {{2{input_xq[15]}}, input_xq[15:0], 2'b00};
  assign phase_v[0]     = {{2{input_xq[31]}}, input_xq[31:16], 2'b00};
  assign phase_dirs[0]  = phase_stage_dirs[0];

  for (genvar s = 0; s < S; s++) begin : g_phase
    if (s == 0) begin : g_first
      assign phase_select[s] = phase_entry[s];
    end else begin : g_later
      assign phase_select[s] = phase_entry[s-1];
    end

    if (s + 1 < S) begin : g_ahead
      assign phase_next_dirs[s] = phase_stage_dirs[s+1];
    end else begin : g_end
      assign phase_next_dirs[s] = '0;
    end

    nse_phase_stage #(.STAGE(s)) u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (phase_valid[s]),
      .in_select  (phase_entry[s]),
      .in_xp      (phase_xp[s]),
      .in_u       (phase_u[s]),
      .in_v       (phase_v[s]),
      .pre        (phase_pre),
      .dirs       (phase_dirs[s]),
      .next_dirs  (phase_next_dirs[s]),
      .out_valid  (phase_valid[s+1]),
      .out_select (phase_entry[s+1]),
      .out_xp     (phase_xp[s+1]),
      .out_u      (phase_u[s+1]),
      .out_v      (phase_v[s+1]),
      .out_dirs   (phase_dirs[s+1])
    );
  end

  // PHASE GAIN
  logic                phase_gain_clk;
  logic                phase_gain_valid;
  logic [1:0]          phase_gain_select;
  logic [31:0]         phase_gain_xp;
  logic signed [W-1:0] phase_gain_u;
  logic signed [W-1:0] phase_gain_v;
  logic [MICRO_PER_STAGE-1:0] phase_gain_dirs;
  logic signed [W-1:0] corrected_u;
  logic signed [W-1:0] corrected_v;

  nse_gain_correct u_phase_gain_u (
    .value     (phase_u[S]),
    .corrected (corrected_u)
  );

  nse_gain_correct u_phase_gain_v (
    .value     (phase_v[S]),
    .corrected (corrected_v)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_gain_valid <= 1'b0;
    end else begin
      phase_gain_valid <= phase_valid[S];
    end
  end

  nse_clock_gate u_phase_gain_gate (
    .clk       (clk),
    .enable    (phase_valid[S]),
    .scan_en   (scan_en),
    .gated_clk (phase_gain_clk)
  );

  always_ff @(posedge phase_gain_clk) begin
    phase_gain_select <= phase_entry[S];
    phase_gain_xp     <= phase_xp[S];
    phase_gain_u      <= corrected_u;
    phase_gain_v      <= corrected_v;
    phase_gain_dirs   <= theta_stage_dirs[0];
  end

  // THETA CORDICS
  logic [S:0]                        theta_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [S:0][1:0]                   theta_entry;    // the last is not read
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [W-1:0]               theta_x_re [S+1];
  logic signed [W-1:0]               theta_y_re [S+1];
  logic signed [W-1:0]               theta_x_im [S+1];
  logic signed [W-1:0]               theta_y_im [S+1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [S:0][MICRO_PER_STAGE-1:0]   theta_dirs;     // the last is not read
  /* verilator lint_on UNUSEDSIGNAL */
  logic [S-1:0][MICRO_PER_STAGE-1:0] theta_next_dirs;

  assign theta_valid[0] = phase_gain_valid;
  assign theta_entry[0] = phase_gain_select;
  assign theta_x_re[0]  = {{2{phase_gain_xp[15]}}, phase_gain_xp[15:0], 2'b00};
  assign theta_y_re[0]  = phase_gain_u;
  assign theta_x_im[0]  = {{2{phase_gain_xp[31]}}, phase_gain_xp[31:16], 2'b00};
  assign theta_y_im[0]  = phase_gain_v;
  assign theta_dirs[0]  = phase_gain_dirs;

  for (genvar s = 0; s < S; s++) begin : g_theta
    if (s == 0) begin : g_first
      assign theta_select[s] = phase_entry[S];
    end else begin : g_later
      assign theta_select[s] = theta_entry[s-1];
    end

    if (s + 1 < S) begin : g_ahead
      assign theta_next_dirs[s] = theta_stage_dirs[s+1];
    end else begin : g_end
      assign theta_next_dirs[s] = '0;
    end

    nse_theta_stage #(.STAGE(s)) u_stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (theta_valid[s]),
      .in_select  (theta_entry[s]),
      .in_x_re    (theta_x_re[s]),
      .in_y_re    (theta_y_re[s]),
      .in_x_im    (theta_x_im[s]),
      .in_y_im    (theta_y_im[s]),
      .dirs       (theta_dirs[s]),
      .next_dirs  (theta_next_dirs[s]),
      .out_valid  (theta_valid[s+1]),
      .out_select (theta_entry[s+1]),
      .out_x_re   (theta_x_re[s+1]),
      .out_y_re   (theta_y_re[s+1]),
      .out_x_im   (theta_x_im[s+1]),
      .out_y_im   (theta_y_im[s+1]),
      .out_dirs   (theta_dirs[s+1])
    );
  end

  // THETA GAIN
  logic                theta_gain_clk;
  logic                theta_gain_valid;
  logic signed [W-1:0] corrected [4];
  logic signed [W-1:0] theta_gain [4];

  nse_gain_correct u_theta_gain_x_re (
    .value     (theta_x_re[S]),
    .corrected (corrected[0])
  );

  nse_gain_correct u_theta_gain_x_im (
    .value     (theta_x_im[S]),
    .corrected (corrected[1])
  );

  nse_gain_correct u_theta_gain_y_re (
    .value     (theta_y_re[S]),
    .corrected (corrected[2])
  );

  nse_gain_correct u_theta_gain_y_im (
    .value     (theta_y_im[S]),
    .corrected (corrected[3])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta_gain_valid <= 1'b0;
    end else begin
      theta_gain_valid <= theta_valid[S];
    end
  end

  nse_clock_gate u_theta_gain_gate (
    .clk       (clk),
    .enable    (theta_valid[S]),
    .scan_en   (scan_en),
    .gated_clk (theta_gain_clk)
  );

  always_ff @(posedge theta_gain_clk) begin
    theta_gain <= corrected;
  end

  // ROUNDING AND OUTPUT
  // The outputs are cleared once the last pair has left.
  logic        output_clk;
  logic [15:0] rounded [4];

  for (genvar p = 0; p < 4; p++) begin : g_round
    nse_round u_round (
      .value   (theta_gain[p]),
      .rounded (rounded[p])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= theta_gain_valid;
    end
  end

  nse_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (theta_gain_valid | out_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_xp <= '0;
      out_xq <= '0;
    end else if (theta_gain_valid) begin
      out_xp <= {rounded[1], rounded[0]};
      out_xq <= {rounded[3], rounded[2]};
    end else begin
      out_xp <= '0;
      out_xq <= '0;
    end
  end

endmodule
