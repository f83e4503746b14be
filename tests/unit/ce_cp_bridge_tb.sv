// ----------------------------------------------------------------------------
// ce_cp_bridge_tb.sv  Control-plane bridge across clocks and resets
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ce_cp_bridge_tb;

  // --------------------------------------------------------------------------
  // Clocks, resets and the bridge
  // --------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic clk_cp = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cp_n = 1'b0;
  logic core_rst;
  logic cp_rst;

  real         cp_phase = 0.37;

  initial begin
    forever #0.5555 clk_core = ~clk_core;
  end

  initial begin
    if ($value$plusargs("phase=%f", cp_phase)) $display("cp clock phase %f ns", cp_phase);
    #(cp_phase);
    forever #1.25 clk_cp = ~clk_cp;
  end

  logic cp_port_rst;
  logic core_port_rst_unused;

  ce_reset_sync u_core_reset (.clk(clk_core), .rst_n_async(rst_core_n), .rst(core_rst), .port_rst(core_port_rst_unused));
  ce_reset_sync u_cp_reset (.clk(clk_cp), .rst_n_async(rst_cp_n), .rst(cp_rst), .port_rst(cp_port_rst));

  logic        cpin_valid = 1'b0;
  logic [31:0] cpin_data = '0;
  logic        cpin_ready;
  logic        cpout_valid;
  logic [31:0] cpout_data;
  logic        cpout_ready = 1'b0;
  logic        core_word_valid;
  logic [31:0] core_word;
  logic        core_word_first;
  logic        core_word_pop = 1'b0;
  logic        core_word_release = 1'b0;
  logic        core_msg_push = 1'b0;
  logic [31:0] core_msg_word = '0;
  logic        core_msg_last = 1'b0;
  logic        core_msg_ready;
  logic        cp_in_reset_core;
  logic        core_sweep_busy = 1'b0;

  ce_cp_bridge dut (.*);

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------

  localparam int MESSAGES = 20000;

  int          errors = 0;
  bit          traffic = 1'b1;

  // cpin messages sent by the fabric manager model
  logic [31:0] cpin_words [MESSAGES][5];
  int          cpin_length [MESSAGES];
  bit          cpin_whole [MESSAGES];
  bit          cpin_lost_ok [MESSAGES];
  int          cpin_sent = 0;
  int          cpin_next_expected = 0;
  int          cpin_delivered = 0;

  // cpout messages pushed by the core model
  logic [31:0] cpout_words [MESSAGES][2];
  int          cpout_length [MESSAGES];
  bit          cpout_whole [MESSAGES];
  bit          cpout_lost_ok [MESSAGES];
  int          cpout_sent = 0;
  int          cpout_next_expected = 0;
  int          cpout_delivered = 0;
  int          cp_reset_events = 0;

  // trigger for directed resets: kind and word index, and a flag when seen
  int          trigger_kind = 0;
  int          trigger_word = 0;
  bit          triggered = 0;
  int          prefer_long = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 30) $display("ERROR at %0t ps: %s", $time, message);
  endtask

  function automatic int cpin_length_of(input logic [3:0] opcode);
    if (opcode == 4'd1 || opcode == 4'd2) return 5;
    if (opcode == 4'd4) return 2;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Fabric manager: cpin sender
  // --------------------------------------------------------------------------

  int  send_index = -1;
  int  send_word = 0;
  bit  transfer_in;

  always begin
    @(negedge clk_cp);
    transfer_in = cpin_valid && cpin_ready;
    @(posedge clk_cp);
    #0.1;
    if (transfer_in) begin
      send_word++;
      if (trigger_kind == 1 && cpin_length[send_index] == 5 && send_word == trigger_word) triggered = 1;
      if (send_word == cpin_length[send_index]) begin
        cpin_whole[send_index] = 1;
        send_index = -1;
      end
    end
    if (!rst_cp_n) begin
      send_index = -1;
      cpin_valid = 1'b0;
    end else begin
      if (send_index < 0 && traffic && cpin_sent < MESSAGES && ($urandom % 4) != 0) begin
        logic [3:0] opcode;
        int choice;
        choice = $urandom % 10;
        if (prefer_long != 0 && choice < 6) opcode = 4'd1;
        else if (choice < 3) opcode = 4'd1;
        else if (choice < 5) opcode = 4'd2;
        else if (choice < 6) opcode = 4'd3;
        else if (choice < 7) opcode = 4'd4;
        else if (choice < 8) opcode = 4'd5;
        else opcode = 4'(6 + ($urandom % 10));
        send_index = cpin_sent;
        cpin_sent++;
        send_word = 0;
        cpin_length[send_index] = cpin_length_of(opcode);
        cpin_words[send_index][0] = {opcode, 4'($urandom), 24'(send_index)};
        for (int word = 1; word < 5; word++) cpin_words[send_index][word] = $urandom;
      end
      // valid is held once offered; between words it may drop
      if (send_index >= 0) begin
        if (!(cpin_valid && !transfer_in)) cpin_valid = ($urandom % 5) != 0;
        cpin_data = cpin_words[send_index][send_word];
      end else begin
        cpin_valid = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Fabric manager: cpout receiver
  // --------------------------------------------------------------------------

  logic [31:0] receive_words [2];
  int          receive_count = 0;
  bit          expect_event = 1'b0;
  bit          transfer_out;
  logic [31:0] transfer_out_word;
  bit          previous_rst_cp_n = 1'b0;

  task automatic cpout_complete(input int length);
    int index;
    if (receive_words[0] == 32'hA100_0000) begin
      if (!expect_event) fail("EVENT cp_reset without a control-plane reset");
      expect_event = 1'b0;
      cp_reset_events++;
      return;
    end
    if (expect_event) fail($sformatf("first cpout message after a reset is %h, not EVENT cp_reset", receive_words[0]));
    expect_event = 1'b0;
    index = int'(receive_words[0][23:0]);
    if (index >= cpout_sent || index < cpout_next_expected) begin
      fail($sformatf("cpout message %0d out of order (next expected %0d)", index, cpout_next_expected));
      return;
    end
    for (int skipped = cpout_next_expected; skipped < index; skipped++) begin
      if (cpout_whole[skipped] && !cpout_lost_ok[skipped]) fail($sformatf("whole cpout message %0d lost", skipped));
    end
    if (length != cpout_length[index]) fail($sformatf("cpout message %0d has %0d words", index, length));
    for (int word = 0; word < length; word++) begin
      if (receive_words[word] !== cpout_words[index][word]) fail($sformatf("cpout message %0d word %0d differs", index, word));
    end
    cpout_next_expected = index + 1;
    cpout_delivered++;
  endtask

  always begin
    @(negedge clk_cp);
    transfer_out = cpout_valid && cpout_ready;
    transfer_out_word = cpout_data;
    @(posedge clk_cp);
    #0.1;
    if (transfer_out) begin
      int length;
      receive_words[receive_count] = transfer_out_word;
      receive_count++;
      length = (receive_words[0][31:28] == 4'd9) ? 2 : 1;
      if (receive_count == 1 && !(receive_words[0][31:28] == 4'd8 || receive_words[0][31:28] == 4'd9 || receive_words[0][31:28] == 4'd10)) begin
        fail($sformatf("cpout word %h is not a first word", receive_words[0]));
        receive_count = 0;
      end else if (receive_count == length) begin
        cpout_complete(length);
        receive_count = 0;
      end
    end
    if (!rst_cp_n) begin
      // the fabric manager restarts framing; a partial message is lost
      if (receive_count > 0) begin
        int index;
        index = int'(receive_words[0][23:0]);
        if (index < MESSAGES) cpout_lost_ok[index] = 1;
      end
      receive_count = 0;
      expect_event = 1'b1;
      cpout_ready = 1'b0;
    end else begin
      cpout_ready = ($urandom % 4) != 0;
    end
    if (trigger_kind == 3 && transfer_out && receive_count == trigger_word) triggered = 1;
  end

  // --------------------------------------------------------------------------
  // Core: cpin reader and cpout writer
  // --------------------------------------------------------------------------

  logic [31:0] core_words [5];
  int          core_count = 0;
  int          core_expected_length = 0;
  int          push_index = -1;
  int          push_word = 0;
  int          sweep_left = 0;
  bit          was_in_reset = 1'b1;

  task automatic cpin_complete();
    int index;
    index = int'(core_words[0][23:0]);
    if (index >= cpin_sent || index < cpin_next_expected) begin
      fail($sformatf("cpin message %0d out of order (next expected %0d)", index, cpin_next_expected));
      return;
    end
    for (int skipped = cpin_next_expected; skipped < index; skipped++) begin
      if (cpin_whole[skipped] && !cpin_lost_ok[skipped]) fail($sformatf("whole cpin message %0d lost", skipped));
    end
    if (!cpin_whole[index]) fail($sformatf("cpin message %0d delivered but never sent whole", index));
    for (int word = 0; word < core_count; word++) begin
      if (core_words[word] !== cpin_words[index][word]) fail($sformatf("cpin message %0d word %0d differs", index, word));
    end
    cpin_next_expected = index + 1;
    cpin_delivered++;
  endtask

  always begin
    bit          pop;
    bit          push;
    logic [31:0] word;
    bit          first;
    @(negedge clk_core);
    pop = 1'b0;
    push = 1'b0;
    if (core_rst) begin
      // a message that the core had started to read is lost
      if (core_count > 0) begin
        int index;
        index = int'(core_words[0][23:0]);
        if (index < MESSAGES) cpin_lost_ok[index] = 1;
      end
      core_count = 0;
      push_index = -1;
      was_in_reset = 1'b1;
    end else begin
      if (was_in_reset) sweep_left = 20;
      was_in_reset = 1'b0;
      if (sweep_left > 0) sweep_left--;
      core_sweep_busy = sweep_left > 0;
      pop = core_word_valid && !core_sweep_busy && ($urandom % 3) != 0;
      word = core_word;
      first = core_word_first;
      if (push_index < 0 && traffic && cpout_sent < MESSAGES && ($urandom % 16) == 0) begin
        int choice;
        logic [3:0] opcode;
        choice = $urandom % 3;
        opcode = (choice == 0) ? 4'd8 : (choice == 1) ? 4'd9 : 4'd10;
        push_index = cpout_sent;
        cpout_sent++;
        push_word = 0;
        cpout_length[push_index] = (opcode == 4'd9) ? 2 : 1;
        cpout_words[push_index][0] = {opcode, 4'h5, 24'(push_index)};
        cpout_words[push_index][1] = $urandom;
      end
      push = push_index >= 0 && core_msg_ready && ($urandom % 3) != 0;
      if (push) begin
        core_msg_word = cpout_words[push_index][push_word];
        core_msg_last = push_word == cpout_length[push_index] - 1;
      end
    end
    core_word_pop = pop;
    // The core model is done with a message at the pop of its last word
    core_word_release = pop && (first ? cpin_length_of(word[31:28]) == 1
                                      : core_count + 1 == core_expected_length);
    core_msg_push = push;
    @(posedge clk_core);
    if (pop) begin
      if (core_count == 0) begin
        if (!first) fail($sformatf("cpin word %h read as a message start without the first bit", word));
        core_expected_length = cpin_length_of(word[31:28]);
      end else if (first) begin
        fail($sformatf("first word %h inside a message, the rest of a message was lost", word));
        core_count = 0;
        core_expected_length = cpin_length_of(word[31:28]);
      end
      core_words[core_count] = word;
      core_count++;
      if (trigger_kind == 2 && core_expected_length == 5 && core_count == trigger_word) triggered = 1;
      if (core_count == core_expected_length) begin
        cpin_complete();
        core_count = 0;
      end
    end
    if (push) begin
      push_word++;
      if (trigger_kind == 4 && push_word == trigger_word && cpout_length[push_index] == 2) triggered = 1;
      if (push_word == cpout_length[push_index]) begin
        cpout_whole[push_index] = 1;
        push_index = -1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port rules during reset
  // --------------------------------------------------------------------------

  int core_reset_cycles_seen = 0;
  int cp_reset_cycles = 0;

  always @(negedge clk_cp) begin
    cp_reset_cycles = cp_rst ? cp_reset_cycles + 1 : 0;
    core_reset_cycles_seen = core_rst ? core_reset_cycles_seen + 1 : 0;
    if (cp_reset_cycles >= 2 && (cpin_ready || cpout_valid)) fail("cpin_ready or cpout_valid high in control-plane reset");
    if (core_reset_cycles_seen >= 4 && cpin_ready) fail("cpin_ready high while the core is in reset");
    if ($time > 100 && (^{cpin_ready, cpout_valid} === 1'bx)) fail($sformatf("unknown cp-side control output %b %b", cpin_ready, cpout_valid));
  end

  always @(negedge clk_core) begin
    if ($time > 100 && (^{core_word_valid, core_msg_ready, cp_in_reset_core, core_word_first} === 1'bx)) begin
      fail($sformatf("unknown core-side control output %b %b %b %b", core_word_valid, core_msg_ready, cp_in_reset_core, core_word_first));
    end
  end

  // --------------------------------------------------------------------------
  // Reset scenarios
  // --------------------------------------------------------------------------

  task automatic cp_cycles(input int count);
    repeat (count) @(posedge clk_cp);
  endtask

  task automatic wait_trigger(input int kind, input int word);
    int guard;
    triggered = 0;
    trigger_word = word;
    trigger_kind = kind;
    guard = 0;
    while (!triggered && guard < 20000) begin
      @(posedge clk_cp);
      guard++;
    end
    if (!triggered) fail($sformatf("trigger %0d word %0d never seen", kind, word));
    trigger_kind = 0;
  endtask

  // both resets low together: whatever is in flight may be lost
  task automatic mark_all_in_flight();
    for (int index = cpin_next_expected; index < cpin_sent; index++) cpin_lost_ok[index] = 1;
    for (int index = cpout_next_expected; index < cpout_sent; index++) cpout_lost_ok[index] = 1;
  endtask

  // whole messages not yet delivered when a reset of one domain starts
  int carried_in = 0;
  int carried_out = 0;

  task automatic count_carried();
    for (int index = cpin_next_expected; index < cpin_sent; index++) carried_in += cpin_whole[index];
    for (int index = cpout_next_expected; index < cpout_sent; index++) carried_out += cpout_whole[index];
  endtask

  task automatic pulse_cp(input real length_ns);
    count_carried();
    rst_cp_n = 1'b0;
    #(length_ns);
    rst_cp_n = 1'b1;
  endtask

  task automatic pulse_core(input real length_ns);
    count_carried();
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  int scenario_count = 0;

  initial begin

    // power-up: both resets together with both clocks running
    #60;
    rst_core_n = 1'b1;
    #3;
    rst_cp_n = 1'b1;
    #2000;

    // control-plane reset alone, after each word of a five-word cpin
    // message, and at every cp cycle while it crosses and is read
    prefer_long = 1;
    for (int word = 1; word <= 5; word++) begin
      for (int delay = 0; delay < 14; delay++) begin
        wait_trigger(1, word);
        cp_cycles(delay);
        pulse_cp(40.0);
        #300;
        scenario_count++;
      end
    end

    // core reset alone after the core read each word of a five-word message
    for (int word = 0; word <= 5; word++) begin
      for (int delay = 0; delay < 6; delay++) begin
        if (word == 0) begin
          wait_trigger(1, 5);
          cp_cycles(delay);
        end else begin
          wait_trigger(2, word);
          repeat (delay) @(posedge clk_core);
        end
        pulse_core(40.0);
        #300;
        scenario_count++;
      end
    end
    prefer_long = 0;

    // cpout: core reset inside a two-word message and while it crosses,
    // control-plane reset after each word of it on the port
    for (int delay = 0; delay < 12; delay++) begin
      wait_trigger(4, 1);
      repeat (delay) @(posedge clk_core);
      pulse_core(40.0);
      #300;
      wait_trigger(4, 2);
      repeat (delay) @(posedge clk_core);
      pulse_core(40.0);
      #300;
      wait_trigger(4, 2);
      repeat (delay) @(posedge clk_core);
      pulse_cp(40.0);
      #300;
      wait_trigger(3, 1);
      cp_cycles(delay % 3);
      pulse_cp(40.0);
      #300;
      scenario_count += 4;
    end

    // both resets together at the minimum length, with offsets
    for (int trial = 0; trial < 60; trial++) begin
      real offset;
      offset = real'($urandom % 4000) / 1000.0;
      #(real'($urandom % 200));
      mark_all_in_flight();
      if (trial % 2 == 0) begin
        rst_core_n = 1'b0;
        #(offset);
        rst_cp_n = 1'b0;
        mark_all_in_flight();
        #40.0;
        mark_all_in_flight();
        rst_core_n = 1'b1;
        #(offset);
        rst_cp_n = 1'b1;
      end else begin
        rst_cp_n = 1'b0;
        #(offset);
        rst_core_n = 1'b0;
        mark_all_in_flight();
        #40.0;
        mark_all_in_flight();
        rst_cp_n = 1'b1;
        rst_core_n = 1'b1;
      end
      #400;
      scenario_count++;
    end

    // random single resets at random points, random lengths from 40 ns
    for (int trial = 0; trial < 200; trial++) begin
      #(real'(50 + ($urandom % 600)));
      if ($urandom % 2) pulse_cp(40.0 + real'($urandom % 60));
      else pulse_core(40.0 + real'($urandom % 60));
      scenario_count++;
    end

    // drain
    #2000;
    traffic = 1'b0;
    #5000;

    begin
      int missing_in;
      int missing_out;
      missing_in = 0;
      missing_out = 0;
      for (int index = cpin_next_expected; index < cpin_sent; index++) begin
        if (cpin_whole[index] && !cpin_lost_ok[index]) missing_in++;
      end
      for (int index = cpout_next_expected; index < cpout_sent; index++) begin
        if (cpout_whole[index] && !cpout_lost_ok[index]) missing_out++;
      end
      if (missing_in != 0) fail($sformatf("%0d whole cpin messages never delivered", missing_in));
      if (missing_out != 0) fail($sformatf("%0d whole cpout messages never delivered", missing_out));
      if (expect_event) fail("no EVENT cp_reset after the last control-plane reset");
    end

    $display("whole messages queued across a single reset: cpin %0d, cpout %0d", carried_in, carried_out);
    $display("scenarios %0d, cpin sent %0d delivered %0d, cpout sent %0d delivered %0d, cp_reset events %0d",
             scenario_count, cpin_sent, cpin_delivered, cpout_sent, cpout_delivered, cp_reset_events);
    if (errors == 0 && cpin_delivered > 1000 && cpout_delivered > 200) $display("TEST PASS");
    else $display("TEST FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("TEST FAIL (watchdog)");
    $finish;
  end

endmodule
