// ============================================================================
// mbf_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module mbf_reset_sync #(
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic scan_mode,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic reset_sync_n;

  // ASYNC_ASSERT = 0 samples the pin as data, so the domain enters and
  // leaves reset on a clock edge. ASYNC_ASSERT = 1 clears at once and
  // releases on an edge.
  mbf_sync #(
    .WIDTH         (1),
    .RESET_RELEASE (ASYNC_ASSERT)
  ) u_sync (
    .clk           (clk),
    .async_in      (reset_pin_n),
    .sync_out      (reset_sync_n)
  );

  assign reset_n = scan_mode ? reset_pin_n : reset_sync_n;

endmodule
