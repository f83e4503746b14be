// ----------------------------------------------------------------------------
// gate_type.v  Counter renamed, with its carry gate a NOR2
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
  wire _40_;
  wire _41_;
  wire _42_;
  wire _43_;
  wire _44_;
  wire _45_;
  wire _46_;
  wire _47_;
  wire _48_;
  (* keep = 1'b1 *)
  TIEHIx1_ASAP7_75t_R _50_ (
    .H(ready)
  );
  INVx1_ASAP7_75t_R _51_ (
    .A(_40_),
    .Y(_41_)
  );
  INVx1_ASAP7_75t_R _52_ (
    .A(_42_),
    .Y(_43_)
  );
  XOR2x2_ASAP7_75t_R _53_ (
    .A(_41_),
    .B(enable),
    .Y(_44_)
  );
  NOR2x1_ASAP7_75t_R _54_ (
    .A(_41_),
    .B(enable),
    .Y(_45_)
  );
  XNOR2x1_ASAP7_75t_R _55_ (
    .A(_45_),
    .B(_43_),
    .Y(_46_)
  );
  AND2x2_ASAP7_75t_R _56_ (
    .A(_44_),
    .B(rst_n),
    .Y(_47_)
  );
  AND2x2_ASAP7_75t_R _57_ (
    .A(_46_),
    .B(rst_n),
    .Y(_48_)
  );
  DFFHQNx1_ASAP7_75t_L \count_q[0]$_SDFF_PN0_  (
    .CLK(clk),
    .D(_47_),
    .QN(_40_)
  );
  DFFHQNx1_ASAP7_75t_L \count_q[1]$_SDFF_PN0_  (
    .CLK(clk),
    .D(_48_),
    .QN(_42_)
  );
  BUFx2_ASAP7_75t_R _58_ (
    .A(_41_),
    .Y(count[0])
  );
  BUFx2_ASAP7_75t_R _59_ (
    .A(_43_),
    .Y(count[1])
  );
endmodule
