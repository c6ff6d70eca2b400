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
  assign rst_n             = test_mode ? local_rst_n : rst_q;
  assign link_rst_n        = test_mode ? (local_rst_n & remote_rst_n) : link_q;
  assign remote_sync_rst_n = test_mode ? remote_rst_n : remote_sync;

endmodule
