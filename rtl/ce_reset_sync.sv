// ----------------------------------------------------------------------------
// ce_reset_sync.sv  Reset synchronizer with synchronous assertion
// ----------------------------------------------------------------------------

module ce_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic released;

  // Assertion is synchronous as well, because no scan flop of the kit has an
  // asynchronous reset. The clock must run while the reset is held.
  ce_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (released)
  );

  assign rst = ~released;

endmodule
