// ----------------------------------------------------------------------------
// ce_async_fifo.sv  Clock-crossing FIFO that publishes whole messages
// ----------------------------------------------------------------------------

module ce_async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16
) (
  input  logic                    write_clk,
  input  logic                    write_rst,
  input  logic                    write_other_in_reset,
  input  logic                    push,
  input  logic [WIDTH-1:0]        push_word,
  input  logic                    push_last,
  output logic [$clog2(DEPTH):0]  write_free,

  input  logic                    read_clk,
  input  logic                    read_rst,
  input  logic                    read_other_in_reset,
  output logic                    read_valid,
  output logic [WIDTH-1:0]        read_word,
  output logic                    read_first,
  output logic                    next_valid,
  output logic [WIDTH-1:0]        next_word,
  output logic                    next_first,
  input  logic                    read_pop
);

  localparam int ADDRESS = $clog2(DEPTH);

  logic [ADDRESS:0]   read_address_q;
  logic [ADDRESS:0]   read_gray_q;
  logic [ADDRESS:0]   messages_read_q;
  logic               at_message_start_q;
  logic               discarding_q;
  logic [ADDRESS:0]   message_gray_seen;
  logic [ADDRESS:0]   messages_written_seen;
  logic [ADDRESS:0]   messages_waiting;
  logic               available;
  logic               head_last;
  logic               read_clear;
  logic               drop;
  logic               advance;
  logic               start_after_advance;
  logic [ADDRESS:0]   next_address;

  function automatic logic [ADDRESS:0] to_gray(input logic [ADDRESS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS:0] from_gray(input logic [ADDRESS:0] gray);
    logic [ADDRESS:0] value;
    value[ADDRESS] = gray[ADDRESS];
    for (int position = ADDRESS - 1; position >= 0; position--) begin
      value[position] = value[position + 1] ^ gray[position];
    end
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Write domain
  // --------------------------------------------------------------------------

  // The reader sees a count of whole messages, which moves by one per write
  // clock, so its Gray code changes one bit at a time. The word address
  // moves ahead of it and is rewound to the last whole message at a reset of
  // the write domain alone. Both are cleared only while the read domain is
  // seen in reset as well.
  logic [ADDRESS:0]             write_address_q;
  logic [ADDRESS:0]             commit_address_q;
  logic [ADDRESS:0]             message_count_q;
  logic [ADDRESS:0]             message_gray_q;
  logic [ADDRESS:0]             read_gray_seen;
  logic [ADDRESS:0]             read_address_seen;
  logic [DEPTH-1:0][WIDTH-1:0]  word_q;
  logic [DEPTH-1:0]             last_q;
  logic                         write_clear;
  logic                         write_enable;

  assign write_clear  = write_rst && write_other_in_reset;
  assign write_enable = push && !write_rst;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_address_q  <= '0;
      commit_address_q <= '0;
      message_count_q  <= '0;
      message_gray_q   <= '0;
    end else if (write_rst) begin
      write_address_q <= commit_address_q;
    end else if (write_enable) begin
      write_address_q <= write_address_q + 1'b1;
      if (push_last) begin
        commit_address_q <= write_address_q + 1'b1;
        message_count_q  <= message_count_q + 1'b1;
        message_gray_q   <= to_gray(message_count_q + 1'b1);
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable) begin
      word_q[write_address_q[ADDRESS-1:0]] <= push_word;
      last_q[write_address_q[ADDRESS-1:0]] <= push_last;
    end
  end

  ce_sync #(
    .WIDTH (ADDRESS + 1)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_seen)
  );

  assign read_address_seen = from_gray(read_gray_seen);
  assign write_free        = (ADDRESS + 1)'(DEPTH) - (write_address_q - read_address_seen);

  // --------------------------------------------------------------------------
  // Read domain
  // --------------------------------------------------------------------------

  // Words are read only inside messages that the synchronized count shows
  // as whole. After a reset of the read domain alone the rest of a message
  // that the reader had started is dropped.
  ce_sync #(
    .WIDTH (ADDRESS + 1)
  ) u_message_gray_sync (
    .clk (read_clk),
    .d   (message_gray_q),
    .q   (message_gray_seen)
  );

  assign messages_written_seen = from_gray(message_gray_seen);
  assign messages_waiting      = messages_written_seen - messages_read_q;
  assign available             = messages_waiting != '0;
  assign next_address          = read_address_q + 1'b1;

  assign read_word = word_q[read_address_q[ADDRESS-1:0]];
  assign head_last = last_q[read_address_q[ADDRESS-1:0]];
  assign next_word = word_q[next_address[ADDRESS-1:0]];

  assign read_clear = read_rst && read_other_in_reset;
  assign read_valid = available && !read_rst && !discarding_q;
  assign read_first = at_message_start_q;
  assign next_valid = read_valid && (!head_last || messages_waiting > (ADDRESS + 1)'(1));
  assign next_first = head_last;
  assign drop       = available && !read_rst && discarding_q;

  // A pop is taken in the first cycle of a reset as well, because the port
  // register may still transfer in that cycle.
  assign advance             = read_pop || drop;
  assign start_after_advance = advance ? head_last : at_message_start_q;

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_address_q  <= '0;
      read_gray_q     <= '0;
      messages_read_q <= '0;
    end else if (advance) begin
      read_address_q <= next_address;
      read_gray_q    <= to_gray(next_address);
      if (head_last) begin
        messages_read_q <= messages_read_q + 1'b1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      at_message_start_q <= 1'b1;
      discarding_q       <= 1'b0;
    end else begin
      at_message_start_q <= start_after_advance;
      if (read_rst) begin
        discarding_q <= !start_after_advance;
      end else if (drop && head_last) begin
        discarding_q <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  always @(posedge write_clk) begin
    if (!write_rst) begin
      assert (!push || write_free != '0)
        else $error("crossing FIFO overflow");
    end
  end

  always @(posedge read_clk) begin
    if (!read_clear) begin
      assert (!read_pop || (available && !discarding_q))
        else $error("crossing FIFO popped while empty");
    end
  end

endmodule
