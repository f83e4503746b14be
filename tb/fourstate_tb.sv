// ----------------------------------------------------------------------------
// fourstate_tb.sv  Unknown-value check of the ports after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module fourstate_tb;

  localparam real CORE_PERIOD   = 1.111;
  localparam real CP_PERIOD     = 2.5;
  localparam real RESET_MINIMUM = 40.0;
  localparam real SETTLED_AT    = 20.0;
  localparam int  SWEEP_LIMIT   = 400;
  localparam int  WAIT_LIMIT    = 2000;

  logic         clk_core;
  logic         clk_cp;
  logic         rst_core_n;
  logic         rst_cp_n;
  logic         req_valid;
  logic [63:0]  req_data;
  wire          req_ready;
  wire          desc_valid;
  wire  [255:0] desc_data;
  logic         desc_ready;
  logic [63:0]  health_vec;
  logic         cpin_valid;
  logic [31:0]  cpin_data;
  wire          cpin_ready;
  wire          cpout_valid;
  wire  [31:0]  cpout_data;
  logic         cpout_ready;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // No reset value and no initial value anywhere in the design, so every
  // flop and every macro word starts unknown
  coronet_ce dut (
    .clk_core    (clk_core),
    .clk_cp      (clk_cp),
    .rst_core_n  (rst_core_n),
    .rst_cp_n    (rst_cp_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .desc_valid  (desc_valid),
    .desc_data   (desc_data),
    .desc_ready  (desc_ready),
    .health_vec  (health_vec),
    .cpin_valid  (cpin_valid),
    .cpin_data   (cpin_data),
    .cpin_ready  (cpin_ready),
    .cpout_valid (cpout_valid),
    .cpout_data  (cpout_data),
    .cpout_ready (cpout_ready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    clk_core = 0;
    forever begin
      #(CORE_PERIOD / 2.0) clk_core = 1;
      #(CORE_PERIOD / 2.0) clk_core = 0;
    end
  end

  initial begin
    clk_cp = 0;
    #0.37;
    forever begin
      #(CP_PERIOD / 2.0) clk_cp = 1;
      #(CP_PERIOD / 2.0) clk_cp = 0;
    end
  end

  // ==========================================================================
  // Unknown-value monitors
  // ==========================================================================

  int  errors;
  int  samples;
  bit  monitoring;
  bit  in_reset;

  // A run that has gone unknown stops after a screenful of reports
  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("FAIL: %0.3f ns: %s", $realtime, message);
    if (errors == 200) begin
      $display("FAIL: %0d unknown or missing values, run stopped", errors);
      $finish;
    end
  endtask

  // Control outputs are looked at midway between edges, once the synchronized
  // resets have had time to act, and must be low while the resets are held
  always @(negedge clk_core) begin
    if (monitoring) begin
      samples++;
      if ($isunknown(req_ready))
        fail($sformatf("req_ready is %b", req_ready));
      if ($isunknown(desc_valid))
        fail($sformatf("desc_valid is %b", desc_valid));
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (desc_valid === 1'b1 && $isunknown(desc_data))
        fail($sformatf("desc_data has unknown bits with desc_valid high: %h", desc_data));
      if (in_reset && (req_ready !== 1'b0 || desc_valid !== 1'b0))
        fail("req_ready or desc_valid is high in reset");
    end
  end

  always @(negedge clk_cp) begin
    if (monitoring) begin
      samples++;
      if ($isunknown(cpin_ready))
        fail($sformatf("cpin_ready is %b", cpin_ready));
      if ($isunknown(cpout_valid))
        fail($sformatf("cpout_valid is %b", cpout_valid));
      if (cpout_valid === 1'b1 && $isunknown(cpout_data))
        fail($sformatf("cpout_data has unknown bits with cpout_valid high: %h", cpout_data));
      if (in_reset && (cpin_ready !== 1'b0 || cpout_valid !== 1'b0))
        fail("cpin_ready or cpout_valid is high in reset");
    end
  end

  // ==========================================================================
  // Port records
  // ==========================================================================

  logic [255:0] descriptors [$];
  logic [31:0]  cpout_words [$];

  always @(posedge clk_core) begin
    if (monitoring && desc_valid === 1'b1 && desc_ready)
      descriptors.push_back(desc_data);
  end

  always @(posedge clk_cp) begin
    if (monitoring && cpout_valid === 1'b1 && cpout_ready)
      cpout_words.push_back(cpout_data);
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_request(logic [1:0] opcode, logic [15:0] tenant, logic [19:0] tag, logic [23:0] dest);
    int waited;
    @(negedge clk_core);
    req_valid = 1;
    req_data  = {opcode, 2'b00, tenant, tag, dest};
    waited    = 0;
    do begin
      @(posedge clk_core);
      waited++;
    end while (req_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT)
      fail("request not accepted");
    @(negedge clk_core);
    req_valid = 0;
    req_data  = '0;
  endtask

  task automatic send_cpin(logic [31:0] word);
    int waited;
    @(negedge clk_cp);
    cpin_valid = 1;
    cpin_data  = word;
    waited     = 0;
    do begin
      @(posedge clk_cp);
      waited++;
    end while (cpin_ready !== 1'b1 && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT)
      fail("cpin word not accepted");
    @(negedge clk_cp);
    cpin_valid = 0;
    cpin_data  = '0;
  endtask

  task automatic wait_descriptors(int count);
    int waited = 0;
    while (descriptors.size() < count && waited < WAIT_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    if (descriptors.size() < count)
      fail($sformatf("%0d descriptors after %0d cycles, expected %0d", descriptors.size(), waited, count));
  endtask

  function automatic int find_cpout(logic [3:0] opcode);
    logic [31:0] word;
    foreach (cpout_words[index]) begin
      word = cpout_words[index];
      if (word[31:28] === opcode)
        return index;
    end
    return -1;
  endfunction

  task automatic wait_cpout(logic [3:0] opcode, output int index);
    int waited = 0;
    index = find_cpout(opcode);
    while (index < 0 && waited < WAIT_LIMIT) begin
      @(posedge clk_cp);
      waited++;
      index = find_cpout(opcode);
    end
    if (index < 0)
      fail($sformatf("no cpout message with opcode %0d", opcode));
  endtask

  task automatic expect_status(int index, logic [3:0] status);
    logic [255:0] descriptor;
    if (index >= descriptors.size())
      return;
    descriptor = descriptors[index];
    if (descriptor[253:250] !== status)
      fail($sformatf("descriptor %0d has status %0d, expected %0d", index, descriptor[253:250], status));
  endtask

  initial begin
    int           index;
    int           sweep_cycles;
    logic [31:0]  word;
    logic [255:0] descriptor;
    logic [8:0]   opened_id;

    errors      = 0;
    samples     = 0;
    monitoring  = 0;
    in_reset    = 1;
    rst_core_n  = 0;
    rst_cp_n    = 0;
    req_valid   = 0;
    req_data    = '0;
    desc_ready  = 1;
    health_vec  = '1;
    cpin_valid  = 0;
    cpin_data   = '0;
    cpout_ready = 1;
    scan_en     = 0;
    scan_in     = '0;

    // Both resets for exactly the minimum length, then the sweep
    #(SETTLED_AT);
    monitoring = 1;
    #(RESET_MINIMUM - SETTLED_AT);
    rst_core_n = 1;
    rst_cp_n   = 1;
    in_reset   = 0;
    sweep_cycles = 0;
    while (req_ready !== 1'b1 && sweep_cycles < SWEEP_LIMIT) begin
      @(posedge clk_core);
      sweep_cycles++;
    end
    $display("reset released at %0.1f ns, req_ready high %0d clk_core cycles later", RESET_MINIMUM, sweep_cycles);
    if (req_ready !== 1'b1)
      fail($sformatf("req_ready not high %0d cycles after reset", SWEEP_LIMIT));

    // Identifier register over the control plane
    send_cpin({4'd5, 20'd0, 8'h00});
    wait_cpout(4'd9, index);
    if (index >= 0) begin
      while (cpout_words.size() < index + 2)
        @(posedge clk_cp);
      if (cpout_words[index + 1] !== 32'h4345_0002)
        fail($sformatf("ID register reads %h", cpout_words[index + 1]));
    end

    // Unknown opcode, close of an ID not open, open that misses
    send_request(2'b00, 16'd1, 20'd1, 24'h000001);
    send_request(2'b10, 16'd1, 20'd2, 24'h000007);
    wait_descriptors(2);
    expect_status(0, 4'd7);
    expect_status(1, 4'd5);
    send_request(2'b01, 16'd2, 20'd3, 24'h00ABCD);
    wait_cpout(4'd8, index);
    word = index >= 0 ? cpout_words[index] : '0;
    if (word[23:0] !== 24'h00ABCD)
      fail($sformatf("LOOKUP for %h", word[23:0]));

    // FILL with one path, the replayed open, and its close
    send_cpin({4'd1, 4'd0, 24'h00ABCD});
    send_cpin({1'b1, 6'd3, 20'h12345, 5'd4});
    send_cpin(32'd0);
    send_cpin(32'd0);
    send_cpin(32'd0);
    wait_descriptors(3);
    expect_status(2, 4'd0);
    descriptor = descriptors.size() > 2 ? descriptors[2] : '0;
    opened_id  = descriptor[249:241];
    send_request(2'b10, 16'd2, 20'd4, {15'd0, opened_id});
    wait_descriptors(4);
    expect_status(3, 4'd0);

    repeat (20) @(posedge clk_cp);
    $display("%0d descriptors, %0d cpout words, %0d samples", descriptors.size(), cpout_words.size(), samples);
    foreach (cpout_words[position])
      $display("  cpout %h", cpout_words[position]);
    if (errors == 0)
      $display("PASS: no control output unknown after reset");
    else
      $display("FAIL: %0d unknown or missing values", errors);
    $finish;
  end

  initial begin
    #50000;
    $display("FAIL: watchdog at 50 us");
    $finish;
  end

endmodule
