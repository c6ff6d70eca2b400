`timescale 1ns / 1ps

module reset_check_tile_tb;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real RESET_NS       = 100.0;
  localparam int  SETTLE_CYCLES  = 8;
  localparam int  CHECK_CYCLES   = 16;

  logic        core_clk;
  logic        core_rst_n;
  logic        out_pair_valid;
  logic [31:0] out_pair_xp;
  logic [31:0] out_pair_xq;
  logic        out_solve_done;
  logic        out_solve_pair;
  logic [3:0]  scan_out;

  // INPUTS AT IDLE
  nse_tile dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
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
    .out_pair_valid  (out_pair_valid),
    .out_pair_xp     (out_pair_xp),
    .out_pair_xq     (out_pair_xq),
    .out_solve_done  (out_solve_done),
    .out_solve_pair  (out_solve_pair),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // CLOCK
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  // CHECK
  int failures = 0;
  bit reported [string];

  task automatic judge(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!reported.exists(name)) $display("reset check: nse_tile %s = %0h at %.1f ns", name, value, $realtime);
      reported[name] = 1'b1;
      failures++;
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      // scan_out is left out: in functional mode it shows the last flop of a
      // chain, a data register without reset, and it carries no control.
      judge("out_pair_valid", 64'(out_pair_valid));
      judge("out_pair_xp", 64'(out_pair_xp));
      judge("out_pair_xq", 64'(out_pair_xq));
      judge("out_solve_done", 64'(out_solve_done));
      judge("out_solve_pair", 64'(out_solve_pair));
    end

    if (failures == 0) begin
      $display("RESET CHECK PASS nse_tile");
    end else begin
      $display("RESET CHECK FAIL nse_tile: %0d unknown port samples", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
