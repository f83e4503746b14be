// ----------------------------------------------------------------------------
// scan_flush_tb.sv  Flush pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_flush_tb;

  localparam int  CHAINS     = 16;
  localparam real PERIOD     = 10.0;
  localparam int  PREAMBLE   = 64;
  localparam int  MARKER_GAP = 8;
  localparam int  TAIL       = 160;
  localparam int  MAX_CYCLES = 20000;

  logic         shift_clk;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  wire          req_ready;
  wire          desc_valid;
  wire  [255:0] desc_data;
  wire          cpin_ready;
  wire          cpout_valid;
  wire  [31:0]  cpout_data;

  // Both chains' clocks run together at the shift period, with the
  // functional inputs held low
  coronet_ce dut (
    .clk_core    (shift_clk),
    .clk_cp      (shift_clk),
    .rst_core_n  (1'b1),
    .rst_cp_n    (1'b1),
    .req_valid   (1'b0),
    .req_data    (64'd0),
    .req_ready   (req_ready),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (1'b0),
    .health_vec  (64'd0),
    .cpin_valid  (1'b0),
    .cpin_data   (32'd0),
    .cpin_ready  (cpin_ready),
    .cpout_valid (cpout_valid),
    .cpout_data  (cpout_data),
    .cpout_ready (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    shift_clk = 0;
    forever begin
      #(PERIOD / 2.0) shift_clk = 1;
      #(PERIOD / 2.0) shift_clk = 0;
    end
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // 0011 repeated, then a single 1 whose place differs from chain to chain,
  // so that a chain fed from another one's input is caught as well
  function automatic logic pattern(int chain, int cycle);
    if (cycle < PREAMBLE)
      return (cycle % 4) >= 2;
    return cycle == PREAMBLE + MARKER_GAP + 3 * chain;
  endfunction

  logic [31:0] chain_length [CHAINS];
  logic        observed [CHAINS][MAX_CYCLES];

  // The first flop's output is visible after the edge that loads it, so
  // after edge m a chain of L flops shows the bit driven before edge m - L + 1,
  // inverted once per SDFH because the kit's scan flop has only QN
  function automatic int first_mismatch(int chain, int length, int polarity, int cycles);
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern(chain, cycle - length + 1) ^ polarity[0]))
        return cycle;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    string path;
    int    longest;
    int    cycles;
    int    failures;
    int    mismatch;
    int    polarity;
    int    found;

    if (!$value$plusargs("lengths=%s", path)) begin
      $display("FAIL: no +lengths= file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      chain_length[chain] = 'x;
    $readmemh(path, chain_length);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_length[chain]) || chain_length[chain] == 0) begin
        $display("FAIL: no length for chain %0d in %s", chain, path);
        $finish;
      end
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    cycles = longest + PREAMBLE + MARKER_GAP + 3 * CHAINS + TAIL;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
      $finish;
    end

    // Inputs change and outputs are sampled midway between rising edges
    scan_en = 1;
    @(negedge shift_clk);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern(chain, 0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern(chain, cycle + 1);
      end
    end

    // Each chain against its length from the chain report
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = chain_length[chain] % 2;
      mismatch = first_mismatch(chain, chain_length[chain], polarity, cycles);
      if (mismatch < 0) begin
        $display("chain %2d  %5d flops  %s  pass", chain, chain_length[chain], polarity ? "inverted" : "upright ");
        continue;
      end
      failures++;
      found = 0;
      // Search only lengths whose window still holds the chain's single 1
      for (int length = 1; length < cycles - (PREAMBLE + MARKER_GAP + 3 * chain) && !found; length++) begin
        for (int flip = 0; flip < 2 && !found; flip++) begin
          if (first_mismatch(chain, length, flip, cycles) < 0) begin
            $display("chain %2d  %5d flops  FAIL: shifts as %0d flops%s", chain, chain_length[chain], length,
                     flip == polarity ? "" : " with the other polarity");
            found = 1;
          end
        end
      end
      if (!found)
        $display("chain %2d  %5d flops  FAIL: first wrong bit after edge %0d (%b), matches no length",
                 chain, chain_length[chain], mismatch, observed[chain][mismatch]);
    end

    if (failures == 0)
      $display("PASS: %0d chains flushed in %0d shift cycles", CHAINS, cycles);
    else
      $display("FAIL: %0d of %0d chains do not flush as reported", failures, CHAINS);
    $finish;
  end

endmodule
