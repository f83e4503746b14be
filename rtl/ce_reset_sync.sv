// ----------------------------------------------------------------------------
// ce_reset_sync.sv  Reset synchronizer with synchronous assertion
// ----------------------------------------------------------------------------

module ce_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst,
  output logic port_rst
);

  logic released;
  logic domain_rst_q;

  // Assertion is synchronous as well, because no scan flop of the kit has an
  // asynchronous reset. The clock must run while the reset is held.
  ce_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .d   (rst_n_async),
    .q   (released)
  );

  // The domain enters reset one cycle after the synchronizer output, and the
  // port registers close at that output. A transfer in the last cycle before
  // the reset then meets logic that is still running, and none is made in
  // reset. The port registers reopen only after the domain leaves reset.
  always_ff @(posedge clk) begin
    domain_rst_q <= !released;
  end

  assign rst      = domain_rst_q;
  assign port_rst = !released || domain_rst_q;

endmodule
