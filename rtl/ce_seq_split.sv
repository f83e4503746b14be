// ----------------------------------------------------------------------------
// ce_seq_split.sv  Initial sequence range split across kept paths
// ----------------------------------------------------------------------------

module ce_seq_split (
  input  logic            clk,
  input  logic            rst,
  input  logic            s5_valid,
  input  logic [3:0]      s5_keep,
  input  logic [3:0][4:0] s5_weight,
  input  logic [3:0]      s5_range_exp,
  output logic [3:0][15:0] s7_length
);

  // --------------------------------------------------------------------------
  // Reciprocal table
  // --------------------------------------------------------------------------

  // floor(65536 / W) for W = 1 to 127. Only 16 bits are kept, so the entry for
  // W = 1 reads as zero. That is harmless because with W = 1 the single kept
  // path is the last one and takes the whole range without a multiply. Every
  // other path that is multiplied has w < W, so w * R < 65536.
  logic [15:0] reciprocal_entry [128];

  assign reciprocal_entry[0] = '0;

  for (genvar sum = 1; sum < 128; sum++) begin : g_reciprocal
    assign reciprocal_entry[sum] = 16'(65536 / sum);
  end

  // --------------------------------------------------------------------------
  // S5: weight sum, scaled reciprocal, last kept path
  // --------------------------------------------------------------------------

  // The sums of all fifteen path subsets are formed from the weights alone,
  // so the late keep mask only selects one of them.
  logic [15:0][6:0] subset_sum;
  logic [6:0]       weight_sum;
  logic [15:0]      reciprocal;
  logic [30:0]      scaled_reciprocal;
  logic [3:0]       last_path;
  logic [3:0][4:0]  shared_weight;

  always_comb begin
    for (int subset = 0; subset < 16; subset++) begin
      subset_sum[subset] = '0;
      for (int path = 0; path < 4; path++) begin
        if (subset[path]) begin
          subset_sum[subset] = subset_sum[subset] + 7'(s5_weight[path]);
        end
      end
    end
  end

  assign weight_sum = subset_sum[s5_keep];
  assign reciprocal = reciprocal_entry[weight_sum];

  // R is scaled by the range here rather than shifting each product in S6,
  // because S6 already holds two carry chains.
  assign scaled_reciprocal = 31'(reciprocal) << s5_range_exp;

  assign last_path[3] = s5_keep[3];
  assign last_path[2] = s5_keep[2] & ~s5_keep[3];
  assign last_path[1] = s5_keep[1] & ~(|s5_keep[3:2]);
  assign last_path[0] = s5_keep[0] & ~(|s5_keep[3:1]);

  // The last path gets no multiply, so its weight is dropped here
  always_comb begin
    for (int path = 0; path < 4; path++) begin
      shared_weight[path] = (s5_keep[path] && !last_path[path]) ? s5_weight[path] : 5'd0;
    end
  end

  logic [3:0][4:0] s6_weight_q;
  logic [3:0]      s6_last_q;
  logic [30:0]     s6_scaled_reciprocal_q;
  logic [3:0]      s6_range_exp_q;

  // Held while no open is in S5 to keep the multipliers quiet
  always_ff @(posedge clk) begin
    if (s5_valid) begin
      s6_weight_q            <= shared_weight;
      s6_last_q              <= last_path;
      s6_scaled_reciprocal_q <= scaled_reciprocal;
      s6_range_exp_q         <= s5_range_exp;
    end
  end

  // --------------------------------------------------------------------------
  // Carry-save and prefix adder functions
  // --------------------------------------------------------------------------

  // Callers read only part of each carry vector
  /* verilator lint_off UNUSEDSIGNAL */

  function automatic logic [31:0] sum_bits(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [31:0] carry_bits(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Sklansky prefix carries: bit i of the result is the carry into bit i + 1
  function automatic logic [31:0] prefix_carry(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] group_generate;
    logic [31:0] group_propagate;
    group_generate     = a & b;
    group_propagate    = a ^ b;
    group_generate[0]  = group_generate[0] | (group_propagate[0] & carry_in);
    for (int level = 0; level < 5; level++) begin
      for (int position = 0; position < 32; position++) begin
        if (((position >> level) & 1) == 1) begin
          logic [4:0] source;
          source = 5'(((position >> level) << level) - 1);
          group_generate[position]  = group_generate[position] | (group_propagate[position] & group_generate[source]);
          group_propagate[position] = group_propagate[position] & group_propagate[source];
        end
      end
    end
    return group_generate;
  endfunction

  function automatic logic [31:0] fast_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] carry;
    carry = prefix_carry(a, b, carry_in);
    return a ^ b ^ {carry[30:0], carry_in};
  endfunction

  function automatic logic low_half_carry_out(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] carry;
    carry = prefix_carry(a, b, 1'b0);
    return carry[15];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // S6: scaled lengths and remainder
  // --------------------------------------------------------------------------

  // Bits 31:16 of w * R * 2^k equal (w * R) >> (16 - k). A path that is not
  // last has a length below 2^k, so its product is below 2^31 and exact in
  // 32 bits. The remainder adds the upper halves of the carry-save products
  // with the carries out of their lower halves, so it waits for no product.
  logic [3:0][31:0] product_sum;
  logic [3:0][31:0] product_carry;
  logic [3:0]       low_half_carry;
  logic [3:0][15:0] share_length;

  always_comb begin
    for (int path = 0; path < 4; path++) begin
      logic [4:0][31:0] row;
      logic [4:0]       weight;
      logic [31:0]      level1_sum;
      logic [31:0]      level1_carry;
      logic [31:0]      level2_sum;
      logic [31:0]      level2_carry;
      weight = s6_weight_q[path];
      for (int weight_bit = 0; weight_bit < 5; weight_bit++) begin
        row[weight_bit] = weight[weight_bit] ? (32'(s6_scaled_reciprocal_q) << weight_bit) : 32'd0;
      end
      level1_sum           = sum_bits(row[0], row[1], row[2]);
      level1_carry         = carry_bits(row[0], row[1], row[2]);
      level2_sum           = sum_bits(level1_sum, level1_carry, row[3]);
      level2_carry         = carry_bits(level1_sum, level1_carry, row[3]);
      product_sum[path]    = sum_bits(level2_sum, level2_carry, row[4]);
      product_carry[path]  = carry_bits(level2_sum, level2_carry, row[4]);
      low_half_carry[path] = low_half_carry_out(product_sum[path], product_carry[path]);
      share_length[path]   = 16'(fast_sum(product_sum[path], product_carry[path], 1'b0) >> 16);
    end
  end

  // The remainder is range - sum(upper halves) - sum(low-half carries).
  // Each upper half enters inverted (-x = ~x + 1) and each carry c as 1 - c,
  // so the ones that this leaves add up to the constant 4. The carries
  // arrive last and fill the free bit 0 of the late carry vectors and the
  // carry in.
  logic [15:0] range;
  logic [15:0] last_length;

  always_comb begin
    logic [7:0][31:0] upper;
    logic [31:0] range_bias;
    logic [31:0] a_sum;
    logic [31:0] a_carry;
    logic [31:0] b_sum;
    logic [31:0] b_carry;
    logic [31:0] c_sum;
    logic [31:0] c_carry;
    logic [31:0] d_sum;
    logic [31:0] d_carry;
    logic [31:0] e_sum;
    logic [31:0] e_carry;
    logic [31:0] f_sum;
    logic [31:0] f_carry;
    logic [31:0] g_sum;
    logic [31:0] g_carry;
    for (int path = 0; path < 4; path++) begin
      upper[2 * path]     = ~(product_sum[path] >> 16);
      upper[2 * path + 1] = ~(product_carry[path] >> 16);
    end
    range_bias = 32'(range) + 32'd4;
    a_sum      = sum_bits(range_bias, upper[0], upper[1]);
    a_carry    = carry_bits(range_bias, upper[0], upper[1]);
    b_sum      = sum_bits(upper[2], upper[3], upper[4]);
    b_carry    = carry_bits(upper[2], upper[3], upper[4]);
    c_sum      = sum_bits(upper[5], upper[6], upper[7]);
    c_carry    = carry_bits(upper[5], upper[6], upper[7]);
    d_sum      = sum_bits(a_sum, a_carry, b_sum);
    d_carry    = carry_bits(a_sum, a_carry, b_sum);
    e_sum      = sum_bits(b_carry, c_sum, c_carry);
    e_carry    = carry_bits(b_carry, c_sum, c_carry);
    f_sum      = sum_bits(d_sum, d_carry, e_sum);
    f_carry    = carry_bits(d_sum, d_carry, e_sum);
    e_carry[0] = !low_half_carry[0];
    f_carry[0] = !low_half_carry[1];
    g_sum      = sum_bits(f_sum, f_carry, e_carry);
    g_carry    = carry_bits(f_sum, f_carry, e_carry);
    g_carry[0] = !low_half_carry[2];
    last_length = 16'(fast_sum(g_sum, g_carry, !low_half_carry[3]));
  end

  assign range = 16'd1 << s6_range_exp_q;

  always_ff @(posedge clk) begin
    for (int path = 0; path < 4; path++) begin
      s7_length[path] <= s6_last_q[path] ? last_length : share_length[path];
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    if (!rst && s5_valid) begin
      for (int path = 0; path < 4; path++) begin
        assert (!s5_keep[path] || s5_weight[path] != 5'd0)
          else $error("kept path %0d has weight zero", path);
      end
    end
  end

endmodule
