// ----------------------------------------------------------------------------
// ce_request_input.sv  Request port registers and input queue
// ----------------------------------------------------------------------------

// The two queue entries are the request port registers, so an accepted word
// is issued from the register that captured it at the pin. Reserved bits 61:60
// are not stored.
module ce_request_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        accept_enable,

  // Request port
  input  logic        req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        req_ready,

  // Queue head
  output logic        head_valid,
  output logic [61:0] head_word,
  input  logic        pop
);

  logic [61:0] entry_q [2];
  logic [1:0]  entry_valid_q;
  logic        write_pointer_q;
  logic        read_pointer_q;
  logic        req_ready_q;
  logic        push;
  logic [1:0]  count;
  logic [1:0]  count_next;

  assign push = req_valid && req_ready_q;

  // Entry capture at the pins
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && write_pointer_q == 1'(entry)) begin
        entry_q[entry] <= {req_data[63:62], req_data[59:0]};
      end
    end
  end

  // Occupancy and pointers
  assign count = {1'b0, entry_valid_q[0]} + {1'b0, entry_valid_q[1]};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid_q <= 2'b00;
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (push && write_pointer_q == 1'(entry)) begin
          entry_valid_q[entry] <= 1'b1;
        end else if (pop && read_pointer_q == 1'(entry)) begin
          entry_valid_q[entry] <= 1'b0;
        end
      end
      if (push) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rst) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= accept_enable && count_next <= 2'd1;
    end
  end

  assign req_ready = req_ready_q;
  assign head_valid = entry_valid_q[read_pointer_q];
  assign head_word = entry_q[read_pointer_q];

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(push && entry_valid_q[write_pointer_q]))
        else $error("request input: push into a full entry");
      assert (!(pop && !head_valid))
        else $error("request input: pop of an empty queue");
    end
    if (rst) begin
      assert (!push)
        else $error("request input: request taken in reset");
    end
  end

endmodule
