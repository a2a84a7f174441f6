// Reset synchronizer with a test-mode bypass
module pbuf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_synced,
  output logic reset_early,
  output logic reset_late
);

  logic synced_n;
  logic late_n;

  // Assertion and release are both synchronized, because the kit's scan flops have no asynchronous clear and
  // we want the reset edge timed like any other path.
  pbuf_sync #(
    .WIDTH (1)
  ) reset_chain (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (synced_n)
  );

  always_ff @(posedge clk) begin
    late_n <= synced_n;
  end

  // Scan shift runs with the reset flops in the chains, so test mode takes both outputs from the pin.
  assign reset_early = test_mode ? !reset_n : !synced_n;
  assign reset_late = test_mode ? !reset_n : !late_n;

  // Late reset stages elsewhere load the synchronized reset itself and take the bypass beside them.
  assign reset_synced = !synced_n;

endmodule
