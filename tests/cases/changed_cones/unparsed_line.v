// ----------------------------------------------------------------------------
// unparsed_line.v  Counter with an expression in a pin
// ----------------------------------------------------------------------------

module ce_counter(clk, rst_n, enable, count, ready);
  input clk;
  wire clk;
  input rst_n;
  wire rst_n;
  input enable;
  wire enable;
  output [1:0] count;
  wire [1:0] count;
  output ready;
  wire ready;
  wire _00_;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _04_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  (* keep = 1'b1 *)
  TIEHIx1_ASAP7_75t_R _10_ (
    .H(ready)
  );
  INVx1_ASAP7_75t_R _11_ (
    .A(_00_),
    .Y(_01_)
  );
  INVx1_ASAP7_75t_R _12_ (
    .A(_02_),
    .Y(_03_)
  );
  XOR2x2_ASAP7_75t_R _13_ (
    .A(_01_),
    .B(enable),
    .Y(_04_)
  );
  NAND2x1_ASAP7_75t_R _14_ (
    .A(_01_ & enable),
    .Y(_05_)
  );
  XNOR2x1_ASAP7_75t_R _15_ (
    .A(_05_),
    .B(_03_),
    .Y(_06_)
  );
  AND2x2_ASAP7_75t_R _16_ (
    .A(_04_),
    .B(rst_n),
    .Y(_07_)
  );
  AND2x2_ASAP7_75t_R _17_ (
    .A(_06_),
    .B(rst_n),
    .Y(_08_)
  );
  DFFHQNx1_ASAP7_75t_L \count_q[0]$_SDFF_PN0_  (
    .CLK(clk),
    .D(_07_),
    .QN(_00_)
  );
  DFFHQNx1_ASAP7_75t_L \count_q[1]$_SDFF_PN0_  (
    .CLK(clk),
    .D(_08_),
    .QN(_02_)
  );
  BUFx2_ASAP7_75t_R _18_ (
    .A(_01_),
    .Y(count[0])
  );
  BUFx2_ASAP7_75t_R _19_ (
    .A(_03_),
    .Y(count[1])
  );
endmodule
