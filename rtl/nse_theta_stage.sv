// One pipeline stage of the two theta CORDICs, real parts and imaginary parts.
module nse_theta_stage
  import nse_pkg::*;
#(
  parameter int STAGE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           in_valid,
  input  logic [1:0]                     in_select,  // parity, pair
  input  logic signed [CORDIC_WIDTH-1:0] in_x_re,
  input  logic signed [CORDIC_WIDTH-1:0] in_y_re,
  input  logic signed [CORDIC_WIDTH-1:0] in_x_im,
  input  logic signed [CORDIC_WIDTH-1:0] in_y_im,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [MICRO_PER_STAGE-1:0]     dirs,       // f[3s+2:3s]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MICRO_PER_STAGE-1:0]     next_dirs,  // read ahead for the next stage
  output logic                           out_valid,
  output logic [1:0]                     out_select,
  output logic signed [CORDIC_WIDTH-1:0] out_x_re,
  output logic signed [CORDIC_WIDTH-1:0] out_y_re,
  output logic signed [CORDIC_WIDTH-1:0] out_x_im,
  output logic signed [CORDIC_WIDTH-1:0] out_y_im,
  output logic [MICRO_PER_STAGE-1:0]     out_dirs
);

  localparam int W = CORDIC_WIDTH;

  // MICRO-ROTATIONS
  logic signed [W-1:0] x_re_chain [MICRO_PER_STAGE+1];
  logic signed [W-1:0] y_re_chain [MICRO_PER_STAGE+1];
  logic signed [W-1:0] x_im_chain [MICRO_PER_STAGE+1];
  logic signed [W-1:0] y_im_chain [MICRO_PER_STAGE+1];

  assign x_re_chain[0] = in_x_re;
  assign y_re_chain[0] = in_y_re;
  assign x_im_chain[0] = in_x_im;
  assign y_im_chain[0] = in_y_im;

  for (genvar t = 0; t < MICRO_PER_STAGE; t++) begin : g_micro
    localparam int STEP = STAGE * MICRO_PER_STAGE + t;

    if (STEP < CORDIC_STEPS) begin : g_step
      nse_micro_rotation #(.WIDTH(W), .SHIFT(STEP)) u_micro_re (
        .x      (x_re_chain[t]),
        .y      (y_re_chain[t]),
        .dir    (dirs[t]),
        .next_x (x_re_chain[t+1]),
        .next_y (y_re_chain[t+1])
      );

      nse_micro_rotation #(.WIDTH(W), .SHIFT(STEP)) u_micro_im (
        .x      (x_im_chain[t]),
        .y      (y_im_chain[t]),
        .dir    (dirs[t]),
        .next_x (x_im_chain[t+1]),
        .next_y (y_im_chain[t+1])
      );
    end else begin : g_idle
      assign x_re_chain[t+1] = x_re_chain[t];
      assign y_re_chain[t+1] = y_re_chain[t];
      assign x_im_chain[t+1] = x_im_chain[t];
      assign y_im_chain[t+1] = y_im_chain[t];
    end
  end

  // REGISTERS
  logic stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  nse_clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_select <= in_select;
    out_x_re   <= x_re_chain[MICRO_PER_STAGE];
    out_y_re   <= y_re_chain[MICRO_PER_STAGE];
    out_x_im   <= x_im_chain[MICRO_PER_STAGE];
    out_y_im   <= y_im_chain[MICRO_PER_STAGE];
    out_dirs   <= next_dirs;
  end

endmodule
