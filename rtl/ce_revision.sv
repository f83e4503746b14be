// ----------------------------------------------------------------------------
// ce_revision.sv  Metal-programmable revision byte of the identifier
// ----------------------------------------------------------------------------
//
// Each bit of the revision is one kept tie cell of the kit, like the clock
// gates and SRAMs behind their wrappers. Every bit has both kinds of tie cell,
// u_hi and u_lo, under the same names whatever REVISION holds: the bit is
// driven by the one that REVISION selects and the other is left open, and the
// layout places the two side by side. A metal-only change then flips a bit by
// moving the bit's one connection from one tie cell to the other. In
// simulation the kit cells give REVISION's value.

module ce_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    logic high;
    logic low;

    (* keep *) TIEHIx1_ASAP7_75t_R u_hi (.H (high));
    (* keep *) TIELOx1_ASAP7_75t_R u_lo (.L (low));

    assign revision[b] = REVISION[b] ? high : low;
  end

endmodule
