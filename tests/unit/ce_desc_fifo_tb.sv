// ----------------------------------------------------------------------------
// ce_desc_fifo_tb.sv  Descriptor FIFO order, latency and full corner
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ce_desc_fifo_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         port_rst;
  logic         scan_en = 1'b0;
  logic         push = 1'b0;
  logic [255:0] push_data = '0;
  logic         desc_valid;
  logic [255:0] desc_data;
  logic         desc_ready = 1'b0;
  logic         popped;

  assign port_rst = rst;

  ce_desc_fifo dut (.*);

  always #1 clk = ~clk;

  logic [255:0] expected [$];
  int errors = 0;
  int transfers = 0;
  int full_pushes = 0;
  int fast_shows = 0;

  initial begin
    int ready_percent;
    int push_percent;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    for (int cycle = 0; cycle < 200000; cycle++) begin
      bit was_empty;
      if (cycle % 2000 == 0) begin
        ready_percent = $urandom % 101;
        push_percent = $urandom % 101;
      end
      @(negedge clk);
      desc_ready = ($urandom % 100) < ready_percent;
      // a credit frees in the cycle of the pop, as the issue stage counts it
      push = (($urandom % 100) < push_percent)
          && (expected.size() < 10 || (expected.size() == 10 && desc_ready));
      push_data = {8{$urandom}};
      if (push && expected.size() == 10) full_pushes++;
      was_empty = expected.size() == 0;
      if (desc_valid !== (expected.size() != 0)) begin
        errors++;
        if (errors < 10) $display("ERROR: valid %b with %0d queued", desc_valid, expected.size());
      end
      if (desc_valid && desc_data !== expected[0]) begin
        errors++;
        if (errors < 10) $display("ERROR: head %h, expected %h", desc_data, expected[0]);
      end
      @(posedge clk);
      if (popped) begin
        void'(expected.pop_front());
        transfers++;
      end
      if (push) expected.push_back(push_data);
      #0.1;
      if (push && was_empty) begin
        fast_shows++;
        if (!desc_valid || desc_data !== push_data) begin
          errors++;
          if (errors < 10) $display("ERROR: push into an empty FIFO not on the port after the edge");
        end
      end
    end
    $display("transfers %0d, pushes while full %0d, pushes into an empty FIFO %0d, errors %0d",
             transfers, full_pushes, fast_shows, errors);
    if (errors == 0 && transfers > 10000 && full_pushes > 100) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
