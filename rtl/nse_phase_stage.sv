// One pipeline stage of the phase CORDIC on x_q, x_p carried alongside.
module nse_phase_stage
  import nse_pkg::*;
#(
  parameter int STAGE = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                in_valid,
  input  logic [1:0]                          in_select,  // parity, pair
  input  logic [31:0]                         in_xp,
  input  logic signed [CORDIC_WIDTH-1:0]      in_u,
  input  logic signed [CORDIC_WIDTH-1:0]      in_v,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                pre,        // dpre, stage 0 only
  input  logic [MICRO_PER_STAGE-1:0]          dirs,       // d[3s+2:3s]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [MICRO_PER_STAGE-1:0]          next_dirs,  // read ahead for the next stage
  output logic                                out_valid,
  output logic [1:0]                          out_select,
  output logic [31:0]                         out_xp,
  output logic signed [CORDIC_WIDTH-1:0]      out_u,
  output logic signed [CORDIC_WIDTH-1:0]      out_v,
  output logic [MICRO_PER_STAGE-1:0]          out_dirs
);

  localparam int W = CORDIC_WIDTH;

  // MICRO-ROTATIONS
  // The phase turns by +phi, so the directions of CORDIC A act inverted.
  logic signed [W-1:0] u_chain [MICRO_PER_STAGE+1];
  logic signed [W-1:0] v_chain [MICRO_PER_STAGE+1];

  assign u_chain[0] = in_u;
  assign v_chain[0] = in_v;

  for (genvar t = 0; t < MICRO_PER_STAGE; t++) begin : g_micro
    localparam int STEP = STAGE * MICRO_PER_STAGE + t;

    if (STEP == 0) begin : g_pre
      // The turn by 90 degrees and micro-rotation 0 together give u = p(v + s u)
      // and v = p(s v - u), with p = -1 for dpre and s taken from d[0].
      logic negate_first;
      logic negate_second;

      assign negate_first  = pre;
      assign negate_second = pre ^ ~dirs[0];

      assign u_chain[1] = (negate_first ? -in_v : in_v) + (negate_second ? -in_u : in_u);
      assign v_chain[1] = (negate_second ? -in_v : in_v) + (negate_first ? in_u : -in_u);
    end else if (STEP < CORDIC_STEPS) begin : g_step
      nse_micro_rotation #(.WIDTH(W), .SHIFT(STEP)) u_micro (
        .x      (u_chain[t]),
        .y      (v_chain[t]),
        .dir    (~dirs[t]),
        .next_x (u_chain[t+1]),
        .next_y (v_chain[t+1])
      );
    end else begin : g_idle
      assign u_chain[t+1] = u_chain[t];
      assign v_chain[t+1] = v_chain[t];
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
    out_xp     <= in_xp;
    out_u      <= u_chain[MICRO_PER_STAGE];
    out_v      <= v_chain[MICRO_PER_STAGE];
    out_dirs   <= next_dirs;
  end

endmodule
