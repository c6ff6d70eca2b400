`timescale 1ns / 1ps

module reset_check_tb;

  localparam real CORE_PERIOD_NS = 7.5;
  localparam real APB_PERIOD_NS  = 20.0;
  localparam real APB_OFFSET_NS  = 3.1;    // keeps the two clocks' edges apart
  localparam real RESET_NS       = 100.0;
  localparam int  SETTLE_CYCLES  = 8;      // apb_clk cycles
  localparam int  CHECK_CYCLES   = 40;     // core_clk cycles
`ifdef NSE_TOP_WB512
  localparam string DUT_NAME     = "nse_top_wb512";
`else
  localparam string DUT_NAME     = "nse_top";
`endif

  logic        core_clk;
  logic        apb_clk;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic        up_ready;
  logic        bf_wt_valid;
  logic [63:0] bf_wt_data;
  logic        bist_done;
  logic        bist_fail;
  logic [19:0] scan_out;

  // INPUTS AT IDLE
`ifdef NSE_TOP_WB512
  nse_top_wb512 dut (
`else
  nse_top dut (
`endif
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (16'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .irq          (irq),
    .up_valid     (1'b0),
    .up_data      (64'd0),
    .up_ready     (up_ready),
    .bf_req_valid (1'b0),
    .bf_req_beam  (7'd0),
    .bf_wt_valid  (bf_wt_valid),
    .bf_wt_data   (bf_wt_data),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    #(APB_OFFSET_NS);
    forever #(APB_PERIOD_NS / 2) apb_clk = ~apb_clk;
  end

  // CHECK
  int failures = 0;
  bit reported [string];

  task automatic judge(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!reported.exists(name)) $display("reset check: %s %s = %0h at %.1f ns", DUT_NAME, name, value, $realtime);
      reported[name] = 1'b1;
      failures++;
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    apb_rst_n  = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n  = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge apb_clk);

    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      // scan_out is left out: in functional mode it shows the last flop of a
      // chain, a data register without reset, and it carries no control.
      judge("up_ready", 64'(up_ready));
      judge("bf_wt_valid", 64'(bf_wt_valid));
      judge("bf_wt_data", bf_wt_data);
      judge("apb_prdata", 64'(apb_prdata));
      judge("apb_pready", 64'(apb_pready));
      judge("apb_pslverr", 64'(apb_pslverr));
      judge("irq", 64'(irq));
      judge("bist_done", 64'(bist_done));
      judge("bist_fail", 64'(bist_fail));
    end

    if (failures == 0) begin
      $display("RESET CHECK PASS %s", DUT_NAME);
    end else begin
      $display("RESET CHECK FAIL %s: %0d unknown port samples", DUT_NAME, failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
