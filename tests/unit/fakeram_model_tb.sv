// ----------------------------------------------------------------------------
// fakeram_model_tb.sv  Behavioural macro model checks
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module fakeram_model_tb;

  logic        clk = 1'b0;
  logic        ce_in = 1'b0;
  logic        we_in = 1'b0;
  logic [7:0]  addr_in = '0;
  logic [63:0] wd_in = '0;
  logic [63:0] rd_out;
  int          errors = 0;

  fakeram_256x64 dut (.*);

  always #1 clk = ~clk;

  task automatic access(input logic ce, input logic we, input logic [7:0] address, input logic [63:0] data);
    @(negedge clk);
    ce_in = ce;
    we_in = we;
    addr_in = address;
    wd_in = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_value(input logic [63:0] value, input string what);
    if (rd_out !== value) begin
      errors++;
      $display("ERROR: %s: read %h, expected %h", what, rd_out, value);
    end
  endtask

  initial begin
    access(1, 1, 8'd5, 64'hFFFF_0000_FFFF_0000);
    access(1, 1, 8'd5, 64'h0000_1111_0000_1111);
    expect_value(64'hFFFF_0000_FFFF_0000, "read before write returns the old word");
    access(1, 0, 8'd5, '0);
    expect_value(64'h0000_1111_0000_1111, "a write replaces the word");
    access(0, 0, 8'd5, '0);
    expect_value('x, "no enable gives an unknown read");
    access(1, 0, 8'd6, '0);
    access(1, 0, 8'bxxxx_0000, '0);
    expect_value('x, "unknown address reads unknown");
    access(1, 0, 8'd5, '0);
    expect_value('x, "unknown address corrupts the array");
    if (errors == 0) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
