// ----------------------------------------------------------------------------
// ce_id_alloc_tb.sv  ID allocator against a reference model
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ce_id_alloc_tb;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       take_available;
  logic [8:0] take_id;
  logic       take = 1'b0;
  logic       open_commit = 1'b0;
  logic [8:0] open_commit_id = '0;
  logic [2:0] open_commit_count = 3'd1;
  logic       open_return = 1'b0;
  logic [8:0] open_return_id = '0;
  logic [8:0] close_lookup_id = '0;
  logic       close_committed_q;
  logic [2:0] close_count_q;
  logic       close_commit = 1'b0;
  logic [8:0] close_commit_id = '0;
  logic [9:0] committed_count;

  ce_id_alloc dut (.*);

  always #1 clk = ~clk;

  // reference state
  bit        committed [512];
  bit        in_flight [512];
  int        count_of [512];
  int        errors = 0;
  int        checks = 0;
  int        closes_accepted = 0;
  int        closes_rejected = 0;
  int        returns = 0;
  int        empty_cycles = 0;

  typedef enum {NONE, OPEN, CLOSE} kind_t;
  typedef struct {
    kind_t kind;
    bit    took;
    int    id;
    int    count;
    bit    expect_committed;
    int    expect_count;
    bit    commit;
  } slot_t;

  slot_t s6;
  slot_t s7;

  // knobs for the slot generator
  int  open_percent = 50;
  int  commit_percent = 90;
  bit  lowest_check = 0;
  int  forced_close_id = -1;
  bit  idle = 0;
  int  cycle_number = 0;
  int  watch_id = -1;
  int  watch_closed = -1;
  int  watch_offered = -1;

  function automatic int reference_lowest_free();
    for (int id = 0; id < 512; id++) begin
      if (!committed[id] && !in_flight[id]) return id;
    end
    return -1;
  endfunction

  function automatic int committed_total();
    int total = 0;
    for (int id = 0; id < 512; id++) total += committed[id];
    return total;
  endfunction

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // One cycle: drive the three stages, then take the edge
  task automatic cycle();
    slot_t fresh;
    int    id;
    @(negedge clk);
    cycle_number++;
    if (watch_closed >= 0 && watch_offered < 0 && take_available && int'(take_id) == watch_id) begin
      watch_offered = cycle_number;
    end

    // S7: resolve opens, accept closes
    open_commit  = 1'b0;
    open_return  = 1'b0;
    close_commit = 1'b0;
    if (s7.kind == OPEN && s7.took) begin
      if (s7.commit) begin
        open_commit       = 1'b1;
        open_commit_id    = 9'(s7.id);
        open_commit_count = 3'(s7.count);
      end else begin
        open_return    = 1'b1;
        open_return_id = 9'(s7.id);
      end
    end
    if (s7.kind == CLOSE) begin
      check(close_committed_q == s7.expect_committed,
            $sformatf("close of ID %0d: committed %0b, expected %0b", s7.id, close_committed_q, s7.expect_committed));
      if (s7.expect_committed) begin
        check(close_count_q == 3'(s7.expect_count),
              $sformatf("close of ID %0d: count %0d, expected %0d", s7.id, close_count_q, s7.expect_count));
      end
      if (close_committed_q) begin
        close_commit    = 1'b1;
        close_commit_id = 9'(s7.id);
        if (s7.id == watch_id) watch_closed = cycle_number;
      end
    end

    // S6: close lookup sees the state after this edge
    if (s6.kind == CLOSE) begin
      bit after;
      close_lookup_id = 9'(s6.id);
      after = committed[s6.id];
      if (s7.kind == OPEN && s7.took && s7.commit && s7.id == s6.id) after = 1;
      if (s7.kind == CLOSE && s7.expect_committed && s7.id == s6.id) after = 0;
      s6.expect_committed = after;
      s6.expect_count = (s7.kind == OPEN && s7.took && s7.id == s6.id) ? s7.count : count_of[s6.id];
    end else begin
      close_lookup_id = 9'($urandom);
    end

    // S5: a new slot
    fresh = '{kind: NONE, took: 0, id: 0, count: 0, expect_committed: 0, expect_count: 0, commit: 0};
    take = 1'b0;
    if (idle) begin
      fresh.kind = NONE;
    end else if (forced_close_id >= 0) begin
      fresh.kind = CLOSE;
      fresh.id = forced_close_id;
      forced_close_id = -1;
    end else if (($urandom % 100) < open_percent) begin
      fresh.kind = OPEN;
      fresh.count = 1 + ($urandom % 4);
      fresh.commit = ($urandom % 100) < commit_percent;
      if (take_available) begin
        take = 1'b1;
        fresh.took = 1;
        fresh.id = take_id;
        check(!committed[take_id] && !in_flight[take_id], $sformatf("offered ID %0d is not free", take_id));
        if (lowest_check) begin
          check(int'(take_id) == reference_lowest_free(),
                $sformatf("offered ID %0d, lowest free is %0d", take_id, reference_lowest_free()));
        end
      end
    end else if (($urandom % 100) < 80) begin
      fresh.kind = CLOSE;
      // mostly IDs that were used recently, so double closes and in-flight IDs occur
      case ($urandom % 4)
        0: fresh.id = $urandom % 512;
        1: fresh.id = s6.kind == CLOSE ? s6.id : int'(take_id);
        2: fresh.id = s7.id;
        default: fresh.id = int'(take_id);
      endcase
    end

    @(posedge clk);

    // reference update at the edge
    closes_accepted += close_commit;
    closes_rejected += (s7.kind == CLOSE && !close_commit);
    returns += open_return;
    empty_cycles += !take_available;
    if (open_commit) begin
      committed[open_commit_id] = 1;
      in_flight[open_commit_id] = 0;
      count_of[open_commit_id] = open_commit_count;
    end
    if (open_return) begin
      in_flight[open_return_id] = 0;
    end
    if (close_commit) begin
      committed[close_commit_id] = 0;
    end
    if (fresh.took) begin
      in_flight[fresh.id] = 1;
    end
    s7 = s6;
    s6 = fresh;
    #0.1;
    check(committed_count == 10'(committed_total()),
          $sformatf("committed count %0d, expected %0d", committed_count, committed_total()));
  endtask

  task automatic drain(input int cycles);
    idle = 1;
    for (int index = 0; index < cycles; index++) begin
      cycle();
    end
    idle = 0;
  endtask

  initial begin
    int first_available;
    int close_edge;
    int allocated;
    s6 = '{kind: NONE, took: 0, id: 0, count: 0, expect_committed: 0, expect_count: 0, commit: 0};
    s7 = s6;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // 1: allocate all 512 with an open every cycle, lowest first
    open_percent = 100;
    commit_percent = 100;
    lowest_check = 1;
    allocated = 0;
    for (int index = 0; index < 540; index++) begin
      cycle();
      allocated += s6.took;
    end
    drain(4);
    check(allocated == 512, $sformatf("allocated %0d of 512", allocated));
    check(committed_count == 10'd512, "not all 512 committed");
    check(!take_available, "queue offers an ID with all 512 committed");
    $display("phase 1: allocated %0d, committed_count %0d", allocated, committed_count);

    // 2: double closes, close of the same ID in consecutive slots
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      forced_close_id = 77;
      cycle();
    end
    drain(6);
    check(!committed[77], "ID 77 still committed after its close");

    // 3: reuse latency, 77 is offered again, then an open takes it and ID 300
    // is closed with every other ID committed
    drain(4);
    check(take_available && take_id == 9'd77, "freed ID 77 is not offered");
    open_percent = 100;
    idle = 0;
    cycle();
    drain(4);
    check(!take_available, "an ID is offered with all 512 committed");
    watch_id = 300;
    forced_close_id = 300;
    cycle();
    drain(12);
    $display("phase 3: ID 300 closed at S7 in cycle %0d, offered from cycle %0d", watch_closed, watch_offered);
    check(watch_closed > 0 && watch_offered > 0 && watch_offered - watch_closed <= 8,
          "freed ID offered later than 8 cycles after its close");

    // 4: random traffic
    lowest_check = 0;
    watch_id = -1;
    commit_percent = 80;
    for (int round = 0; round < 40; round++) begin
      open_percent = 20 + ($urandom % 70);
      for (int index = 0; index < 5000; index++) cycle();
    end
    open_percent = 0;
    drain(8);
    $display("phase 4: committed %0d at the end, closes accepted %0d rejected %0d, returns %0d, cycles with the queue empty %0d",
             committed_count, closes_accepted, closes_rejected, returns, empty_cycles);

    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 100000) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
