`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
`ifdef NSE_TOP_WB512
  localparam string LEVEL  = "nse_top_wb512";
`else
  localparam string LEVEL  = "nse_top";
`endif
  localparam int    CHAINS = 20;
`else
  localparam string LEVEL  = "nse_tile";
  localparam int    CHAINS = 4;
`endif
  localparam real PERIOD_NS  = 40.0;   // shift clock of both domains
  localparam int  MARGIN     = 128;    // cycles compared past the chain's length
  localparam int  MAX_CYCLES = 16384;

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // DEVICE IN SHIFT MODE
`ifdef SCAN_TOP
`ifdef NSE_TOP_WB512
  nse_top_wb512 dut (
`else
  nse_top dut (
`endif
    .core_clk     (clock),
    .core_rst_n   (1'b1),
    .apb_clk      (clock),
    .apb_rst_n    (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (16'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .irq          (),
    .up_valid     (1'b0),
    .up_data      (64'd0),
    .up_ready     (),
    .bf_req_valid (1'b0),
    .bf_req_beam  (7'd0),
    .bf_wt_valid  (),
    .bf_wt_data   (),
    .bist_start   (1'b0),
    .bist_done    (),
    .bist_fail    (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`else
  nse_tile dut (
    .core_clk        (clock),
    .core_rst_n      (1'b1),
    .in_pivot_valid  (1'b0),
    .in_pivot_pair   (1'b0),
    .in_pivot_parity (1'b0),
    .in_pivot_app    (16'd0),
    .in_pivot_aqq    (16'd0),
    .in_pivot_apq    (32'd0),
    .in_pair_valid   (1'b0),
    .in_pair_select  (1'b0),
    .in_pair_parity  (1'b0),
    .in_pair_xp      (32'd0),
    .in_pair_xq      (32'd0),
    .out_pair_valid  (),
    .out_pair_xp     (),
    .out_pair_xq     (),
    .out_solve_done  (),
    .out_solve_pair  (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`endif

  initial begin
    clock = 1'b0;
    forever #(PERIOD_NS / 2) clock = ~clock;
  end

  // PATTERNS
  // A top chain through a tile holds the tile's chain (block_length) and
  // then the top's own flops (length).
  int   length       [CHAINS];
  int   block_length [CHAINS];
  int   total        [CHAINS];
  bit   pattern      [CHAINS][MAX_CYCLES];
  logic seen         [CHAINS][MAX_CYCLES];
  int   cycles;
  int   seed;

  // Delay at which the chain's output repeats its input, or -1.
  function automatic int delay_of(int chain);
    for (int delay = 1; delay < cycles - MARGIN / 2; delay++) begin
      bit same = 1'b1;
      for (int t = delay; t < cycles && same; t++) begin
        same = seen[chain][t] === logic'(pattern[chain][t - delay]);
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int failures;

    longest  = 0;
    failures = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) length[chain] = 0;
      if (!$value$plusargs($sformatf("block_length%0d=%%d", chain), block_length[chain])) block_length[chain] = 0;
      total[chain] = length[chain] + block_length[chain];
      if (total[chain] > longest) longest = total[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) $fatal(1, "scan check: chains longer than %0d cycles", MAX_CYCLES - MARGIN);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < cycles; t++) pattern[chain][t] = 1'($urandom);
    end

    // SHIFT
    // Each scan_in bit is driven after the falling edge and each scan_out
    // bit read just before, so a chain of n flops returns bit t at step t + n.
    scan_in = '0;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t]  = scan_out[chain];
        scan_in[chain] = pattern[chain][t];
      end
    end

    // COMPARE
    // Over MARGIN random bits a pattern matches at one delay only, so a
    // chain one flop short or long fails here.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int    wrong;
      int    found;
      string parts;
      wrong = 0;
      parts = block_length[chain] > 0
            ? $sformatf(" (%0d in the tile, %0d in the top)", block_length[chain], length[chain]) : "";
      for (int t = total[chain]; t < cycles; t++) begin
        if (seen[chain][t] !== logic'(pattern[chain][t - total[chain]])) wrong++;
      end
      if (total[chain] > 0 && wrong == 0) begin
        $display("scan chain %0d: %0d flops ok%s", chain, total[chain], parts);
      end else begin
        found = delay_of(chain);
        $display("scan chain %0d: FAIL, %s, %s", chain,
                 total[chain] > 0 ? $sformatf("%0d flops expected%s", total[chain], parts) : "no length given",
                 found < 0 ? "the pattern never comes out" : $sformatf("the pattern comes out after %0d", found));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN CHECK PASS %s: %0d chains", LEVEL, CHAINS);
    end else begin
      $display("SCAN CHECK FAIL %s: %0d of %0d chains", LEVEL, failures, CHAINS);
      $fatal(1);
    end
    $finish;
  end

endmodule
