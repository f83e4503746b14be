// ----------------------------------------------------------------------------
// fakeram_256x128.sv  Behavioural model of the 128-bit kit macro
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Random words from the start when +random_memory is given, since a
  // simulator's random start gives every word of an array one value
  initial begin
    if ($test$plusargs("random_memory")) begin
      for (int row = 0; row < 256; row++) begin
        memory[row] = {$urandom, $urandom, $urandom, $urandom};
      end
    end
  end

  // A write replaces the word and the read returns the old word. An unknown
  // enable, write enable or address corrupts the whole array, as in the kit.
  always_ff @(posedge clk) begin
    if ((^{ce_in, we_in, addr_in} === 1'bx) && ce_in !== 1'b0) begin
      for (int row = 0; row < 256; row++) begin
        memory[row] <= 'x;
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
