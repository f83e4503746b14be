// ----------------------------------------------------------------------------
// ce_conn_table_tb.sv  Connection table banks and write buffers
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ce_conn_table_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        read_valid = 1'b0;
  logic [8:0]  read_id = '0;
  logic [63:0] read_record_q;
  logic        write_valid = 1'b0;
  logic [8:0]  write_id = '0;
  logic [63:0] write_record = '0;

  ce_conn_table dut (.*);

  always #1 clk = ~clk;

  // A slot is an open (writes at S7) or a close (reads at S2), five apart
  // pipe_*[k] is the slot in stage S2 + k: 0 none, 1 open, 2 close
  int          pipe_kind [8];
  int          pipe_id [8];
  logic [63:0] pipe_record [8];
  logic [63:0] pipe_expected [8];
  logic [63:0] reference [512];
  bit          known [512];
  int          errors = 0;
  int          reads_checked = 0;
  int          bypass_reads = 0;
  int          max_count [2];
  int          cycle_number = 0;

  // the slot entering S2 this cycle; pipe[k] is in stage S2 + k
  task automatic step(input int kind, input int id);
    @(negedge clk);
    cycle_number++;
    for (int index = 7; index > 0; index--) begin
      pipe_kind[index] = pipe_kind[index - 1];
      pipe_id[index] = pipe_id[index - 1];
      pipe_record[index] = pipe_record[index - 1];
      pipe_expected[index] = pipe_expected[index - 1];
    end
    pipe_kind[0] = kind;
    pipe_id[0] = id;
    pipe_record[0] = {$urandom, $urandom};
    pipe_expected[0] = reference[id];

    // S2 read
    read_valid = (pipe_kind[0] == 2);
    read_id = 9'(pipe_id[0]);

    // S7 write
    write_valid = (pipe_kind[5] == 1);
    write_id = 9'(pipe_id[5]);
    write_record = pipe_record[5];

    // S4 check of the read two cycles ago
    if (pipe_kind[2] == 2 && known[pipe_id[2]]) begin
      reads_checked++;
      if (read_record_q !== pipe_expected[2]) begin
        errors++;
        if (errors < 10) $display("ERROR cycle %0d: read of ID %0d gave %h, expected %h", cycle_number, pipe_id[2],
                                  read_record_q, pipe_expected[2]);
      end
    end

    @(posedge clk);
    // the open's write counts from its S7 edge; the close read in that
    // cycle took its expected value before
    if (write_valid) begin
      reference[write_id] = write_record;
      known[write_id] = 1;
    end
    for (int bank = 0; bank < 2; bank++) begin
      int count;
      count = bank == 0 ? dut.g_bank[0].count_q : dut.g_bank[1].count_q;
      if (count > max_count[bank]) max_count[bank] = count;
    end
    if (dut.read_valid_q && dut.bypass_hit_q) bypass_reads++;
  endtask

  initial begin
    for (int index = 0; index < 8; index++) begin
      pipe_kind[index] = 0;
      pipe_id[index] = 0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // fill every row so that every read can be checked
    for (int id = 0; id < 512; id++) step(1, id);
    for (int index = 0; index < 8; index++) step(0, 0);

    // five opens then five closes on bank 0; close j reads open j - 1's ID,
    // which waits in the buffer, and close 0 reads an older row
    for (int index = 0; index < 5; index++) step(1, 2 * (10 + index));
    step(2, 2 * 40);
    for (int index = 1; index < 5; index++) step(2, 2 * (10 + index - 1));
    for (int index = 0; index < 10; index++) step(0, 0);
    $display("burst: bank 0 buffer reached %0d entries", max_count[0]);
    if (max_count[0] != 5) begin
      errors++;
      $display("ERROR: the burst did not fill the buffer");
    end

    // the same burst with reads of the buffered IDs after it drains partly
    for (int index = 0; index < 5; index++) step(1, 2 * (20 + index));
    for (int index = 0; index < 5; index++) step(2, 2 * (20 + index));
    step(0, 0);
    step(2, 2 * 23);
    step(0, 0);
    step(2, 2 * 24);
    for (int index = 0; index < 10; index++) step(0, 0);

    // random slots on a few IDs of both banks, bursts of one kind
    for (int round = 0; round < 20000; round++) begin
      int kind;
      int length;
      kind = 1 + ($urandom % 2);
      length = 1 + ($urandom % 7);
      for (int index = 0; index < length; index++) begin
        int id;
        id = ($urandom % 6) * 2 + (($urandom % 8) == 0 ? 1 : 0);
        step(($urandom % 10) == 0 ? 0 : kind, id);
      end
    end
    for (int index = 0; index < 10; index++) step(0, 0);

    $display("reads checked %0d, reads served from a write buffer %0d, largest buffer %0d and %0d",
             reads_checked, bypass_reads, max_count[0], max_count[1]);
    if (errors == 0 && reads_checked > 10000) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
