// Angle solver: pivot registers, CORDIC A, the gain product and CORDIC B.
module nse_angle_solver
  import nse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // PIVOTS
  input  logic                    pivot_valid,
  input  logic                    pivot_pair,
  input  logic                    pivot_parity,
  input  logic [15:0]             pivot_app,
  input  logic [15:0]             pivot_aqq,
  input  logic [31:0]             pivot_apq,

  // DIRECTIONS
  output logic                    phase_write,
  output logic [1:0]              phase_entry,  // parity, pair
  output logic [CORDIC_STEPS:0]   phase_dirs,   // d[N-1:0], dpre
  output logic                    theta_write,
  output logic [1:0]              theta_entry,
  output logic [CORDIC_STEPS-1:0] theta_dirs,   // f[N-1:0]
  output logic                    solve_done,
  output logic                    solve_pair
);

  localparam int W = CORDIC_WIDTH;

  // PIVOT REGISTERS
  // One pivot per local pair and parity may be pending, so up to three wait
  // while CORDIC A is busy. They are served in arrival order.
  localparam int SLOTS = 3;

  logic [SLOTS-1:0] write_slot;  // one-hot
  logic [SLOTS-1:0] read_slot;   // one-hot
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_clk;
  logic [SLOTS-1:0] slot_pair;
  logic [SLOTS-1:0] slot_parity;
  logic [15:0]      slot_app [SLOTS];
  logic [15:0]      slot_aqq [SLOTS];
  logic [31:0]      slot_apq [SLOTS];
  logic             a_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= SLOTS'(1);
      read_slot  <= SLOTS'(1);
      slot_valid <= '0;
    end else begin
      if (pivot_valid) begin
        write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
      end
      if (a_start) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
      slot_valid <= (slot_valid & ~(read_slot & {SLOTS{a_start}})) | (write_slot & {SLOTS{pivot_valid}});
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        pair;
    logic        parity;
    logic [15:0] app;
    logic [15:0] aqq;
    logic [31:0] apq;

    nse_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (pivot_valid & write_slot[i]),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      pair   <= pivot_pair;
      parity <= pivot_parity;
      app    <= pivot_app;
      aqq    <= pivot_aqq;
      apq    <= pivot_apq;
    end

    assign slot_pair[i]   = pair;
    assign slot_parity[i] = parity;
    assign slot_app[i]    = app;
    assign slot_aqq[i]    = aqq;
    assign slot_apq[i]    = apq;
  end

  // HEAD PIVOT
  logic               head_valid;
  logic               head_pair;
  logic               head_parity;
  logic signed [15:0] head_app;
  logic signed [15:0] head_aqq;
  logic [31:0]        head_apq;
  logic signed [15:0] head_re;
  logic signed [15:0] head_im;
  logic               head_zero;

  always_comb begin
    head_app = '0;
    head_aqq = '0;
    head_apq = '0;
    for (int i = 0; i < SLOTS; i++) begin
      head_app = head_app | (slot_app[i] & {16{read_slot[i]}});
      head_aqq = head_aqq | (slot_aqq[i] & {16{read_slot[i]}});
      head_apq = head_apq | (slot_apq[i] & {32{read_slot[i]}});
    end
  end

  assign head_valid  = |(slot_valid & read_slot);
  assign head_pair   = |(slot_pair & read_slot);
  assign head_parity = |(slot_parity & read_slot);
  assign head_re     = head_apq[15:0];
  assign head_im     = head_apq[31:16];
  assign head_zero   = head_apq == 32'd0;

  // PRE-ROTATION AND MICRO-ROTATION 0
  // The turn by 90 degrees leaves x = 4|ai|, so micro-rotation 0 always ends
  // at x = 4(|ar| + |ai|), and y is 4(|ar| - |ai|) or its negative.
  logic                dpre;
  logic                d0;
  logic [16:0]         abs_re;
  logic [16:0]         abs_im;
  logic signed [17:0]  abs_difference;
  logic [W-2:0]        a_start_x;
  logic signed [W-1:0] a_start_y;

  assign dpre   = ~head_im[15];
  assign d0     = dpre ? (head_re[15] || head_re == 16'sd0) : ~head_re[15];
  assign abs_re = head_re[15] ? 17'(-head_re) : 17'(head_re);
  assign abs_im = head_im[15] ? 17'(-head_im) : 17'(head_im);

  always_comb begin
    if (d0) begin
      abs_difference = 18'(abs_re) - 18'(abs_im);
    end else begin
      abs_difference = 18'(abs_im) - 18'(abs_re);
    end
  end

  assign a_start_x = (W-1)'({abs_re + abs_im, 2'b00});
  assign a_start_y = W'({abs_difference, 2'b00});

  // CORDIC A
  logic                a_busy;
  logic                a_first;
  logic                a_last;
  logic [W-2:0]        magnitude;

  assign a_start = head_valid & (~a_busy | a_last);

  nse_cordic_phase u_cordic_phase (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (a_start),
    .start_x    (a_start_x),
    .start_y    (a_start_y),
    .start_dirs ({d0, dpre}),
    .busy       (a_busy),
    .first      (a_first),
    .last       (a_last),
    .magnitude  (magnitude),
    .dirs       (phase_dirs)
  );

  // JOB OF CORDIC A
  logic               job_clk;
  logic               job_pair;
  logic               job_parity;
  logic               job_first_dir;  // f[0] of CORDIC B
  logic [15:0]        job_difference;
  logic signed [16:0] difference;
  logic               negate;

  assign difference = 17'(head_app) - 17'(head_aqq);
  assign negate     = difference[16];

  nse_clock_gate u_job_gate (
    .clk       (clk),
    .enable    (a_start),
    .scan_en   (scan_en),
    .gated_clk (job_clk)
  );

  // f[0] is 0 only where y = -(m >>> 1) is negative, and m is 0 only for a zero pivot
  always_ff @(posedge job_clk) begin
    job_pair       <= head_pair;
    job_parity     <= head_parity;
    job_first_dir  <= ~negate || head_zero;
    job_difference <= negate ? 16'(-difference) : 16'(difference);
  end

  // GAIN PRODUCT
  // Formed in the first cycle of CORDIC A, off its loop.
  logic        product_clk;
  logic [32:0] product;
  logic [16:0] scaled_difference;  // (dif * GAIN) >>> 16, Q5.15

  assign product = 33'(job_difference) * 33'(GAIN);

  nse_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (a_first),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    scaled_difference <= 17'(product >> 16);
  end

  // CORDIC B
  // Micro-rotation 0 is done at the start. It maps (x, y) to (2|y|, -2s x),
  // and 2|y| is m with bit 0 cleared.
  logic                b_last;
  logic [W-2:0]        b_start_x;
  logic signed [W-1:0] b_start_y;
  logic signed [W-1:0] doubled_difference;

  assign doubled_difference = W'({scaled_difference, 1'b0});
  assign b_start_x          = magnitude & ~(W-1)'(1);
  assign b_start_y          = job_first_dir ? -doubled_difference : doubled_difference;

  nse_cordic_angle u_cordic_angle (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (a_last),
    .start_x   (b_start_x),
    .start_y   (b_start_y),
    .start_dir (job_first_dir),
    .last      (b_last),
    .dirs      (theta_dirs)
  );

  // JOB OF CORDIC B
  logic b_job_clk;
  logic b_job_pair;
  logic b_job_parity;

  nse_clock_gate u_b_job_gate (
    .clk       (clk),
    .enable    (a_last),
    .scan_en   (scan_en),
    .gated_clk (b_job_clk)
  );

  always_ff @(posedge b_job_clk) begin
    b_job_pair   <= job_pair;
    b_job_parity <= job_parity;
  end

  // DIRECTION WRITES
  assign phase_write = a_last;
  assign phase_entry = {job_parity, job_pair};
  assign theta_write = b_last;
  assign theta_entry = {b_job_parity, b_job_pair};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_done <= 1'b0;
      solve_pair <= 1'b0;
    end else begin
      solve_done <= b_last;
      solve_pair <= b_last & b_job_pair;
    end
  end

endmodule
