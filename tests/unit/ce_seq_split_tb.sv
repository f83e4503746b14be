// ----------------------------------------------------------------------------
// ce_seq_split_tb.sv  Exhaustive check of the sequence split
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module ce_seq_split_tb;

  logic            clk = 1'b0;
  logic            rst = 1'b1;
  logic            s5_valid = 1'b0;
  logic [3:0]      s5_keep = '0;
  logic [3:0][4:0] s5_weight = '0;
  logic [3:0]      s5_range_exp = '0;
  logic [3:0][15:0] s7_length;

  ce_seq_split dut (.*);

  always #1 clk = ~clk;

  // expected lengths straight from the split rule
  function automatic logic [3:0][15:0] expected_split(input logic [3:0] keep, input logic [3:0][4:0] weight,
                                                      input int k);
    logic [3:0][15:0] length;
    int weight_sum;
    int reciprocal;
    int last;
    int taken;
    weight_sum = 0;
    last = -1;
    for (int path = 0; path < 4; path++) begin
      if (keep[path]) begin
        weight_sum += weight[path];
        last = path;
      end
    end
    reciprocal = 65536 / weight_sum;
    taken = 0;
    length = '0;
    for (int path = 0; path < 4; path++) begin
      if (keep[path] && path != last) begin
        length[path] = 16'(((weight[path] * reciprocal) >> (16 - k)));
        taken += int'(length[path]);
      end
    end
    length[last] = 16'((1 << k) - taken);
    return length;
  endfunction

  longint checked = 0;
  longint errors = 0;
  bit          quick = 0;

  // one open per call, with a random bubble now and then
  task automatic apply(input logic [3:0] keep, input logic [3:0][4:0] weight, input int k);
    logic [3:0][15:0] length;
    if (($urandom & 31) == 0) begin
      s5_valid = 1'b0;
      s5_keep = 4'($urandom);
      @(posedge clk);
      #0.1;
    end
    length = expected_split(keep, weight, k);
    s5_valid = 1'b1;
    s5_keep = keep;
    s5_weight = weight;
    s5_range_exp = 4'(k);
    @(posedge clk);
    #0.1;
    s5_valid = 1'b0;
    @(posedge clk);
    #0.1;
    if (s7_length !== length) begin
      errors++;
      if (errors < 10) $display("MISMATCH keep=%b w=%p k=%0d got=%p expected=%p", keep, weight, k, s7_length, length);
    end
    checked++;
  endtask

  // Pipelined variant: a new open every cycle. After the edge that takes
  // open n into S6, the S7 register shows open n-1.
  logic [3:0][15:0] pipe_expected;
  logic             pipe_valid;

  task automatic stream(input logic [3:0] keep, input logic [3:0][4:0] weight, input int k);
    s5_valid = 1'b1;
    s5_keep = keep;
    s5_weight = weight;
    s5_range_exp = 4'(k);
    @(posedge clk);
    #0.1;
    if (pipe_valid && s7_length !== pipe_expected) begin
      errors++;
      if (errors < 10) $display("MISMATCH (stream) got=%p expected=%p", s7_length, pipe_expected);
    end
    checked += pipe_valid ? 1 : 0;
    pipe_expected = expected_split(keep, weight, k);
    pipe_valid = 1'b1;
  endtask

  initial begin
    logic [3:0][4:0] weight;
    pipe_valid = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 1'b0;

    // every kept mask and every weight of the kept paths, all k, streamed;
    // +quick leaves out the masks of three and four paths
    quick = $test$plusargs("quick");
    for (int keep = 1; keep < 16; keep++) begin
      int kept_count;
      kept_count = (keep & 1) + ((keep >> 1) & 1) + ((keep >> 2) & 1) + ((keep >> 3) & 1);
      if (quick && kept_count > 2) continue;
      for (int w0 = 1; w0 < 32; w0++) begin
        for (int w1 = 1; w1 < ((kept_count > 1) ? 32 : 2); w1++) begin
          for (int w2 = 1; w2 < ((kept_count > 2) ? 32 : 2); w2++) begin
            for (int w3 = 1; w3 < ((kept_count > 3) ? 32 : 2); w3++) begin
              int values [4];
              int next;
              values = '{w0, w1, w2, w3};
              next = 0;
              for (int path = 0; path < 4; path++) begin
                if (keep[path]) begin
                  weight[path] = 5'(values[next]);
                  next++;
                end else begin
                  // unkept paths carry any weight, zero included
                  weight[path] = 5'($urandom);
                end
              end
              for (int k = 0; k < 16; k++) begin
                stream(4'(keep), weight, k);
              end
            end
          end
        end
      end
    end
    s5_valid = 1'b0;
    @(posedge clk);
    #0.1;
    if (s7_length !== pipe_expected) errors++;
    checked++;
    $display("streamed checks %0d errors %0d", checked, errors);

    // single opens with bubbles around them, including W = 1 at every k
    for (int k = 0; k < 16; k++) begin
      for (int path = 0; path < 4; path++) begin
        weight = '0;
        weight[path] = 5'd1;
        apply(4'(1 << path), weight, k);
      end
      apply(4'b1111, '{5'd31, 5'd31, 5'd31, 5'd31}, k);
      apply(4'b0101, '{5'd0, 5'd7, 5'd0, 5'd3}, k);
      for (int trial = 0; trial < 200; trial++) begin
        logic [3:0] keep;
        keep = 4'($urandom);
        if (keep == 0) keep = 4'b1000;
        for (int path = 0; path < 4; path++) begin
          weight[path] = keep[path] ? 5'(1 + ($urandom % 31)) : 5'($urandom);
        end
        apply(keep, weight, k);
      end
    end

    $display("total checks %0d errors %0d", checked, errors);
    if (errors == 0 && checked > (quick ? 10000 : 1000000)) $display("TEST PASS");
    else $display("TEST FAIL");
    $finish;
  end

endmodule
