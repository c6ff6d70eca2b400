// Receiving end of a toggle crossing: one pulse for every change of the toggle.
module nse_toggle_sync (
  input  logic clk,
  input  logic rst_n,      // link reset: either domain's reset
  input  logic block,      // the sending domain is seen in reset
  input  logic toggle_in,
  output logic pulse
);

  logic synced;
  logic late;
  logic previous;

  nse_sync u_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (toggle_in),
    .sync_out (synced)
  );

  // EDGE DETECT
  // The sender's reset clears its toggle a few cycles before this domain's link
  // reset arrives. The extra stage lets the early reset copy on block arrive
  // first, so that clear never shows as an event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late     <= 1'b0;
      previous <= 1'b0;
    end else begin
      late     <= synced;
      previous <= late;
    end
  end

  assign pulse = (late ^ previous) & ~block;

endmodule
