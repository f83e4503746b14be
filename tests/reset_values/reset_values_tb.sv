// ----------------------------------------------------------------------------
// reset_values_tb.sv  Identifier, default range and sweep after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_values_tb;

  localparam logic [31:0] EXPECTED_ID    = 32'h4345_0002;
  localparam logic [3:0]  EXPECTED_RANGE = 4'd12;

  localparam real CORE_PERIOD   = 1.111;
  localparam real CP_PERIOD     = 2.5;
  localparam real RESET_MINIMUM = 40.0;
  localparam int  GROUPS        = 256;
  localparam int  SWEEP_LIMIT   = 400;
  localparam int  WAIT_LIMIT    = 2000;

  localparam logic [3:0] CPIN_FILL      = 4'd1;
  localparam logic [3:0] CPIN_CFG_WRITE = 4'd4;
  localparam logic [3:0] CPIN_CFG_READ  = 4'd5;
  localparam logic [3:0] CPOUT_LOOKUP   = 4'd8;
  localparam logic [3:0] CPOUT_CFG_DATA = 4'd9;
  localparam logic [3:0] CPOUT_EVENT    = 4'd10;

  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_DEFAULT_RANGE = 8'h03;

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
  // Generation-table writes
  // ==========================================================================

  // The generation table has no port of its own, so its macro's write port
  // is watched through the hierarchy. Every write of a sweep is counted by
  // group with the range field (bits 18:15) and version (bits 14:0) it wrote.
  int         errors;
  bit         sweeping;
  int         sweep_writes [GROUPS];
  logic [3:0] sweep_range  [GROUPS];
  logic [14:0] sweep_version [GROUPS];

  always @(posedge clk_core) begin
    if (sweeping && dut.u_cache.u_gen_sram.ce === 1'b1 && dut.u_cache.u_gen_sram.we === 1'b1) begin
      sweep_writes[dut.u_cache.u_gen_sram.addr]++;
      sweep_range[dut.u_cache.u_gen_sram.addr]   = dut.u_cache.u_gen_sram.wdata[18:15];
      sweep_version[dut.u_cache.u_gen_sram.addr] = dut.u_cache.u_gen_sram.wdata[14:0];
    end
  end

  task automatic fail(string message);
    errors++;
    $display("FAIL: %0.3f ns: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Port records
  // ==========================================================================

  logic [255:0] descriptors [$];
  logic [31:0]  cpout_words [$];

  always @(posedge clk_core) begin
    if (desc_valid === 1'b1 && desc_ready)
      descriptors.push_back(desc_data);
  end

  always @(posedge clk_cp) begin
    if (cpout_valid === 1'b1 && cpout_ready)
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

  // The first cpout message with this opcode at or after position from
  task automatic wait_cpout(logic [3:0] opcode, int from, output int index);
    logic [31:0] word;
    int waited = 0;
    index = -1;
    while (index < 0 && waited < WAIT_LIMIT) begin
      for (int position = from; position < cpout_words.size(); position++) begin
        word = cpout_words[position];
        if (index < 0 && word[31:28] === opcode)
          index = position;
      end
      if (index < 0) begin
        @(posedge clk_cp);
        waited++;
      end
    end
  endtask

  // CFG_READ and its CFG_DATA, two words
  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    logic [31:0] word;
    int index;
    int from;
    from = cpout_words.size();
    send_cpin({CPIN_CFG_READ, 20'd0, address});
    wait_cpout(CPOUT_CFG_DATA, from, index);
    value = 'x;
    if (index < 0) begin
      fail($sformatf("no CFG_DATA for register 0x%02h", address));
    end else begin
      while (cpout_words.size() < index + 2)
        @(posedge clk_cp);
      word = cpout_words[index];
      if (word[7:0] !== address)
        fail($sformatf("CFG_DATA for register 0x%02h names 0x%02h", address, word[7:0]));
      value = cpout_words[index + 1];
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value);
    send_cpin({CPIN_CFG_WRITE, 20'd0, address});
    send_cpin(value);
  endtask

  // Release of rst_core_n, or of both resets, then the sweep until req_ready
  task automatic sweep_after_release(string after);
    int cycles;
    int missing;
    int repeated;
    int wrong_range;
    int wrong_version;
    int stored_wrong;
    logic [3:0] seen_range;
    logic [31:0] word;

    for (int group = 0; group < GROUPS; group++) begin
      sweep_writes[group]  = 0;
      sweep_range[group]   = 'x;
      sweep_version[group] = 'x;
    end
    sweeping = 1;
    cycles = 0;
    while (req_ready !== 1'b1 && cycles < SWEEP_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    @(negedge clk_core);
    sweeping = 0;
    if (req_ready !== 1'b1)
      fail($sformatf("req_ready still low %0d cycles after %s", SWEEP_LIMIT, after));

    missing = 0;
    repeated = 0;
    wrong_range = 0;
    wrong_version = 0;
    stored_wrong = 0;
    seen_range = 'x;
    for (int group = 0; group < GROUPS; group++) begin
      if (sweep_writes[group] == 0)
        missing++;
      if (sweep_writes[group] > 1)
        repeated++;
      if (sweep_writes[group] > 0 && sweep_range[group] !== EXPECTED_RANGE) begin
        wrong_range++;
        seen_range = sweep_range[group];
      end
      if (sweep_writes[group] > 0 && sweep_version[group] !== 15'd0)
        wrong_version++;
      word = dut.u_cache.u_gen_sram.u_macro.memory[group];
      if (word[18:15] !== EXPECTED_RANGE || word[14:0] !== 15'd0)
        stored_wrong++;
    end
    $display("sweep after %s: %0d cycles, %0d groups written, %0d more than once", after, cycles,
             GROUPS - missing, repeated);
    if (missing != 0 || repeated != 0)
      fail($sformatf("sweep after %s wrote %0d of %0d groups, %0d more than once", after,
                     GROUPS - missing, GROUPS, repeated));
    if (wrong_range != 0)
      fail($sformatf("sweep after %s wrote range %0d to %0d groups, expected %0d", after, seen_range,
                     wrong_range, EXPECTED_RANGE));
    if (wrong_version != 0)
      fail($sformatf("sweep after %s wrote a version other than 0 to %0d groups", after, wrong_version));
    if (stored_wrong != 0)
      fail($sformatf("%0d generation words hold other than range %0d and version 0 after %s", stored_wrong,
                     EXPECTED_RANGE, after));
  endtask

  task automatic check_registers(string after);
    logic [31:0] value;
    read_register(REG_ID, value);
    $display("ID reads %h after %s", value, after);
    if (value !== EXPECTED_ID)
      fail($sformatf("ID reads %h after %s, expected %h", value, after, EXPECTED_ID));
    read_register(REG_DEFAULT_RANGE, value);
    $display("DEFAULT_RANGE reads %0d after %s", value, after);
    if (value !== 32'(EXPECTED_RANGE))
      fail($sformatf("DEFAULT_RANGE reads %0d after %s, expected %0d", value, after, EXPECTED_RANGE));
  endtask

  // One open with a single kept path, whose length is then the whole range
  task automatic check_open_range(logic [23:0] dest, logic [19:0] tag, string after);
    logic [31:0] word;
    int index;
    int from;
    int count;
    logic [255:0] descriptor;
    from  = cpout_words.size();
    count = descriptors.size();
    send_request(2'b01, 16'h0e01, tag, dest);
    wait_cpout(CPOUT_LOOKUP, from, index);
    word = index < 0 ? '0 : cpout_words[index];
    if (word[31:28] !== CPOUT_LOOKUP || word[23:0] !== dest) begin
      fail($sformatf("no LOOKUP for %h", dest));
      return;
    end
    send_cpin({CPIN_FILL, 4'd0, dest});
    send_cpin({1'b1, 6'd9, 20'h5a5a5, 5'd7});
    send_cpin(32'd0);
    send_cpin(32'd0);
    send_cpin(32'd0);
    for (int waited = 0; descriptors.size() == count && waited < WAIT_LIMIT; waited++)
      @(posedge clk_core);
    if (descriptors.size() == count) begin
      fail($sformatf("no descriptor for the open of %h", dest));
      return;
    end
    descriptor = descriptors[count];
    $display("open after %s: status %0d, %0d path, length %0d", after, descriptor[253:250], descriptor[205:203],
             descriptor[15:0]);
    if (descriptor[253:250] !== 4'd0 || descriptor[205:203] !== 3'd1)
      fail($sformatf("open after %s has status %0d and %0d paths, expected ok and 1", after,
                     descriptor[253:250], descriptor[205:203]));
    else if (descriptor[15:0] !== 16'(1 << EXPECTED_RANGE))
      fail($sformatf("open after %s has a range of %0d, expected %0d", after, descriptor[15:0],
                     1 << EXPECTED_RANGE));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int          index;
    logic [31:0] value;

    errors      = 0;
    sweeping    = 0;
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

    // Power-up
    #(RESET_MINIMUM);
    rst_core_n = 1;
    rst_cp_n   = 1;
    sweep_after_release("power-up");

    // The pipeline's data registers have no reset, and the pending table's
    // invariants compare them while an entry waits. One close of an ID that
    // is not open gives them known values in four-state simulation.
    send_request(2'b10, 16'h0e01, 20'd1, 24'd7);
    for (int waited = 0; descriptors.size() == 0 && waited < WAIT_LIMIT; waited++)
      @(posedge clk_core);

    check_registers("power-up");
    check_open_range(24'h2a_0101, 20'd2, "power-up");

    // A written range must not survive a core reset
    write_register(REG_DEFAULT_RANGE, 32'd5);
    read_register(REG_DEFAULT_RANGE, value);
    if (value !== 32'd5)
      fail($sformatf("DEFAULT_RANGE reads %0d after writing 5", value));

    // Core reset alone
    index = cpout_words.size();
    @(negedge clk_core);
    rst_core_n = 0;
    #(RESET_MINIMUM);
    rst_core_n = 1;
    sweep_after_release("core reset");
    wait_cpout(CPOUT_EVENT, index, index);
    value = index < 0 ? '0 : cpout_words[index];
    if (value[31:28] !== CPOUT_EVENT || value[27:24] !== 4'd0)
      fail("no EVENT core_reset after the core reset");
    check_registers("core reset");
    check_open_range(24'h2b_0101, 20'd3, "core reset");

    repeat (20) @(posedge clk_cp);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #40000;
    $display("TEST FAIL: watchdog at 40 us");
    $finish;
  end

endmodule
