// Reset synchronizer for one clock domain, with the other domain's reset beside it.
module nse_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic local_rst_n,          // pin of this domain's reset
  input  logic remote_rst_n,         // pin of the other domain's reset
  output logic rst_n,                // this domain's reset
  output logic link_rst_n,           // either reset, for the crossing ends
  output logic remote_sync_rst_n     // other reset in this domain, a cycle ahead of link_rst_n
);

  logic local_sync;
  logic remote_sync;
  logic rst_q;
  logic link_q;

  // SAMPLING
  // Both edges of each pin are sampled, so the synchronizers have no reset of their own.
  nse_sync u_local_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (local_rst_n),
    .sync_out (local_sync)
  );

  nse_sync u_remote_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (remote_rst_n),
    .sync_out (remote_sync)
  );

  // OUTPUT STAGE
  // The domain reset and the link reset leave reset on the same edge, so the
  // first request after a reset always finds its toggle out of reset.
  always_ff @(posedge clk) begin
    rst_q  <= local_sync;
    link_q <= local_sync & remote_sync;
  end

  // TEST BYPASS
  // Each select is one kit cell, so that synthesis cannot fold a reset pin
  // into the functional reset logic (for example as the consensus term
  // rst_q & local_rst_n of the mux), where test_mode no longer blocks it.
  logic both_pins_n;

  assign both_pins_n = local_rst_n & remote_rst_n;

  nse_test_mux u_rst_mux (
    .test_mode  (test_mode),
    .test_value (local_rst_n),
    .func_value (rst_q),
    .selected   (rst_n)
  );

  nse_test_mux u_link_mux (
    .test_mode  (test_mode),
    .test_value (both_pins_n),
    .func_value (link_q),
    .selected   (link_rst_n)
  );

  nse_test_mux u_remote_mux (
    .test_mode  (test_mode),
    .test_value (remote_rst_n),
    .func_value (remote_sync),
    .selected   (remote_sync_rst_n)
  );

endmodule
