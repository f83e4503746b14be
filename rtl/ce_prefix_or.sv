// ----------------------------------------------------------------------------
// ce_prefix_or.sv  OR of all lower bits in two levels
// ----------------------------------------------------------------------------

// Bit i of below is the OR of bits 0 to i-1. It is built from groups of eight,
// so even a rippled mapping of each level stays short across a wide vector.
module ce_prefix_or #(
  parameter int WIDTH = 32
) (
  // The top bit has no bit above it to feed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] bits,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [WIDTH-1:0] below
);

  localparam int GROUP  = 8;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;

  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUPS*GROUP-1:0] local_below;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       group_below;

  assign padded = {{(GROUPS * GROUP - WIDTH){1'b0}}, bits};

  // Within each group
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      logic seen;
      seen = 1'b0;
      for (int member = 0; member < GROUP; member++) begin
        local_below[group * GROUP + member] = seen;
        seen = seen || padded[group * GROUP + member];
      end
      group_any[group] = |padded[group * GROUP +: GROUP];
    end
  end

  // Across groups
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int group = 0; group < GROUPS; group++) begin
      group_below[group] = seen;
      seen = seen || group_any[group];
    end
  end

  always_comb begin
    for (int position = 0; position < WIDTH; position++) begin
      below[position] = local_below[position] || group_below[position / GROUP];
    end
  end

endmodule
